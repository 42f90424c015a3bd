// Egress port on fab_clk: reads the FIFO, turns descriptor entries into
// m_axis_tuser and beat counts, and offers beats from the port register with
// a two-entry skid buffer behind it. A beat read from the FIFO goes straight
// to a free port when the skid buffer is empty, so a read can issue every
// cycle. After a core reset it finishes the packet already on the port with
// zero beats of kind 3, then reports done to the handshake.
module fab_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fifo_session,
    input  wire         fifo_has_data,
    input  wire         core_reset_seen,
    output wire         fifo_read,
    input  wire [127:0] fifo_rd_data,
    output reg  [1:0]   retire_count,
    output reg          abort_done,

    output reg  [127:0] m_axis_tdata,
    output reg  [55:0]  m_axis_tuser,
    output reg          m_axis_tlast,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready
);

    reg          read_pending;
    reg          expect_descriptor;
    reg          descriptor_owed;
    reg  [55:0]  packet_tuser;
    reg  [7:0]   packet_last;
    reg  [7:0]   land_index;
    reg  [1:0]   skid_count;
    reg          skid_head;
    reg  [127:0] skid0_data;
    reg  [55:0]  skid0_tuser;
    reg          skid0_last;
    reg          skid0_carry;
    reg  [127:0] skid1_data;
    reg  [55:0]  skid1_tuser;
    reg          skid1_last;
    reg          skid1_carry;
    reg          out_carry;
    reg  [7:0]   port_beat;
    wire         land_descriptor;
    wire         land_beat;
    wire         land_last;
    wire         skid_empty;
    wire         skid_tail;
    wire         skid_push;
    wire         skid_pop;
    wire [2:0]   beats_held;
    wire         beat_taken;
    wire         out_free;
    wire         fill_start;
    wire         fill_next;
    wire         fill_load;
    wire [7:0]   fill_index;
    wire         buffer_enable;
    wire         buffer_clk;

    // FIFO read
    // The port and the skid buffer hold three beats. A read is issued only if
    // they can take it even when the port stalls from now on, counting the
    // read still in flight, so m_axis_tready stays out of the read enable.
    assign beats_held = {2'd0, m_axis_tvalid} + {1'b0, skid_count} + {2'd0, read_pending};
    assign fifo_read = fifo_has_data && !core_reset_seen && beats_held <= 3'd2;

    always @(posedge clk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= fifo_read;
    end

    // Landing and descriptor decode
    assign land_descriptor = read_pending && expect_descriptor;
    assign land_beat = read_pending && !expect_descriptor && !core_reset_seen;
    assign land_last = land_index == packet_last;

    always @(posedge clk) begin
        if (!rst_n || !fifo_session) begin
            expect_descriptor <= 1'b1;
            descriptor_owed <= 1'b0;
            land_index <= 8'd0;
        end else if (land_descriptor) begin
            expect_descriptor <= 1'b0;
            descriptor_owed <= 1'b1;
            land_index <= 8'd0;
        end else if (land_beat) begin
            descriptor_owed <= 1'b0;
            land_index <= land_index + 8'd1;
            if (land_last)
                expect_descriptor <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (land_descriptor) begin
            packet_tuser <= fifo_rd_data[55:0];
            packet_last <= fifo_rd_data[1] ? 8'd0 : 8'd255;
        end
    end

    // Retire in FIFO order
    // A descriptor is read while earlier beats may still wait at the port, so
    // it retires with the first beat of its packet. The port takes nothing in
    // reset, so the beat still shown at the first edge of a fab reset does
    // not retire either.
    assign beat_taken = m_axis_tvalid && m_axis_tready && rst_n;

    always @(posedge clk) begin
        if (!rst_n)
            retire_count <= 2'd0;
        else
            retire_count <= beat_taken ? {out_carry, !out_carry} : 2'd0;
    end

    // Abort fill
    // The beat on the port when the core reset came keeps its data. Each
    // later beat up to 255 is zero with kind 3.
    assign out_free = !m_axis_tvalid || m_axis_tready;
    assign fill_start = !m_axis_tvalid && port_beat != 8'd0;
    assign fill_next = beat_taken && !m_axis_tlast;
    assign fill_load = core_reset_seen && (fill_start || fill_next);
    assign fill_index = m_axis_tvalid ? port_beat + 8'd1 : port_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_beat <= 8'd0;
        end else if (beat_taken) begin
            if (m_axis_tlast)
                port_beat <= 8'd0;
            else
                port_beat <= port_beat + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            abort_done <= 1'b0;
        else
            abort_done <= core_reset_seen && !m_axis_tvalid && port_beat == 8'd0;
    end

    // Buffer control
    // A landing beat is always written at the skid tail, which is free because
    // of the read rule, and counts only when the port cannot take it.
    assign skid_empty = skid_count == 2'd0;
    assign skid_tail = skid_head ^ skid_count[0];
    assign skid_pop = out_free && !skid_empty;
    assign skid_push = land_beat && !(out_free && skid_empty);

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_count <= 2'd0;
            skid_head <= 1'b0;
        end else if (core_reset_seen || !fifo_session) begin
            skid_count <= 2'd0;
            if (out_free)
                m_axis_tvalid <= fill_load;
        end else begin
            if (out_free)
                m_axis_tvalid <= !skid_empty || land_beat;
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_pop)
                skid_head <= !skid_head;
        end
    end

    // Buffer data, gated while idle
    assign buffer_enable = read_pending || !skid_empty || core_reset_seen;

    clock_gate u_buffer_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (buffer_enable),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (land_beat && !skid_tail) begin
            skid0_data <= fifo_rd_data;
            skid0_tuser <= packet_tuser;
            skid0_last <= land_last;
            skid0_carry <= descriptor_owed;
        end
        if (land_beat && skid_tail) begin
            skid1_data <= fifo_rd_data;
            skid1_tuser <= packet_tuser;
            skid1_last <= land_last;
            skid1_carry <= descriptor_owed;
        end
    end

    always @(posedge buffer_clk) begin
        if (!rst_n) begin
            m_axis_tuser <= 56'd0;
            m_axis_tlast <= 1'b0;
            out_carry <= 1'b0;
        end else if (core_reset_seen || !fifo_session) begin
            if (out_free && fill_load) begin
                m_axis_tdata <= 128'd0;
                m_axis_tuser <= {m_axis_tuser[55:2], 2'd3};
                m_axis_tlast <= fill_index == 8'd255;
                out_carry <= 1'b0;
            end
        end else if (skid_pop && !skid_head) begin
            m_axis_tdata <= skid0_data;
            m_axis_tuser <= skid0_tuser;
            m_axis_tlast <= skid0_last;
            out_carry <= skid0_carry;
        end else if (skid_pop) begin
            m_axis_tdata <= skid1_data;
            m_axis_tuser <= skid1_tuser;
            m_axis_tlast <= skid1_last;
            out_carry <= skid1_carry;
        end else if (out_free && land_beat) begin
            m_axis_tdata <= fifo_rd_data;
            m_axis_tuser <= packet_tuser;
            m_axis_tlast <= land_last;
            out_carry <= descriptor_owed;
        end
    end

endmodule
