// Packer of the sector packer
//
// The ingress stage starts and ends blocks here, and the allocation state
// (open sector, current slot, granules used) changes in that same cycle, so the
// next block is always checked against it. Granules from the realigner follow
// two cycles later and are written at the write pointer, header granules go
// into any cycle the realigner leaves free, and a closing sector is zero-filled
// to granule 255 before it is pushed to the order queue. Closes and raw-sector
// pushes run while the ingress holds the next packet.
module packer (
    input  wire         clk,
    input  wire         rst_n,

    // packet fields and block commands from the ingress stage
    input  wire [5:0]   pkt_key,
    input  wire [47:0]  pkt_slot,
    input  wire [12:0]  pkt_length,
    input  wire [8:0]   pkt_need,
    input  wire         blk_start,
    input  wire [1:0]   blk_kind,
    input  wire         blk_same_slot,
    input  wire         blk_end,
    input  wire         blk_error,
    input  wire         close_req,
    input  wire         cfg_close_req,
    input  wire         timer_close,

    // fit query on the packet fields
    output wire         query_same_slot,
    output wire         query_join_ok,

    // state to the ingress stage
    output reg          pk_open,
    output wire         pk_busy,
    output wire         pk_stage_free,
    output wire         pk_bypass_free,
    output wire         pk_header_busy,

    // granules from the realigner
    input  wire         rl_valid,
    input  wire [127:0] rl_data,
    input  wire         rl_flush_pending,

    // buffer writes
    output reg  [1:0]   stage_wr_en,
    output reg  [7:0]   stage_wr_addr,
    output reg  [127:0] stage_wr_data,
    output reg  [1:0]   bypass_wr_en,
    output reg  [7:0]   bypass_wr_addr,
    output reg  [127:0] bypass_wr_data,

    // buffer release from the dispatcher
    input  wire         stage_release,
    input  wire         stage_release_index,
    input  wire         bypass_release,
    input  wire         bypass_release_index,

    // order queue push
    input  wire         oq_full,
    output wire         push,
    output wire [1:0]   push_kind,
    output wire         push_buffer,
    output wire [5:0]   push_key,
    output wire [47:0]  push_slot
);

    localparam KIND_JOIN = 2'd0;
    localparam KIND_NEW  = 2'd1;
    localparam KIND_RAW  = 2'd2;

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_FILL  = 2'd1;
    localparam STATE_DRAIN = 2'd2;

    // Allocation state
    reg        current_valid;
    reg [47:0] current_slot;
    reg [5:0]  open_key;
    reg        open_buffer;
    reg [8:0]  used;
    reg [7:0]  block_count;
    reg [8:0]  block_base;
    reg        block_new;
    reg        block_raw;
    reg        raw_buffer;
    reg [1:0]  stage_busy;
    reg [1:0]  bypass_busy;
    reg        last_stage;
    reg        last_bypass;

    // Close sequence
    reg [1:0]  state;
    reg [7:0]  fill_addr;

    // Writer
    reg        write_bypass;
    reg        write_index;
    reg [7:0]  write_pointer;
    reg [8:0]  write_left;
    reg        header_pending;
    reg        header_buffer;
    reg [7:0]  header_addr;
    reg [12:0] header_length;
    reg [7:0]  header_index;

    // Fit query
    wire [9:0] used_sum = {1'b0, used} + {1'b0, pkt_need};

    assign query_same_slot = current_valid & (pkt_slot == current_slot);
    assign query_join_ok = pk_open & (pkt_key == open_key) & (used_sum <= 10'd256);

    assign pk_busy = (state != STATE_IDLE);
    assign pk_stage_free = !(stage_busy[0] & stage_busy[1]);
    assign pk_bypass_free = !(bypass_busy[0] & bypass_busy[1]);

    wire stage_pick = stage_busy[!last_stage] ? last_stage : !last_stage;
    wire bypass_pick = bypass_busy[!last_bypass] ? last_bypass : !last_bypass;

    // Allocation next state, in the order start, end, close
    reg        current_valid_next;
    reg [47:0] current_slot_next;
    reg        open_next;
    reg [5:0]  open_key_next;
    reg        open_buffer_next;
    reg [8:0]  used_next;
    reg [7:0]  block_count_next;
    reg [8:0]  block_base_next;
    reg        block_new_next;
    reg        block_raw_next;
    reg        raw_buffer_next;
    reg [1:0]  stage_busy_next;
    reg [1:0]  bypass_busy_next;
    reg        close_now;
    reg        raw_done;

    always @* begin
        current_valid_next = current_valid;
        current_slot_next = current_slot;
        open_next = pk_open;
        open_key_next = open_key;
        open_buffer_next = open_buffer;
        used_next = used;
        block_count_next = block_count;
        block_base_next = block_base;
        block_new_next = block_new;
        block_raw_next = block_raw;
        raw_buffer_next = raw_buffer;
        stage_busy_next = stage_busy;
        bypass_busy_next = bypass_busy;
        close_now = 1'b0;
        raw_done = 1'b0;

        // buffers back from the dispatcher
        if (stage_release)
            stage_busy_next[stage_release_index] = 1'b0;
        if (bypass_release)
            bypass_busy_next[bypass_release_index] = 1'b0;

        // block start
        if (blk_start) begin
            block_raw_next = (blk_kind == KIND_RAW);
            block_new_next = (blk_kind == KIND_NEW);
            if (blk_kind == KIND_JOIN) begin
                block_base_next = used;
                used_next = used_sum[8:0];
                block_count_next = block_count + 8'd1;
            end else if (blk_kind == KIND_NEW) begin
                block_base_next = 9'd0;
                used_next = pkt_need;
                block_count_next = 8'd1;
                open_next = 1'b1;
                open_key_next = pkt_key;
                open_buffer_next = stage_pick;
                stage_busy_next[stage_pick] = 1'b1;
                current_slot_next = pkt_slot;
                current_valid_next = 1'b1;
            end else begin
                raw_buffer_next = bypass_pick;
                bypass_busy_next[bypass_pick] = 1'b1;
                open_key_next = pkt_key;
                current_slot_next = pkt_slot;
                if (!blk_same_slot)
                    current_valid_next = 1'b0;
            end
        end

        // block end, with rewind on a length mismatch
        if (blk_end) begin
            if (block_raw_next) begin
                if (blk_error)
                    bypass_busy_next[raw_buffer_next] = 1'b0;
                else
                    raw_done = 1'b1;
            end else if (blk_error) begin
                if (block_new_next) begin
                    open_next = 1'b0;
                    stage_busy_next[open_buffer_next] = 1'b0;
                    current_valid_next = 1'b0;
                end else begin
                    used_next = block_base_next;
                    block_count_next = block_count_next - 8'd1;
                end
            end else if (used_next >= 9'd255) begin
                close_now = 1'b1;
            end
        end

        // close by a later block, a configuration packet or the timer
        if ((close_req | cfg_close_req | timer_close) & (state == STATE_IDLE))
            close_now = close_now | open_next;

        if (close_now)
            open_next = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            pk_open <= 1'b0;
            stage_busy <= 2'b00;
            bypass_busy <= 2'b00;
            last_stage <= 1'b1;
            last_bypass <= 1'b1;
        end else begin
            current_valid <= current_valid_next;
            pk_open <= open_next;
            stage_busy <= stage_busy_next;
            bypass_busy <= bypass_busy_next;
            if (blk_start & (blk_kind == KIND_NEW))
                last_stage <= stage_pick;
            if (blk_start & (blk_kind == KIND_RAW))
                last_bypass <= bypass_pick;
        end
    end

    always @(posedge clk) begin
        current_slot <= current_slot_next;
        open_key <= open_key_next;
        open_buffer <= open_buffer_next;
        used <= used_next;
        block_count <= block_count_next;
        block_base <= block_base_next;
        block_new <= block_new_next;
        block_raw <= block_raw_next;
        raw_buffer <= raw_buffer_next;
    end

    // Writer selection
    wire write_granule = rl_valid & (write_left != 9'd0);
    wire granule_to_stage = write_granule & !write_bypass;
    wire granule_to_bypass = write_granule & write_bypass;
    wire header_write = header_pending & !granule_to_stage;
    wire pipe_idle = !rl_valid & !header_pending & !rl_flush_pending;
    wire fill_write = (state == STATE_FILL) & pipe_idle;

    assign pk_header_busy = header_pending & granule_to_stage;

    wire [127:0] header_granule = {96'd0, header_index, 8'h01, 3'b000, header_length};

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_wr_en <= 2'b00;
            bypass_wr_en <= 2'b00;
        end else begin
            if (granule_to_stage)
                stage_wr_en <= write_index ? 2'b10 : 2'b01;
            else if (header_write)
                stage_wr_en <= header_buffer ? 2'b10 : 2'b01;
            else if (fill_write)
                stage_wr_en <= open_buffer ? 2'b10 : 2'b01;
            else
                stage_wr_en <= 2'b00;
            if (granule_to_bypass)
                bypass_wr_en <= write_index ? 2'b10 : 2'b01;
            else
                bypass_wr_en <= 2'b00;
        end
    end

    always @(posedge clk) begin
        if (granule_to_stage) begin
            stage_wr_addr <= write_pointer;
            stage_wr_data <= rl_data;
        end else if (header_write) begin
            stage_wr_addr <= header_addr;
            stage_wr_data <= header_granule;
        end else begin
            stage_wr_addr <= fill_addr;
            stage_wr_data <= 128'd0;
        end
        bypass_wr_addr <= write_pointer;
        bypass_wr_data <= rl_data;
    end

    // Write pointer, switched in the cycle the first beat leaves the ingress
    always @(posedge clk) begin
        if (blk_start) begin
            write_bypass <= (blk_kind == KIND_RAW);
            write_index <= (blk_kind == KIND_RAW) ? bypass_pick :
                           ((blk_kind == KIND_NEW) ? stage_pick : open_buffer);
            write_pointer <= (blk_kind == KIND_RAW) ? 8'd0 :
                             ((blk_kind == KIND_NEW) ? 8'd1 : used[7:0] + 8'd1);
            write_left <= (blk_kind == KIND_RAW) ? 9'd256 : pkt_need - 9'd1;
        end else if (write_granule) begin
            write_pointer <= write_pointer + 8'd1;
            write_left <= write_left - 9'd1;
        end
    end

    // Header granule of the block just started
    always @(posedge clk) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
        end else if (blk_start & (blk_kind != KIND_RAW)) begin
            header_pending <= 1'b1;
        end else if (header_write) begin
            header_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (blk_start & (blk_kind != KIND_RAW)) begin
            header_buffer <= (blk_kind == KIND_NEW) ? stage_pick : open_buffer;
            header_addr <= (blk_kind == KIND_NEW) ? 8'd0 : used[7:0];
            header_length <= pkt_length;
            header_index <= (blk_kind == KIND_NEW) ? 8'd0 : block_count;
        end
    end

    // Close sequence: zero fill, drain the write path, push
    assign push = (state == STATE_DRAIN) & pipe_idle & !oq_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (close_now)
                        state <= used_next[8] ? STATE_DRAIN : STATE_FILL;
                    else if (raw_done)
                        state <= STATE_DRAIN;
                end
                STATE_FILL: begin
                    if (fill_write & (fill_addr == 8'd255))
                        state <= STATE_DRAIN;
                end
                default: begin
                    if (push)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The fill address follows the granules used until the first zero write.
    // A one-beat block that closes the sector changes them in the cycle of the
    // close, but its header is then pending, which holds the fill back a cycle.
    always @(posedge clk) begin
        if ((state == STATE_IDLE) | ((state == STATE_FILL) & header_pending))
            fill_addr <= used[7:0];
        else if (fill_write)
            fill_addr <= fill_addr + 8'd1;
    end

    // While a sector closes or a raw sector drains, the ingress holds the next
    // packet, so the open sector's fields (or the raw block's) are still in place.
    assign push_kind = {1'b0, block_raw};
    assign push_buffer = block_raw ? raw_buffer : open_buffer;
    assign push_key = open_key;
    assign push_slot = current_slot;

endmodule
