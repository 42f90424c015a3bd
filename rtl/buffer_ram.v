// 256x128 staging or bypass buffer behind one single-port macro
module buffer_ram (
    input  wire         clk,
    input  wire         wr_en,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,
    input  wire         rd_en,
    input  wire [7:0]   rd_addr,
    output wire [127:0] rd_data
);

    // The packer writes a buffer only while it owns it and the dispatcher
    // reads it only after it closed, so the two ports never meet.
    always @(posedge clk) begin
        if (wr_en && rd_en)
            assert (0) else $error("buffer_ram: write and read in one cycle");
    end

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (wr_en | rd_en),
        .we_in   (wr_en),
        .addr_in (wr_en ? wr_addr : rd_addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
