// AES MixColumns on one 32-bit column, byte 0 in bits [7:0]
module aes_mix_column (
    input  wire [31:0] column_in,
    output wire [31:0] column_out
);

    wire [7:0] a0 = column_in[7:0];
    wire [7:0] a1 = column_in[15:8];
    wire [7:0] a2 = column_in[23:16];
    wire [7:0] a3 = column_in[31:24];

    // multiply by 2 in GF(2^8)
    wire [7:0] d0 = {a0[6:0], 1'b0} ^ (a0[7] ? 8'h1b : 8'h00);
    wire [7:0] d1 = {a1[6:0], 1'b0} ^ (a1[7] ? 8'h1b : 8'h00);
    wire [7:0] d2 = {a2[6:0], 1'b0} ^ (a2[7] ? 8'h1b : 8'h00);
    wire [7:0] d3 = {a3[6:0], 1'b0} ^ (a3[7] ? 8'h1b : 8'h00);

    assign column_out[7:0]   = d0 ^ d1 ^ a1 ^ a2 ^ a3;
    assign column_out[15:8]  = a0 ^ d1 ^ d2 ^ a2 ^ a3;
    assign column_out[23:16] = a0 ^ a1 ^ d2 ^ d3 ^ a3;
    assign column_out[31:24] = d0 ^ a0 ^ a1 ^ a2 ^ d3;

endmodule
