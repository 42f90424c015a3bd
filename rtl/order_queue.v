// Order queue of sectors, status packets and configuration entries
module order_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // sector entries from the packer
    input  wire         pk_push,
    input  wire [1:0]   pk_kind,
    input  wire         pk_buffer,
    input  wire [5:0]   pk_key,
    input  wire [47:0]  pk_slot,

    // data block errors from the ingress stage
    input  wire         in_push,
    input  wire [2:0]   in_code,
    input  wire [5:0]   in_key,
    input  wire [47:0]  in_slot,
    input  wire [12:0]  in_length,

    // configuration entries
    input  wire         cf_push,
    input  wire [2:0]   cf_code,
    input  wire [5:0]   cf_key,
    input  wire [7:0]   cf_opcode,
    input  wire         cf_key_write,
    input  wire [95:0]  cf_status_high,

    output reg          oq_full,
    output wire         oq_valid,
    output wire [1:0]   oq_kind,
    output wire         oq_buffer,
    output wire [5:0]   oq_key,
    output wire [47:0]  oq_slot,
    output wire [127:0] oq_status,
    output wire         oq_key_write,
    input  wire         oq_pop
);

    localparam KIND_STATUS = 2'd2;
    localparam KIND_CONFIG = 2'd3;

    // Entries keep the status in short form. The tag and value of a
    // configuration entry stay in the configuration unit, which holds them until
    // that entry has been processed.
    localparam ENTRY_BITS = 74;

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;

    wire push = pk_push | in_push | cf_push;
    wire pop = oq_pop & oq_valid;

    // The front serializes its pushes, so at most one source pushes in a cycle.
    always @(posedge clk) begin
        if (rst_n) begin
            if ((pk_push & in_push) | (pk_push & cf_push) | (in_push & cf_push))
                assert (0) else $error("order_queue: two pushes in one cycle");
            if (push & oq_full)
                assert (0) else $error("order_queue: push while full");
        end
    end

    // Push, one gated register per entry. The field select looks only at the
    // packer and configuration pushes, because the ingress push is decided late
    // in its cycle.
    wire [1:0]  push_kind = pk_push ? pk_kind : (cf_push ? KIND_CONFIG : KIND_STATUS);
    wire        push_buffer = pk_buffer & pk_push;
    wire [5:0]  push_key = pk_push ? pk_key : (cf_push ? cf_key : in_key);
    wire [47:0] push_slot = pk_push ? pk_slot : (cf_push ? 48'd0 : in_slot);
    wire [2:0]  push_code = pk_push ? 3'd0 : (cf_push ? cf_code : in_code);
    wire [12:0] push_detail = pk_push ? 13'd0 : (cf_push ? {5'd0, cf_opcode} : in_length);
    wire        push_key_write = cf_push & cf_key_write;

    wire [ENTRY_BITS-1:0]   push_entry = {push_kind, push_buffer, push_key, push_slot, push_code, push_detail, push_key_write};
    wire [8*ENTRY_BITS-1:0] entries;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            wire                 entry_clk;
            reg [ENTRY_BITS-1:0] entry;

            clock_gate u_entry_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (push & (write_pointer == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_entry;
            end

            assign entries[ENTRY_BITS*index +: ENTRY_BITS] = entry;
        end
    endgenerate

    // Pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            oq_full <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            if (push & !pop) begin
                count <= count + 4'd1;
                oq_full <= (count == 4'd7);
            end else if (pop & !push) begin
                count <= count - 4'd1;
                oq_full <= 1'b0;
            end
        end
    end

    // Head
    wire [ENTRY_BITS-1:0] head = entries[ENTRY_BITS*read_pointer +: ENTRY_BITS];
    wire [12:0]           head_detail = head[13:1];
    wire [2:0]            head_code = head[16:14];
    wire                  head_config = (oq_kind == KIND_CONFIG);
    wire [1:0]            head_origin = head_config ? 2'd1 : 2'd0;
    wire [95:0]           head_high = head_config ? cf_status_high : 96'd0;

    assign oq_valid = (count != 4'd0);
    assign oq_kind = head[73:72];
    assign oq_buffer = head[71];
    assign oq_key = head[70:65];
    assign oq_slot = head[64:17];
    assign oq_key_write = head[0];
    assign oq_status = {head_high, 3'd0, head_detail, 5'd0, 1'b0, head_origin, 5'd0, head_code};

endmodule
