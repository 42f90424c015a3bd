// AES-256 round engine of the data path.
// Every round takes two cycles: stage A runs SubBytes and the SubWord of the key schedule, and
// stage B runs ShiftRows, MixColumns and AddRoundKey and finishes the next four key words. Two
// granules share the loop in opposite stages, and each carries its own round count and last eight
// key words, so the key is expanded on the fly. A new granule goes from in_state straight into
// stage A, which is what gives exactly 28 cycles from in_valid to out_valid.
module round_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [127:0] in_state,
    input  wire [255:0] in_key,
    output reg          out_valid,
    output reg  [127:0] out_state
);

    // stage A register, fed back from stage B
    reg          stage_a_valid;
    reg  [3:0]   stage_a_round;
    reg  [127:0] stage_a_state;
    reg  [255:0] stage_a_key;

    // stage B register
    reg          stage_b_valid;
    reg  [3:0]   stage_b_round;
    reg  [127:0] stage_b_state;
    reg  [127:0] stage_b_key_carry;
    reg  [127:0] stage_b_key_prefix;
    reg  [31:0]  stage_b_subword;

    wire         last_round = (stage_b_round == 4'd14);

    // Stage A is free for a new granule only in the cycles where the granule in flight is in
    // stage B, so the two must enter an odd number of cycles apart unless the first has left.
    always @(posedge clk) begin
        if (rst_n && in_valid)
            assert (!stage_a_valid) else $error("round_unit: granule entered while stage A was busy");
    end

    // clock gates
    wire stage_a_clk;
    wire stage_b_clk;
    wire out_clk;

    clock_gate u_gate_stage_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (stage_b_valid & ~last_round),
        .scan_en   (scan_en),
        .gated_clk (stage_a_clk)
    );

    clock_gate u_gate_stage_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (in_valid | stage_a_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_b_clk)
    );

    clock_gate u_gate_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (stage_b_valid & last_round),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    // valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            stage_a_valid <= stage_b_valid & ~last_round;
            stage_b_valid <= in_valid | stage_a_valid;
            out_valid <= stage_b_valid & last_round;
        end
    end

    // stage A

    // entry select
    wire [127:0] substitute_in = stage_a_valid ? stage_a_state : in_state;
    wire [3:0]   round_in = stage_a_valid ? stage_a_round : 4'd1;

    // SubBytes
    wire [127:0] substituted;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_state_sbox
            aes_sbox u_sbox (
                .data_in  (substitute_in[8*i +: 8]),
                .data_out (substituted[8*i +: 8])
            );
        end
    endgenerate

    // key words w[4r-8] to w[4r-1]
    wire [31:0] key_word0 = stage_a_key[31:0];
    wire [31:0] key_word1 = stage_a_key[63:32];
    wire [31:0] key_word2 = stage_a_key[95:64];
    wire [31:0] key_word3 = stage_a_key[127:96];
    wire [31:0] key_word7 = stage_a_key[255:224];

    // A new granule feeds zero to the key S-boxes and gets 0x63 in every byte of SubWord, which
    // its prefix cancels, so stage B needs no select on the key path.
    wire        rotate = ~stage_a_round[0];
    wire [31:0] rotated = {key_word7[7:0], key_word7[31:8]};
    wire [31:0] subword_in = !stage_a_valid ? 32'h0000_0000 : rotate ? rotated : key_word7;
    wire [31:0] subword;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_key_sbox
            aes_sbox u_sbox (
                .data_in  (subword_in[8*i +: 8]),
                .data_out (subword[8*i +: 8])
            );
        end
    endgenerate

    // round constant
    reg [7:0] rcon;

    always @(*) begin
        case (stage_a_round)
            4'd2:    rcon = 8'h01;
            4'd4:    rcon = 8'h02;
            4'd6:    rcon = 8'h04;
            4'd8:    rcon = 8'h08;
            4'd10:   rcon = 8'h10;
            4'd12:   rcon = 8'h20;
            4'd14:   rcon = 8'h40;
            default: rcon = 8'h00;
        endcase
    end

    // key prefix XORs, written flat
    wire [31:0] rcon_word = {24'h000000, rcon};
    wire [31:0] prefix0 = key_word0 ^ rcon_word;
    wire [31:0] prefix1 = key_word0 ^ key_word1 ^ rcon_word;
    wire [31:0] prefix2 = key_word0 ^ key_word1 ^ key_word2 ^ rcon_word;
    wire [31:0] prefix3 = key_word0 ^ key_word1 ^ key_word2 ^ key_word3 ^ rcon_word;

    wire [127:0] entry_prefix = in_key[255:128] ^ {4{32'h6363_6363}};
    wire [127:0] key_prefix = stage_a_valid ? {prefix3, prefix2, prefix1, prefix0} : entry_prefix;
    wire [127:0] key_carry = stage_a_valid ? stage_a_key[255:128] : in_key[127:0];

    always @(posedge stage_b_clk) begin
        stage_b_round <= round_in;
        stage_b_state <= substituted;
        stage_b_key_carry <= key_carry;
        stage_b_key_prefix <= key_prefix;
        stage_b_subword <= subword;
    end

    // stage B

    // ShiftRows
    wire [127:0] shifted;

    genvar row;
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_shift_column
            for (row = 0; row < 4; row = row + 1) begin : g_shift_row
                assign shifted[8*(row+4*column) +: 8] = stage_b_state[8*(row+4*((column+row)%4)) +: 8];
            end
        end
    endgenerate

    // MixColumns
    wire [127:0] mixed;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_mix
            aes_mix_column u_mix (
                .column_in  (shifted[32*i +: 32]),
                .column_out (mixed[32*i +: 32])
            );
        end
    endgenerate

    // next round key, w[4r] to w[4r+3]
    wire [127:0] round_key = stage_b_key_prefix ^ {4{stage_b_subword}};

    // AddRoundKey
    always @(posedge stage_a_clk) begin
        stage_a_round <= stage_b_round + 4'd1;
        stage_a_state <= mixed ^ round_key;
        stage_a_key <= {round_key, stage_b_key_carry};
    end

    // round 14 has no MixColumns
    always @(posedge out_clk) begin
        out_state <= shifted ^ round_key;
    end

endmodule
