// Update queue of M writes, merged by set, with the view that a lookup in C2 merges.
module rac_updq
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WRITE OF C2
    input  logic        write,
    input  logic [5:0]  write_set,
    input  logic [63:0] write_value,
    input  logic [63:0] write_mask,

    // DRAIN INTO M
    output logic        drain_valid,
    output logic [5:0]  drain_set,
    output logic [63:0] drain_value,
    output logic [63:0] drain_mask,
    input  logic        drain_take,

    // VIEW OF C2
    input  logic [5:0]  c2_set,
    output logic [63:0] c2_value,
    output logic [63:0] c2_mask,

    output logic [2:0]  free_count
);

    logic [UPDATE_DEPTH-1:0] busy;
    logic [5:0]              set [UPDATE_DEPTH];
    logic [63:0]             value [UPDATE_DEPTH];
    logic [63:0]             mask [UPDATE_DEPTH];
    logic [UPDATE_DEPTH-1:0] same_set;
    logic [UPDATE_DEPTH-1:0] merge;
    logic [UPDATE_DEPTH-1:0] allocate;
    logic [UPDATE_DEPTH-1:0] drain_pick;
    logic [UPDATE_DEPTH-1:0] free_pick;
    logic                    drained;       // an entry reached M at the last edge
    logic [5:0]              drained_set;
    logic [63:0]             drained_value;
    logic [63:0]             drained_mask;
    logic [63:0]             view_value;
    logic [63:0]             view_mask;

    // PICKS
    always_comb begin
        drain_pick = '0;
        free_pick = '0;
        for (int i = UPDATE_DEPTH - 1; i >= 0; i--) begin
            if (busy[i]) begin
                drain_pick = UPDATE_DEPTH'(1) << i;
            end
        end
        for (int i = UPDATE_DEPTH - 1; i >= 0; i--) begin
            if (!busy[i]) begin
                free_pick = UPDATE_DEPTH'(1) << i;
            end
        end
    end

    always_comb begin
        drain_valid = |busy;
        drain_set = '0;
        drain_value = '0;
        drain_mask = '0;
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            if (drain_pick[i]) begin
                drain_set = set[i];
                drain_value = value[i];
                drain_mask = mask[i];
            end
        end
    end

    // MERGE OR ALLOCATE
    // A write that merges into the entry draining at this edge keeps that entry, which then drains
    // once more. The entry enables therefore do not depend on the slot arbiter of this cycle.
    always_comb begin
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            same_set[i] = busy[i] & (set[i] == write_set);
        end
        merge = write ? same_set : '0;
        allocate = (write && !(|same_set)) ? free_pick : '0;
    end

    for (genvar i = 0; i < UPDATE_DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [5:0]  stored_set;
        logic [63:0] stored_value;
        logic [63:0] stored_mask;

        assign set[i] = stored_set;
        assign value[i] = stored_value;
        assign mask[i] = stored_mask;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[i] <= 1'b0;
            end else if (allocate[i] || merge[i]) begin
                busy[i] <= 1'b1;
            end else if (drain_take && drain_pick[i]) begin
                busy[i] <= 1'b0;
            end
        end

        rac_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (allocate[i] | merge[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (allocate[i]) begin
                stored_set <= write_set;
                stored_value <= write_value & write_mask;
                stored_mask <= write_mask;
            end else begin
                stored_value <= (stored_value & ~write_mask) | (write_value & write_mask);
                stored_mask <= stored_mask | write_mask;
            end
        end
    end

    always_comb begin
        free_count = '0;
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            free_count = free_count + {2'd0, ~busy[i]};
        end
    end

    // LAST DRAIN
    // A lookup that read M one edge before a drain still needs that drain in C2.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= drain_take;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_take) begin
            drained_set <= drain_set;
            drained_value <= drain_value;
            drained_mask <= drain_mask;
        end
    end

    // VIEW OF C2
    always_comb begin
        view_value = '0;
        view_mask = '0;
        if (drained && drained_set == c2_set) begin
            view_value = drained_value;
            view_mask = drained_mask;
        end
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            if (busy[i] && set[i] == c2_set) begin
                view_value = (view_value & ~mask[i]) | value[i];
                view_mask = view_mask | mask[i];
            end
        end
    end

    assign c2_value = view_value;
    assign c2_mask = view_mask;

endmodule
