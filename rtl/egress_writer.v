// Writes the egress FIFO on core_clk: a descriptor entry ahead of every
// packet, the sector granules after output whitening, and status entries.
// An eight-entry packet table, with four status beats, holds each packet from
// the dispatcher's hand-over until its last entry has left the port, and the
// credit counts every entry reserved against the retire pointer. For N > 1 a
// one-granule hold lets a sector's first granule wait while the entries
// between two sectors are written. After a fabric reset the table is
// replayed: status packets again with the resent bit, cut sectors as 0x07.
module egress_writer #(
    parameter ROUND_UNITS = 2
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire                       desc_push,
    input  wire [1:0]                 desc_kind,
    input  wire [5:0]                 desc_key,
    input  wire [47:0]                desc_slot,
    input  wire [127:0]               desc_status,
    output wire                       desc_ready,
    output wire                       status_ready,
    output wire                       issue_credit,
    output reg                        flush,
    input  wire                       granule_issue,
    input  wire                       sector_start,
    input  wire                       granule_read,
    input  wire                       tweak_push,
    input  wire [127:0]               tweak_push_value,

    input  wire [ROUND_UNITS-1:0]     round_out_valid,
    input  wire [ROUND_UNITS*128-1:0] round_out_state,

    input  wire                       link_up,
    input  wire                       fab_reset_seen,
    input  wire [7:0]                 retire_ptr,
    output reg                        fifo_wr_en,
    output reg  [127:0]               fifo_wr_data
);

    localparam [1:0] RUN  = 2'd0;
    localparam [1:0] DROP = 2'd1;
    localparam [1:0] WAIT = 2'd2;

    // Round units drain 28 cycles after the last issue, plus the read stages
    localparam [5:0] DROP_CYCLES = 6'd40;

    // The N = 1 schedule leaves at least 12 write cycles between two sectors,
    // enough for the four statuses the table can hold, so it needs no hold.
    localparam HOLD = ROUND_UNITS > 1;

    // Status beat of a cut sector: code 0x07, origin 2
    localparam [9:0] CUT_STATUS = 10'h207;

    // Packet table, entry i at the matching slice
    reg  [15:0]  entry_kind;
    reg  [47:0]  entry_key;
    reg  [383:0] entry_slot;
    reg  [7:0]   entry_started;
    reg  [7:0]   entry_written;
    reg  [7:0]   entry_complete;
    reg  [7:0]   entry_report;
    reg  [7:0]   entry_resent;
    reg  [63:0]  entry_end;
    reg  [3:0]   head;
    reg  [3:0]   tail;
    reg  [3:0]   write_entry;
    reg          write_body;
    reg          write_sector;
    reg  [7:0]   granule_count;
    reg  [7:0]   load_ptr;
    reg  [7:0]   reserve_ptr;
    reg  [7:0]   used;
    reg  [1:0]   state;
    reg  [5:0]   drop_count;
    wire [3:0]   table_count;
    wire [2:0]   write_slot;
    wire [2:0]   head_slot;
    wire [1:0]   write_kind;
    wire         write_report;
    wire         write_resent;
    wire         write_pending;
    wire         head_retired;
    wire         head_beat;
    wire         retire_open;
    wire [7:0]   head_distance;
    wire [7:0]   reserve_next;
    reg  [7:0]   entry_valid;
    reg  [7:0]   entry_cut;
    reg  [7:0]   entry_resend;
    reg  [7:0]   entry_unfinished;
    reg  [23:0]  entry_place;
    reg  [4:0]   replay_reserve;
    integer      i;
    integer      j;

    // Status beats in table order, one per status packet from the dispatcher
    reg  [511:0] beat;
    reg  [2:0]   beat_head;
    reg  [2:0]   beat_tail;
    reg  [1:0]   write_beat;
    wire [2:0]   beat_count;
    wire [127:0] beat_out;

    // Output whitening
    reg  [127:0] tweak_fifo [0:7];
    reg  [3:0]   tweak_head;
    reg  [3:0]   tweak_tail;
    reg  [127:0] round_result;
    reg  [127:0] hold_data;
    reg          hold_valid;
    wire [127:0] granule_out;
    wire         granule_in;
    wire         write_direct;
    wire         write_held;
    wire         hold_load;
    wire         write_granule;
    wire         write_descriptor;
    wire         write_status;
    integer      k;

    assign table_count = tail - head;
    assign write_slot = write_entry[2:0];
    assign head_slot = head[2:0];
    assign write_kind = entry_kind[2 * write_slot +: 2];
    assign write_report = entry_report[write_slot];
    assign write_resent = entry_resent[write_slot];
    assign write_pending = write_entry != tail;
    assign beat_count = beat_tail - beat_head;
    assign beat_out = beat[128 * write_beat +: 128];

    // Credit
    assign reserve_next = reserve_ptr + {7'd0, granule_issue}
                          + (desc_push ? (desc_kind[1] ? 8'd2 : 8'd1) : 8'd0);

    always @(posedge clk) begin
        if (!rst_n)
            used <= 8'd0;
        else
            used <= reserve_next - retire_ptr;
    end

    // A packet may be handed over in the cycle a granule issues, so it asks
    // for room for two entries and that granule.
    assign issue_credit = link_up && !flush && used < 8'd128;
    assign desc_ready = link_up && !flush && used <= 8'd125 && table_count != 4'd8;
    assign status_ready = desc_ready && beat_count != 3'd4;

    // Tweak FIFO, pushed at issue and popped at round-unit output
    always @(posedge clk) begin
        if (tweak_push)
            tweak_fifo[tweak_tail[2:0]] <= tweak_push_value;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tweak_head <= 4'd0;
            tweak_tail <= 4'd0;
        end else begin
            if (tweak_push)
                tweak_tail <= tweak_tail + 4'd1;
            if (granule_in)
                tweak_head <= tweak_head + 4'd1;
        end
    end

    always @(*) begin
        round_result = 128'd0;
        for (k = 0; k < ROUND_UNITS; k = k + 1)
            round_result = round_result | (round_out_state[128 * k +: 128] & {128{round_out_valid[k]}});
    end

    assign granule_in = |round_out_valid;
    assign granule_out = round_result ^ tweak_fifo[tweak_head[2:0]];

    // Entry selection
    // With the hold, a granule that arrives before its sector's descriptor is
    // written, or behind a held one, waits in the hold, and the held granule
    // goes first once the descriptor is in.
    assign write_direct = granule_in && !flush && (!HOLD || (write_sector && !hold_valid));
    assign write_held = HOLD && hold_valid && write_sector && !flush;
    assign hold_load = HOLD && granule_in && !flush && !write_direct;
    assign write_granule = write_direct || write_held;
    assign write_descriptor = !write_granule && !flush && link_up && write_pending && !write_body;
    assign write_status = !write_granule && !flush && link_up && write_pending && write_body && write_kind[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_wr_en <= 1'b0;
        end else begin
            fifo_wr_en <= write_granule || write_descriptor || write_status;
        end
    end

    always @(posedge clk) begin
        if (write_direct)
            fifo_wr_data <= granule_out;
        else if (write_held)
            fifo_wr_data <= hold_data;
        else if (write_descriptor)
            fifo_wr_data <= {72'd0, entry_slot[48 * write_slot +: 48], entry_key[6 * write_slot +: 6], write_kind};
        else if (write_status && write_report)
            fifo_wr_data <= {117'd0, write_resent, CUT_STATUS};
        else if (write_status)
            fifo_wr_data <= {beat_out[127:11], beat_out[10] | write_resent, beat_out[9:0]};
    end

    // Hold
    always @(posedge clk) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else if (flush)
            hold_valid <= 1'b0;
        else if (hold_load)
            hold_valid <= 1'b1;
        else if (write_held)
            hold_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (hold_load)
            hold_data <= granule_out;
    end

    // Retire: the head leaves once the retire pointer passes its end
    // A beat taken just before a fabric reset reaches us after the link has
    // dropped, so we go on retiring for the first 5 cycles of the drop to
    // avoid resending a packet that left whole. The last of them falls about
    // 9 core cycles (8.2 ns) after fab_ack falls: 3 to see the fall, 1 to
    // enter the drop and the 5. The fab side keeps its retire pointer through
    // its reset and clears it at the third fab edge after release, so with
    // fab_rst_n held for at least 8 fab cycles the clear comes 10 ns or more
    // after fab_ack fell. The pointer we use last was sampled about 3 cycles
    // before its use, which leaves over 3 ns for the wire and clock phase.
    assign head_distance = retire_ptr - entry_end[8 * head_slot +: 8];
    assign retire_open = (link_up && !flush) || (state == DROP && drop_count >= DROP_CYCLES - 6'd4);
    assign head_retired = head != tail && entry_complete[head_slot] && retire_open && !head_distance[7];
    assign head_beat = entry_kind[2 * head_slot + 1] && !entry_report[head_slot];

    // Replay plan after a fabric reset
    // Replayed packets must form one run from the head, so a status that was
    // not yet written still goes out as resent when a cut packet follows it.
    always @(*) begin
        replay_reserve = 5'd0;
        for (i = 0; i < 8; i = i + 1) begin
            entry_place[3 * i +: 3] = i[2:0] - head_slot;
            entry_valid[i] = table_count == 4'd8 || entry_place[3 * i +: 3] < table_count[2:0];
            entry_cut[i] = entry_valid[i] && !entry_kind[2 * i + 1] && entry_started[i];
            entry_unfinished[i] = entry_cut[i] || (entry_valid[i] && entry_kind[2 * i + 1] && entry_written[i]);
        end

        for (i = 0; i < 8; i = i + 1) begin
            entry_resend[i] = 1'b0;
            for (j = 0; j < 8; j = j + 1) begin
                if (entry_unfinished[j] && entry_place[3 * j +: 3] >= entry_place[3 * i +: 3])
                    entry_resend[i] = entry_valid[i] && entry_kind[2 * i + 1];
            end
            if (entry_valid[i])
                replay_reserve = replay_reserve + ((entry_kind[2 * i + 1] || entry_cut[i]) ? 5'd2 : 5'd1);
        end
    end

    // Table and write sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            write_entry <= 4'd0;
            write_body <= 1'b0;
            write_sector <= 1'b0;
            granule_count <= 8'd0;
            load_ptr <= 8'd0;
            reserve_ptr <= 8'd0;
            entry_started <= 8'd0;
            entry_written <= 8'd0;
            entry_complete <= 8'd0;
            entry_report <= 8'd0;
            entry_resent <= 8'd0;
            beat_head <= 3'd0;
            beat_tail <= 3'd0;
            write_beat <= 2'd0;
            state <= RUN;
            drop_count <= 6'd0;
            flush <= 1'b0;
        end else begin
            reserve_ptr <= reserve_next;

            // Table writes name each entry by a constant index. A variable
            // part-select write, once Yosys has written it back as Verilog,
            // simulates wrongly in Verilator, which the sign-off mutants use.
            if (desc_push) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (tail[2:0] == i) begin
                        entry_kind[2 * i +: 2] <= desc_kind;
                        entry_key[6 * i +: 6] <= desc_key;
                        entry_slot[48 * i +: 48] <= desc_slot;
                        entry_started[i] <= 1'b0;
                        entry_written[i] <= 1'b0;
                        entry_complete[i] <= 1'b0;
                        entry_report[i] <= 1'b0;
                        entry_resent[i] <= 1'b0;
                    end
                end
                tail <= tail + 4'd1;
            end

            if (desc_push && desc_kind[1]) begin
                for (i = 0; i < 4; i = i + 1) begin
                    if (beat_tail[1:0] == i)
                        beat[128 * i +: 128] <= desc_status;
                end
                beat_tail <= beat_tail + 3'd1;
            end

            // One sector at most waits unstarted in the table
            if (sector_start) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (entry_valid[i] && !entry_kind[2 * i + 1])
                        entry_started[i] <= 1'b1;
                end
            end

            if (head_retired) begin
                head <= head + 4'd1;
                if (head_beat)
                    beat_head <= beat_head + 3'd1;
            end

            if (write_granule) begin
                load_ptr <= load_ptr + 8'd1;
                granule_count <= granule_count + 8'd1;
                if (granule_count == 8'd255) begin
                    for (i = 0; i < 8; i = i + 1) begin
                        if (write_slot == i) begin
                            entry_complete[i] <= 1'b1;
                            entry_end[8 * i +: 8] <= load_ptr + 8'd1;
                        end
                    end
                    write_entry <= write_entry + 4'd1;
                    write_body <= 1'b0;
                    write_sector <= 1'b0;
                end
            end else if (write_descriptor) begin
                load_ptr <= load_ptr + 8'd1;
                entry_written[write_slot] <= 1'b1;
                write_body <= 1'b1;
                write_sector <= !write_kind[1];
            end else if (write_status) begin
                load_ptr <= load_ptr + 8'd1;
                for (i = 0; i < 8; i = i + 1) begin
                    if (write_slot == i) begin
                        entry_complete[i] <= 1'b1;
                        entry_end[8 * i +: 8] <= load_ptr + 8'd1;
                    end
                end
                write_entry <= write_entry + 4'd1;
                write_body <= 1'b0;
                if (!write_report)
                    write_beat <= write_beat + 2'd1;
            end

            // Fabric reset: drop what the round units still hold, then
            // rewrite the table from its head once the link is back
            if (fab_reset_seen) begin
                state <= DROP;
                drop_count <= DROP_CYCLES;
                flush <= 1'b1;
            end else if (state == DROP) begin
                if (drop_count != 6'd0) begin
                    drop_count <= drop_count - 6'd1;
                end else begin
                    state <= WAIT;
                    for (i = 0; i < 8; i = i + 1) begin
                        if (entry_cut[i]) begin
                            entry_kind[2 * i +: 2] <= 2'd2;
                            entry_report[i] <= 1'b1;
                        end
                        if (entry_resend[i])
                            entry_resent[i] <= 1'b1;
                    end
                    entry_written <= 8'd0;
                    entry_complete <= 8'd0;
                    write_entry <= head;
                    write_body <= 1'b0;
                    write_sector <= 1'b0;
                    write_beat <= beat_head[1:0];
                    granule_count <= 8'd0;
                    load_ptr <= 8'd0;
                    reserve_ptr <= {3'd0, replay_reserve};
                end
            end else if (state == WAIT && link_up) begin
                state <= RUN;
                flush <= 1'b0;
            end
        end
    end

    // Checks
    reg [32:0] read_history;
    reg        round_arrival;
    reg        fifo_wr_granule;

    always @(posedge clk) begin
        if (!rst_n || flush || fab_reset_seen) begin
            read_history <= 33'd0;
            round_arrival <= 1'b0;
            fifo_wr_granule <= 1'b0;
        end else begin
            read_history <= {read_history[31:0], granule_read};
            round_arrival <= granule_in;
            fifo_wr_granule <= write_direct;
        end
    end

    // Every granule leaves its round unit 32 cycles after its buffer read and
    // is written in the next cycle, 33 after the read, unless the hold keeps
    // a sector's first granules behind the entries that go ahead of them.
    always @(posedge clk) begin
        if (rst_n && !flush && !fab_reset_seen) begin
            assert (round_arrival == read_history[32]) else $error("egress_writer: granule not 32 cycles after its read");
            if (!HOLD)
                assert (fifo_wr_granule == read_history[32]) else $error("egress_writer: granule write not 33 cycles after its read");
            if (write_granule)
                assert (write_pending && write_body && !write_kind[1]) else $error("egress_writer: granule ahead of its descriptor");
            if (link_up && granule_in && hold_valid)
                assert (write_held) else $error("egress_writer: granule arrives at a full hold");
            if (tweak_push)
                assert (tweak_tail - tweak_head != 4'd8) else $error("egress_writer: tweak FIFO overflow");
            if (desc_push)
                assert (table_count != 4'd8) else $error("egress_writer: packet table overflow");
            if (desc_push && desc_kind[1])
                assert (beat_count != 3'd4) else $error("egress_writer: status beats overflow");
        end
    end

endmodule
