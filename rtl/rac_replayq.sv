// Replay queue of waiting requests, kept in acceptance order.
module rac_replayq
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WAITS
    input  logic        push,
    input  replay_t     push_entry,
    input  logic        push_woken,
    input  logic        push_tagged,        // waits for one tracker entry
    input  logic [4:0]  push_tag,
    input  logic        wake,               // wakes the entries that wait for no entry
    input  logic        wake_tagged,        // an entry completes
    input  logic [4:0]  wake_tag,

    // HEAD
    output logic        head_ready,
    output replay_t     head,
    input  logic        issue,
    input  logic        head_done,
    input  logic        head_wait,
    input  logic        head_woken,

    // WORD COMPARE
    input  logic [33:0] c1_line,
    input  logic [2:0]  c1_word,
    input  logic        c2_again,           // C2 has the line and word of the last C2 slot
    output logic        c2_match,

    output logic [3:0]  free_count
);

    localparam int POINTER_WIDTH = $clog2(REPLAY_DEPTH);

    replay_t                  entry [REPLAY_DEPTH];
    logic [REPLAY_DEPTH-1:0]  busy;
    logic [REPLAY_DEPTH-1:0]  woken;
    logic [REPLAY_DEPTH-1:0]  bound;        // waits for one tracker entry
    logic [4:0]               tag [REPLAY_DEPTH];
    logic [REPLAY_DEPTH-1:0]  roused;
    logic                     push_roused;  // the event a new wait needs happens at this edge
    logic [POINTER_WIDTH-1:0] head_pointer;
    logic [POINTER_WIDTH-1:0] tail_pointer;
    logic                     in_flight;
    logic                     match;
    logic                     pushed_last;

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_pointer <= '0;
            tail_pointer <= '0;
            in_flight <= 1'b0;
        end else begin
            if (push) begin
                tail_pointer <= tail_pointer + 1'b1;
            end
            if (head_done) begin
                head_pointer <= head_pointer + 1'b1;
            end
            if (issue) begin
                in_flight <= 1'b1;
            end else if (head_done || head_wait) begin
                in_flight <= 1'b0;
            end
        end
    end

    assign push_roused = push_tagged ? (wake_tagged & (wake_tag == push_tag)) : wake;

    // FLAGS
    for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
        logic    write_here;
        logic    head_here;
        logic    entry_clk;
        replay_t stored;

        assign entry[i] = stored;

        assign write_here = push & (tail_pointer == POINTER_WIDTH'(i));
        assign head_here = (head_pointer == POINTER_WIDTH'(i));
        assign roused[i] = bound[i] ? (wake_tagged & (wake_tag == tag[i])) : wake;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bound[i] <= 1'b0;
            end else if (write_here) begin
                bound[i] <= push_tagged;
            end else if (head_here && head_wait) begin
                bound[i] <= push_tagged;
            end
        end

        always_ff @(posedge clk) begin
            if (write_here || (head_here && head_wait)) begin
                tag[i] <= push_tag;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[i] <= 1'b0;
                woken[i] <= 1'b0;
            end else if (write_here) begin
                busy[i] <= 1'b1;
                woken[i] <= push_woken | push_roused;
            end else if (head_here && head_done) begin
                busy[i] <= 1'b0;
                woken[i] <= 1'b0;
            end else if (head_here && head_wait) begin
                woken[i] <= head_woken | push_roused;
            end else if (roused[i]) begin
                woken[i] <= 1'b1;
            end
        end

        rac_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (write_here),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_entry;
        end
    end

    assign head = entry[head_pointer];
    assign head_ready = busy[head_pointer] & woken[head_pointer] & ~in_flight;

    always_comb begin
        free_count = '0;
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
            free_count = free_count + {3'd0, ~busy[i]};
        end
    end

    // WORD COMPARE
    // The compare is registered in C1. An entry pushed at the last edge holds the last C2 slot.
    always_ff @(posedge clk) begin
        match <= 1'b0;
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
            if (busy[i] && entry[i].line == c1_line && entry[i].word == c1_word) begin
                match <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed_last <= 1'b0;
        end else begin
            pushed_last <= push;
        end
    end

    assign c2_match = match | (pushed_last & c2_again);

endmodule
