// Reference model for the sector packer testbench: AES-256, XTS and expected packets
package auriga_cep_tb_pkg;

    // AES-256 (FIPS 197)
    // Byte k of a 128-bit word is bits [8k+7:8k], as on the ports, so byte 0
    // of the cipher state, key and tweak is always the low byte.

    bit [7:0] sbox_table [256];
    bit       sbox_ready = 0;

    function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
        bit [7:0] product = 0;
        for (int i = 0; i < 8; i++) begin
            if (b[i])
                product ^= a;
            a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        end
        return product;
    endfunction

    function automatic void build_sbox();
        for (int x = 0; x < 256; x++) begin
            bit [7:0] inverse = 0;
            bit [7:0] b;

            // x^254 is the inverse in GF(2^8), and 0 maps to 0
            if (x != 0) begin
                inverse = 8'h01;
                for (int i = 0; i < 254; i++)
                    inverse = gf_multiply(inverse, 8'(x));
            end

            b = inverse;
            sbox_table[x] = b ^ {b[6:0], b[7]} ^ {b[5:0], b[7:6]} ^ {b[4:0], b[7:5]}
                            ^ {b[3:0], b[7:4]} ^ 8'h63;
        end
        sbox_ready = 1;
    endfunction

    function automatic bit [7:0] xtime(bit [7:0] a);
        return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    endfunction

    function automatic bit [7:0] sbox(bit [7:0] x);
        if (!sbox_ready)
            build_sbox();
        return sbox_table[x];
    endfunction

    typedef bit [127:0] round_keys_t [15];

    function automatic round_keys_t expand_key(bit [255:0] key);
        bit [31:0] words [60];
        bit [7:0]  rcon = 8'h01;
        round_keys_t keys;

        for (int i = 0; i < 8; i++)
            words[i] = key[32*i +: 32];

        // Word bytes sit low first, so RotWord is a right rotate by one byte
        for (int i = 8; i < 60; i++) begin
            bit [31:0] temp = words[i-1];
            if (i % 8 == 0) begin
                temp = {temp[7:0], temp[31:8]};
                temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
                temp[7:0] ^= rcon;
                rcon = gf_multiply(rcon, 8'h02);
            end else if (i % 8 == 4) begin
                temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
            end
            words[i] = words[i-8] ^ temp;
        end

        for (int r = 0; r < 15; r++)
            keys[r] = {words[4*r+3], words[4*r+2], words[4*r+1], words[4*r]};
        return keys;
    endfunction

    function automatic bit [127:0] aes_encrypt(round_keys_t keys, bit [127:0] plain);
        bit [7:0] state [16];
        bit [7:0] shifted [16];
        bit [127:0] result;

        if (!sbox_ready)
            build_sbox();

        for (int k = 0; k < 16; k++)
            state[k] = plain[8*k +: 8] ^ keys[0][8*k +: 8];

        for (int round = 1; round <= 14; round++) begin

            // SubBytes and ShiftRows (byte r + 4c is row r, column c)
            for (int c = 0; c < 4; c++)
                for (int r = 0; r < 4; r++)
                    shifted[r + 4*c] = sbox_table[state[r + 4*((c + r) % 4)]];

            // MixColumns, skipped in the last round
            if (round < 14) begin
                for (int c = 0; c < 4; c++) begin
                    bit [7:0] a0 = shifted[4*c];
                    bit [7:0] a1 = shifted[4*c+1];
                    bit [7:0] a2 = shifted[4*c+2];
                    bit [7:0] a3 = shifted[4*c+3];
                    bit [7:0] all = a0 ^ a1 ^ a2 ^ a3;
                    state[4*c]   = a0 ^ all ^ xtime(a0 ^ a1);
                    state[4*c+1] = a1 ^ all ^ xtime(a1 ^ a2);
                    state[4*c+2] = a2 ^ all ^ xtime(a2 ^ a3);
                    state[4*c+3] = a3 ^ all ^ xtime(a3 ^ a0);
                end
            end else begin
                state = shifted;
            end

            for (int k = 0; k < 16; k++)
                state[k] ^= keys[round][8*k +: 8];
        end

        for (int k = 0; k < 16; k++)
            result[8*k +: 8] = state[k];
        return result;
    endfunction

    // XTS (IEEE Std 1619): tweak is the slot as a little-endian data unit
    // number, multiplied by alpha once per granule.
    function automatic bit [127:0] times_alpha(bit [127:0] tweak);
        return {tweak[126:0], 1'b0} ^ (tweak[127] ? 128'h87 : 128'h0);
    endfunction

    typedef bit [127:0] sector_t [256];

    function automatic sector_t xts_encrypt_sector(bit [255:0] data_key, bit [255:0] tweak_key,
                                                   bit [47:0] slot, sector_t plain);
        round_keys_t data_round_keys = expand_key(data_key);
        bit [127:0] tweak = aes_encrypt(expand_key(tweak_key), {80'b0, slot});
        sector_t cipher;

        for (int j = 0; j < 256; j++) begin
            cipher[j] = aes_encrypt(data_round_keys, plain[j] ^ tweak) ^ tweak;
            tweak = times_alpha(tweak);
        end
        return cipher;
    endfunction

    // Egress packets
    localparam int KIND_PACKED  = 0;
    localparam int KIND_RAW     = 1;
    localparam int KIND_STATUS  = 2;
    localparam int KIND_ABORTED = 3;

    localparam bit [7:0] CODE_OK          = 8'h00;
    localparam bit [7:0] CODE_LENGTH      = 8'h01;
    localparam bit [7:0] CODE_MISMATCH    = 8'h02;
    localparam bit [7:0] CODE_KEY_INVALID = 8'h03;
    localparam bit [7:0] CODE_NO_FIT      = 8'h04;
    localparam bit [7:0] CODE_TYPE        = 8'h05;
    localparam bit [7:0] CODE_OPCODE      = 8'h06;
    localparam bit [7:0] CODE_CUT         = 8'h07;

    localparam bit [1:0] ORIGIN_BLOCK  = 2'd0;
    localparam bit [1:0] ORIGIN_CONFIG = 2'd1;
    localparam bit [1:0] ORIGIN_EGRESS = 2'd2;

    localparam bit [127:0] RESENT_BIT  = 128'h400;
    localparam bit [127:0] ORIGIN_BITS = 128'h300;
    localparam bit [127:0] DETAIL_BITS = 128'hffff_0000;

    function automatic bit [127:0] status_word(bit [7:0] code, bit [1:0] origin, bit [15:0] detail,
                                               bit [31:0] value, bit [63:0] tag);
        return {tag, value, detail, 5'b0, 1'b0, origin, code};
    endfunction

    function automatic bit [55:0] egress_user(bit [47:0] slot, bit [5:0] key, int kind);
        return {slot, key, 2'(kind)};
    endfunction

    class expected_packet;
        int         id;
        int         kind;
        bit [5:0]   key;
        bit [47:0]  slot;
        bit [127:0] beats [];
        bit [127:0] status_mask = '1;
        bit         loose_user;
        int         float_sector = -1;
        int         epoch;
        real        created_ns;
        bit         convertible;
        bit         must_convert;
        int         fab_resets;
        string      note;

        function string describe();
            return $sformatf("#%0d %s kind %0d slot %h key %0d", id, note, kind, slot, key);
        endfunction
    endclass

    // Packer, order and status model
    // The model takes every beat that ingress accepted, in order, and queues
    // the packets that egress must send. Cases that the specification leaves
    // open are logged in problems, so that a test which reaches one is fixed.
    class packer_model;
        localparam int CLASS_BLOCK   = 0;
        localparam int CLASS_RAW     = 1;
        localparam int CLASS_CONFIG  = 2;
        localparam int CLASS_DROPPED = 3;

        expected_packet queue [$];
        string          problems [$];
        int             epoch;
        int             next_id = 1;

        bit [255:0] data_keys [64];
        bit [255:0] tweak_keys [64];
        bit         key_valid [64];
        int         flush_timeout;

        bit         sector_open;
        int         sector_id;
        bit [47:0]  sector_slot;
        bit [5:0]   sector_key;
        sector_t    sector_plain;
        int         sector_used;
        int         sector_blocks;
        int         timer;
        bit         timer_running;

        bit         current_valid;
        bit [47:0]  current_slot;
        bit         ambiguous_valid;
        bit [47:0]  ambiguous_slot;

        bit         in_packet;
        int         packet_class;
        bit [69:0]  packet_user;
        bit [7:0]   packet_bytes [$];
        bit [127:0] config_beats [$];
        bit         block_opened_sector;
        bit         restart_at_tlast;
        bit         previous_current_valid;
        bit [47:0]  previous_current_slot;

        int         packed_sectors;
        int         raw_sectors;
        int         statuses;
        int         errors_seen [8];

        function void core_reset();
            epoch++;
            foreach (key_valid[i])
                key_valid[i] = 0;
            flush_timeout = 0;
            sector_open = 0;
            timer_running = 0;
            current_valid = 0;
            ambiguous_valid = 0;
            in_packet = 0;
        endfunction

        function expected_packet new_packet(int kind, bit [47:0] slot, bit [5:0] key, real now_ns);
            expected_packet packet = new;
            packet.id = next_id++;
            packet.kind = kind;
            packet.slot = slot;
            packet.key = key;
            packet.epoch = epoch;
            packet.created_ns = now_ns;
            return packet;
        endfunction

        function void add_status(bit [7:0] code, bit [1:0] origin, bit [15:0] detail, bit [31:0] value,
                                 bit [63:0] tag, bit [5:0] key, bit [47:0] slot, real now_ns,
                                 bit may_float);
            expected_packet packet = new_packet(KIND_STATUS, slot, key, now_ns);
            packet.beats = new[1];
            packet.beats[0] = status_word(code, origin, detail, value, tag);
            packet.note = $sformatf("status %02h", code);

            // Origin and detail of an unknown type are not given
            if (code == CODE_TYPE) begin
                packet.status_mask = ~(ORIGIN_BITS | DETAIL_BITS);
                packet.loose_user = 1;
            end

            if (may_float && sector_open)
                packet.float_sector = sector_id;

            queue.push_back(packet);
            statuses++;
            errors_seen[code[2:0]]++;
        endfunction

        function void close_sector(real now_ns);
            expected_packet packet;
            sector_t cipher;

            if (!sector_open)
                return;

            cipher = xts_encrypt_sector(data_keys[sector_key], tweak_keys[sector_key], sector_slot,
                                        sector_plain);
            packet = new_packet(KIND_PACKED, sector_slot, sector_key, now_ns);
            packet.id = sector_id;
            packet.beats = new[256];
            foreach (cipher[j])
                packet.beats[j] = cipher[j];
            packet.note = $sformatf("packed sector of %0d blocks", sector_blocks);
            queue.push_back(packet);

            sector_open = 0;
            timer_running = 0;
            packed_sectors++;
        endfunction

        // The flush timer does not count while a data block arrives at the
        // port, from its first beat to its tlast. Other packets leave it running.
        function void tick(real now_ns);
            if (sector_open && timer_running && flush_timeout > 0
                    && !(in_packet && packet_user[1:0] == 2'd0)) begin
                timer++;
                if (timer >= flush_timeout)
                    close_sector(now_ns);
            end
        endfunction

        function void accept_beat(bit [127:0] data, bit [15:0] keep, bit [69:0] user, bit last,
                                  real now_ns);
            if (!in_packet)
                start_packet(user, now_ns);

            if (packet_class == CLASS_BLOCK || packet_class == CLASS_RAW) begin
                for (int k = 0; k < 16; k++)
                    if (keep[k])
                        packet_bytes.push_back(data[8*k +: 8]);

                // A block longer than its length field is in error once the
                // extra bytes arrive, and the rest of the packet is dropped.
                if (packet_bytes.size() > int'(packet_user[21:9])) begin
                    if (packet_class == CLASS_BLOCK)
                        rewind_block(now_ns);
                    else
                        add_status(CODE_MISMATCH, ORIGIN_BLOCK, 16'd4096, 0, 0, packet_user[8:3],
                                   packet_user[69:22], now_ns, 1);
                    packet_class = CLASS_DROPPED;
                end
            end else if (packet_class == CLASS_CONFIG) begin
                config_beats.push_back(data);
            end

            if (last)
                finish_packet(now_ns);
        endfunction

        function void start_packet(bit [69:0] user, real now_ns);
            bit [1:0]  packet_type = user[1:0];
            bit        incompressible = user[2];
            bit [5:0]  key = user[8:3];
            int        length = int'(user[21:9]);
            bit [47:0] slot = user[69:22];

            in_packet = 1;
            packet_user = user;
            packet_bytes.delete();
            config_beats.delete();
            block_opened_sector = 0;
            restart_at_tlast = 0;
            previous_current_valid = current_valid;
            previous_current_slot = current_slot;

            // A block that meets the expiry may join or be refused
            if (packet_type == 0 && sector_open && timer_running && flush_timeout > 0
                    && flush_timeout - timer <= 8)
                problems.push_back($sformatf("block arrives %0d cycles before the flush timeout",
                                             flush_timeout - timer));

            if (packet_type == 1) begin
                packet_class = CLASS_CONFIG;
                return;
            end

            packet_class = CLASS_DROPPED;

            // First-beat checks in the stated order: type, length, key, fit
            if (packet_type != 0) begin
                add_status(CODE_TYPE, ORIGIN_BLOCK, 16'(length), 0, 0, key, slot, now_ns, 1);
                return;
            end

            if (incompressible ? (length != 4096) : (length == 0 || length > 4080)) begin
                add_status(CODE_LENGTH, ORIGIN_BLOCK, 16'(length), 0, 0, key, slot, now_ns, 1);
                return;
            end

            if (!key_valid[key]) begin
                add_status(CODE_KEY_INVALID, ORIGIN_BLOCK, 16'(length), 0, 0, key, slot, now_ns, 1);
                return;
            end

            if (incompressible) begin
                close_sector(now_ns);
                if (current_valid && slot != current_slot)
                    current_valid = 0;
                if (ambiguous_valid && slot != ambiguous_slot)
                    ambiguous_valid = 0;
                packet_class = CLASS_RAW;
                return;
            end

            if (ambiguous_valid && slot == ambiguous_slot)
                problems.push_back($sformatf("compressed block for slot %h, whose current state is open", slot));

            if (current_valid && slot == current_slot) begin
                if (sector_open && key == sector_key && 1 + (length + 15) / 16 <= 256 - sector_used) begin
                    packet_class = CLASS_BLOCK;
                end else begin
                    add_status(CODE_NO_FIT, ORIGIN_BLOCK, 16'(length), 0, 0, key, slot, now_ns, 1);
                end
                return;
            end

            close_sector(now_ns);
            sector_open = 1;
            sector_id = next_id++;
            sector_slot = slot;
            sector_key = key;
            sector_used = 0;
            sector_blocks = 0;
            foreach (sector_plain[j])
                sector_plain[j] = 0;
            current_valid = 1;
            current_slot = slot;
            ambiguous_valid = 0;
            block_opened_sector = 1;
            packet_class = CLASS_BLOCK;
        endfunction

        function void finish_packet(real now_ns);
            bit [5:0]  key = packet_user[8:3];
            int        length = int'(packet_user[21:9]);
            bit [47:0] slot = packet_user[69:22];

            in_packet = 0;

            case (packet_class)
                CLASS_CONFIG:  finish_config(now_ns);
                CLASS_BLOCK:   finish_block(key, length, slot, now_ns);
                CLASS_RAW:     finish_raw(key, slot, now_ns);
                default:       ;
            endcase

            if (restart_at_tlast && sector_open) begin
                timer = 0;
                timer_running = 1;
            end
        endfunction

        // Rewind: a lone block takes its sector with it. A block rewound
        // from a sector that stays open restarts its flush timer at tlast.
        function void rewind_block(real now_ns);
            if (block_opened_sector) begin
                sector_open = 0;
                current_valid = 0;
                if (previous_current_valid) begin
                    ambiguous_valid = 1;
                    ambiguous_slot = previous_current_slot;
                end
            end
            add_status(CODE_MISMATCH, ORIGIN_BLOCK, 16'(packet_user[21:9]), 0, 0, packet_user[8:3],
                       packet_user[69:22], now_ns, 1);
            restart_at_tlast = 1;
        endfunction

        function void finish_config(real now_ns);
            bit [7:0]  opcode = config_beats[0][7:0];
            bit [31:0] value = config_beats[0][63:32];
            bit [63:0] tag = config_beats[0][127:64];
            bit [5:0]  key = packet_user[8:3];
            int        beats_needed = (opcode == 8'h01) ? 5 : 1;
            bit [31:0] returned = 0;

            // A refused configuration packet leaves the open sector open, so its
            // status may leave first.
            if (opcode == 0 || opcode > 4 || config_beats.size() != beats_needed) begin
                add_status((opcode == 0 || opcode > 4) ? CODE_OPCODE : CODE_MISMATCH, ORIGIN_CONFIG,
                           16'(opcode), 0, tag, key, 48'h0, now_ns, 1);
                return;
            end

            close_sector(now_ns);

            case (opcode)
                8'h01: begin
                    data_keys[key] = {config_beats[2], config_beats[1]};
                    tweak_keys[key] = {config_beats[4], config_beats[3]};
                    key_valid[key] = 1;
                end
                8'h02: key_valid[key] = 0;
                8'h03: flush_timeout = int'(value[23:0]);
                default: returned = 32'(flush_timeout);
            endcase

            add_status(CODE_OK, ORIGIN_CONFIG, 16'(opcode), returned, tag, key, 48'h0, now_ns, 0);
        endfunction

        function void finish_block(bit [5:0] key, int length, bit [47:0] slot, real now_ns);
            int granule;

            if (packet_bytes.size() != length) begin
                rewind_block(now_ns);
                return;
            end

            granule = sector_used;
            sector_plain[granule] = {96'b0, 8'(sector_blocks), 8'h01, 16'(length)};
            foreach (packet_bytes[i])
                sector_plain[granule + 1 + i / 16][8 * (i % 16) +: 8] = packet_bytes[i];
            sector_used += 1 + (length + 15) / 16;
            sector_blocks++;

            if (256 - sector_used < 2) begin
                close_sector(now_ns);
            end else begin
                timer = 0;
                timer_running = 1;
            end
        endfunction

        function void finish_raw(bit [5:0] key, bit [47:0] slot, real now_ns);
            expected_packet packet;
            sector_t plain;
            sector_t cipher;

            if (packet_bytes.size() != 4096) begin
                add_status(CODE_MISMATCH, ORIGIN_BLOCK, 16'd4096, 0, 0, key, slot, now_ns, 1);
                return;
            end

            foreach (packet_bytes[i])
                plain[i / 16][8 * (i % 16) +: 8] = packet_bytes[i];
            cipher = xts_encrypt_sector(data_keys[key], tweak_keys[key], slot, plain);
            packet = new_packet(KIND_RAW, slot, key, now_ns);
            packet.beats = new[256];
            foreach (cipher[j])
                packet.beats[j] = cipher[j];
            packet.note = "raw sector";
            queue.push_back(packet);
            raw_sectors++;
        endfunction
    endclass

endpackage
