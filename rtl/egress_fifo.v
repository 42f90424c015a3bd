// Egress FIFO pointers and the reset handshake between core_clk and fab_clk.
// We pass only Gray pointers and the two handshake flags through synchronizers.
// A side clears its own pointers only while its flag is low and it sees the
// other flag low, so neither side ever reads a pointer that jumps while in use.
module egress_fifo (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       write,
    output wire       ram_wr_en,
    output wire [6:0] ram_wr_addr,
    output reg        link_up,
    output reg        fab_reset_seen,
    output reg  [7:0] retire_ptr,

    input  wire       fab_clk,
    input  wire       fab_rst_n,
    input  wire       read,
    input  wire [1:0] retire_count,
    input  wire       abort_done,
    output wire       ram_rd_en,
    output wire [6:0] ram_rd_addr,
    output wire       has_data,
    output wire       fab_session,
    output reg        core_reset_seen
);

    reg        core_req;
    reg        core_cleared;
    reg  [2:0] core_settle;
    reg  [7:0] write_bin;
    reg  [7:0] write_gray;
    wire       fab_ack_core;
    wire [7:0] retire_gray_core;
    reg  [7:0] retire_convert;
    reg        fab_ack;
    reg        fab_cleared;
    reg  [2:0] fab_settle;
    reg  [7:0] read_bin;
    reg  [7:0] retire_bin;
    reg  [7:0] retire_gray;
    reg  [2:0] retire_owed;
    reg  [7:0] write_ptr_fab;
    reg  [7:0] write_convert;
    wire       core_req_fab;
    wire [7:0] write_gray_fab;
    wire [2:0] retire_total;
    wire       fab_clear;
    integer    i;
    integer    j;

    // Core side

    // Reset value 1: after a core reset we wait to see the fab side really
    // drop its flag before touching the write pointer it may still be using.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (fab_ack),
        .sync_out (fab_ack_core)
    );

    sync_2ff #(
        .WIDTH       (8),
        .RESET_VALUE (1'b0)
    ) u_retire_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (retire_gray),
        .sync_out (retire_gray_core)
    );

    // Handshake, core end
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_req <= 1'b0;
            core_cleared <= 1'b0;
            core_settle <= 3'd0;
            link_up <= 1'b0;
            fab_reset_seen <= 1'b0;
        end else begin
            fab_reset_seen <= 1'b0;

            if (!core_req) begin
                link_up <= 1'b0;
                if (!fab_ack_core) begin
                    core_cleared <= 1'b1;
                    if (core_cleared && core_settle == 3'd7)
                        core_req <= 1'b1;
                    else if (core_cleared)
                        core_settle <= core_settle + 3'd1;
                end else begin
                    core_cleared <= 1'b0;
                    core_settle <= 3'd0;
                end
            end else if (link_up && !fab_ack_core) begin
                core_req <= 1'b0;
                core_cleared <= 1'b0;
                core_settle <= 3'd0;
                link_up <= 1'b0;
                fab_reset_seen <= 1'b1;
            end else begin
                link_up <= fab_ack_core;
            end
        end
    end

    // Write pointer, kept through core reset
    always @(posedge core_clk) begin
        if (core_rst_n && !core_req && !fab_ack_core) begin
            write_bin <= 8'd0;
            write_gray <= 8'd0;
        end else if (ram_wr_en) begin
            write_bin <= write_bin + 8'd1;
            write_gray <= (write_bin + 8'd1) ^ ((write_bin + 8'd1) >> 1);
        end
    end

    assign ram_wr_en = write && link_up;
    assign ram_wr_addr = write_bin[6:0];

    // Retire pointer into core binary
    always @(*) begin
        retire_convert[7] = retire_gray_core[7];
        for (i = 6; i >= 0; i = i - 1)
            retire_convert[i] = retire_convert[i + 1] ^ retire_gray_core[i];
    end

    always @(posedge core_clk) begin
        retire_ptr <= retire_convert;
    end

    // Fab side

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk      (fab_clk),
        .rst_n    (fab_rst_n),
        .async_in (core_req),
        .sync_out (core_req_fab)
    );

    sync_2ff #(
        .WIDTH       (8),
        .RESET_VALUE (1'b0)
    ) u_write_sync (
        .clk      (fab_clk),
        .rst_n    (fab_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_fab)
    );

    // Handshake, fab end
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_ack <= 1'b0;
            fab_cleared <= 1'b0;
            fab_settle <= 3'd0;
            core_reset_seen <= 1'b0;
        end else if (!fab_ack) begin
            core_reset_seen <= 1'b0;
            if (!core_req_fab) begin
                fab_cleared <= 1'b1;
                fab_settle <= 3'd0;
            end else if (fab_cleared && fab_settle == 3'd7) begin
                fab_ack <= 1'b1;
                fab_cleared <= 1'b0;
            end else if (fab_cleared) begin
                fab_settle <= fab_settle + 3'd1;
            end
        end else begin
            if (!core_req_fab)
                core_reset_seen <= 1'b1;
            if (core_reset_seen && abort_done)
                fab_ack <= 1'b0;
        end
    end

    assign fab_session = fab_ack;

    // The synchronized request reads 0 straight after a fab reset, so the read
    // and retire pointers clear on the third fab_clk edge after the reset port
    // is released, maybe before the core side has seen the reset. The core side
    // goes on using the retire pointer for up to about nine core cycles after
    // fab_ack falls. With the reset held for at least 8 fab_clk and 8 core_clk
    // cycles, the cleared pointer leaves the core synchronizer no sooner than
    // about ten core cycles after the fall.
    assign fab_clear = fab_rst_n && !fab_ack && !core_req_fab;

    // Read and retire pointers, kept through fab reset
    assign retire_total = retire_owed + {1'b0, retire_count};

    always @(posedge fab_clk) begin
        if (fab_clear) begin
            read_bin <= 8'd0;
            retire_bin <= 8'd0;
            retire_gray <= 8'd0;
            retire_owed <= 3'd0;
        end else begin
            if (ram_rd_en)
                read_bin <= read_bin + 8'd1;

            // One step a cycle keeps the Gray code to one changing bit
            if (retire_total != 3'd0) begin
                retire_bin <= retire_bin + 8'd1;
                retire_gray <= (retire_bin + 8'd1) ^ ((retire_bin + 8'd1) >> 1);
                retire_owed <= retire_total - 3'd1;
            end
        end
    end

    // Write pointer into fab binary
    always @(*) begin
        write_convert[7] = write_gray_fab[7];
        for (j = 6; j >= 0; j = j - 1)
            write_convert[j] = write_convert[j + 1] ^ write_gray_fab[j];
    end

    always @(posedge fab_clk) begin
        write_ptr_fab <= write_convert;
    end

    assign has_data = fab_ack && core_req_fab && !core_reset_seen && (write_ptr_fab != read_bin);
    assign ram_rd_en = read && has_data;
    assign ram_rd_addr = read_bin[6:0];

endmodule
