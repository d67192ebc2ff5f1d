// Invalidation input register and the acknowledgment queue in acceptance order.
module rac_invq
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,             // init sweep ended

    // INVALIDATION PORT
    input  logic        pe_inv_valid,
    output logic        pe_inv_ready,
    input  logic [33:0] pe_inv_line,
    input  logic [7:0]  pe_inv_mask,

    // LOOKUP SLOT
    output logic        inv_ready,          // wants a slot
    output logic [33:0] inv_line,
    output logic [7:0]  inv_mask,
    input  logic        issue,
    input  logic        done,               // decided at E2, acknowledgment pushed
    input  logic        retry,              // lookup again later
    input  logic        retry_wb,           // and not before the writeback buffer frees
    input  logic        ack_wait,           // acknowledgment follows the current writeback
    input  logic        wb_done,

    // ACKNOWLEDGMENT PORT
    output logic        pe_ack_valid,
    input  logic        pe_ack_ready,
    output logic [33:0] pe_ack_line
);

    localparam int POINTER_WIDTH = $clog2(ACK_DEPTH);

    logic                     held;
    logic                     enable_held;  // enable, one cycle later
    logic                     in_flight;
    logic                     blocked;      // waits for the writeback buffer
    logic [33:0]              ack_line [ACK_DEPTH];
    logic [ACK_DEPTH-1:0]     ack_busy;
    logic [ACK_DEPTH-1:0]     ack_hold;     // behind a writeback still leaving
    logic [POINTER_WIDTH-1:0] head_pointer;
    logic [POINTER_WIDTH-1:0] tail_pointer;
    logic                     pop;

    // INPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            enable_held <= 1'b0;
            in_flight <= 1'b0;
            blocked <= 1'b0;
        end else begin
            enable_held <= enable;
            if (pe_inv_valid && pe_inv_ready) begin
                held <= 1'b1;
            end else if (done) begin
                held <= 1'b0;
            end
            if (issue) begin
                in_flight <= 1'b1;
            end else if (done || retry) begin
                in_flight <= 1'b0;
            end
            if (retry && retry_wb && !wb_done) begin
                blocked <= 1'b1;
            end else if (wb_done) begin
                blocked <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pe_inv_valid && pe_inv_ready) begin
            inv_line <= pe_inv_line;
            inv_mask <= pe_inv_mask;
        end
    end

    // The ready output comes from two registers of this unit through one gate. Taken from the init sweep's own
    // register it crossed the die and missed its output budget by 1.61 ns at sign-off (run 16b), so the port opens
    // one cycle after the sweep ends.
    assign pe_inv_ready = enable_held & ~held;
    assign inv_ready = held & ~in_flight & ~blocked & ~ack_busy[tail_pointer];

    // ACKNOWLEDGMENT QUEUE
    assign pop = pe_ack_valid & pe_ack_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_pointer <= '0;
            tail_pointer <= '0;
            ack_busy <= '0;
            ack_hold <= '0;
        end else begin
            if (done) begin
                tail_pointer <= tail_pointer + 1'b1;
            end
            if (pop) begin
                head_pointer <= head_pointer + 1'b1;
            end
            for (int i = 0; i < ACK_DEPTH; i++) begin
                if (done && tail_pointer == POINTER_WIDTH'(i)) begin
                    ack_busy[i] <= 1'b1;
                    ack_hold[i] <= ack_wait & ~wb_done;
                end else begin
                    if (pop && head_pointer == POINTER_WIDTH'(i)) begin
                        ack_busy[i] <= 1'b0;
                    end
                    if (wb_done) begin
                        ack_hold[i] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (done) begin
            ack_line[tail_pointer] <= inv_line;
        end
    end

    assign pe_ack_valid = ack_busy[head_pointer] & ~ack_hold[head_pointer];
    assign pe_ack_line = ack_line[head_pointer];

endmodule
