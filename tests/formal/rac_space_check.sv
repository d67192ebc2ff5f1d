// Formal harness for the free-count registers of the update and replay queues.
module rac_space_check
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // UPDATE QUEUE INPUTS
    input  logic        write,
    input  logic [5:0]  write_set,
    input  logic [63:0] write_value,
    input  logic [63:0] write_mask,
    input  logic        drain_take,
    input  logic [5:0]  c1_set,

    // REPLAY QUEUE INPUTS
    input  logic        push_open,
    input  logic        push,
    input  replay_t     push_entry,
    input  logic        push_woken,
    input  logic        push_tagged,
    input  logic [4:0]  push_tag,
    input  logic        wake,
    input  logic        wake_tagged,
    input  logic [4:0]  wake_tag,
    input  logic        issue,
    input  logic        replay_done,
    input  logic        replay_wait,
    input  logic        replay_woken,
    input  logic [33:0] c1_line,
    input  logic [2:0]  c1_word,
    input  logic        c2_again
);

    logic started = 1'b0;    // first cycle is in reset

    // The inputs are free apart from the one rule below, so the proof also covers sequences that the
    // pipeline never makes.
    rac_updq u_updq (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (write),
        .write_set     (write_set),
        .write_value   (write_value),
        .write_mask    (write_mask),
        .drain_valid   (),
        .drain_set     (),
        .drain_value   (),
        .drain_mask    (),
        .drain_take    (drain_take),
        .c1_set        (c1_set),
        .c2_value      (),
        .c2_mask       (),
        .c2_dirty_ways (),
        .free_above    (),
        .write_flight  ()
    );

    rac_replayq u_replayq (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push_open    (push_open),
        .push         (push),
        .push_entry   (push_entry),
        .push_woken   (push_woken),
        .push_tagged  (push_tagged),
        .push_tag     (push_tag),
        .wake         (wake),
        .wake_tagged  (wake_tagged),
        .wake_tag     (wake_tag),
        .pick_ready   (),
        .pick         (),
        .issue        (issue),
        .replay_done  (replay_done),
        .replay_wait  (replay_wait),
        .replay_woken (replay_woken),
        .c1_line      (c1_line),
        .c1_word      (c1_word),
        .c2_again     (c2_again),
        .c2_match     (),
        .free_above   ()
    );

    // RESET
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // A push and a replay decision come from the one C2 slot, so they never share an edge.
    always_comb begin
        assume (!(push && replay_done));
    end

endmodule
