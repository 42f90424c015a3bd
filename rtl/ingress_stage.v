// Ingress stage of the sector packer
//
// Beats enter a skid pair straight from the port, then a check register where
// the first beat of every packet waits one cycle while its checks (type, length
// range, key, fit) are registered as a decision. The next cycle acts on that
// decision: it closes the open sector and decides again, rejects the packet,
// or starts the block in the packer and realigner. We count kept bytes down
// from the stated length, so a length mismatch is seen on the beat that ends or
// overruns the block, and the rest of a rejected packet is dropped here. The
// flush timer runs on the beats as they move at the port, and every packet
// carries its gap since the last data block to its check, so an expiry closes
// the open sector in port order however long a packet waits inside.
module ingress_stage (
    input  wire         clk,
    input  wire         rst_n,

    // stream port
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire [69:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output reg          tready,

    // packet fields of the beat in the check register
    output reg  [5:0]   pkt_key,
    output reg  [47:0]  pkt_slot,
    output reg  [12:0]  pkt_length,
    output reg  [8:0]   pkt_need,

    // beats to the realigner and the configuration unit
    output wire         beat_valid,
    output wire         beat_first,
    output wire         beat_last,
    output reg  [3:0]   beat_offset,
    output reg  [4:0]   beat_count,
    output reg  [127:0] beat_data,
    output wire         cfg_valid,
    output wire         cfg_first,
    output wire         cfg_last,

    // configuration unit state
    input  wire [63:0]  key_valid,
    input  wire         cfg_hold,
    input  wire         cfg_busy,

    // packer state
    input  wire         query_same_slot,
    input  wire         query_join_ok,
    input  wire         pk_open,
    input  wire         pk_busy,
    input  wire         pk_stage_free,
    input  wire         pk_bypass_free,
    input  wire         pk_header_busy,
    input  wire         rl_flush_pending,
    input  wire         oq_full,
    input  wire [23:0]  flush_timeout,

    // block commands to the packer
    output wire         blk_start,
    output wire [1:0]   blk_kind,
    output wire         blk_same_slot,
    output wire         blk_end,
    output wire         blk_error,
    output wire         close_req,
    output reg          timer_close,

    // error status to the order queue
    output wire         status_push,
    output wire [2:0]   status_code
);

    localparam TYPE_DATA   = 2'd0;
    localparam TYPE_CONFIG = 2'd1;

    localparam KIND_JOIN = 2'd0;
    localparam KIND_NEW  = 2'd1;
    localparam KIND_RAW  = 2'd2;

    localparam CODE_RANGE    = 3'd1;
    localparam CODE_MISMATCH = 3'd2;
    localparam CODE_KEY      = 3'd3;
    localparam CODE_FIT      = 3'd4;
    localparam CODE_TYPE     = 3'd5;

    // Skid pair

    reg         main_valid;
    reg [127:0] main_data;
    reg [15:0]  main_keep;
    reg [69:0]  main_user;
    reg         main_last;

    reg         skid_valid;
    reg [127:0] skid_data;
    reg [15:0]  skid_keep;
    reg [69:0]  skid_user;
    reg         skid_last;

    reg         check_valid;
    wire        check_consume;
    wire        check_load = !check_valid | check_consume;
    wire        main_free = !main_valid | check_load;
    wire        take = s_axis_tvalid & tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            tready <= 1'b0;
        end else begin
            if (main_free)
                main_valid <= skid_valid | take;
            skid_valid <= !main_free & (skid_valid | take);
            tready <= main_free | !(skid_valid | take);
        end
    end

    // The skid register only loads while it is empty, which is when tready is high.
    always @(posedge clk) begin
        if (tready) begin
            skid_data <= s_axis_tdata;
            skid_keep <= s_axis_tkeep;
            skid_user <= s_axis_tuser;
            skid_last <= s_axis_tlast;
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            main_data <= skid_valid ? skid_data : s_axis_tdata;
            main_keep <= skid_valid ? skid_keep : s_axis_tkeep;
            main_user <= skid_valid ? skid_user : s_axis_tuser;
            main_last <= skid_valid ? skid_last : s_axis_tlast;
        end
    end

    // Port view for the flush timer, one cycle behind the port
    reg        moved;
    reg        moved_last;
    reg        moved_data;
    reg        port_first;
    reg        port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            moved <= 1'b0;
            port_first <= 1'b1;
            port_data <= 1'b0;
        end else begin
            moved <= take;
            if (moved)
                port_first <= moved_last;
            if (moved & port_first)
                port_data <= moved_data;
        end
    end

    always @(posedge clk) begin
        moved_last <= s_axis_tlast;
        moved_data <= (s_axis_tuser[1:0] == TYPE_DATA);
    end

    wire moved_first = moved & port_first;
    wire arriving = (moved_first & moved_data) | (!port_first & port_data);
    wire data_end = moved & moved_last & (port_first ? moved_data : port_data);

    // Cycles since the last data tlast, held while a data block arrives
    reg [23:0] gap;

    always @(posedge clk) begin
        if (!rst_n)
            gap <= 24'd0;
        else if (data_end)
            gap <= 24'd0;
        else if (!arriving & (gap != 24'hffffff))
            gap <= gap + 24'd1;
    end

    // Gap of every packet not yet checked, in port order. The skid pair and
    // the check register hold three beats, so three entries are enough. The
    // entries sit in a ring and do not move: a packet writes its gap at the
    // write pointer, and its check only advances the read pointer, so the
    // check decision drives four flops here. The head's gap is copied into
    // gap_first one cycle after each pop, from the read pointer and the
    // entries alone. The stale copy in that cycle is never judged, because
    // the packet just checked still sits in the check register, decided.
    reg [23:0] gap_entry0;
    reg [23:0] gap_entry1;
    reg [23:0] gap_entry2;
    reg [23:0] gap_first;
    reg [1:0]  gap_count;
    reg [1:0]  gap_read;
    reg [1:0]  gap_write;
    wire       gap_pop;
    wire [1:0] gap_slot = gap_count - {1'b0, gap_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            gap_count <= 2'd0;
            gap_read <= 2'd0;
            gap_write <= 2'd0;
        end else begin
            gap_count <= gap_slot + {1'b0, moved_first};
            if (gap_pop)
                gap_read <= (gap_read == 2'd2) ? 2'd0 : gap_read + 2'd1;
            if (moved_first)
                gap_write <= (gap_write == 2'd2) ? 2'd0 : gap_write + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (moved_first & (gap_write == 2'd0))
            gap_entry0 <= gap;
        if (moved_first & (gap_write == 2'd1))
            gap_entry1 <= gap;
        if (moved_first & (gap_write == 2'd2))
            gap_entry2 <= gap;
    end

    always @(posedge clk) begin
        if (moved_first & (gap_write == gap_read))
            gap_first <= gap;
        else
            case (gap_read)
                2'd0: gap_first <= gap_entry0;
                2'd1: gap_first <= gap_entry1;
                default: gap_first <= gap_entry2;
            endcase
    end

    // Beat decode

    reg        expect_first;
    reg [1:0]  pkt_type;
    reg        pkt_incompressible;
    reg        pkt_range_error;
    reg        first_over;
    reg        first_under;
    reg [12:0] first_remaining;

    wire [1:0]  main_type = main_user[1:0];
    wire        main_incompressible = main_user[2];
    wire [12:0] main_length = main_user[21:9];
    wire        main_config = expect_first ? (main_type == TYPE_CONFIG) : (pkt_type == TYPE_CONFIG);

    reg [4:0]   main_count;
    reg [3:0]   main_offset;
    wire [127:0] main_mask;

    integer count_lane;
    integer offset_lane;

    always @* begin
        main_count = 5'd0;
        for (count_lane = 0; count_lane < 16; count_lane = count_lane + 1)
            main_count = main_count + {4'd0, main_keep[count_lane]};
    end

    always @* begin
        main_offset = 4'd0;
        for (offset_lane = 15; offset_lane >= 0; offset_lane = offset_lane - 1)
            if (main_keep[offset_lane])
                main_offset = offset_lane[3:0];
    end

    // Configuration beats keep every byte, since their tkeep is ignored.
    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask
            assign main_mask[8*lane +: 8] = {8{main_keep[lane] | main_config}};
        end
    endgenerate

    wire       main_length_zero = (main_length == 13'd0);
    wire       main_length_over = (main_length > 13'd4080);
    wire       main_length_sector = (main_length == 13'd4096);
    wire       main_range_error = main_incompressible ? !main_length_sector : (main_length_zero | main_length_over);
    // Only lengths in range use the granule count, and they keep bit 12 clear.
    wire [8:0] main_need = {1'b0, main_length[11:4]} + {8'd0, |main_length[3:0]} + 9'd1;

    // Check register

    reg check_first;
    reg check_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            expect_first <= 1'b1;
        end else if (check_load) begin
            check_valid <= main_valid;
            if (main_valid)
                expect_first <= main_last;
        end
    end

    always @(posedge clk) begin
        if (check_load) begin
            check_first <= expect_first;
            check_last <= main_last;
            beat_data <= main_data & main_mask;
            beat_count <= main_count;
            beat_offset <= main_offset;
        end
    end

    always @(posedge clk) begin
        if (check_load & main_valid & expect_first) begin
            pkt_type <= main_type;
            pkt_incompressible <= main_incompressible;
            pkt_key <= main_user[8:3];
            pkt_length <= main_length;
            pkt_slot <= main_user[69:22];
            pkt_range_error <= main_range_error;
            pkt_need <= main_need;
        end
    end

    // First-beat checks

    reg       decided;
    reg       act_error;
    reg       act_join;
    reg       act_new;
    reg       act_raw;
    reg       act_close;
    reg       act_config;
    reg [2:0] decided_code;
    reg       decided_same_slot;

    reg       next_error;
    reg       next_join;
    reg       next_new;
    reg       next_raw;
    reg       next_close;
    reg       next_config;
    reg [2:0] next_code;

    wire key_ok = key_valid[pkt_key];
    wire head_expired;
    wire evaluate = check_valid & check_first & !decided & !pk_busy & !cfg_busy & !head_expired;

    always @* begin
        next_error = 1'b0;
        next_join = 1'b0;
        next_new = 1'b0;
        next_raw = 1'b0;
        next_close = 1'b0;
        next_config = 1'b0;
        next_code = CODE_TYPE;
        if (pkt_type[1]) begin
            next_error = 1'b1;
        end else if (pkt_type == TYPE_CONFIG) begin
            next_config = 1'b1;
        end else if (pkt_range_error) begin
            next_error = 1'b1;
            next_code = CODE_RANGE;
        end else if (!key_ok) begin
            next_error = 1'b1;
            next_code = CODE_KEY;
        end else if (pkt_incompressible) begin
            next_close = pk_open;
            next_raw = !pk_open;
        end else if (query_same_slot) begin
            next_join = query_join_ok;
            next_error = !query_join_ok;
            next_code = CODE_FIT;
        end else begin
            next_close = pk_open;
            next_new = !pk_open;
        end
    end

    // Acting on the decision

    reg        in_block;
    reg        in_config;
    reg        dropping;
    reg [12:0] remaining;

    wire act_data = act_join | act_new | act_raw;
    wire start_ok = !pk_header_busy & !rl_flush_pending & !oq_full;

    wire first_go = decided & (
        (act_error & !oq_full) |
        (act_join & start_ok) |
        (act_new & start_ok & pk_stage_free) |
        (act_raw & start_ok & pk_bypass_free) |
        (act_config & !cfg_hold));

    // A status may be pushed on a beat near the end of a block, so those beats
    // wait while the order queue is full.
    wire near_end = (remaining[12:4] == 9'd0);
    wire block_go = !(oq_full & (check_last | near_end));

    wire later_go = dropping | in_config | !in_block | block_go;

    assign check_consume = check_valid & (check_first ? first_go : later_go);

    wire first_data_go = check_valid & check_first & first_go & act_data;
    wire later_data_go = check_valid & !check_first & in_block & !dropping & block_go;

    // Length count

    wire [12:0] count_wide = {8'd0, beat_count};
    wire        overrun = check_first ? first_over : (count_wide > remaining);
    wire        short_end = check_last & (check_first ? first_under : (count_wide < remaining));
    wire        mismatch = overrun | short_end;
    wire        block_done = check_last | overrun;

    assign beat_valid = first_data_go | later_data_go;
    assign beat_first = check_first;
    assign beat_last = block_done;

    assign blk_start = first_data_go;
    assign blk_kind = act_raw ? KIND_RAW : (act_new ? KIND_NEW : KIND_JOIN);
    assign blk_same_slot = decided_same_slot;
    assign blk_end = beat_valid & block_done;
    assign blk_error = mismatch;
    assign close_req = check_valid & check_first & decided & act_close;

    assign cfg_valid = check_valid & ((check_first & decided & act_config & !cfg_hold) | (!check_first & in_config));
    assign cfg_first = check_first;
    assign cfg_last = check_last;

    wire first_reject = check_valid & check_first & decided & act_error & !oq_full;

    assign status_push = first_reject | (blk_end & mismatch);
    assign status_code = first_reject ? decided_code : CODE_MISMATCH;

    // Decision register
    always @(posedge clk) begin
        if (!rst_n) begin
            decided <= 1'b0;
        end else if (evaluate) begin
            decided <= 1'b1;
        end else if (close_req | check_consume) begin
            decided <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (evaluate) begin
            act_error <= next_error;
            act_join <= next_join;
            act_new <= next_new;
            act_raw <= next_raw;
            act_close <= next_close;
            act_config <= next_config;
            decided_code <= next_code;
            decided_same_slot <= query_same_slot;
        end
    end

    // Packet progress
    always @(posedge clk) begin
        if (!rst_n) begin
            in_block <= 1'b0;
            in_config <= 1'b0;
            dropping <= 1'b0;
        end else if (check_consume) begin
            if (check_first) begin
                in_block <= first_data_go & !block_done;
                in_config <= act_config & !check_last;
                dropping <= !check_last & (act_error | (act_data & overrun));
            end else if (check_last) begin
                in_block <= 1'b0;
                in_config <= 1'b0;
                dropping <= 1'b0;
            end else if (later_data_go & overrun) begin
                in_block <= 1'b0;
                dropping <= 1'b1;
            end
        end
    end

    // A first beat always spends its decision cycle here before it moves on,
    // so its length compare is registered from the check register.
    always @(posedge clk) begin
        first_over <= (count_wide > pkt_length);
        first_under <= (count_wide < pkt_length);
        first_remaining <= pkt_length - count_wide;
    end

    always @(posedge clk) begin
        if (beat_valid)
            remaining <= check_first ? first_remaining : remaining - count_wide;
    end

    // Flush timer
    //
    // The elapsed time adds the gaps of the data blocks rejected since the
    // open sector's last block. A packet in the check register is judged on
    // its own gap before its checks, and with no packet waiting we judge the
    // live gap once the last data block has left the port and the packer.
    reg [23:0] timer_base;

    // Both sums come from registers and the head picks one only at the end,
    // to keep the adders off the check register's decode path.
    wire        head_waiting = check_valid & check_first;
    wire [24:0] elapsed = {1'b0, timer_base} + {1'b0, gap_first};
    wire [24:0] elapsed_live = {1'b0, timer_base} + {1'b0, gap};
    wire        reached_head = elapsed >= {1'b0, flush_timeout};
    wire        reached_live = elapsed_live >= {1'b0, flush_timeout};
    wire        timer_on = pk_open & !cfg_busy & (flush_timeout != 24'd0);
    wire        timer_reached = timer_on & (head_waiting ? reached_head : reached_live);
    wire        ingress_idle = (gap_count == 2'd0) & !in_block & !in_config & !dropping & !arriving;

    assign head_expired = head_waiting & !decided & timer_reached;
    assign gap_pop = evaluate & !next_close;

    always @(posedge clk) begin
        if (!rst_n)
            timer_base <= 24'd0;
        else if (evaluate & (pkt_type == TYPE_DATA))
            timer_base <= !next_error ? 24'd0 : (elapsed[24] ? 24'hffffff : elapsed[23:0]);
    end

    // The close request is registered. The head packet's checks wait on the
    // unregistered expiry, so they never see a sector that is about to close.
    // An ending configuration packet pushes first, since its status and the
    // sector must not reach the order queue in one cycle.
    always @(posedge clk) begin
        if (!rst_n)
            timer_close <= 1'b0;
        else
            timer_close <= head_expired | (!head_waiting & ingress_idle & timer_reached);
    end

endmodule
