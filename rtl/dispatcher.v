// Walks the order queue in order and issues granules to the round units.
// The walker fetches one sector ahead of the issue stage (data key into the
// next-sector key register, tweak key and slot into the tweak unit), writes
// configuration keys and hands every packet's descriptor to the egress writer.
// The issue stage reads one granule per open slot of a fixed 13/15 pattern and
// whitens it with T_j and the first round key on its way into a round unit.
module dispatcher #(
    parameter ROUND_UNITS = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   oq_valid,
    input  wire [1:0]             oq_kind,
    input  wire                   oq_buffer,
    input  wire [5:0]             oq_key,
    input  wire [47:0]            oq_slot,
    input  wire [127:0]           oq_status,
    input  wire                   oq_key_write,
    output wire                   oq_pop,
    output reg                    cfg_written,

    output reg                    key_wr_en,
    output reg                    key_rd_en,
    output reg  [5:0]             key_addr,
    input  wire [255:0]           key_data_rd_data,

    output reg                    tweak_start,
    output wire [127:0]           tweak_block_in,
    input  wire                   tweak_done,
    input  wire [127:0]           tweak_block_out,

    output reg  [1:0]             stage_rd_en,
    output reg  [1:0]             bypass_rd_en,
    output reg  [7:0]             buf_rd_addr,
    input  wire [127:0]           stage_rd_data0,
    input  wire [127:0]           stage_rd_data1,
    input  wire [127:0]           bypass_rd_data0,
    input  wire [127:0]           bypass_rd_data1,
    output reg                    stage_release,
    output reg                    stage_release_index,
    output reg                    bypass_release,
    output reg                    bypass_release_index,

    output reg  [ROUND_UNITS-1:0] round_in_valid,
    output reg  [127:0]           round_in_state,
    output wire [255:0]           round_in_key,

    output wire                   desc_push,
    output wire [1:0]             desc_kind,
    output wire [5:0]             desc_key,
    output wire [47:0]            desc_slot,
    output wire [127:0]           desc_status,
    input  wire                   desc_ready,
    input  wire                   status_ready,
    input  wire                   issue_credit,
    input  wire                   flush,
    output wire                   granule_issue,
    output wire                   sector_start,
    output wire                   granule_read,
    output reg                    tweak_push,
    output reg  [127:0]           tweak_push_value
);

    // Slot residues in a 28-cycle frame, unit u at bits [5u+4:5u]. Each unit
    // sees gaps of 13 and 15, so its two granules in flight always sit in
    // opposite round stages.
    localparam [14:0] RESIDUE_FIRST  = (ROUND_UNITS == 1) ? {5'd0, 5'd0, 5'd0}
                                     : (ROUND_UNITS == 2) ? {5'd0, 5'd7, 5'd0}
                                     : {5'd10, 5'd5, 5'd0};
    localparam [14:0] RESIDUE_SECOND = (ROUND_UNITS == 1) ? {5'd0, 5'd0, 5'd13}
                                     : (ROUND_UNITS == 2) ? {5'd0, 5'd20, 5'd15}
                                     : {5'd23, 5'd18, 5'd15};

    // Cycles from the slot at a residue to the next slot of any unit
    function automatic [3:0] gap_after(input [4:0] residue);
        integer d;
        integer v;
        reg [5:0] probe;
        begin
            gap_after = 4'd0;
            for (d = 15; d >= 1; d = d - 1) begin
                probe = {1'b0, residue} + d[5:0];
                if (probe >= 6'd28)
                    probe = probe - 6'd28;
                for (v = 0; v < ROUND_UNITS; v = v + 1) begin
                    if (probe[4:0] == RESIDUE_FIRST[5 * v +: 5] || probe[4:0] == RESIDUE_SECOND[5 * v +: 5])
                        gap_after = d[3:0];
                end
            end
        end
    endfunction

    // Walker and next sector
    reg                    next_valid;
    reg                    next_ready;
    reg                    next_started;
    reg                    next_kind;
    reg                    next_buffer;
    reg  [47:0]            next_slot;
    reg  [255:0]           next_key;
    reg  [255:0]           current_key;
    reg                    cfg_pending;
    wire                   walk;
    wire                   take_sector;
    wire                   take_status;
    wire                   next_key_clk;
    wire                   current_key_clk;
    wire                   current_key_load;

    // Issue
    reg  [4:0]             frame;
    wire [4:0]             frame_next;
    reg  [3:0]             quiet;
    reg  [4:0]             room;
    wire [4:0]             lend_next;
    reg  [3:0]             gap_entries;
    reg                    active;
    reg  [1:0]             active_source;
    reg  [7:0]             active_count;
    reg  [ROUND_UNITS-1:0] slot_hit;
    wire                   slot_open;
    wire                   start_ready;
    wire                   issue;
    wire                   issue_start;
    wire [1:0]             issue_source;
    wire                   abort_sector;
    integer                u;

    // Read pipeline
    reg                    read0_valid;
    reg  [1:0]             read0_source;
    reg  [ROUND_UNITS-1:0] read0_unit;
    reg                    read0_first;
    reg                    read0_last;
    reg                    read1_valid;
    reg  [1:0]             read1_source;
    reg  [ROUND_UNITS-1:0] read1_unit;
    reg                    read1_first;
    reg                    read2_valid;
    reg  [1:0]             read2_source;
    reg  [ROUND_UNITS-1:0] read2_unit;
    reg                    read2_first;
    reg                    read3_valid;
    reg  [ROUND_UNITS-1:0] read3_unit;
    reg                    read3_first;
    reg  [127:0]           channel_stage0;
    reg  [127:0]           channel_stage1;
    reg  [127:0]           channel_bypass0;
    reg  [127:0]           channel_bypass1;
    reg  [127:0]           read_data;
    reg  [127:0]           tweak_value;
    wire [127:0]           tweak_now;
    wire [127:0]           round_key0;

    // Walker
    // The walker stops while a fetched sector waits for its first granule,
    // so everything it hands on lies between two sector starts.
    assign walk = oq_valid && !next_valid && !flush && (oq_kind[1] ? status_ready : desc_ready);
    assign take_sector = walk && !oq_kind[1];
    assign take_status = walk && oq_kind[1];
    assign oq_pop = take_sector || take_status;

    assign desc_push = oq_pop;
    assign desc_kind = oq_kind[1] ? 2'd2 : oq_kind;
    assign desc_key = oq_key;
    assign desc_slot = (oq_kind == 2'd3) ? 48'd0 : oq_slot;
    assign desc_status = oq_status;

    always @(posedge clk) begin
        if (!rst_n) begin
            key_wr_en <= 1'b0;
            key_rd_en <= 1'b0;
            tweak_start <= 1'b0;
            cfg_pending <= 1'b0;
            cfg_written <= 1'b0;
        end else begin
            key_rd_en <= take_sector;
            key_wr_en <= take_status && oq_kind == 2'd3 && oq_key_write;
            tweak_start <= key_rd_en;
            cfg_pending <= take_status && oq_kind == 2'd3;
            cfg_written <= cfg_pending;
        end
    end

    always @(posedge clk) begin
        if (oq_pop)
            key_addr <= oq_key;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_ready <= 1'b0;
            next_started <= 1'b0;
        end else if (take_sector) begin
            next_valid <= 1'b1;
            next_ready <= 1'b0;
            next_started <= 1'b0;
        end else if (read3_valid && read3_first) begin
            next_valid <= 1'b0;
            next_ready <= 1'b0;
            next_started <= 1'b0;
        end else begin
            if (tweak_done && next_valid)
                next_ready <= 1'b1;
            if (issue_start)
                next_started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take_sector) begin
            next_kind <= oq_kind[0];
            next_buffer <= oq_buffer;
            next_slot <= oq_slot;
        end
    end

    assign tweak_block_in = {80'd0, next_slot};

    // Key registers
    clock_gate u_next_key_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tweak_start),
        .scan_en   (scan_en),
        .gated_clk (next_key_clk)
    );

    always @(posedge next_key_clk) begin
        if (tweak_start)
            next_key <= key_data_rd_data;
    end

    assign current_key_load = read3_valid && read3_first;

    clock_gate u_current_key_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (current_key_load),
        .scan_en   (scan_en),
        .gated_clk (current_key_clk)
    );

    always @(posedge current_key_clk) begin
        if (current_key_load)
            current_key <= next_key;
    end

    assign round_in_key = current_key;

    // Slot frame
    assign frame_next = (frame == 5'd27) ? 5'd0 : frame + 5'd1;

    always @(posedge clk) begin
        if (!rst_n)
            frame <= 5'd0;
        else
            frame <= frame_next;
    end

    always @(*) begin
        for (u = 0; u < ROUND_UNITS; u = u + 1)
            slot_hit[u] = frame == RESIDUE_FIRST[5 * u +: 5] || frame == RESIDUE_SECOND[5 * u +: 5];
    end

    // Issue decision
    // A new sector may start only when the descriptor and status entries that
    // go into the FIFO first fit in its room: the write cycles since the last
    // granule, plus for N > 1 the cycles up to the next slot, for which the
    // egress writer can hold the sector's first granule.
    assign slot_open = |slot_hit && !flush && issue_credit;
    assign start_ready = next_valid && next_ready && !next_started && {1'b0, gap_entries} <= room;
    assign issue = slot_open && (active || start_ready);
    assign issue_start = slot_open && !active && start_ready;
    assign issue_source = active ? active_source : {next_kind, next_buffer};
    assign abort_sector = flush && active;

    assign granule_issue = issue;
    assign sector_start = issue_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_count <= 8'd0;
        end else if (abort_sector) begin
            active <= 1'b0;
        end else if (issue_start) begin
            active <= 1'b1;
            active_count <= 8'd1;
        end else if (issue) begin
            active <= active_count != 8'd255;
            active_count <= active_count + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (issue_start)
            active_source <= {next_kind, next_buffer};
    end

    assign lend_next = (ROUND_UNITS > 1) ? {1'b0, gap_after(frame_next)} : 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 4'd15;
            room <= 5'd15;
            gap_entries <= 4'd0;
        end else begin
            if (issue)
                quiet <= 4'd0;
            else if (quiet != 4'd15)
                quiet <= quiet + 4'd1;

            if (issue)
                room <= lend_next;
            else
                room <= {1'b0, quiet} + 5'd1 + lend_next;

            if (flush)
                gap_entries <= 4'd15;
            else if (issue_start)
                gap_entries <= 4'd0;
            else if (desc_push)
                gap_entries <= (gap_entries >= 4'd13) ? 4'd15 : gap_entries + (desc_kind[1] ? 4'd2 : 4'd1);
        end
    end

    // Cycle 0: buffer read
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_rd_en <= 2'd0;
            bypass_rd_en <= 2'd0;
            read0_valid <= 1'b0;
        end else begin
            stage_rd_en[0] <= issue && issue_source == 2'd0;
            stage_rd_en[1] <= issue && issue_source == 2'd1;
            bypass_rd_en[0] <= issue && issue_source == 2'd2;
            bypass_rd_en[1] <= issue && issue_source == 2'd3;
            read0_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            buf_rd_addr <= active ? active_count : 8'd0;
            read0_source <= issue_source;
            read0_unit <= slot_hit;
            read0_first <= !active;
            read0_last <= active && active_count == 8'd255;
        end
    end

    assign granule_read = read0_valid;

    // Buffer release after the last read or an abort
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_release <= 1'b0;
            bypass_release <= 1'b0;
        end else if (abort_sector) begin
            stage_release <= !active_source[1];
            bypass_release <= active_source[1];
        end else begin
            stage_release <= read0_valid && read0_last && !read0_source[1];
            bypass_release <= read0_valid && read0_last && read0_source[1];
        end
    end

    always @(posedge clk) begin
        if (abort_sector) begin
            stage_release_index <= active_source[0];
            bypass_release_index <= active_source[0];
        end else begin
            stage_release_index <= read0_source[0];
            bypass_release_index <= read0_source[0];
        end
    end

    // Cycle 1: channel registers
    always @(posedge clk) begin
        if (!rst_n)
            read1_valid <= 1'b0;
        else
            read1_valid <= read0_valid;
    end

    always @(posedge clk) begin
        read1_source <= read0_source;
        read1_unit <= read0_unit;
        read1_first <= read0_first;
    end

    always @(posedge clk) begin
        if (read1_valid && read1_source == 2'd0)
            channel_stage0 <= stage_rd_data0;
        if (read1_valid && read1_source == 2'd1)
            channel_stage1 <= stage_rd_data1;
        if (read1_valid && read1_source == 2'd2)
            channel_bypass0 <= bypass_rd_data0;
        if (read1_valid && read1_source == 2'd3)
            channel_bypass1 <= bypass_rd_data1;
    end

    // Cycle 2: source select
    always @(posedge clk) begin
        if (!rst_n)
            read2_valid <= 1'b0;
        else
            read2_valid <= read1_valid;
    end

    always @(posedge clk) begin
        read2_source <= read1_source;
        read2_unit <= read1_unit;
        read2_first <= read1_first;
    end

    always @(posedge clk) begin
        if (read2_valid) begin
            case (read2_source)
                2'd0: read_data <= channel_stage0;
                2'd1: read_data <= channel_stage1;
                2'd2: read_data <= channel_bypass0;
                default: read_data <= channel_bypass1;
            endcase
        end
    end

    // Cycle 3: input whitening into a round unit
    always @(posedge clk) begin
        if (!rst_n)
            read3_valid <= 1'b0;
        else
            read3_valid <= read2_valid;
    end

    always @(posedge clk) begin
        read3_unit <= read2_unit;
        read3_first <= read2_first;
    end

    assign tweak_now = read3_first ? tweak_block_out : tweak_value;
    assign round_key0 = read3_first ? next_key[127:0] : current_key[127:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            round_in_valid <= {ROUND_UNITS{1'b0}};
            tweak_push <= 1'b0;
        end else begin
            round_in_valid <= read3_valid ? read3_unit : {ROUND_UNITS{1'b0}};
            tweak_push <= read3_valid;
        end
    end

    // T_(j+1) = T_j * alpha
    always @(posedge clk) begin
        if (read3_valid) begin
            round_in_state <= read_data ^ tweak_now ^ round_key0;
            tweak_push_value <= tweak_now;
            tweak_value <= {tweak_now[126:0], 1'b0} ^ {120'd0, tweak_now[127] ? 8'h87 : 8'h00};
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n && oq_pop && oq_kind == 2'd3 && oq_key_write)
            assert (!key_rd_en && !tweak_start) else $error("dispatcher: key write meets a key read");
        if (rst_n && issue)
            assert ($countones(slot_hit) == 1) else $error("dispatcher: two units share a slot");
    end

endmodule
