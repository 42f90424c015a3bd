// Three logic cells, two of them SLVT: the Vt share check must fail
module vt_share_over_cap (input wire a, input wire b, output wire y);
    wire n1;
    wire n2;
    NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
    TIEHIx1_ASAP7_75t_SL u_tie ();
endmodule
