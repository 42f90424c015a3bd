// Realigner of the sector packer
//
// Every beat of a block is rotated down by the byte offset of its first beat.
// With a nonzero offset, one granule is the low lanes of the previous rotated
// beat (held in the window) merged with the high lanes of the current one, so
// the last beat can leave one granule over, which goes out in the next cycle
// while the ingress holds the next first beat back. Granules leave from a
// register, zero padded because the ingress has cleared every byte not kept.
module realigner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [3:0]   in_offset,
    input  wire [4:0]   in_count,
    input  wire [127:0] in_data,

    output reg          out_valid,
    output reg  [127:0] out_data,
    output reg          flush_pending
);

    reg [3:0]   offset;
    reg [127:0] window;

    wire [3:0] shift = in_first ? in_offset : offset;
    wire       aligned = (shift == 4'd0);

    // Byte rotation
    wire [255:0] doubled = {in_data, in_data};
    wire [127:0] rotated = doubled[8*shift +: 128];

    // Granule select
    wire use_whole = in_valid & (in_first | aligned);
    wire use_merge = in_valid & !in_first & !aligned;
    wire use_flush = !in_valid & flush_pending;

    // Lanes at or above 16 - offset come from the newer beat.
    wire [15:0]  high_lanes;
    wire [127:0] granule;

    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign high_lanes[lane] = (lane + offset >= 16);
            assign granule[8*lane +: 8] = ({8{use_whole | (use_merge & high_lanes[lane])}} & rotated[8*lane +: 8]) |
                                          ({8{(use_merge | use_flush) & !high_lanes[lane]}} & window[8*lane +: 8]);
        end
    endgenerate

    wire has_bytes = (in_count != 5'd0);
    wire emit_whole = use_whole & (aligned | in_last) & has_bytes;
    wire emit = emit_whole | use_merge | use_flush;
    wire leftover = in_valid & in_last & !in_first & !aligned & ({1'b0, in_count} > {2'b0, shift});

    // Window and granule banks
    wire window_clk;
    wire granule_clk;

    clock_gate u_window_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    clock_gate u_granule_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (emit),
        .scan_en   (scan_en),
        .gated_clk (granule_clk)
    );

    always @(posedge window_clk) begin
        window <= rotated;
    end

    always @(posedge granule_clk) begin
        out_data <= granule;
    end

    always @(posedge clk) begin
        if (in_valid & in_first)
            offset <= in_offset;
    end

    // Valid and flush flags
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            out_valid <= emit;
            flush_pending <= leftover;
        end
    end

endmodule
