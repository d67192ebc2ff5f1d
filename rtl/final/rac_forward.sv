// Forward register beside the response queue: one fill beat and the IDs of the reads that it answers.
module rac_forward (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // LOAD FROM THE FILL REGISTER
    input  logic        load,               // a beat with slots is held and the register is free
    input  logic [63:0] fill_data,
    input  logic [23:0] fill_ids,           // four slot IDs of the beat's entry
    input  logic        grant,
    input  logic [3:0]  take,               // slots answered by this beat

    // PUSH INTO THE RESPONSE QUEUE
    output logic        push,
    output logic [5:0]  push_id,
    output logic [63:0] push_data,

    // OCCUPANCY
    output logic [2:0]  held,               // answers not yet pushed
    output logic        free                // empty, or pushing its last answer
);

    logic [3:0]  waiting;                   // slot positions still to push
    logic [3:0]  next_push;
    logic [23:0] ids;
    logic        data_clk;

    // The data and IDs load whenever a grant could happen, because the grant depends on the bank of
    // the lookup in C2 and the beat must cross the center column in the same cycle. Only the waiting
    // mask waits for it.
    rac_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        push_data <= fill_data;
        ids <= fill_ids;
    end

    // PUSH ORDER
    // Lowest slot first, one answer at every edge.
    always_comb begin
        next_push = '0;
        for (int j = 3; j >= 0; j--) begin
            if (waiting[j]) begin
                next_push = 4'b1 << j;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
        end else begin
            waiting <= (waiting & ~next_push) | (grant ? take : 4'd0);
        end
    end

    assign push = |waiting;
    assign held = 3'(waiting[0]) + 3'(waiting[1]) + 3'(waiting[2]) + 3'(waiting[3]);
    assign free = ~|(waiting & ~next_push);

    always_comb begin
        push_id = '0;
        for (int j = 0; j < 4; j++) begin
            push_id = push_id | (next_push[j] ? ids[6*j +: 6] : 6'd0);
        end
    end

    // A grant with slots comes only when the last answer leaves, so the IDs it takes are its own,
    // and every answer is pushed once. The pushed register only serves the check and has no load
    // in synthesis.
    logic [3:0] pushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed <= '0;
        end else begin
            pushed <= next_push & ~(grant ? take : 4'd0);
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(grant && |take && !free))
            else $error("rac_forward: beat taken while answers of the last beat wait");
            assert ((pushed & waiting) == 4'd0)
            else $error("rac_forward: answer pushed twice");
        end
    end

endmodule
