// Response queue at the north edge, whose head is the output register, with a second write port for forwarded reads.
module rac_rspq #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PUSH FROM C5
    input  logic        push,
    input  logic [5:0]  push_id,
    input  logic        push_write,
    input  logic        push_error,
    input  logic [63:0] push_data,

    // PUSH FROM THE FORWARD REGISTER
    input  logic        forward_push,
    input  logic [5:0]  forward_id,
    input  logic [63:0] forward_data,

    // RESPONSE PORT
    output logic        pb_rsp_valid,
    input  logic        pb_rsp_ready,
    output logic [5:0]  pb_rsp_id,
    output logic [63:0] pb_rsp_rdata,
    output logic        pb_rsp_write,
    output logic        pb_rsp_error,

    // OCCUPANCY
    output logic        pop,
    output logic [3:0]  count
);

    localparam int SLOTS = DEPTH - 1;   // entries behind the head
    localparam int POINTER_WIDTH = (SLOTS > 1) ? $clog2(SLOTS) : 1;
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SLOTS - 1);

    typedef struct packed {
        logic [5:0]  id;
        logic        write;
        logic        error;
        logic [63:0] data;
    } response_t;

    response_t                push_entry;
    response_t                forward_entry;
    response_t                head_other;       // head source when the C5 response does not go there
    response_t                head_next;
    response_t                slot_entry [SLOTS];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_second;     // slot after the write pointer
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic                     slots_empty;
    logic                     head_free;
    logic                     head_load;
    logic                     any_push;
    logic                     both_push;
    logic                     to_head;          // the first push of this edge goes to the head
    logic [1:0]               slot_writes;
    logic                     slot_pop;

    // CONTROL
    // The head fills first, so the slots are empty while count is 0 or 1. The C5 response is the
    // first push of an edge and the forward answer the second.
    assign pop = pb_rsp_valid & pb_rsp_ready;
    assign slots_empty = (count[3:1] == 3'd0);
    assign head_free = ~pb_rsp_valid | pop;
    assign any_push = push | forward_push;
    assign both_push = push & forward_push;
    assign to_head = head_free & slots_empty;
    assign slot_pop = pop & ~slots_empty;
    assign head_load = slot_pop | (any_push & head_free);
    assign slot_writes = {1'b0, push} + {1'b0, forward_push} - {1'b0, to_head & any_push};
    assign write_second = (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            pb_rsp_valid <= 1'b0;
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            count <= count + {3'd0, push} + {3'd0, forward_push} - {3'd0, pop};
            pb_rsp_valid <= head_load | (pb_rsp_valid & ~pop);
            if (slot_writes == 2'd1) begin
                write_pointer <= write_second;
            end else if (slot_writes == 2'd2) begin
                write_pointer <= (write_second == LAST_SLOT) ? '0 : write_second + 1'b1;
            end
            if (slot_pop) begin
                read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
            end
        end
    end

    // The steering gives write acknowledgments and errors zero data.
    assign push_entry.id = push_id;
    assign push_entry.write = push_write;
    assign push_entry.error = push_error;
    assign push_entry.data = push_data;

    assign forward_entry.id = forward_id;
    assign forward_entry.write = 1'b0;
    assign forward_entry.error = 1'b0;
    assign forward_entry.data = forward_data;

    // SLOTS
    // A slot's gate opens on every push that may point at it, also when the entry goes straight to
    // the head. That slot is free, so the extra write is harmless, and the enable stays clear of
    // pb_rsp_ready, which a gate must not see. The C5 response takes the last mux level before a
    // slot, because the steering tree arrives late.
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic      slot_clk;
        logic      take_response;
        response_t stored;

        rac_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    ((any_push & (write_pointer == POINTER_WIDTH'(i))) | (both_push & (write_second == POINTER_WIDTH'(i)))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        assign take_response = push & ~to_head & (write_pointer == POINTER_WIDTH'(i));

        always_ff @(posedge slot_clk) begin
            stored <= take_response ? push_entry : forward_entry;
        end

        assign slot_entry[i] = stored;
    end

    // HEAD
    assign head_other = slots_empty ? forward_entry : slot_entry[read_pointer];
    assign head_next = (slots_empty & push) ? push_entry : head_other;

    always_ff @(posedge clk) begin
        if (head_load) begin
            pb_rsp_id <= head_next.id;
            pb_rsp_rdata <= head_next.data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_rsp_write <= 1'b0;
            pb_rsp_error <= 1'b0;
        end else if (head_load) begin
            pb_rsp_write <= head_next.write;
            pb_rsp_error <= head_next.error;
        end
    end

    // The pipeline and the forward register reserve an entry before they push.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (5'(count) + 5'(push) + 5'(forward_push) - 5'(pop) <= 5'(DEPTH))
            else $error("rac_rspq: push into a full queue");
        end
    end

endmodule
