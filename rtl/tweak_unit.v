// AES-256 encryption of the sector tweak, one 32-bit column at a time.
// At start we load the key and the block whitened with the first round key, then run each of the
// 14 rounds in five cycles. In four of them the state rotates by one column through the four
// S-boxes. In the fifth, ShiftRows, MixColumns and AddRoundKey act on the whole state while the
// S-boxes take the SubWord of the next round key. The result stays in the state register, which
// drives block_out, until the next start.
module tweak_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [255:0] key,
    input  wire [127:0] block_in,
    output reg          busy,
    output reg          done,
    output wire [127:0] block_out
);

    reg  [2:0]   phase;
    reg  [3:0]   round;
    reg  [127:0] state;

    // words w[4r-4] to w[4r+3] during round r
    reg  [255:0] key_words;

    wire         mixing = (phase == 3'd4);
    wire         last_round = (round == 4'd14);

    assign block_out = state;

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & mixing & last_round & ~start;
            if (start)
                busy <= 1'b1;
            else if (mixing & last_round)
                busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            phase <= 3'd0;
            round <= 4'd1;
        end else if (busy) begin
            phase <= mixing ? 3'd0 : phase + 3'd1;
            round <= round + {3'd0, mixing};
        end
    end

    // clock gates
    wire state_clk;
    wire key_clk;

    clock_gate u_gate_state (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (start | busy),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    clock_gate u_gate_key (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (start | (busy & mixing & ~last_round)),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    // shared S-boxes, RotWord when the next round is even
    wire [31:0] key_word7 = key_words[255:224];
    wire [31:0] rotated = {key_word7[7:0], key_word7[31:8]};
    wire [31:0] key_select = round[0] ? rotated : key_word7;
    wire [31:0] sbox_in = mixing ? key_select : state[31:0];
    wire [31:0] sbox_out;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_sbox
            aes_sbox u_sbox (
                .data_in  (sbox_in[8*i +: 8]),
                .data_out (sbox_out[8*i +: 8])
            );
        end
    endgenerate

    // round constant of the next round
    reg [7:0] rcon;

    always @(*) begin
        case (round)
            4'd1:    rcon = 8'h01;
            4'd3:    rcon = 8'h02;
            4'd5:    rcon = 8'h04;
            4'd7:    rcon = 8'h08;
            4'd9:    rcon = 8'h10;
            4'd11:   rcon = 8'h20;
            4'd13:   rcon = 8'h40;
            default: rcon = 8'h00;
        endcase
    end

    // next four key words, chained to save area
    wire [31:0] temp = sbox_out ^ {24'h000000, rcon};
    wire [31:0] next_word0 = key_words[31:0] ^ temp;
    wire [31:0] next_word1 = key_words[63:32] ^ next_word0;
    wire [31:0] next_word2 = key_words[95:64] ^ next_word1;
    wire [31:0] next_word3 = key_words[127:96] ^ next_word2;

    always @(posedge key_clk) begin
        if (start)
            key_words <= key;
        else
            key_words <= {next_word3, next_word2, next_word1, next_word0, key_words[255:128]};
    end

    // ShiftRows
    wire [127:0] shifted;

    genvar row;
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_shift_column
            for (row = 0; row < 4; row = row + 1) begin : g_shift_row
                assign shifted[8*(row+4*column) +: 8] = state[8*(row+4*((column+row)%4)) +: 8];
            end
        end
    endgenerate

    // MixColumns, skipped in round 14
    wire [127:0] mixed;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_mix
            aes_mix_column u_mix (
                .column_in  (shifted[32*i +: 32]),
                .column_out (mixed[32*i +: 32])
            );
        end
    endgenerate

    wire [127:0] round_out = (last_round ? shifted : mixed) ^ key_words[255:128];

    // state update
    always @(posedge state_clk) begin
        if (start)
            state <= block_in ^ key[127:0];
        else if (mixing)
            state <= round_out;
        else
            state <= {sbox_out, state[127:32]};
    end

endmodule
