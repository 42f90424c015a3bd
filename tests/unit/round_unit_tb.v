// Unit testbench of round_unit against the AES-256 reference functions
`timescale 1ns / 1ps

module round_unit_tb;

    `include "aes_reference.vh"

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [127:0] in_state = 128'h0;
    reg  [255:0] in_key = 256'h0;
    wire         out_valid;
    wire [127:0] out_state;

    always #0.4545 clk = ~clk;

    round_unit u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_state  (in_state),
        .in_key    (in_key),
        .out_valid (out_valid),
        .out_state (out_state)
    );

    // scoreboard, indexed by the cycle in which out_valid is due
    reg          expect_valid [0:63];
    reg  [127:0] expect_state [0:63];
    integer      cycle = 0;
    integer      errors = 0;
    integer      checked = 0;
    integer      last_entry = -100;
    integer      previous_entry = -100;
    integer      index;

    task clear_scoreboard;
        begin
            for (index = 0; index < 64; index = index + 1)
                expect_valid[index] = 1'b0;
        end
    endtask

    // Outputs are checked just after each rising edge, inputs change there too.
    task step;
        begin
            @(posedge clk);
            #0.1;
            cycle = cycle + 1;
            in_valid = 1'b0;
            if (rst_n) begin
                if (out_valid !== expect_valid[cycle % 64]) begin
                    errors = errors + 1;
                    $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[cycle % 64]);
                end else if (out_valid) begin
                    checked = checked + 1;
                    if (out_state !== expect_state[cycle % 64]) begin
                        errors = errors + 1;
                        $display("cycle %0d: out_state %h, expected %h", cycle, out_state, expect_state[cycle % 64]);
                    end
                end
            end
            expect_valid[cycle % 64] = 1'b0;
        end
    endtask

    // Drive one granule in the current cycle. The plain text is whitened with rk0 as the
    // dispatcher does, so the expected output is the AES-256 cipher text.
    task enter;
        input [255:0] key;
        input [127:0] plain;
        begin
            in_valid = 1'b1;
            in_key = key;
            in_state = plain ^ key[127:0];
            expect_valid[(cycle + 28) % 64] = 1'b1;
            expect_state[(cycle + 28) % 64] = ref_encrypt(key, plain);
            previous_entry = last_entry;
            last_entry = cycle;
        end
    endtask

    function legal_entry;
        input integer now;
        begin
            legal_entry = ((now - last_entry) % 2 == 1 || now - last_entry >= 28)
                       && ((now - previous_entry) % 2 == 1 || now - previous_entry >= 28);
        end
    endfunction

    function [255:0] random_key;
        input integer dummy;
        begin
            random_key = {$random, $random, $random, $random, $random, $random, $random, $random};
        end
    endfunction

    function [127:0] random_block;
        input integer dummy;
        begin
            random_block = {$random, $random, $random, $random};
        end
    endfunction

    // FIPS 197, Appendix C.3 (AES-256)
    localparam [255:0] FIPS_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    localparam [127:0] FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
    localparam [127:0] FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

    integer granule;
    integer seed = 32'h5eed_0001;
    integer gap;

    initial begin
        clear_scoreboard;
        seed = $random(seed);

        if (ref_encrypt(ref_bytes256(FIPS_KEY), ref_bytes128(FIPS_PLAIN)) !== ref_bytes128(FIPS_CIPHER)) begin
            errors = errors + 1;
            $display("reference model fails FIPS 197, Appendix C.3");
        end

        // reset
        repeat (8) step;
        rst_n = 1'b1;
        step;

        // FIPS 197, Appendix C.3, alone
        enter(ref_bytes256(FIPS_KEY), ref_bytes128(FIPS_PLAIN));
        repeat (40) step;

        if ($test$plusargs("bad_spacing")) begin
            $display("negative run: second granule two cycles after the first");
            enter(random_key(0), random_block(0));
            step;
            step;
            enter(random_key(0), random_block(0));
            repeat (40) step;
            $finish;
        end

        // issue pattern of one unit at N = 2, gaps of 15 and 13, a new key every granule
        for (granule = 0; granule < 64; granule = granule + 1) begin
            if (granule == 3)
                enter(ref_bytes256(FIPS_KEY), ref_bytes128(FIPS_PLAIN));
            else
                enter(random_key(0), random_block(0));
            gap = (granule % 2 == 0) ? 15 : 13;
            repeat (gap) step;
        end
        repeat (30) step;

        // back to back, one cycle apart, then the pair repeated as soon as both have left
        for (granule = 0; granule < 16; granule = granule + 1) begin
            enter(random_key(0), random_block(0));
            step;
            enter(random_key(0), random_block(0));
            repeat (27) step;
        end
        repeat (30) step;

        // random legal spacing
        while (cycle < 6000) begin
            if (legal_entry(cycle) && ($random & 3) != 0)
                enter(random_key(0), random_block(0));
            step;
        end
        repeat (30) step;

        // reset in mid-traffic, then a granule in the first cycle after it
        for (granule = 0; granule < 6; granule = granule + 1) begin
            enter(random_key(0), random_block(0));
            gap = (granule % 2 == 0) ? 15 : 13;
            repeat (gap) step;
        end
        rst_n = 1'b0;
        clear_scoreboard;
        last_entry = -100;
        previous_entry = -100;
        step;
        repeat (8) begin
            step;
            if (out_valid !== 1'b0) begin
                errors = errors + 1;
                $display("cycle %0d: out_valid during reset", cycle);
            end
        end
        rst_n = 1'b1;
        step;
        enter(random_key(0), random_block(0));
        step;
        enter(random_key(0), random_block(0));
        repeat (60) step;

        if (checked < 200) begin
            errors = errors + 1;
            $display("only %0d granules checked", checked);
        end
        if (errors != 0)
            $fatal(1, "round_unit_tb FAIL: %0d errors, %0d granules checked", errors, checked);
        $display("round_unit_tb PASS: %0d granules checked", checked);
        $finish;
    end

endmodule
