// 64x256 key store behind one single-port macro
module key_ram (
    input  wire         clk,
    input  wire         wr_en,
    input  wire [5:0]   wr_addr,
    input  wire [255:0] wr_data,
    input  wire         rd_en,
    input  wire [5:0]   rd_addr,
    output wire [255:0] rd_data
);

    always @(posedge clk) begin
        if (wr_en && rd_en)
            assert (0) else $error("key_ram: write and read in one cycle");
    end

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (wr_en | rd_en),
        .we_in   (wr_en),
        .addr_in (wr_en ? wr_addr : rd_addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
