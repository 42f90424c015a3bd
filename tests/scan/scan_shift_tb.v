`timescale 1ns/1ps

// Scan shift through every chain of the auriga_cep netlist
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam FAB_CHAIN = 7;
    localparam HALF_PERIOD = 5.0;
    localparam MAX_CYCLES = 16384;

    reg core_clk;
    reg fab_clk;
    reg [7:0] scan_in;
    wire [7:0] scan_out;

    wire s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire [55:0] m_axis_tuser;
    wire m_axis_tlast;
    wire m_axis_tvalid;

    // Functional inputs quiet, resets released, shift mode
    auriga_cep dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .fab_clk       (fab_clk),
        .fab_rst_n     (1'b1),
        .s_axis_tdata  (128'd0),
        .s_axis_tkeep  (16'd0),
        .s_axis_tuser  (70'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    integer length [0:CHAINS-1];
    integer inversions [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg sent [0:CHAINS*MAX_CYCLES-1];
    integer failures;

    // Chain lengths from the trace
    task read_chains;
        reg [1023:0] path;
        integer file;
        integer chain;
        integer chain_length;
        integer chain_inversions;
        integer fields;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                length[chain] = -1;
            if (!$value$plusargs("chains=%s", path))
                $fatal(1, "scan shift FAIL: no +chains=FILE");
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "scan shift FAIL: cannot open %0s", path);
            fields = 3;
            while (fields == 3) begin
                fields = $fscanf(file, "chain %d length %d inversions %d\n", chain, chain_length, chain_inversions);
                if (fields == 3 && chain >= 0 && chain < CHAINS) begin
                    length[chain] = chain_length;
                    inversions[chain] = chain_inversions;
                end
            end
            $fclose(file);
        end
    endtask

    // Walking one, alternating bits, then a 32-bit LFSR of the chain's own seed
    function pattern_bit;
        input integer chain;
        input integer cycle;
        begin
            if (cycle < 32)
                pattern_bit = (cycle == 8 + chain);
            else if (cycle < 64)
                pattern_bit = cycle[0] ^ chain[0];
            else begin
                pattern_bit = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
            end
        end
    endfunction

    // Shift one clock's chains
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the capturing edge on both sides.
    task shift;
        input integer first;
        input integer last;
        input fab;
        integer chain;
        integer cycle;
        integer cycles;
        integer source;
        reg expected;
        reg observed;
        begin
            cycles = 0;
            for (chain = first; chain <= last; chain = chain + 1) begin
                if (2 * length[chain] + 64 > cycles)
                    cycles = 2 * length[chain] + 64;
                lfsr[chain] = 32'h1ace_5eed ^ (chain * 32'h9e37_79b9);
            end
            if (cycles > MAX_CYCLES)
                $fatal(1, "scan shift FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);

            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                for (chain = first; chain <= last; chain = chain + 1) begin
                    sent[chain * MAX_CYCLES + cycle] = pattern_bit(chain, cycle);
                    scan_in[chain] = sent[chain * MAX_CYCLES + cycle];
                end

                #(HALF_PERIOD);
                if (fab)
                    fab_clk = 1'b1;
                else
                    core_clk = 1'b1;
                #(HALF_PERIOD);
                if (fab)
                    fab_clk = 1'b0;
                else
                    core_clk = 1'b0;

                for (chain = first; chain <= last; chain = chain + 1) begin
                    source = cycle - length[chain] + 1;
                    if (source >= 0) begin
                        expected = sent[chain * MAX_CYCLES + source] ^ inversions[chain][0];
                        observed = scan_out[chain];
                        compared[chain] = compared[chain] + 1;
                        if (observed !== expected) begin
                            mismatches[chain] = mismatches[chain] + 1;
                            if (observed !== 1'b0 && observed !== 1'b1)
                                unknowns[chain] = unknowns[chain] + 1;
                            if (mismatches[chain] <= 3)
                                $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
                        end
                    end
                end
            end
        end
    endtask

    integer chain;
    initial begin
        core_clk = 1'b0;
        fab_clk = 1'b0;
        scan_in = 8'd0;
        failures = 0;
        read_chains;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            if (length[chain] < 1)
                $fatal(1, "scan shift FAIL: chain %0d has no traced length", chain);
        end

        // core_clk chains, then fab_clk chain, each with the other clock stopped
        shift(0, FAB_CHAIN - 1, 1'b0);
        scan_in = 8'd0;
        shift(FAB_CHAIN, FAB_CHAIN, 1'b1);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d %0s length %0d compared %0d mismatches %0d unknown %0d %0s",
                chain, chain == FAB_CHAIN ? "fab_clk" : "core_clk", length[chain], compared[chain],
                mismatches[chain], unknowns[chain], mismatches[chain] == 0 ? "PASS" : "FAIL");
            if (mismatches[chain] != 0 || compared[chain] <= length[chain])
                failures = failures + 1;
        end
        if (failures != 0)
            $fatal(1, "scan shift FAIL: %0d of %0d chains", failures, CHAINS);
        $display("scan shift PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
