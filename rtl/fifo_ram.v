// 128x64 two-clock register file, one half of each egress FIFO entry
module fifo_ram (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data
);

    fakeregfile_128x64 u_ram (
        .wclk      (wr_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rd_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data)
    );

endmodule
