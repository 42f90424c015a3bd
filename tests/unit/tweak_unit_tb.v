// Unit testbench of tweak_unit against the AES-256 reference functions
`timescale 1ns / 1ps

module tweak_unit_tb;

    `include "aes_reference.vh"

    localparam LATENCY = 71;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg  [255:0] key = 256'h0;
    reg  [127:0] block_in = 128'h0;
    wire         busy;
    wire         done;
    wire [127:0] block_out;

    always #0.4545 clk = ~clk;

    tweak_unit u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (start),
        .key       (key),
        .block_in  (block_in),
        .busy      (busy),
        .done      (done),
        .block_out (block_out)
    );

    integer      cycle = 0;
    integer      errors = 0;
    integer      checked = 0;
    integer      start_cycle = -1;
    reg  [127:0] expected = 128'h0;
    reg          result_ready = 1'b0;

    // Outputs are checked just after each rising edge, inputs change there too. The key and
    // block inputs carry noise outside the start cycle, so the unit must hold its own copies.
    task step;
        begin
            @(posedge clk);
            #0.1;
            cycle = cycle + 1;
            start = 1'b0;
            key = {$random, $random, $random, $random, $random, $random, $random, $random};
            block_in = {$random, $random, $random, $random};
            if (rst_n) begin
                if (done !== (start_cycle >= 0 && cycle == start_cycle + LATENCY)) begin
                    errors = errors + 1;
                    $display("cycle %0d: done %b, start in cycle %0d", cycle, done, start_cycle);
                end
                if (busy !== (start_cycle >= 0 && cycle > start_cycle && cycle < start_cycle + LATENCY)) begin
                    errors = errors + 1;
                    $display("cycle %0d: busy %b, start in cycle %0d", cycle, busy, start_cycle);
                end
                if (done === 1'b1) begin
                    checked = checked + 1;
                    result_ready = 1'b1;
                end
                if (result_ready && block_out !== expected) begin
                    errors = errors + 1;
                    $display("cycle %0d: block_out %h, expected %h", cycle, block_out, expected);
                end
            end
        end
    endtask

    task launch;
        input [255:0] new_key;
        input [127:0] new_block;
        begin
            start = 1'b1;
            key = new_key;
            block_in = new_block;
            expected = ref_encrypt(new_key, new_block);
            start_cycle = cycle;
            result_ready = 1'b0;
        end
    endtask

    task run_random;
        input integer idle;
        begin
            launch({$random, $random, $random, $random, $random, $random, $random, $random},
                   {$random, $random, $random, $random});
            repeat (LATENCY + idle) step;
        end
    endtask

    // FIPS 197, Appendix C.3 (AES-256)
    localparam [255:0] FIPS_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    localparam [127:0] FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
    localparam [127:0] FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

    integer run;
    integer seed = 32'h5eed_0002;

    initial begin
        seed = $random(seed);

        if (ref_encrypt(ref_bytes256(FIPS_KEY), ref_bytes128(FIPS_PLAIN)) !== ref_bytes128(FIPS_CIPHER)) begin
            errors = errors + 1;
            $display("reference model fails FIPS 197, Appendix C.3");
        end

        // reset
        repeat (8) step;
        rst_n = 1'b1;
        step;
        if (busy !== 1'b0 || done !== 1'b0) begin
            errors = errors + 1;
            $display("busy or done set after reset");
        end

        // FIPS 197, Appendix C.3, then the result held for a while
        launch(ref_bytes256(FIPS_KEY), ref_bytes128(FIPS_PLAIN));
        repeat (LATENCY + 50) step;
        if (block_out !== ref_bytes128(FIPS_CIPHER)) begin
            errors = errors + 1;
            $display("FIPS 197, Appendix C.3: block_out %h", block_out);
        end

        // back to back, with a start in the cycle after done, and with idle gaps
        for (run = 0; run < 100; run = run + 1)
            run_random(run % 3 == 0 ? 0 : $random & 15);

        // restart while busy: the first run gives no done
        launch({$random, $random, $random, $random, $random, $random, $random, $random}, {$random, $random, $random, $random});
        repeat (30) step;
        run_random(4);

        // restart in the last cycle of a run
        launch({$random, $random, $random, $random, $random, $random, $random, $random}, {$random, $random, $random, $random});
        repeat (LATENCY - 1) step;
        run_random(4);

        // reset in mid-run, then a start in the first cycle after it
        launch({$random, $random, $random, $random, $random, $random, $random, $random}, {$random, $random, $random, $random});
        repeat (20) step;
        rst_n = 1'b0;
        start_cycle = -1;
        result_ready = 1'b0;
        repeat (8) step;
        if (busy !== 1'b0 || done !== 1'b0) begin
            errors = errors + 1;
            $display("busy or done set in reset");
        end
        rst_n = 1'b1;
        run_random(0);
        run_random(10);

        if (checked < 100) begin
            errors = errors + 1;
            $display("only %0d results checked", checked);
        end
        if (errors != 0)
            $fatal(1, "tweak_unit_tb FAIL: %0d errors, %0d results checked", errors, checked);
        $display("tweak_unit_tb PASS: %0d results checked", checked);
        $finish;
    end

endmodule
