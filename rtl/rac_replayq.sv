// Replay queue of waiting requests, issued oldest first while keeping acceptance order within a line.
module rac_replayq
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WAITS
    input  logic        push_open,          // C2 holds a request that may push
    input  logic        push,
    input  replay_t     push_entry,
    input  logic        push_woken,
    input  logic        push_tagged,        // waits for one tracker entry
    input  logic [4:0]  push_tag,
    input  logic        wake,               // wakes the entries that wait for no entry
    input  logic        wake_tagged,        // an entry completes
    input  logic [4:0]  wake_tag,

    // ISSUE
    output logic        pick_ready,
    output replay_t     pick,
    input  logic        issue,
    input  logic        replay_done,        // the replay in C2 leaves the queue
    input  logic        replay_wait,        // the replay in C2 waits again
    input  logic        replay_woken,

    // WORD COMPARE
    input  logic [33:0] c1_line,
    input  logic [2:0]  c1_word,
    input  logic        c2_again,           // C2 has the line and word of the last C2 slot
    output logic        c2_match,

    output logic [REPLAY_DEPTH-1:0] free_above     // bit j: more than j entries free
);

    replay_t                  entry [REPLAY_DEPTH];
    logic [REPLAY_DEPTH-1:0]  busy;
    logic [REPLAY_DEPTH-1:0]  woken;
    logic [REPLAY_DEPTH-1:0]  bound;        // waits for one tracker entry
    logic [4:0]               tag [REPLAY_DEPTH];
    logic [REPLAY_DEPTH-1:0]  roused;
    logic                     push_roused;  // the event a new wait needs happens at this edge
    logic [REPLAY_DEPTH-1:0]  older [REPLAY_DEPTH];       // row i marks the entries pushed before i
    logic [REPLAY_DEPTH-1:0]  line_older [REPLAY_DEPTH];  // the same, for entries of the line of i
    logic [REPLAY_DEPTH-1:0]  same_line;
    logic [REPLAY_DEPTH-1:0]  free_select;
    logic [REPLAY_DEPTH-1:0]  ready;
    logic [REPLAY_DEPTH-1:0]  pick_select;
    logic [REPLAY_DEPTH-1:0]  in_c1;        // issued at the last edge
    logic [REPLAY_DEPTH-1:0]  in_c2;        // decided in this cycle
    logic                     match;
    logic                     pushed_last;
    logic [REPLAY_DEPTH-1:0]  done_above;   // free entries once the replay in C2 leaves

    assign push_roused = push_tagged ? (wake_tagged & (wake_tag == push_tag)) : wake;

    // FREE ENTRY
    always_comb begin
        free_select = '0;
        for (int i = REPLAY_DEPTH - 1; i >= 0; i--) begin
            if (!busy[i]) begin
                free_select = '0;
                free_select[i] = 1'b1;
            end
        end
    end

    for (genvar j = 0; j < REPLAY_DEPTH; j++) begin : g_same_line
        assign same_line[j] = busy[j] & (entry[j].line == push_entry.line);
    end

    // ISSUE PICK
    // An entry is ready when it is woken, not in flight and no older entry of its line waits. The
    // oldest ready entry issues, so the flags and the age rows are all registered.
    for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_pick
        assign ready[i] = busy[i] & woken[i] & ~in_c1[i] & ~in_c2[i] & ~|line_older[i];
        assign pick_select[i] = ready[i] & ~|(ready & older[i]);
    end

    assign pick_ready = |ready;

    always_comb begin
        pick = '0;
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
            pick = pick | (pick_select[i] ? entry[i] : '0);
        end
    end

    // FLIGHT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_c1 <= '0;
            in_c2 <= '0;
        end else begin
            in_c1 <= issue ? pick_select : '0;
            in_c2 <= in_c1;
        end
    end

    // ENTRIES
    for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
        logic    write_here;
        logic    done_here;
        logic    wait_here;
        logic    entry_clk;
        replay_t stored;

        assign entry[i] = stored;

        assign write_here = push & free_select[i];
        assign done_here = replay_done & in_c2[i];
        assign wait_here = replay_wait & in_c2[i];
        assign roused[i] = bound[i] ? (wake_tagged & (wake_tag == tag[i])) : wake;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bound[i] <= 1'b0;
            end else if (write_here || wait_here) begin
                bound[i] <= push_tagged;
            end
        end

        always_ff @(posedge clk) begin
            if (write_here || wait_here) begin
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
            end else if (done_here) begin
                busy[i] <= 1'b0;
                woken[i] <= 1'b0;
            end else if (wait_here) begin
                woken[i] <= replay_woken | push_roused;
            end else if (roused[i]) begin
                woken[i] <= 1'b1;
            end
        end

        // A push and a replay decision never share an edge, because both come from the one C2 slot,
        // so a row is written from busy alone and a column is cleared when its entry leaves.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                older[i] <= '0;
                line_older[i] <= '0;
            end else if (write_here) begin
                older[i] <= busy;
                line_older[i] <= same_line;
            end else if (replay_done) begin
                older[i] <= older[i] & ~in_c2;
                line_older[i] <= line_older[i] & ~in_c2;
            end
        end

        // The gate opens for every request that may push while this entry is the first free one,
        // because the push is decided too late for a gate enable. A free entry is never read.
        rac_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (push_open & free_select[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_entry;
        end
    end

    // FREE COUNT
    // The count is held as a thermometer for the slot arbiter. The count after the C2 replay leaves
    // is formed from registers, so the late push and done decisions only select. A push into a full
    // queue shifts an all-zero count and leaves it unchanged.
    function automatic logic [REPLAY_DEPTH-1:0] thermometer(input logic [REPLAY_DEPTH-1:0] entries);
        int free;
        free = 0;
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
            free = free + int'(!entries[i]);
        end
        for (int j = 0; j < REPLAY_DEPTH; j++) begin
            thermometer[j] = (free > j);
        end
    endfunction

    assign done_above = thermometer(busy & ~in_c2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_above <= '1;
        end else if (replay_done) begin
            free_above <= done_above;
        end else if (push) begin
            free_above <= free_above >> 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (free_above == thermometer(busy))
            else $error("rac_replayq: free count differs from the busy entries");
        end
    end

    // WORD COMPARE
    // The compare is registered in C1. An entry pushed at the last edge holds the last C2 slot.
    // The replay in C2 that leaves at the edge is left out: a request that waited on it would
    // wait for a wake that came before its push, and an idle cache gives no other.
    always_ff @(posedge clk) begin
        match <= 1'b0;
        for (int i = 0; i < REPLAY_DEPTH; i++) begin
            if (busy[i] && !(in_c2[i] && replay_done) && entry[i].line == c1_line && entry[i].word == c1_word) begin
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
