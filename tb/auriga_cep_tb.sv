// Self-checking top-level testbench of the sector packer

// Level under test and its round units
`ifndef AURIGA_CEP_TOP
`define AURIGA_CEP_TOP auriga_cep
`endif
`ifndef AURIGA_CEP_ROUND_UNITS
`define AURIGA_CEP_ROUND_UNITS 1
`endif

module auriga_cep_tb;

    import auriga_cep_tb_pkg::*;

    // Must match the design's ROUND_UNITS, which the bench may not override
    localparam int ROUND_UNITS = `AURIGA_CEP_ROUND_UNITS;

    localparam int RESET_CYCLES = 8;

    // Ports
    logic         core_clk = 0;
    logic         core_rst_n = 0;
    logic         fab_clk = 0;
    logic         fab_rst_n = 0;
    logic [127:0] s_axis_tdata = 0;
    logic [15:0]  s_axis_tkeep = 0;
    logic [69:0]  s_axis_tuser = 0;
    logic         s_axis_tlast = 0;
    logic         s_axis_tvalid = 0;
    wire          s_axis_tready;
    wire  [127:0] m_axis_tdata;
    wire  [55:0]  m_axis_tuser;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 0;
    logic         scan_mode = 0;
    logic         scan_en = 0;
    logic [7:0]   scan_in = 0;
    wire  [7:0]   scan_out;

    `AURIGA_CEP_TOP dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run settings
    string test_name = "workload";
    int    seed = 1;
    real   core_period_ns = 0.909;
    int    core_period_ps = 909;
    int    fab_period_ps = 1000;
    int    fab_phase_ps = 0;
    real   time_limit_us = 250.0;

    // Bench random numbers (xorshift), independent of the simulator's
    bit [63:0] random_state = 64'h2545f4914f6cdd1d;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit [127:0] random_granule();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    function automatic bit [255:0] random_key();
        return {random_granule(), random_granule()};
    endfunction

    // Errors
    int error_count = 0;
    bit trace = 0;
    packer_model model = new;

    function automatic real now_ns();
        return $realtime / 1ns;
    endfunction

    function automatic void finish_bench();
        $display("INFO run %s: %0d errors, %0d packed and %0d raw sectors and %0d status packets expected",
                 test_name, error_count, model.packed_sectors, model.raw_sectors, model.statuses);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void report_error(string message);
        error_count++;
        $display("ERROR at %.3f ns: %s", now_ns(), message);
        if (error_count >= 20) begin
            $display("ERROR too many errors, run stopped");
            finish_bench();
        end
    endfunction

    // Clocks
    // The fabric clock starts at a phase that each run takes from its name
    // and seed.
    initial begin
        void'($value$plusargs("test=%s", test_name));
        trace = $test$plusargs("trace");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_period_ps = int'(core_period_ns * 1000.0);
        random_state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
        for (int i = 0; i < test_name.len(); i++)
            random_state = (random_state ^ 64'(test_name[i])) * 64'h100000001b3;
        repeat (4)
            void'(random_word());
        fab_phase_ps = random_below(fab_period_ps);
        void'($value$plusargs("fab_phase_ps=%d", fab_phase_ps));
        $display("INFO run %s seed %0d: core_clk %0d ps, fab_clk %0d ps from %0d ps", test_name, seed,
                 core_period_ps, fab_period_ps, fab_phase_ps);

        fork
            forever begin
                #((core_period_ps / 2) * 1ps);
                core_clk = 1;
                #((core_period_ps - core_period_ps / 2) * 1ps);
                core_clk = 0;
            end
            begin
                #(fab_phase_ps * 1ps);
                forever begin
                    fab_clk = 1;
                    #((fab_period_ps / 2) * 1ps);
                    fab_clk = 0;
                    #((fab_period_ps - fab_period_ps / 2) * 1ps);
                end
            end
        join_none
    end

    // Watchdog
    // A long run may raise time_limit_us while it runs.
    initial begin
        #1ps;
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        while (now_ns() < time_limit_us * 1000.0)
            #1us;
        report_error($sformatf("watchdog: run %s still going after %.0f us", test_name, time_limit_us));
        $display("INFO at the watchdog: %0d packets expected, ingress valid %0d ready %0d, egress valid %0d ready %0d",
                 model.queue.size(), s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);
        if (model.queue.size() > 0)
            $display("INFO first expected packet %s", model.queue[0].describe());
        finish_bench();
    end

    // Reset bookkeeping
    bit  checks_on = 0;
    int  core_reset_count = 0;
    int  fab_reset_count = 0;
    real core_reset_ns = -1.0e9;
    real core_grace_end_ns = -1.0e9;
    real fab_release_ns = -1.0e9;

    // A core reset reaches the fab side through its synchronizers. Packets
    // that started on egress within the minimum reset length may still go out.
    always @(negedge core_rst_n) begin
        core_reset_count++;
        core_reset_ns = now_ns();
        if (trace)
            $display("TRACE %.3f ns: core reset", now_ns());
        core_grace_end_ns = core_reset_ns + RESET_CYCLES * core_period_ps / 1000.0;
        model.core_reset();
        egress_core_reset();
        #1ps;
        if (checks_on && s_axis_tready !== 1'b0)
            report_error("s_axis_tready not low at once after core_rst_n fell");
    end

    always @(negedge fab_rst_n) begin
        fab_reset_count++;
        if (trace)
            $display("TRACE %.3f ns: fab reset", now_ns());
        egress_fab_reset();
    end

    always @(posedge fab_rst_n)
        fab_release_ns = now_ns();

    // Ingress monitor: feeds every accepted beat to the model
    int ingress_beats = 0;
    int core_release_cycles = -1;
    int core_cycles = 0;
    int first_beat_cycle = -1;
    int tlast_cycle = -1;
    int first_beat_min = -1;
    int first_beat_max = -1;

    always @(posedge core_clk)
        if (core_release_cycles >= 0)
            core_release_cycles++;

    always @(posedge core_rst_n)
        if (checks_on)
            core_release_cycles = 0;

    always @(posedge core_clk) begin
        if (checks_on) begin
            if (!core_rst_n && s_axis_tready !== 1'b0)
                report_error("s_axis_tready high during core reset");
            if (scan_out !== 8'h00)
                report_error($sformatf("scan_out %h while scan_en is low", scan_out));
        end

        core_cycles++;
        if (core_rst_n && s_axis_tvalid && s_axis_tready) begin
            if (!model.in_packet)
                first_beat_cycle = core_cycles;
            if (s_axis_tlast)
                tlast_cycle = core_cycles;
            if (core_release_cycles >= 0) begin
                first_beat_min = (first_beat_min < 0 || core_release_cycles < first_beat_min)
                                 ? core_release_cycles : first_beat_min;
                first_beat_max = core_release_cycles > first_beat_max ? core_release_cycles : first_beat_max;
                core_release_cycles = -1;
            end
            model.accept_beat(s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast, now_ns());
            ingress_beats++;
        end

        if (core_rst_n)
            model.tick(now_ns());

        while (model.problems.size() > 0)
            report_error($sformatf("bench stimulus reached an open case: %s", model.problems.pop_front()));
    end

    // Ingress driver
    int ingress_gap_percent = 0;
    int ingress_gap_period = 0;
    int first_beat_wait = 0;

    typedef struct {
        bit [127:0] data;
        bit [15:0]  keep;
        bit [69:0]  user;
        bit         last;
    } beat_t;

    // Ingress inputs change on the falling edge of core_clk, because an
    // assignment in a task at the rising edge would race the design's flops.
    real drive_point_ns = -1.0;

    task automatic drive_point();
        if (now_ns() != drive_point_ns) begin
            @(negedge core_clk);
            drive_point_ns = now_ns();
        end
    endtask

    // Returns early if a core reset cuts the packet. The beat stays offered,
    // so the next packet's first beat follows without a gap.
    task automatic send_packet(input beat_t beats [$]);
        int reset_mark = core_reset_count;
        int waited;

        foreach (beats[i]) begin
            while (ingress_gap_percent > 0 && random_below(100) < ingress_gap_percent) begin
                drive_point();
                s_axis_tvalid = 0;
                @(posedge core_clk);
            end
            if (ingress_gap_period > 0 && i % ingress_gap_period == ingress_gap_period - 1) begin
                drive_point();
                s_axis_tvalid = 0;
                @(posedge core_clk);
            end
            drive_point();
            s_axis_tvalid = 1;
            s_axis_tdata = beats[i].data;
            s_axis_tkeep = beats[i].keep;
            s_axis_tuser = beats[i].user;
            s_axis_tlast = beats[i].last;
            waited = 0;
            do begin
                @(posedge core_clk);
                if (core_reset_count != reset_mark)
                    return;
                waited++;
            end while (!(core_rst_n && s_axis_tready));
            if (i == 0)
                first_beat_wait = waited - 1;
            if (trace && waited > 1)
                $display("TRACE %.3f ns: ingress beat %0d of %0d waited %0d cycles", now_ns(), i,
                         beats.size(), waited - 1);
        end
        drive_point();
        s_axis_tvalid = 0;
    endtask

    function automatic bit [69:0] ingress_user(int packet_type, bit incompressible, bit [5:0] key,
                                               int length, bit [47:0] slot);
        return {slot, 13'(length), key, incompressible, 2'(packet_type)};
    endfunction

    // A block of byte_count bytes whose first beat starts at byte offset
    task automatic send_block(bit [47:0] slot, bit [5:0] key, int length, int offset = 0,
                              bit incompressible = 0, int byte_count = -1, int packet_type = 0);
        beat_t beats [$];
        beat_t beat;
        int    position = offset;

        if (byte_count < 0)
            byte_count = length;
        beat.user = ingress_user(packet_type, incompressible, key, length, slot);
        beat.data = random_granule();
        beat.keep = 0;
        for (int i = 0; i < byte_count; i++) begin
            beat.keep[position] = 1;
            position++;
            if (position == 16 && i != byte_count - 1) begin
                beat.last = 0;
                beats.push_back(beat);
                beat.data = random_granule();
                beat.keep = 0;
                position = 0;
            end
        end
        if (byte_count == 0)
            beat.keep = 0;
        beat.last = 1;
        beats.push_back(beat);
        send_packet(beats);
    endtask

    task automatic send_raw(bit [47:0] slot, bit [5:0] key, int offset = 0);
        send_block(slot, key, 4096, offset, 1);
    endtask

    task automatic send_config(bit [7:0] opcode, bit [5:0] key, bit [31:0] value = 0,
                               int beat_count = -1, bit [255:0] data_key = 0,
                               bit [255:0] tweak_key = 0);
        beat_t beats [$];
        beat_t beat;

        if (beat_count < 0)
            beat_count = (opcode == 8'h01) ? 5 : 1;
        beat.user = ingress_user(1, 0, key, random_below(8192), 0);
        beat.keep = 16'(random_word());
        for (int i = 0; i < beat_count; i++) begin
            case (i)
                0: beat.data = {64'(random_granule()), value, 24'b0, opcode};
                1: beat.data = data_key[127:0];
                2: beat.data = data_key[255:128];
                3: beat.data = tweak_key[127:0];
                4: beat.data = tweak_key[255:128];
                default: beat.data = random_granule();
            endcase
            beat.last = (i == beat_count - 1);
            beats.push_back(beat);
        end
        send_packet(beats);
    endtask

    task automatic write_key(bit [5:0] key, bit [255:0] data_key, bit [255:0] tweak_key);
        send_config(8'h01, key, 0, 5, data_key, tweak_key);
    endtask

    task automatic idle_core(int cycles);
        repeat (cycles)
            @(posedge core_clk);
    endtask

    // Fresh slots, so that no test meets a slot's earlier sector by accident
    int slot_counter = 0;

    function automatic bit [47:0] fresh_slot();
        slot_counter++;
        return {16'(random_word()), 16'(random_word()), 16'(slot_counter)};
    endfunction

    function automatic int random_length(int limit);
        int length;
        case (random_below(10))
            0, 1, 2: length = random_range(1, 64);
            3, 4, 5, 6: length = random_range(65, 1024);
            default: length = random_range(1025, 4080);
        endcase
        if (limit < 4080)
            length = 1 + (length - 1) % limit;
        return length;
    endfunction

    // One visit of a slot: blocks in a row that fit, filling the sector if full is set
    task automatic send_sector(bit [47:0] slot, bit [5:0] key, int blocks, bit full);
        int used = 0;
        for (int b = 0; b < blocks || full; b++) begin
            int room = 256 - used;
            int limit = (room - 1) * 16;
            int length;
            if (limit < 1)
                break;
            if (full && b >= blocks - 1)
                length = limit - random_below(limit < 16 ? limit : 16);
            else
                length = random_length(limit);
            send_block(slot, key, length, random_below(16));
            used += 1 + (length + 15) / 16;
            if (256 - used < 2)
                break;
        end
    endtask

    // Fabric side: ready always, never, or at random
    localparam int EGRESS_READY   = 0;
    localparam int EGRESS_STALLED = 1;
    localparam int EGRESS_RANDOM  = 2;

    int egress_mode = EGRESS_READY;
    int egress_ready_percent = 50;

    always @(posedge fab_clk) begin
        case (egress_mode)
            EGRESS_READY:   m_axis_tready <= 1;
            EGRESS_STALLED: m_axis_tready <= 0;
            default:        m_axis_tready <= (random_below(100) < egress_ready_percent);
        endcase
    end

    // Egress checker
    localparam int FORM_NORMAL    = 0;
    localparam int FORM_CONVERTED = 1;
    localparam int FORM_ABORTABLE = 2;
    localparam int FORM_UNKNOWN   = 3;

    expected_packet active;
    int             active_form;
    int             active_beat;
    bit             active_aborted;
    bit             offer_pending = 0;
    real            offer_ns;
    bit [127:0]     held_data;
    bit [55:0]      held_user;
    bit             held_last;
    int             fab_reset_edges = 0;
    real            last_transfer_ns = 0;

    int egress_beats = 0;
    int sectors_checked = 0;
    int statuses_checked = 0;
    int aborted_beats = 0;
    int resent_statuses = 0;
    int cut_reports = 0;
    int stale_packets = 0;

    bit  measure_on = 0;
    real first_sector_beat_ns = -1.0;
    real last_sector_beat_ns = -1.0;
    int  measured_sector_beats = 0;
    bit  sector_marks_on = 0;
    real sector_start_ns [$];

    function automatic string beat_text(bit [127:0] data, bit [55:0] user, bit last);
        return $sformatf("data %h tuser %h (kind %0d key %0d slot %h) tlast %0d", data, user,
                         user[1:0], user[7:2], user[55:8], last);
    endfunction

    function automatic void drop_stale();
        for (int i = model.queue.size() - 1; i >= 0; i--)
            if (model.queue[i].epoch != model.epoch)
                model.queue.delete(i);
    endfunction

    // Expected first beat of a packet in one of its forms
    function automatic bit first_beat_matches(expected_packet packet, int form, bit [127:0] data,
                                              bit [55:0] user, bit last);
        bit [127:0] expected;
        bit [127:0] mask;

        if (form == FORM_CONVERTED) begin
            if (user != egress_user(packet.slot, packet.key, KIND_STATUS) || !last)
                return 0;
            if (packet.kind == KIND_STATUS) begin
                expected = packet.beats[0] | RESENT_BIT;
                mask = packet.status_mask;
            end else begin
                expected = status_word(CODE_CUT, ORIGIN_EGRESS, 0, 0, 0);
                mask = ~DETAIL_BITS;
                if (packet.fab_resets > 1)
                    mask &= ~RESENT_BIT;
            end
            return (data & mask) == (expected & mask);
        end

        if (packet.loose_user ? (user[1:0] != 2'(packet.kind))
                              : (user != egress_user(packet.slot, packet.key, packet.kind)))
            return 0;
        if (last != (packet.beats.size() == 1))
            return 0;
        return (data & packet.status_mask) == (packet.beats[0] & packet.status_mask);
    endfunction

    function automatic void start_egress_packet(bit [127:0] data, bit [55:0] user, bit last,
                                                real offered_ns);
        int candidates [$];
        bit retry;

        // The search runs again once a lost packet has been skipped.
        do begin
            retry = 0;
            candidates.delete();

            if (offered_ns > core_grace_end_ns)
                drop_stale();

            if (model.queue.size() == 0) begin
                report_error($sformatf("egress packet with none expected: %s", beat_text(data, user, last)));
                active = null;
                active_form = FORM_UNKNOWN;
                return;
            end

            // An error status may leave before the sector that was open when it
            // was found, so that sector can be taken from behind its statuses.
            candidates.push_back(0);
            if (model.queue[0].float_sector >= 0) begin
                int i = 0;
                while (i < model.queue.size() && model.queue[i].float_sector == model.queue[0].float_sector)
                    i++;
                if (i < model.queue.size() && model.queue[i].id == model.queue[0].float_sector)
                    candidates.push_back(i);
            end

            foreach (candidates[c]) begin
                expected_packet packet = model.queue[candidates[c]];
                bit stale = (packet.epoch != model.epoch);
                for (int form = FORM_NORMAL; form <= FORM_CONVERTED; form++) begin
                    if (form == FORM_NORMAL && packet.must_convert)
                        continue;
                    if (form == FORM_CONVERTED && !packet.convertible)
                        continue;
                    if (!first_beat_matches(packet, form, data, user, last))
                        continue;

                    active = packet;
                    active_form = (stale && form == FORM_NORMAL) ? FORM_ABORTABLE : form;
                    if (trace)
                        $display("TRACE %.3f ns: egress %s%s%s", now_ns(), packet.describe(),
                                 form == FORM_CONVERTED ? " as its fab reset report" : "",
                                 stale ? " from before a core reset" : "");
                    active_aborted = 0;
                    model.queue.delete(candidates[c]);
                    if (stale)
                        stale_packets++;

                    // Converted packets form a prefix: the first one in its
                    // original form ends it.
                    if (form == FORM_NORMAL && packet.convertible)
                        foreach (model.queue[i])
                            model.queue[i].convertible = 0;
                    if (form == FORM_CONVERTED) begin
                        if (packet.kind == KIND_STATUS)
                            resent_statuses++;
                        else
                            cut_reports++;
                    end
                    return;
                end
            end

            // Out of place: resynchronize on a later packet if one matches, else
            // take the packet as one that was never expected.
            begin
                expected_packet packet = model.queue[0];
                int found = -1;
                string verdict;
                for (int i = 1; i < model.queue.size() && i < 32 && found < 0; i++)
                    for (int form = FORM_NORMAL; form <= FORM_CONVERTED; form++)
                        if (found < 0 && (form == FORM_NORMAL || model.queue[i].convertible)
                                && first_beat_matches(model.queue[i], form, data, user, last))
                            found = i;

                verdict = "Seen packet matches none of the next 32.";
                if (found > 0)
                    verdict = $sformatf("Seen packet is %s, so %0d expected packets were skipped.",
                                        model.queue[found].describe(), found);
                report_error($sformatf("egress packet out of place. Seen %s. Expected %s%s%s: %s. %s",
                                       beat_text(data, user, last), packet.describe(),
                                       packet.convertible ? " (or its fab reset report)" : "",
                                       packet.must_convert ? " as its fab reset report" : "",
                                       beat_text(packet.beats[0],
                                                 egress_user(packet.slot, packet.key, packet.kind),
                                                 packet.beats.size() == 1),
                                       verdict));
                if (found < 0) begin
                    active = null;
                    active_form = FORM_UNKNOWN;
                    return;
                end
                for (int i = 0; i < found; i++) begin
                    $display("ERROR   skipped %s", model.queue[0].describe());
                    model.queue.delete(0);
                end
                foreach (model.queue[i])
                    model.queue[i].must_convert = 0;
                retry = 1;
            end
        end while (retry);
    endfunction

    function automatic void check_egress_beat(bit [127:0] data, bit [55:0] user, bit last,
                                              real offered_ns);
        int length;

        if (active == null && active_form != FORM_UNKNOWN) begin
            start_egress_packet(data, user, last, offered_ns);
            active_beat = 0;
            if (active != null) begin
                length = (active_form == FORM_CONVERTED) ? 1 : active.beats.size();
                if (length == 1) begin
                    if (active.kind == KIND_STATUS || active_form == FORM_CONVERTED)
                        statuses_checked++;
                    active = null;
                    return;
                end
                active_beat = 1;
                if (sector_marks_on && active_form == FORM_NORMAL)
                    sector_start_ns.push_back(now_ns());
                if (measure_on && active_form == FORM_NORMAL) begin
                    if (first_sector_beat_ns < 0)
                        first_sector_beat_ns = now_ns();
                    last_sector_beat_ns = now_ns();
                    measured_sector_beats++;
                end
                return;
            end
        end

        // Beats of a packet that could not be placed are skipped to its tlast
        if (active_form == FORM_UNKNOWN) begin
            if (last)
                active_form = FORM_NORMAL;
            return;
        end

        if (active == null) begin
            if (last)
                active_form = FORM_NORMAL;
            return;
        end

        begin
            bit [127:0] expected_data = active.beats[active_beat];
            bit [55:0]  expected_user = egress_user(active.slot, active.key, active.kind);
            bit         expected_last = (active_beat == 255);
            bit [55:0]  aborted_user = egress_user(active.slot, active.key, KIND_ABORTED);
            bit         is_normal = (data == expected_data && user == expected_user && last == expected_last);
            bit         is_aborted = (data == 0 && user == aborted_user && last == expected_last);

            if (active_form == FORM_ABORTABLE) begin
                if (active_aborted || offered_ns > core_grace_end_ns) begin
                    if (!is_aborted)
                        report_error($sformatf("beat %0d of %s after core reset: seen %s, expected aborted %s",
                                               active_beat, active.describe(), beat_text(data, user, last),
                                               beat_text(0, aborted_user, expected_last)));
                end else if (!is_normal && !is_aborted) begin
                    report_error($sformatf("beat %0d of %s around core reset: seen %s, expected %s or aborted",
                                           active_beat, active.describe(), beat_text(data, user, last),
                                           beat_text(expected_data, expected_user, expected_last)));
                end
                if (is_aborted && !is_normal) begin
                    active_aborted = 1;
                    aborted_beats++;
                end
            end else if (!is_normal) begin
                report_error($sformatf("beat %0d of %s: seen %s, expected %s", active_beat, active.describe(),
                                       beat_text(data, user, last),
                                       beat_text(expected_data, expected_user, expected_last)));
            end

            if (measure_on && active_form == FORM_NORMAL) begin
                last_sector_beat_ns = now_ns();
                measured_sector_beats++;
            end

            active_beat++;
            if (active_beat == 256 || last) begin
                if (active_beat != 256)
                    report_error($sformatf("%s ended after %0d beats", active.describe(), active_beat));
                sectors_checked++;
                active = null;
            end
        end
    endfunction

    // A core reset leaves the packet on egress to finish with aborted beats
    function automatic void egress_core_reset();
        if (active != null && active_form == FORM_NORMAL)
            active_form = FORM_ABORTABLE;
    endfunction

    // A fab reset cuts the packet on egress. Every packet that existed by
    // then may come back as its report, in order, ahead of the rest.
    function automatic void egress_fab_reset();
        real now = now_ns();
        if (trace && offer_pending)
            $display("TRACE %.3f ns: fab reset while this beat is offered: %s", now,
                     beat_text(held_data, held_user, held_last));
        if (active != null && active.epoch == model.epoch && active_form != FORM_CONVERTED
                && active_form != FORM_ABORTABLE) begin
            active.must_convert = 1;
            model.queue.push_front(active);
        end
        active = null;
        active_form = FORM_NORMAL;
        offer_pending = 0;
        drop_stale();
        foreach (model.queue[i]) begin
            if (model.queue[i].created_ns < now) begin
                model.queue[i].convertible = 1;
                model.queue[i].fab_resets++;
            end
        end
    endfunction

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_reset_edges++;
            offer_pending = 0;
        end else begin
            fab_reset_edges = 0;

            // Held beat must not change
            if (checks_on && offer_pending) begin
                if (!m_axis_tvalid)
                    report_error("m_axis_tvalid fell before its beat moved");
                else if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)
                    report_error($sformatf("held egress beat changed: was %s, now %s",
                                           beat_text(held_data, held_user, held_last),
                                           beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
            end

            if (m_axis_tvalid === 1'b1) begin
                if (!offer_pending)
                    offer_ns = now_ns();
                if (m_axis_tready) begin
                    egress_beats++;
                    last_transfer_ns = now_ns();
                    if (checks_on)
                        check_egress_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast, offer_ns);
                    offer_pending = 0;
                end else begin
                    offer_pending = 1;
                    held_data = m_axis_tdata;
                    held_user = m_axis_tuser;
                    held_last = m_axis_tlast;
                end
            end else begin
                offer_pending = 0;
            end
        end
    end

    // Egress timing: the fab_clk edges at which tready was high and beats moved
    int fab_cycles = 0;
    bit egress_timing_on = 0;
    int ready_rise_cycle = -1;
    int beat_cycles [$];

    always @(posedge fab_clk) begin
        fab_cycles++;
        if (egress_timing_on && fab_rst_n) begin
            if (m_axis_tready && ready_rise_cycle < 0)
                ready_rise_cycle = fab_cycles;
            if (m_axis_tvalid && m_axis_tready)
                beat_cycles.push_back(fab_cycles);
        end
    end

    always @(negedge fab_clk) begin
        if (checks_on && !fab_rst_n && fab_reset_edges > 0 && m_axis_tvalid !== 1'b0)
            report_error("m_axis_tvalid high after a fab_clk edge in fab reset");
    end

    // Egress progress: with the fabric ready, a waiting packet must move
    always @(posedge fab_clk) begin
        if (checks_on && fab_rst_n && egress_mode == EGRESS_READY && !m_axis_tvalid
                && model.queue.size() > 0 && now_ns() - last_transfer_ns > 20000.0
                && now_ns() - fab_release_ns > 20000.0 && model.queue[0].epoch == model.epoch) begin
            report_error($sformatf("no egress beat for 20 us while %s waits", model.queue[0].describe()));
            last_transfer_ns = now_ns();
        end
    end

    // Reset drivers
    // Each reset is asserted between clock edges and held for a whole number
    // of its own clock periods.
    task automatic core_reset_pulse(int cycles = RESET_CYCLES);
        @(posedge core_clk);
        #(random_range(50, core_period_ps - 50) * 1ps);
        core_rst_n = 0;
        #(cycles * core_period_ps * 1ps);
        core_rst_n = 1;
    endtask

    task automatic fab_reset_pulse(int cycles = RESET_CYCLES);
        @(posedge fab_clk);
        #(random_range(50, fab_period_ps - 50) * 1ps);
        fab_rst_n = 0;
        #(cycles * fab_period_ps * 1ps);
        fab_rst_n = 1;
    endtask

    task automatic both_reset_pulse(int skew_ps = 0);
        @(posedge core_clk);
        #(random_range(50, core_period_ps - 50) * 1ps);
        if (skew_ps >= 0) begin
            core_rst_n = 0;
            #(skew_ps * 1ps);
            fab_rst_n = 0;
            fork
                #((RESET_CYCLES * core_period_ps - skew_ps) * 1ps) core_rst_n = 1;
                #(RESET_CYCLES * fab_period_ps * 1ps) fab_rst_n = 1;
            join
        end else begin
            fab_rst_n = 0;
            #(-skew_ps * 1ps);
            core_rst_n = 0;
            fork
                #(RESET_CYCLES * core_period_ps * 1ps) core_rst_n = 1;
                #((RESET_CYCLES * fab_period_ps + skew_ps) * 1ps) fab_rst_n = 1;
            join
        end
    endtask

    task automatic start_up();
        core_rst_n = 0;
        fab_rst_n = 0;
        repeat (4)
            @(posedge core_clk);
        checks_on = 1;
        repeat (8)
            @(posedge core_clk);
        #(random_range(50, core_period_ps - 50) * 1ps);
        core_rst_n = 1;
        @(posedge fab_clk);
        #(random_range(50, fab_period_ps - 50) * 1ps);
        fab_rst_n = 1;
        idle_core(4);
    endtask

    // Waits until every expected packet has left and egress has been quiet
    task automatic drain(real limit_us = 60.0);
        real start = now_ns();
        forever begin
            @(posedge core_clk);
            if (now_ns() > core_grace_end_ns && !(offer_pending && offer_ns <= core_grace_end_ns))
                drop_stale();
            if (model.queue.size() == 0 && active == null && !model.in_packet && !m_axis_tvalid
                    && now_ns() - last_transfer_ns > 200.0)
                break;
            if (now_ns() - start > limit_us * 1000.0) begin
                if (model.queue.size() > 0)
                    report_error($sformatf("drain: %0d packets never left, first %s", model.queue.size(),
                                           model.queue[0].describe()));
                else
                    report_error("drain: egress did not finish");
                break;
            end
        end
    endtask

    // Keys the random traffic uses
    localparam int TRAFFIC_KEYS = 4;
    int traffic_key_mark = -1;

    task automatic restore_keys();
        for (int k = 1; k <= TRAFFIC_KEYS; k++)
            write_key(6'(k), random_key(), random_key());
        traffic_key_mark = core_reset_count;
    endtask

    // Random traffic that never depends on an open case: fresh slots, no
    // flush timeout, and only first-beat errors.
    bit traffic_stop = 0;

    task automatic random_traffic(int items, bit with_errors = 1);
        for (int item = 0; item < items && !traffic_stop; item++) begin
            bit [5:0] key = 6'(random_range(1, TRAFFIC_KEYS));
            if (traffic_key_mark != core_reset_count)
                restore_keys();
            case (random_below(with_errors ? 12 : 9))
                0, 1, 2, 3: send_sector(fresh_slot(), key, random_range(1, 5), random_below(2) == 1);
                4, 5: send_raw(fresh_slot(), key, random_below(16));
                6: send_config(8'h04, 6'(random_below(64)), random_word());
                7: write_key(6'(random_range(40, 63)), random_key(), random_key());
                8: send_config(8'h02, 6'(random_range(40, 63)));
                9: send_block(fresh_slot(), 6'(random_range(32, 39)), random_range(1, 4080),
                              random_below(16));
                10: send_block(fresh_slot(), key, 0, 0, 0, 16);
                default: send_block(fresh_slot(), key, random_range(1, 100), 0, 0, -1,
                                    random_range(2, 3));
            endcase
        end
    endtask

    // Waits until egress is inside a sector at the given beat
    task automatic wait_sector_beat(int beat, real limit_us = 40.0);
        real start = now_ns();
        while (!(active != null && active.beats.size() == 256 && active_beat >= beat)) begin
            @(posedge fab_clk);
            if (now_ns() - start > limit_us * 1000.0) begin
                report_error($sformatf("no sector reached egress beat %0d", beat));
                break;
            end
        end
    endtask

    function automatic void expect_at_least(string what, int seen, int minimum);
        if (seen < minimum)
            report_error($sformatf("%s: %0d seen, at least %0d expected", what, seen, minimum));
        else
            $display("INFO %s: %0d", what, seen);
    endfunction

    // Waits for ingress to open after a reset, and ends the run if it never does
    task automatic wait_ingress_open();
        for (int wait_cycles = 0; wait_cycles < 100 && !s_axis_tready; wait_cycles++)
            @(posedge core_clk);
        if (!s_axis_tready) begin
            report_error("s_axis_tready still low 100 cycles after the reset");
            finish_bench();
        end
    endtask

    // Runs

    task automatic run_workload();
        int sectors = 0;
        real cycles_per_granule;
        real target = 14.0 / ROUND_UNITS;

        start_up();
        for (int k = 1; k <= TRAFFIC_KEYS; k++)
            write_key(6'(k), random_key(), random_key());
        drain();

        measure_on = 1;
        while (sectors < 36) begin
            bit [5:0] key = 6'(random_range(1, TRAFFIC_KEYS));
            if (random_below(6) == 0)
                send_raw(fresh_slot(), key, random_below(16));
            else
                send_sector(fresh_slot(), key, random_range(2, 8), random_below(3) != 0);
            sectors++;
        end
        send_config(8'h04, 0);
        drain(200.0);
        measure_on = 0;

        if (measured_sector_beats < 32 * 256) begin
            report_error($sformatf("workload measured only %0d sector beats", measured_sector_beats));
            return;
        end
        cycles_per_granule = (last_sector_beat_ns - first_sector_beat_ns) * 1000.0
                             / core_period_ps / (measured_sector_beats - 1);
        $display("INFO workload: %0d sector beats from %.3f ns to %.3f ns", measured_sector_beats,
                 first_sector_beat_ns, last_sector_beat_ns);
        $display("FIGURE granule_cycles %.3f", cycles_per_granule);
        $display("FIGURE round_units %0d", ROUND_UNITS);
        if (cycles_per_granule > target * 1.001)
            report_error($sformatf("%.3f core cycles per granule, target %.3f", cycles_per_granule, target));
        if (cycles_per_granule < target * 0.95)
            report_error($sformatf("%.3f core cycles per granule is faster than %0d round units can give",
                                   cycles_per_granule, ROUND_UNITS));

        // Statuses between sectors take no issue slot
        time_limit_us += 200.0;
        status_rate("three unknown-type packets after every raw sector", 3, 0);
        status_rate("four unknown-type packets after every raw sector", 4, 0);
        status_rate("an unknown-type packet after every raw sector, a status request after every third", 1, 1);
    endtask

    // Fourteen raw sectors with status packets between them. The rate is
    // taken from the first beats of sectors 4 to 14 at egress, once the
    // engine runs from full buffers.
    task automatic status_rate(string label, int unknown_packets, bit status_requests);
        bit [47:0] slot = fresh_slot();
        bit [5:0]  key = 6'(TRAFFIC_KEYS + 1);
        real       unit_cycles;
        real       limit = 14.0 * 1.001;

        write_key(key, random_key(), random_key());
        sector_start_ns.delete();
        sector_marks_on = 1;
        for (int s = 0; s < 14; s++) begin
            send_raw(slot + 48'(s), key, random_below(16));
            repeat (unknown_packets)
                send_block(slot + 48'(s), key, 16, 0, 0, -1, 2);
            if (status_requests && s % 3 == 2)
                send_config(8'h04, 0, random_word());
        end
        drain(200.0);
        sector_marks_on = 0;

        if (sector_start_ns.size() != 14) begin
            report_error($sformatf("status rate, %s: %0d of 14 sectors seen at egress", label,
                                   sector_start_ns.size()));
            return;
        end
        unit_cycles = (sector_start_ns[13] - sector_start_ns[3]) * 1000.0 / core_period_ps / (10 * 256)
                      * ROUND_UNITS;
        $display("INFO status rate, %s: sectors 4 to 14 from %.3f ns to %.3f ns", label, sector_start_ns[3],
                 sector_start_ns[13]);
        $display("FIGURE status_unit_cycles_%0d %.3f", unknown_packets, unit_cycles);
        if (unit_cycles > limit)
            report_error($sformatf("status rate, %s: %.3f core cycles per granule times %0d round units, limit %.3f",
                                   label, unit_cycles, ROUND_UNITS, limit));
        if (unit_cycles < 14.0 * 0.95)
            report_error($sformatf("status rate, %s: %.3f core cycles per granule times %0d round units is faster than the engine",
                                   label, unit_cycles, ROUND_UNITS));
    endtask

    // Replay of the reference model's case
    localparam int CASE_WORDS = 16384;
    localparam string CASE_IN = "tests/cases/xts_case_in.hex";
    localparam string CASE_OUT = "tests/cases/xts_case_out.hex";

    bit [215:0] case_in [CASE_WORDS];
    bit [215:0] case_out [CASE_WORDS];
    int         case_out_next = 0;
    bit         case_replay_on = 0;
    int         case_out_count = 0;

    always @(posedge fab_clk) begin
        if (case_replay_on && fab_rst_n && m_axis_tvalid && m_axis_tready) begin
            if (case_out_next >= case_out_count) begin
                report_error($sformatf("case: egress beat beyond the %0d expected: %s", case_out_count,
                                       beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
            end else begin
                bit [215:0] word;
                word = case_out[1 + case_out_next];
                if (m_axis_tdata != word[127:0] || m_axis_tuser != word[183:128] || m_axis_tlast != word[184])
                    report_error($sformatf("case: egress beat %0d seen %s, file has %s", case_out_next,
                                           beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast),
                                           beat_text(word[127:0], word[183:128], word[184])));
            end
            case_out_next++;
        end
    end

    function automatic bit case_file_present(string name);
        int handle = $fopen(name, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic run_vectors();
        int in_count;

        if (!case_file_present(CASE_IN) || !case_file_present(CASE_OUT)) begin
            report_error($sformatf("case files %s and %s are needed and missing", CASE_IN, CASE_OUT));
            return;
        end
        $readmemh(CASE_IN, case_in);
        $readmemh(CASE_OUT, case_out);
        in_count = int'(case_in[0]);
        case_out_count = int'(case_out[0]);
        if (in_count <= 0 || in_count >= CASE_WORDS || case_out_count <= 0 || case_out_count >= CASE_WORDS) begin
            report_error($sformatf("case files give %0d and %0d beats", in_count, case_out_count));
            return;
        end

        start_up();
        case_replay_on = 1;
        for (int i = 0; i < in_count; i++) begin
            beat_t beats [$];
            beat_t beat;
            bit [215:0] word = case_in[1 + i];
            beat.data = word[127:0];
            beat.keep = word[143:128];
            beat.user = word[213:144];
            beat.last = word[214];
            beats.push_back(beat);
            send_packet(beats);
        end
        drain(200.0);
        if (case_out_next != case_out_count)
            report_error($sformatf("case: %0d egress beats seen, file has %0d", case_out_next, case_out_count));
        $display("INFO case: %0d ingress beats, %0d egress beats compared", in_count, case_out_next);
    endtask

    task automatic run_keys();
        bit [255:0] key_a = random_key();
        bit [255:0] key_b = random_key();
        bit [255:0] key_c = random_key();
        bit [47:0]  slot;

        start_up();
        write_key(9, key_a, key_b);

        // Work ahead of the engine, so later sectors wait for their keys
        repeat (3)
            send_raw(fresh_slot(), 9, random_below(16));

        // Open sector under 9, then a new key for 9: the sector keeps the old one
        slot = fresh_slot();
        send_block(slot, 9, 300, 3);
        send_block(slot, 9, 500, 0);
        write_key(9, key_c, key_b);
        send_raw(fresh_slot(), 9);

        // Slot 10 is valid from the acceptance of its key write
        write_key(10, random_key(), random_key());
        send_raw(fresh_slot(), 10, 5);
        send_sector(fresh_slot(), 10, 2, 0);

        // Invalidation: the open sector keeps its key, later blocks are refused
        send_config(8'h02, 10);
        send_block(fresh_slot(), 10, 100);
        send_raw(fresh_slot(), 10);
        send_block(fresh_slot(), 9, 64);

        // Key writes back to back with sectors waiting: only the tweak key,
        // then only the data key changes
        write_key(11, key_a, key_b);
        send_raw(fresh_slot(), 11);
        send_raw(fresh_slot(), 11, 1);
        write_key(11, key_a, key_c);
        write_key(11, key_b, key_c);
        $display("INFO second of two key writes back to back waited %0d cycles on its first beat",
                 first_beat_wait);
        send_raw(fresh_slot(), 11);
        write_key(11, key_c, key_c);
        send_sector(fresh_slot(), 11, 3, 1);

        // Write then invalidate back to back, then a block for the slot
        write_key(12, random_key(), random_key());
        send_config(8'h02, 12);
        send_block(fresh_slot(), 12, 32);
        send_raw(fresh_slot(), 12);

        // Invalidation with a sector under that key open
        slot = fresh_slot();
        send_block(slot, 11, 700);
        send_config(8'h02, 11);
        send_block(fresh_slot(), 11, 16);

        // Slot 10 comes back with a new key
        write_key(10, random_key(), random_key());
        send_sector(fresh_slot(), 10, 3, 0);
        send_config(8'h04, 10);
        drain(200.0);
        expect_at_least("key invalid reports", model.errors_seen[3], 5);
    endtask

    task automatic run_stall();
        int beats_before;

        start_up();
        restore_keys();
        drain();
        beats_before = egress_beats;
        egress_mode = EGRESS_STALLED;
        fork
            begin
                repeat (16)
                    send_config(8'h04, 6'(random_below(64)), random_word());
                repeat (4)
                    send_block(fresh_slot(), 6'd50, random_range(1, 4080), random_below(16));
                for (int i = 0; i < 5; i++) begin
                    send_sector(fresh_slot(), 6'(random_range(1, TRAFFIC_KEYS)), 3, 1);
                    repeat (3)
                        send_config(8'h04, 6'(random_below(64)), random_word());
                    send_block(fresh_slot(), 6'd50, 200);
                    send_raw(fresh_slot(), 6'(random_range(1, TRAFFIC_KEYS)), random_below(16));
                end
            end
            begin
                idle_core(30000);
                if (egress_beats != beats_before)
                    report_error("egress moved while m_axis_tready was low");
                $display("INFO stall released after %0d ingress beats and %0d status packets", ingress_beats,
                         model.statuses);
                egress_mode = EGRESS_READY;
                idle_core(3000);
                egress_mode = EGRESS_RANDOM;
                egress_ready_percent = 30;
            end
        join
        ingress_gap_percent = 20;
        random_traffic(20);
        drain(200.0);

        egress_from_full();
        close_with_queue_full();
    endtask

    // Sector close with the order queue full. With the fabric stalled, four
    // refused packets fill the status beats of the packet table and eight
    // more fill the order queue, all behind an open sector. A block for
    // another slot then closes the sector, whose entry has to wait for room
    // in the queue.
    task automatic close_with_queue_full();
        bit [47:0] slot = fresh_slot();
        bit [5:0]  key = 6'(random_range(1, TRAFFIC_KEYS));
        int        statuses_before;

        ingress_gap_percent = 0;
        egress_mode = EGRESS_READY;
        drain();

        egress_mode = EGRESS_STALLED;
        statuses_before = statuses_checked;
        fork
            begin
                send_block(slot, key, random_range(1, 2000), random_below(16));
                repeat (12)
                    send_block(fresh_slot(), key, random_range(1, 16), 0, 0, -1, 2);
                send_block(fresh_slot(), key, random_range(1, 2000), random_below(16));
            end
            begin
                idle_core(3000);
                egress_mode = EGRESS_READY;
            end
        join
        send_config(8'h04, 0);
        drain(100.0);
        expect_at_least("status packets after the sector close with the order queue full",
                        statuses_checked - statuses_before, 13);
    endtask

    // Egress from a full FIFO: one beat per fab_clk cycle once tready is high.
    // The first four beats are start-up, and must move within six cycles of
    // tready rising. The next 100 beats all belong to the first sector and
    // must take 100 cycles.
    task automatic egress_from_full();
        int startup;
        int span;

        ingress_gap_percent = 0;
        egress_mode = EGRESS_READY;
        send_config(8'h04, 0);
        drain();

        // The third sector waits for a bypass buffer until egress moves
        egress_mode = EGRESS_STALLED;
        fork
            repeat (3)
                send_raw(fresh_slot(), 6'(random_range(1, TRAFFIC_KEYS)), random_below(16));
            begin
                idle_core(4000);
                beat_cycles.delete();
                ready_rise_cycle = -1;
                egress_timing_on = 1;
                egress_mode = EGRESS_READY;
                for (int wait_cycles = 0; wait_cycles < 2000 && beat_cycles.size() < 104; wait_cycles++)
                    @(posedge fab_clk);
                egress_timing_on = 0;
            end
        join

        if (beat_cycles.size() < 104) begin
            report_error($sformatf("egress from a full FIFO: %0d beats in 2000 fab_clk cycles", beat_cycles.size()));
        end else begin
            startup = beat_cycles[3] - ready_rise_cycle;
            span = beat_cycles[103] - beat_cycles[3];
            $display("INFO egress from a full FIFO: beat 4 moved %0d fab_clk cycles after tready rose", startup);
            $display("FIGURE egress_cycles_per_100_beats %0d", span);
            if (startup > 6)
                report_error($sformatf("egress from a full FIFO: beat 4 moved %0d fab_clk cycles after tready rose, limit 6",
                                       startup));
            if (span > 100)
                report_error($sformatf("egress from a full FIFO: 100 beats took %0d fab_clk cycles, one beat per cycle gives 100",
                                       span));
        end
        drain(100.0);
    endtask

    task automatic run_errors();
        bit [47:0] slot_a;
        bit [47:0] slot_b;

        start_up();
        write_key(1, random_key(), random_key());
        write_key(2, random_key(), random_key());

        // A lone first block in error leaves no sector behind
        send_block(fresh_slot(), 1, 100, 4, 0, 90);
        slot_a = fresh_slot();
        send_block(slot_a, 1, 200, 7);

        // First-beat errors with a sector open: nothing changes
        send_block(fresh_slot(), 1, 64, 0, 0, -1, 2);
        send_block(fresh_slot(), 1, 64, 0, 0, -1, 3);
        send_block(fresh_slot(), 1, 0, 0, 0, 16);
        send_block(fresh_slot(), 1, 4081, 0, 0, 32);
        send_block(fresh_slot(), 1, 8191, 0, 0, 32);
        send_block(fresh_slot(), 1, 4095, 0, 1);
        send_block(fresh_slot(), 1, 4097, 0, 1);
        send_block(fresh_slot(), 5, 300);
        send_block(fresh_slot(), 5, 4096, 0, 1);
        send_block(slot_a, 2, 100);
        send_block(slot_a, 1, 4000);
        send_block(slot_a, 1, 300, 1);

        // Length mismatch inside the open sector rewinds only that block
        send_block(slot_a, 1, 50, 0, 0, 70);
        send_block(slot_a, 1, 60, 0, 0, 33);
        send_block(slot_a, 1, 400, 9);

        // Mismatch of a block for another slot: slot_a closes, the new sector is dropped
        send_block(fresh_slot(), 1, 500, 2, 0, 480);
        send_sector(fresh_slot(), 2, 2, 0);

        // Raw blocks cut short and too long
        send_block(fresh_slot(), 1, 4096, 0, 1, 4000);
        send_block(fresh_slot(), 2, 4096, 3, 1, 4112);

        // Configuration errors with no sector open
        send_config(8'h00, 3);
        send_config(8'h07, 3);
        send_config(8'hff, 3);
        send_config(8'h01, 4, 0, 3);
        send_config(8'h01, 4, 0, 6);
        send_config(8'h04, 4, 0, 2);
        send_block(fresh_slot(), 4, 16);

        // A sector left with one granule closes, and its slot takes no more
        slot_b = fresh_slot();
        send_block(slot_b, 1, 2000);
        send_block(slot_b, 1, 2040);
        send_block(slot_b, 1, 20);
        slot_b = fresh_slot();
        send_block(slot_b, 2, 4080, 15);
        send_block(slot_b, 2, 1);

        // Incompressible block for the current slot follows its packed sector
        slot_b = fresh_slot();
        send_block(slot_b, 1, 100);
        send_raw(slot_b, 1, 6);
        send_block(slot_b, 1, 100);

        // Flush timeout: a block in time joins, one after the timeout is refused
        send_config(8'h03, 0, 300);
        send_config(8'h04, 0);
        slot_b = fresh_slot();
        send_block(slot_b, 1, 100);
        idle_core(5);
        send_block(slot_b, 1, 200);
        idle_core(1000);
        send_block(slot_b, 1, 100);
        send_config(8'h03, 0, 32'h00ff_ffff);
        send_config(8'h04, 0);
        send_config(8'h03, 0, 0);
        send_config(8'h04, 0);
        drain();

        // A fab reset cuts a sector on egress
        egress_mode = EGRESS_STALLED;
        send_config(8'h04, 7);
        send_sector(fresh_slot(), 2, 2, 1);
        send_raw(fresh_slot(), 1);
        idle_core(2000);
        egress_mode = EGRESS_READY;
        wait_sector_beat(60);
        fab_reset_pulse();
        drain(100.0);

        for (int code = 1; code <= 7; code++)
            expect_at_least($sformatf("status reports of code %0d", code),
                            code == 7 ? cut_reports : model.errors_seen[code], 1);
    endtask

    // Resets: core alone
    task automatic run_reset_core();
        int aborted_before;

        start_up();
        restore_keys();

        // Mid-sector with the fabric stalled, ingress inside a raw block
        fork
            begin
                send_sector(fresh_slot(), 1, 3, 1);
                send_raw(fresh_slot(), 2, 3);
                send_sector(fresh_slot(), 3, 2, 1);
                send_raw(fresh_slot(), 4, 9);
                send_raw(fresh_slot(), 1, 0);
            end
            begin
                wait_sector_beat(100);
                egress_mode = EGRESS_STALLED;
                idle_core(300);
                for (int wait_cycles = 0; wait_cycles < 3000 && !model.in_packet; wait_cycles++)
                    @(posedge core_clk);
                if (!model.in_packet)
                    report_error("ingress not inside a packet for the core reset");
                aborted_before = aborted_beats;
                core_reset_pulse();
                idle_core(400);
                egress_mode = EGRESS_READY;
            end
        join
        send_block(fresh_slot(), 2, 100);
        restore_keys();
        send_sector(fresh_slot(), 1, 2, 1);
        drain();
        expect_at_least("aborted beats after a reset with the fabric stalled", aborted_beats - aborted_before, 100);

        // Mid-sector with the fabric running
        fork
            begin
                send_raw(fresh_slot(), 2, 0);
                send_sector(fresh_slot(), 3, 4, 1);
                send_raw(fresh_slot(), 4, 1);
            end
            begin
                wait_sector_beat(random_range(20, 200));
                aborted_before = aborted_beats;
                core_reset_pulse();
            end
        join
        restore_keys();
        send_sector(fresh_slot(), 2, 3, 0);
        send_config(8'h04, 1);
        drain();
        expect_at_least("aborted beats after a reset with the fabric running", aborted_beats - aborted_before, 1);

        // From random traffic states, fabric at random
        for (int round = 0; round < 3; round++) begin
            egress_mode = round == 0 ? EGRESS_READY : EGRESS_RANDOM;
            egress_ready_percent = 60;
            ingress_gap_percent = 10 * round;
            fork
                random_traffic(1000);
                begin
                    idle_core(random_range(500, 5000));
                    core_reset_pulse();
                    idle_core(random_range(0, 40));
                    traffic_stop = 1;
                end
            join
            traffic_stop = 0;
            random_traffic(6);
            egress_mode = EGRESS_READY;
            drain();
        end

        table_from_reset();
    endtask

    // Packet table from entry 0 after a core reset: two statuses and two raw
    // sectors in turn, so that every status has a sector two entries behind
    // it. The last six packets are handed over only once the first entries
    // have retired.
    task automatic table_from_reset();
        bit [5:0] key = 6'(random_range(1, TRAFFIC_KEYS));
        int       statuses_before;
        int       sectors_before;

        core_reset_pulse();
        wait_ingress_open();
        drain();
        statuses_before = statuses_checked;
        sectors_before = sectors_checked;
        write_key(key, random_key(), random_key());
        send_config(8'h04, 0, random_word());
        repeat (3) begin
            send_raw(fresh_slot(), key, random_below(16));
            send_raw(fresh_slot(), key, random_below(16));
            send_config(8'h04, 0, random_word());
            send_config(8'h04, 0, random_word());
        end
        drain(100.0);
        expect_at_least("status packets through the table from entry 0", statuses_checked - statuses_before, 8);
        expect_at_least("sectors through the table from entry 0", sectors_checked - sectors_before, 6);
        traffic_key_mark = -1;
    endtask

    // Resets: fab alone
    task automatic run_reset_fab();
        int resent_before;
        int cut_before;

        start_up();
        restore_keys();

        // Statuses held past FIFO entry 128
        // Four key writes and 88 status requests put 184 entries through the
        // FIFO since the link came up, so the three held statuses end past
        // entry 128. The fab reset restarts the fab side's pointers from zero
        // while the core side is still dropping, and none of the three may
        // count as having left.
        repeat (88)
            send_config(8'h04, 6'(random_below(64)), random_word());
        drain();
        egress_mode = EGRESS_STALLED;
        repeat (3)
            send_config(8'h04, 6'(random_below(64)), random_word());
        idle_core(300);
        resent_before = resent_statuses;
        fab_reset_pulse();
        idle_core(200);
        egress_mode = EGRESS_READY;
        drain();
        expect_at_least("statuses resent from past FIFO entry 128", resent_statuses - resent_before, 3);

        // Statuses in the FIFO ahead of a sector, fabric stalled
        egress_mode = EGRESS_STALLED;
        repeat (3)
            send_config(8'h04, 6'(random_below(64)), random_word());
        send_sector(fresh_slot(), 1, 3, 1);
        send_config(8'h04, 2);
        idle_core(2000);
        resent_before = resent_statuses;
        cut_before = cut_reports;
        fork
            begin
                fab_reset_pulse();
                idle_core(200);
                egress_mode = EGRESS_READY;
            end
            begin
                send_raw(fresh_slot(), 2, 4);
                send_sector(fresh_slot(), 3, 2, 0);
            end
        join
        egress_mode = EGRESS_READY;
        drain();
        expect_at_least("statuses resent after a fab reset", resent_statuses - resent_before, 3);

        // Mid-sector with the fabric running, ingress flowing
        cut_before = cut_reports;
        fork
            begin
                send_sector(fresh_slot(), 4, 3, 1);
                send_raw(fresh_slot(), 1, 0);
                send_config(8'h04, 3);
                send_sector(fresh_slot(), 2, 2, 1);
                send_block(fresh_slot(), 33, 50);
                send_raw(fresh_slot(), 3, 11);
            end
            begin
                wait_sector_beat(100);
                fab_reset_pulse();
            end
        join
        drain();
        expect_at_least("sectors reported cut with the fabric running", cut_reports - cut_before, 1);

        // From random traffic states
        for (int round = 0; round < 3; round++) begin
            egress_mode = round == 1 ? EGRESS_READY : EGRESS_RANDOM;
            egress_ready_percent = 40;
            ingress_gap_percent = 15 * round;
            fork
                random_traffic(12);
                begin
                    idle_core(random_range(500, 5000));
                    fab_reset_pulse();
                end
            join
            egress_mode = EGRESS_READY;
            drain();
        end
    endtask

    // Resets: both
    task automatic run_reset_both();
        start_up();
        restore_keys();

        // Together, at the minimum length, mid-sector and mid-packet
        for (int round = 0; round < 5; round++) begin
            int skew = (round == 0) ? 0 : (round == 1) ? 3000 : (round == 2) ? -3000 : random_range(-2000, 2000);
            egress_mode = round == 3 ? EGRESS_RANDOM : EGRESS_READY;
            egress_ready_percent = 50;
            fork
                random_traffic(1000);
                begin
                    if (round < 3)
                        wait_sector_beat(random_range(10, 200));
                    else
                        idle_core(random_range(300, 4000));
                    both_reset_pulse(skew);
                    traffic_stop = 1;
                end
            join
            traffic_stop = 0;
            random_traffic(5);
            egress_mode = EGRESS_READY;
            drain();
        end

        // Scan mode with scan_en low
        // Both resets then come straight from the ports, and the block must
        // come out of them and work as usual.
        scan_mode = 1;
        fork
            core_reset_pulse();
            fab_reset_pulse();
        join
        wait_ingress_open();
        restore_keys();
        send_sector(fresh_slot(), 2, 2, 0);
        send_config(8'h04, 5);
        drain();
        scan_mode = 0;
    endtask

    // Resets in each cycle around a status crossing the clocks. Ingress keeps
    // a beat offered at every edge, and the first one after a reset is a
    // configuration packet.
    task automatic run_reset_sweep();
        start_up();
        for (int step = 0; step < 24; step++) begin
            send_config(8'h04, 6'(step), random_word());
            fork
                begin
                    idle_core(step);
                    core_reset_pulse();
                end
                repeat (6)
                    send_config(8'h04, 6'(random_below(64)), random_word());
            join
            send_config(8'h04, 6'(step));
            drain(20.0);
        end

        for (int step = 0; step < 24; step++) begin
            egress_mode = (step % 4 == 3) ? EGRESS_RANDOM : EGRESS_READY;
            send_config(8'h04, 6'(step), random_word());
            fork
                begin
                    repeat (step)
                        @(posedge fab_clk);
                    fab_reset_pulse();
                end
                repeat (6)
                    send_config(8'h04, 6'(random_below(64)), random_word());
            join
            egress_mode = EGRESS_READY;
            drain(20.0);
        end

        for (int step = 0; step < 12; step++) begin
            send_config(8'h04, 6'(step), random_word());
            fork
                begin
                    idle_core(step);
                    both_reset_pulse(random_range(-900, 900));
                end
                repeat (6)
                    send_config(8'h04, 6'(random_below(64)), random_word());
            join
            send_config(8'h04, 6'(step));
            drain(20.0);
        end

        // Pointer traffic from a sector on egress
        restore_keys();
        for (int step = 0; step < 8; step++) begin
            fork
                send_raw(fresh_slot(), 6'(random_range(1, TRAFFIC_KEYS)), step);
                begin
                    wait_sector_beat(20 + step);
                    if (step % 2 == 0)
                        core_reset_pulse();
                    else
                        fab_reset_pulse();
                end
            join
            if (traffic_key_mark != core_reset_count)
                restore_keys();
            drain(20.0);
        end
    endtask

    // Flush timer against blocks that ingress holds. Each case keeps its
    // blocks far from the three cycles around the expiry in which either
    // outcome is allowed, and checks that its timing came about.
    // Case d is case b with a two-beat set flush timeout in place of opcode 0x08.
    task automatic run_flush_timer();
        string cases = "abdce";

        void'($value$plusargs("case=%s", cases));
        start_up();
        for (int i = 0; i < cases.len(); i++) begin
            case (cases[i])
                "a": timer_late_start();
                "b": timer_config_between(0);
                "d": timer_config_between(1);
                "c": timer_overlong_block();
                "e": timer_refused_beats();
                default: report_error($sformatf("unknown flush timer case %s", cases.substr(i, i)));
            endcase
        end
    endtask

    // (a) A block taken while both staging buffers wait for the engine: its
    // timer runs from its tlast at the port, so the next block is refused.
    task automatic timer_late_start();
        bit [47:0] slot = fresh_slot();
        int        expiry;
        int        offered;

        write_key(25, random_key(), random_key());
        send_config(8'h03, 0, 100);
        send_block(slot, 25, 4080);
        send_block(slot + 1, 25, 4080);
        send_block(slot + 2, 25, 27, 15);
        expiry = tlast_cycle + 100;
        $display("INFO flush timer (a): A1 tlast at cycle %0d, expiry at %0d", tlast_cycle, expiry);
        if (first_beat_wait > 0 || tlast_cycle - first_beat_cycle != 2)
            report_error("flush timer (a): A1 did not move in three cycles at the port");

        idle_core(200);
        offered = core_cycles + 1;
        send_block(slot + 2, 25, 389);
        $display("INFO flush timer (a): A2 offered from cycle %0d, first beat moved at %0d", offered,
                 first_beat_cycle);
        if (first_beat_wait < 100)
            report_error($sformatf("flush timer (a): A2 moved at cycle %0d after %0d cycles offered, so ingress did not hold it",
                                   first_beat_cycle, first_beat_wait));
        drain(100.0);
    endtask

    // (b) A refused configuration packet between two blocks, while a key
    // write waits to be written: ingress holds the second block after its
    // first beat, and the block still joins.
    task automatic timer_config_between(bit two_beat_timeout);
        bit [47:0] slot = fresh_slot();
        int        b1_last;
        int        held;
        string     label = two_beat_timeout ? "two-beat set flush timeout" : "opcode 0x08";

        write_key(27, random_key(), random_key());
        send_config(8'h03, 0, 50);

        // The dispatcher fetches one sector ahead, so the key write waits
        // for the first raw sector to be issued.
        repeat (2)
            send_raw(fresh_slot(), 27, random_below(16));
        write_key(63, random_key(), random_key());
        send_block(slot, 27, 61, 13);
        b1_last = tlast_cycle;
        if (two_beat_timeout)
            send_config(8'h03, 0, 7, 2);
        else
            send_config(8'h08, 0);
        send_block(slot, 27, 2874);

        // B2 has 180 beats, so any wait beyond 179 cycles is the hold
        held = tlast_cycle - first_beat_cycle - 179;
        $display("INFO flush timer (b), %s: B1 tlast at cycle %0d, expiry at %0d, B2 from %0d to %0d, held %0d cycles",
                 label, b1_last, b1_last + 50, first_beat_cycle, tlast_cycle, held);
        if (first_beat_cycle - b1_last > 10 || held <= 50)
            report_error($sformatf("flush timer (b), %s: B2 moved from cycle %0d to %0d, not held across the expiry",
                                   label, first_beat_cycle, tlast_cycle));
        drain(100.0);

        // The refused packet changed no setting
        send_config(8'h04, 0);
        drain(20.0);
    endtask

    // (c) A block far longer than its length field, with idle cycles: the
    // timer waits while it arrives, restarts at its tlast after the rewind,
    // and the next block joins.
    task automatic timer_overlong_block();
        bit [47:0] slot = fresh_slot();
        int        a2_first;
        int        a2_last;

        write_key(26, random_key(), random_key());
        send_config(8'h03, 0, 20);
        send_block(slot, 26, 40);
        ingress_gap_period = 2;
        send_block(slot, 26, 16, 12, 0, 1500);
        ingress_gap_period = 0;
        a2_first = first_beat_cycle;
        a2_last = tlast_cycle;
        send_block(slot, 26, 20);
        $display("INFO flush timer (c): A2 from cycle %0d to %0d, A3 at %0d", a2_first, a2_last, first_beat_cycle);
        if (a2_last - a2_first != 141 || first_beat_cycle != a2_last + 1)
            report_error($sformatf("flush timer (c): A2 from cycle %0d to %0d and A3 at %0d, planned 141 cycles and A3 next",
                                   a2_first, a2_last, first_beat_cycle));
        drain(100.0);
    endtask

    // (e) One-beat data packets refused on their first beat, with a sector
    // open: nothing else arrives, so the timer alone must close the sector.
    // Then a block whose first beat already passes its length, followed by
    // more beats: it is rewound, the rest of it is dropped, the next block
    // joins, and the timer closes the sector again.
    task automatic timer_refused_beats();
        bit [47:0] slot;
        int        sectors_before;

        write_key(28, random_key(), random_key());
        send_config(8'h03, 0, 300);

        for (int variant = 0; variant < 3; variant++) begin
            slot = fresh_slot();
            sectors_before = sectors_checked;
            send_block(slot, 28, random_range(1, 200), random_below(16));
            case (variant)
                0: send_block(fresh_slot(), 28, random_range(1, 16), 0, 0, -1, 3);
                1: send_block(fresh_slot(), 29, random_range(1, 16));
                default: send_block(slot, 28, 5, 0, 0, 40);
            endcase
            if (variant == 2)
                send_block(slot, 28, random_range(1, 200), random_below(16));
            idle_core(2000);
            drain(20.0);
            if (sectors_checked - sectors_before != 1)
                report_error($sformatf("flush timer (e%0d): %0d sectors left with no packet after the expiry",
                                       variant, sectors_checked - sectors_before));
        end
        send_config(8'h03, 0, 0);
        drain(20.0);
    endtask

    task automatic run_random();
        start_up();
        restore_keys();
        for (int round = 0; round < 4; round++) begin
            egress_mode = EGRESS_RANDOM;
            egress_ready_percent = random_range(20, 100);
            ingress_gap_percent = random_range(0, 40);
            fork
                random_traffic(30);
                begin
                    idle_core(random_range(3000, 12000));
                    case (random_below(4))
                        0: core_reset_pulse(random_range(RESET_CYCLES, 20));
                        1: fab_reset_pulse(random_range(RESET_CYCLES, 20));
                        2: both_reset_pulse(random_range(-3000, 3000));
                        default: ;
                    endcase
                end
            join
            egress_mode = EGRESS_READY;
            drain(100.0);
        end
    endtask

    initial begin
        #2ps;
        case (test_name)
            "workload":    run_workload();
            "vectors":     run_vectors();
            "keys":        run_keys();
            "stall":       run_stall();
            "errors":      run_errors();
            "reset_core":  run_reset_core();
            "reset_fab":   run_reset_fab();
            "reset_both":  run_reset_both();
            "reset_sweep": run_reset_sweep();
            "random":      run_random();
            "flush_timer": run_flush_timer();
            default:       report_error($sformatf("unknown test %s", test_name));
        endcase
        $display("INFO egress: %0d beats, %0d sectors and %0d status packets checked, %0d aborted beats,",
                 egress_beats, sectors_checked, statuses_checked, aborted_beats);
        $display("INFO         %0d statuses resent, %0d sectors reported cut, %0d packets from before a core reset",
                 resent_statuses, cut_reports, stale_packets);
        $display("INFO %0d core and %0d fab resets, first ingress beat %0d to %0d core cycles after a core reset",
                 core_reset_count, fab_reset_count, first_beat_min, first_beat_max);
        finish_bench();
    end

endmodule
