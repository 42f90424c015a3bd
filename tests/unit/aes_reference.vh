// AES-256 reference functions for the unit testbenches, byte 0 in bits [7:0]
// The S-box is computed from the field inverse and the affine map of FIPS 197, Section 5.1.1, so it
// checks the table in rtl/aes_sbox.v rather than repeating it.

function [7:0] ref_multiply;
    input [7:0] a;
    input [7:0] b;
    reg   [7:0] product;
    reg   [7:0] factor;
    integer     bit_index;
    begin
        product = 8'h00;
        factor = a;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            if (b[bit_index])
                product = product ^ factor;
            factor = {factor[6:0], 1'b0} ^ (factor[7] ? 8'h1b : 8'h00);
        end
        ref_multiply = product;
    end
endfunction

// results kept after the first call, to keep the simulation fast
reg [7:0] ref_sbox_cache [0:255];
reg       ref_sbox_known [0:255];

function [7:0] ref_sbox;
    input [7:0] x;
    reg   [7:0] inverse;
    reg   [7:0] power;
    integer     step;
    begin
        if (ref_sbox_known[x] !== 1'b1) begin
            // x^254 is the inverse, and 0 maps to 0
            inverse = 8'h01;
            power = x;
            for (step = 0; step < 8; step = step + 1) begin
                if (step != 0)
                    inverse = ref_multiply(inverse, power);
                power = ref_multiply(power, power);
            end
            ref_sbox = inverse
                     ^ {inverse[6:0], inverse[7]}
                     ^ {inverse[5:0], inverse[7:6]}
                     ^ {inverse[4:0], inverse[7:5]}
                     ^ {inverse[3:0], inverse[7:4]}
                     ^ 8'h63;
            ref_sbox_cache[x] = ref_sbox;
            ref_sbox_known[x] = 1'b1;
        end
        ref_sbox = ref_sbox_cache[x];
    end
endfunction

// FIPS 197 prints byte 0 first, so its hex strings are byte-reversed here
function [127:0] ref_bytes128;
    input [127:0] printed;
    integer       byte_index;
    begin
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
            ref_bytes128[8*byte_index +: 8] = printed[8*(15-byte_index) +: 8];
    end
endfunction

function [255:0] ref_bytes256;
    input [255:0] printed;
    integer       byte_index;
    begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1)
            ref_bytes256[8*byte_index +: 8] = printed[8*(31-byte_index) +: 8];
    end
endfunction

function [127:0] ref_encrypt;
    input [255:0]  key;
    input [127:0]  plain;
    reg   [1919:0] words;
    reg   [31:0]   temp;
    reg   [7:0]    rcon;
    reg   [127:0]  state;
    reg   [127:0]  shifted;
    reg   [7:0]    a0;
    reg   [7:0]    a1;
    reg   [7:0]    a2;
    reg   [7:0]    a3;
    integer        index;
    integer        round;
    integer        row;
    integer        column;
    begin
        // key expansion
        words[255:0] = key;
        rcon = 8'h01;
        for (index = 8; index < 60; index = index + 1) begin
            temp = words[32*(index-1) +: 32];
            if (index % 8 == 0) begin
                temp = {temp[7:0], temp[31:8]};
                temp = {ref_sbox(temp[31:24]), ref_sbox(temp[23:16]), ref_sbox(temp[15:8]), ref_sbox(temp[7:0])};
                temp[7:0] = temp[7:0] ^ rcon;
                rcon = ref_multiply(rcon, 8'h02);
            end else if (index % 8 == 4) begin
                temp = {ref_sbox(temp[31:24]), ref_sbox(temp[23:16]), ref_sbox(temp[15:8]), ref_sbox(temp[7:0])};
            end
            words[32*index +: 32] = words[32*(index-8) +: 32] ^ temp;
        end

        state = plain ^ words[127:0];
        for (round = 1; round <= 14; round = round + 1) begin
            for (index = 0; index < 16; index = index + 1)
                state[8*index +: 8] = ref_sbox(state[8*index +: 8]);
            for (column = 0; column < 4; column = column + 1)
                for (row = 0; row < 4; row = row + 1)
                    shifted[8*(row+4*column) +: 8] = state[8*(row+4*((column+row)%4)) +: 8];
            state = shifted;
            if (round != 14) begin
                for (column = 0; column < 4; column = column + 1) begin
                    a0 = shifted[32*column +: 8];
                    a1 = shifted[32*column+8 +: 8];
                    a2 = shifted[32*column+16 +: 8];
                    a3 = shifted[32*column+24 +: 8];
                    state[32*column +: 8] = ref_multiply(a0, 8'h02) ^ ref_multiply(a1, 8'h03) ^ a2 ^ a3;
                    state[32*column+8 +: 8] = a0 ^ ref_multiply(a1, 8'h02) ^ ref_multiply(a2, 8'h03) ^ a3;
                    state[32*column+16 +: 8] = a0 ^ a1 ^ ref_multiply(a2, 8'h02) ^ ref_multiply(a3, 8'h03);
                    state[32*column+24 +: 8] = ref_multiply(a0, 8'h03) ^ a1 ^ a2 ^ ref_multiply(a3, 8'h02);
                end
            end
            state = state ^ words[128*round +: 128];
        end
        ref_encrypt = state;
    end
endfunction
