// Integrated clock gate, opened by scan_en in shift and forced open in reset
module clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // Registers behind the gate clear with synchronous reset, so the gate
    // must pass clock edges while reset is asserted.
    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
