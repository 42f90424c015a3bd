// Configuration unit of the sector packer
//
// Configuration beats arrive from the ingress stage. Beat 0 is captured for
// the status, the key beats of a key write go into the staging register, and
// after the last beat we close the open sector, apply the packet and push one
// order-queue entry for it. That entry stays outstanding until the dispatcher
// reports it written, and until then the ingress holds the next configuration
// packet, so the staging register, tag and value stay valid for the dispatcher.
module config_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // configuration beats from the ingress stage
    input  wire         cfg_valid,
    input  wire         cfg_first,
    input  wire         cfg_last,
    input  wire [127:0] cfg_data,
    input  wire [5:0]   cfg_key,
    output wire         cfg_hold,
    output wire         cfg_busy,

    // packer
    input  wire         pk_open,
    input  wire         pk_busy,
    output wire         cfg_close_req,

    // settings
    output reg  [63:0]  key_valid,
    output reg  [23:0]  flush_timeout,
    output wire [255:0] cfg_data_key,
    output wire [255:0] cfg_tweak_key,

    // order queue
    input  wire         oq_full,
    output wire         push,
    output wire [2:0]   push_code,
    output wire [5:0]   push_key,
    output wire [7:0]   push_opcode,
    output wire         push_key_write,
    output wire [95:0]  status_high,
    input  wire         cfg_written
);

    localparam OP_KEY_WRITE  = 8'h01;
    localparam OP_INVALIDATE = 8'h02;
    localparam OP_TIMEOUT    = 8'h03;
    localparam OP_STATUS     = 8'h04;

    localparam CODE_MISMATCH = 3'd2;
    localparam CODE_OPCODE   = 3'd6;

    // Beat 0 and the beat count
    reg [7:0]  opcode;
    reg [23:0] value;
    reg [63:0] tag;
    reg [5:0]  key;
    reg [2:0]  beats;

    wire command_clk;

    clock_gate u_command_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (cfg_valid & cfg_first),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        opcode <= cfg_data[7:0];
        value <= cfg_data[55:32];
        tag <= cfg_data[127:64];
        key <= cfg_key;
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            if (cfg_first)
                beats <= 3'd1;
            else if (beats != 3'd7)
                beats <= beats + 3'd1;
        end
    end

    // Key staging register, one gated quarter per key beat
    wire [7:0] opcode_now = cfg_first ? cfg_data[7:0] : opcode;
    wire       key_beat = cfg_valid & !cfg_first & (opcode == OP_KEY_WRITE);

    reg [127:0] data_key_low;
    reg [127:0] data_key_high;
    reg [127:0] tweak_key_low;
    reg [127:0] tweak_key_high;

    wire data_low_clk;
    wire data_high_clk;
    wire tweak_low_clk;
    wire tweak_high_clk;

    clock_gate u_data_low_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (key_beat & (beats == 3'd1)),
        .scan_en   (scan_en),
        .gated_clk (data_low_clk)
    );

    clock_gate u_data_high_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (key_beat & (beats == 3'd2)),
        .scan_en   (scan_en),
        .gated_clk (data_high_clk)
    );

    clock_gate u_tweak_low_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (key_beat & (beats == 3'd3)),
        .scan_en   (scan_en),
        .gated_clk (tweak_low_clk)
    );

    clock_gate u_tweak_high_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (key_beat & (beats == 3'd4)),
        .scan_en   (scan_en),
        .gated_clk (tweak_high_clk)
    );

    always @(posedge data_low_clk) begin
        data_key_low <= cfg_data;
    end

    always @(posedge data_high_clk) begin
        data_key_high <= cfg_data;
    end

    always @(posedge tweak_low_clk) begin
        tweak_key_low <= cfg_data;
    end

    always @(posedge tweak_high_clk) begin
        tweak_key_high <= cfg_data;
    end

    assign cfg_data_key = {data_key_high, data_key_low};
    assign cfg_tweak_key = {tweak_key_high, tweak_key_low};

    // End of packet checks
    wire       opcode_known = (opcode_now >= OP_KEY_WRITE) & (opcode_now <= OP_STATUS);
    wire [2:0] beats_now = cfg_first ? 3'd1 : ((beats == 3'd7) ? 3'd7 : beats + 3'd1);
    wire [2:0] beats_expected = (opcode_now == OP_KEY_WRITE) ? 3'd5 : 3'd1;
    wire [2:0] end_code = !opcode_known ? CODE_OPCODE :
                          ((beats_now != beats_expected) ? CODE_MISMATCH : 3'd0);

    // End sequence
    reg       ending;
    reg [2:0] code;
    reg       outstanding;

    wire can_apply = ending & (code == 3'd0) & !pk_open & !pk_busy & !oq_full;
    wire can_reject = ending & (code != 3'd0) & !oq_full;

    assign push = can_apply | can_reject;
    assign cfg_close_req = ending & (code == 3'd0) & pk_open & !pk_busy;
    assign cfg_busy = ending;
    assign cfg_hold = ending | outstanding;

    always @(posedge clk) begin
        if (!rst_n) begin
            ending <= 1'b0;
            outstanding <= 1'b0;
        end else begin
            if (cfg_valid & cfg_last)
                ending <= 1'b1;
            else if (push)
                ending <= 1'b0;
            if (push)
                outstanding <= 1'b1;
            else if (cfg_written)
                outstanding <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_valid & cfg_last)
            code <= end_code;
    end

    // Settings, changed when the packet is applied
    always @(posedge clk) begin
        if (!rst_n) begin
            key_valid <= 64'd0;
            flush_timeout <= 24'd0;
        end else if (can_apply) begin
            if (opcode == OP_KEY_WRITE)
                key_valid[key] <= 1'b1;
            if (opcode == OP_INVALIDATE)
                key_valid[key] <= 1'b0;
            if (opcode == OP_TIMEOUT)
                flush_timeout <= value;
        end
    end

    // Status fields
    wire report_timeout = (opcode == OP_STATUS) & (code == 3'd0);

    assign push_code = code;
    assign push_key = key;
    assign push_opcode = opcode;
    assign push_key_write = (opcode == OP_KEY_WRITE) & (code == 3'd0);
    assign status_high = {tag, report_timeout ? {8'd0, flush_timeout} : 32'd0};

endmodule
