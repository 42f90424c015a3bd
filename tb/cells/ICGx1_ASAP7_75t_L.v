// Behavioural clock gate for the project's own simulations
// The sign-off tool brings its own cell models, so design.json does not list this file.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
