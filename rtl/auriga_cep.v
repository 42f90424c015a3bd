// Sector packer: compress-then-encrypt, core_clk ingress to fab_clk egress
module auriga_cep #(
    parameter ROUND_UNITS = 1
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire [69:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [127:0] m_axis_tdata,
    output wire [55:0]  m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Resets
    wire core_rst_sync_n;
    wire fab_rst_sync_n;

    reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_sync_n)
    );

    reset_sync u_fab_rst (
        .clk       (fab_clk),
        .rst_in_n  (fab_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (fab_rst_sync_n)
    );

    // The chains are stitched by the flow
    assign scan_out = 8'd0;

    // Ingress
    wire         ingress_tready;
    wire [5:0]   pkt_key;
    wire [47:0]  pkt_slot;
    wire [12:0]  pkt_length;
    wire [8:0]   pkt_need;
    wire         beat_valid;
    wire         beat_first;
    wire         beat_last;
    wire [3:0]   beat_offset;
    wire [4:0]   beat_count;
    wire [127:0] beat_data;
    wire         cfg_valid;
    wire         cfg_first;
    wire         cfg_last;
    wire         blk_start;
    wire [1:0]   blk_kind;
    wire         blk_same_slot;
    wire         blk_end;
    wire         blk_error;
    wire         close_req;
    wire         timer_close;
    wire         status_push;
    wire [2:0]   status_code;

    // Configuration
    wire [63:0]  key_valid;
    wire         cfg_hold;
    wire         cfg_busy;
    wire         cfg_close_req;
    wire [23:0]  flush_timeout;
    wire [255:0] cfg_data_key;
    wire [255:0] cfg_tweak_key;
    wire         cfg_push;
    wire [2:0]   cfg_push_code;
    wire [5:0]   cfg_push_key;
    wire [7:0]   cfg_push_opcode;
    wire         cfg_push_key_write;
    wire [95:0]  cfg_status_high;
    wire         cfg_written;

    // Packer and realigner
    wire         rl_valid;
    wire [127:0] rl_data;
    wire         rl_flush_pending;
    wire         query_same_slot;
    wire         query_join_ok;
    wire         pk_open;
    wire         pk_busy;
    wire         pk_stage_free;
    wire         pk_bypass_free;
    wire         pk_header_busy;
    wire         pk_push;
    wire [1:0]   pk_push_kind;
    wire         pk_push_buffer;
    wire [5:0]   pk_push_key;
    wire [47:0]  pk_push_slot;

    // Buffers
    wire [1:0]   stage_wr_en;
    wire [7:0]   stage_wr_addr;
    wire [127:0] stage_wr_data;
    wire [1:0]   bypass_wr_en;
    wire [7:0]   bypass_wr_addr;
    wire [127:0] bypass_wr_data;
    wire [1:0]   stage_rd_en;
    wire [1:0]   bypass_rd_en;
    wire [7:0]   buf_rd_addr;
    wire [127:0] stage_rd_data0;
    wire [127:0] stage_rd_data1;
    wire [127:0] bypass_rd_data0;
    wire [127:0] bypass_rd_data1;
    wire         stage_release;
    wire         stage_release_index;
    wire         bypass_release;
    wire         bypass_release_index;

    // Order queue
    wire         oq_full;
    wire         oq_valid;
    wire [1:0]   oq_kind;
    wire         oq_buffer;
    wire [5:0]   oq_key;
    wire [47:0]  oq_slot;
    wire [127:0] oq_status;
    wire         oq_key_write;
    wire         oq_pop;

    // Keys and tweak
    wire         key_wr_en;
    wire         key_rd_en;
    wire [5:0]   key_addr;
    wire [255:0] key_data_rd_data;
    wire [255:0] key_tweak_rd_data;
    wire         tweak_start;
    wire [127:0] tweak_block_in;
    wire         tweak_done;
    wire [127:0] tweak_block_out;

    // Engine
    wire [ROUND_UNITS-1:0]     round_in_valid;
    wire [127:0]               round_in_state;
    wire [255:0]               round_in_key;
    wire [ROUND_UNITS-1:0]     round_out_valid;
    wire [ROUND_UNITS*128-1:0] round_out_state;

    // Egress
    wire         desc_push;
    wire [1:0]   desc_kind;
    wire [5:0]   desc_key;
    wire [47:0]  desc_slot;
    wire [127:0] desc_status;
    wire         desc_ready;
    wire         status_ready;
    wire         issue_credit;
    wire         flush;
    wire         granule_issue;
    wire         sector_start;
    wire         granule_read;
    wire         tweak_push;
    wire [127:0] tweak_push_value;
    wire         efifo_write;
    wire [127:0] efifo_wr_data;
    wire         efifo_ram_wr_en;
    wire [6:0]   efifo_ram_wr_addr;
    wire         link_up;
    wire         fab_reset_seen;
    wire [7:0]   retire_ptr;
    wire         fifo_read;
    wire [1:0]   retire_count;
    wire         abort_done;
    wire         efifo_ram_rd_en;
    wire [6:0]   efifo_ram_rd_addr;
    wire         fifo_has_data;
    wire         fifo_session;
    wire         core_reset_seen;
    wire [127:0] fifo_rd_data;

    // Front
    ingress_stage u_ingress (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .tready           (ingress_tready),
        .pkt_key          (pkt_key),
        .pkt_slot         (pkt_slot),
        .pkt_length       (pkt_length),
        .pkt_need         (pkt_need),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_offset      (beat_offset),
        .beat_count       (beat_count),
        .beat_data        (beat_data),
        .cfg_valid        (cfg_valid),
        .cfg_first        (cfg_first),
        .cfg_last         (cfg_last),
        .key_valid        (key_valid),
        .cfg_hold         (cfg_hold),
        .cfg_busy         (cfg_busy),
        .query_same_slot  (query_same_slot),
        .query_join_ok    (query_join_ok),
        .pk_open          (pk_open),
        .pk_busy          (pk_busy),
        .pk_stage_free    (pk_stage_free),
        .pk_bypass_free   (pk_bypass_free),
        .pk_header_busy   (pk_header_busy),
        .rl_flush_pending (rl_flush_pending),
        .oq_full          (oq_full),
        .flush_timeout    (flush_timeout),
        .blk_start        (blk_start),
        .blk_kind         (blk_kind),
        .blk_same_slot    (blk_same_slot),
        .blk_end          (blk_end),
        .blk_error        (blk_error),
        .close_req        (close_req),
        .timer_close      (timer_close),
        .status_push      (status_push),
        .status_code      (status_code)
    );

    // The reset gate lets no beat in on the first edge of a reset
    assign s_axis_tready = ingress_tready & core_rst_sync_n;

    realigner u_realigner (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .in_valid      (beat_valid),
        .in_first      (beat_first),
        .in_last       (beat_last),
        .in_offset     (beat_offset),
        .in_count      (beat_count),
        .in_data       (beat_data),
        .out_valid     (rl_valid),
        .out_data      (rl_data),
        .flush_pending (rl_flush_pending)
    );

    packer u_packer (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .pkt_key              (pkt_key),
        .pkt_slot             (pkt_slot),
        .pkt_length           (pkt_length),
        .pkt_need             (pkt_need),
        .blk_start            (blk_start),
        .blk_kind             (blk_kind),
        .blk_same_slot        (blk_same_slot),
        .blk_end              (blk_end),
        .blk_error            (blk_error),
        .close_req            (close_req),
        .cfg_close_req        (cfg_close_req),
        .timer_close          (timer_close),
        .query_same_slot      (query_same_slot),
        .query_join_ok        (query_join_ok),
        .pk_open              (pk_open),
        .pk_busy              (pk_busy),
        .pk_stage_free        (pk_stage_free),
        .pk_bypass_free       (pk_bypass_free),
        .pk_header_busy       (pk_header_busy),
        .rl_valid             (rl_valid),
        .rl_data              (rl_data),
        .rl_flush_pending     (rl_flush_pending),
        .stage_wr_en          (stage_wr_en),
        .stage_wr_addr        (stage_wr_addr),
        .stage_wr_data        (stage_wr_data),
        .bypass_wr_en         (bypass_wr_en),
        .bypass_wr_addr       (bypass_wr_addr),
        .bypass_wr_data       (bypass_wr_data),
        .stage_release        (stage_release),
        .stage_release_index  (stage_release_index),
        .bypass_release       (bypass_release),
        .bypass_release_index (bypass_release_index),
        .oq_full              (oq_full),
        .push                 (pk_push),
        .push_kind            (pk_push_kind),
        .push_buffer          (pk_push_buffer),
        .push_key             (pk_push_key),
        .push_slot            (pk_push_slot)
    );

    config_unit u_config (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_first      (cfg_first),
        .cfg_last       (cfg_last),
        .cfg_data       (beat_data),
        .cfg_key        (pkt_key),
        .cfg_hold       (cfg_hold),
        .cfg_busy       (cfg_busy),
        .pk_open        (pk_open),
        .pk_busy        (pk_busy),
        .cfg_close_req  (cfg_close_req),
        .key_valid      (key_valid),
        .flush_timeout  (flush_timeout),
        .cfg_data_key   (cfg_data_key),
        .cfg_tweak_key  (cfg_tweak_key),
        .oq_full        (oq_full),
        .push           (cfg_push),
        .push_code      (cfg_push_code),
        .push_key       (cfg_push_key),
        .push_opcode    (cfg_push_opcode),
        .push_key_write (cfg_push_key_write),
        .status_high    (cfg_status_high),
        .cfg_written    (cfg_written)
    );

    order_queue u_order (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .pk_push        (pk_push),
        .pk_kind        (pk_push_kind),
        .pk_buffer      (pk_push_buffer),
        .pk_key         (pk_push_key),
        .pk_slot        (pk_push_slot),
        .in_push        (status_push),
        .in_code        (status_code),
        .in_key         (pkt_key),
        .in_slot        (pkt_slot),
        .in_length      (pkt_length),
        .cf_push        (cfg_push),
        .cf_code        (cfg_push_code),
        .cf_key         (cfg_push_key),
        .cf_opcode      (cfg_push_opcode),
        .cf_key_write   (cfg_push_key_write),
        .cf_status_high (cfg_status_high),
        .oq_full        (oq_full),
        .oq_valid       (oq_valid),
        .oq_kind        (oq_kind),
        .oq_buffer      (oq_buffer),
        .oq_key         (oq_key),
        .oq_slot        (oq_slot),
        .oq_status      (oq_status),
        .oq_key_write   (oq_key_write),
        .oq_pop         (oq_pop)
    );

    // Staging and bypass buffers
    buffer_ram u_stage0 (
        .clk     (core_clk),
        .wr_en   (stage_wr_en[0]),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data),
        .rd_en   (stage_rd_en[0]),
        .rd_addr (buf_rd_addr),
        .rd_data (stage_rd_data0)
    );

    buffer_ram u_stage1 (
        .clk     (core_clk),
        .wr_en   (stage_wr_en[1]),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data),
        .rd_en   (stage_rd_en[1]),
        .rd_addr (buf_rd_addr),
        .rd_data (stage_rd_data1)
    );

    buffer_ram u_bypass0 (
        .clk     (core_clk),
        .wr_en   (bypass_wr_en[0]),
        .wr_addr (bypass_wr_addr),
        .wr_data (bypass_wr_data),
        .rd_en   (bypass_rd_en[0]),
        .rd_addr (buf_rd_addr),
        .rd_data (bypass_rd_data0)
    );

    buffer_ram u_bypass1 (
        .clk     (core_clk),
        .wr_en   (bypass_wr_en[1]),
        .wr_addr (bypass_wr_addr),
        .wr_data (bypass_wr_data),
        .rd_en   (bypass_rd_en[1]),
        .rd_addr (buf_rd_addr),
        .rd_data (bypass_rd_data1)
    );

    // Key stores
    key_ram u_key_data (
        .clk     (core_clk),
        .wr_en   (key_wr_en),
        .wr_addr (key_addr),
        .wr_data (cfg_data_key),
        .rd_en   (key_rd_en),
        .rd_addr (key_addr),
        .rd_data (key_data_rd_data)
    );

    key_ram u_key_tweak (
        .clk     (core_clk),
        .wr_en   (key_wr_en),
        .wr_addr (key_addr),
        .wr_data (cfg_tweak_key),
        .rd_en   (key_rd_en),
        .rd_addr (key_addr),
        .rd_data (key_tweak_rd_data)
    );

    // Engine
    dispatcher #(
        .ROUND_UNITS (ROUND_UNITS)
    ) u_dispatch (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .oq_valid             (oq_valid),
        .oq_kind              (oq_kind),
        .oq_buffer            (oq_buffer),
        .oq_key               (oq_key),
        .oq_slot              (oq_slot),
        .oq_status            (oq_status),
        .oq_key_write         (oq_key_write),
        .oq_pop               (oq_pop),
        .cfg_written          (cfg_written),
        .key_wr_en            (key_wr_en),
        .key_rd_en            (key_rd_en),
        .key_addr             (key_addr),
        .key_data_rd_data     (key_data_rd_data),
        .tweak_start          (tweak_start),
        .tweak_block_in       (tweak_block_in),
        .tweak_done           (tweak_done),
        .tweak_block_out      (tweak_block_out),
        .stage_rd_en          (stage_rd_en),
        .bypass_rd_en         (bypass_rd_en),
        .buf_rd_addr          (buf_rd_addr),
        .stage_rd_data0       (stage_rd_data0),
        .stage_rd_data1       (stage_rd_data1),
        .bypass_rd_data0      (bypass_rd_data0),
        .bypass_rd_data1      (bypass_rd_data1),
        .stage_release        (stage_release),
        .stage_release_index  (stage_release_index),
        .bypass_release       (bypass_release),
        .bypass_release_index (bypass_release_index),
        .round_in_valid       (round_in_valid),
        .round_in_state       (round_in_state),
        .round_in_key         (round_in_key),
        .desc_push            (desc_push),
        .desc_kind            (desc_kind),
        .desc_key             (desc_key),
        .desc_slot            (desc_slot),
        .desc_status          (desc_status),
        .desc_ready           (desc_ready),
        .status_ready         (status_ready),
        .issue_credit         (issue_credit),
        .flush                (flush),
        .granule_issue        (granule_issue),
        .sector_start         (sector_start),
        .granule_read         (granule_read),
        .tweak_push           (tweak_push),
        .tweak_push_value     (tweak_push_value)
    );

    tweak_unit u_tweak (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .scan_en   (scan_en),
        .start     (tweak_start),
        .key       (key_tweak_rd_data),
        .block_in  (tweak_block_in),
        .busy      (),
        .done      (tweak_done),
        .block_out (tweak_block_out)
    );

    genvar unit;
    generate
        for (unit = 0; unit < ROUND_UNITS; unit = unit + 1) begin : u_round
            round_unit u_unit (
                .clk       (core_clk),
                .rst_n     (core_rst_sync_n),
                .scan_en   (scan_en),
                .in_valid  (round_in_valid[unit]),
                .in_state  (round_in_state),
                .in_key    (round_in_key),
                .out_valid (round_out_valid[unit]),
                .out_state (round_out_state[128 * unit +: 128])
            );
        end
    endgenerate

    // Egress
    egress_writer #(
        .ROUND_UNITS (ROUND_UNITS)
    ) u_egress (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .desc_push        (desc_push),
        .desc_kind        (desc_kind),
        .desc_key         (desc_key),
        .desc_slot        (desc_slot),
        .desc_status      (desc_status),
        .desc_ready       (desc_ready),
        .status_ready     (status_ready),
        .issue_credit     (issue_credit),
        .flush            (flush),
        .granule_issue    (granule_issue),
        .sector_start     (sector_start),
        .granule_read     (granule_read),
        .tweak_push       (tweak_push),
        .tweak_push_value (tweak_push_value),
        .round_out_valid  (round_out_valid),
        .round_out_state  (round_out_state),
        .link_up          (link_up),
        .fab_reset_seen   (fab_reset_seen),
        .retire_ptr       (retire_ptr),
        .fifo_wr_en       (efifo_write),
        .fifo_wr_data     (efifo_wr_data)
    );

    egress_fifo u_efifo (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .write           (efifo_write),
        .ram_wr_en       (efifo_ram_wr_en),
        .ram_wr_addr     (efifo_ram_wr_addr),
        .link_up         (link_up),
        .fab_reset_seen  (fab_reset_seen),
        .retire_ptr      (retire_ptr),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_sync_n),
        .read            (fifo_read),
        .retire_count    (retire_count),
        .abort_done      (abort_done),
        .ram_rd_en       (efifo_ram_rd_en),
        .ram_rd_addr     (efifo_ram_rd_addr),
        .has_data        (fifo_has_data),
        .fab_session     (fifo_session),
        .core_reset_seen (core_reset_seen)
    );

    fifo_ram u_fifo_lo (
        .wr_clk  (core_clk),
        .wr_en   (efifo_ram_wr_en),
        .wr_addr (efifo_ram_wr_addr),
        .wr_data (efifo_wr_data[63:0]),
        .rd_clk  (fab_clk),
        .rd_en   (efifo_ram_rd_en),
        .rd_addr (efifo_ram_rd_addr),
        .rd_data (fifo_rd_data[63:0])
    );

    fifo_ram u_fifo_hi (
        .wr_clk  (core_clk),
        .wr_en   (efifo_ram_wr_en),
        .wr_addr (efifo_ram_wr_addr),
        .wr_data (efifo_wr_data[127:64]),
        .rd_clk  (fab_clk),
        .rd_en   (efifo_ram_rd_en),
        .rd_addr (efifo_ram_rd_addr),
        .rd_data (fifo_rd_data[127:64])
    );

    fab_output u_fab (
        .clk             (fab_clk),
        .rst_n           (fab_rst_sync_n),
        .scan_en         (scan_en),
        .fifo_session    (fifo_session),
        .fifo_has_data   (fifo_has_data),
        .core_reset_seen (core_reset_seen),
        .fifo_read       (fifo_read),
        .fifo_rd_data    (fifo_rd_data),
        .retire_count    (retire_count),
        .abort_done      (abort_done),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready)
    );

endmodule
