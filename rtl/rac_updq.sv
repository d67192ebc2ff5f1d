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

    // VIEWS OF C1 AND C2
    input  logic [5:0]  c1_set,
    output logic [63:0] c2_value,
    output logic [63:0] c2_mask,

    output logic [2:0]  free_count
);

    logic [UPDATE_DEPTH-1:0] busy;
    logic [UPDATE_DEPTH-1:0] counted;
    logic [5:0]              set [UPDATE_DEPTH];
    logic [63:0]             value [UPDATE_DEPTH];
    logic [63:0]             mask [UPDATE_DEPTH];
    logic [UPDATE_DEPTH-1:0] same_set;
    logic [UPDATE_DEPTH-1:0] merge;
    logic [UPDATE_DEPTH-1:0] allocate;
    logic [UPDATE_DEPTH-1:0] drain_pick;
    logic [UPDATE_DEPTH-1:0] free_pick;
    logic [63:0]             view_value;
    logic [63:0]             view_mask;
    logic [63:0]             seen_value;    // view of the C2 set as of E0
    logic [63:0]             seen_mask;
    logic                    written;       // a write at the last edge
    logic                    written_here;  // the write at the last edge has the C2 set
    logic [63:0]             written_value;
    logic [63:0]             written_mask;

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

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[i] <= 1'b0;
            end else if (allocate[i] || merge[i]) begin
                busy[i] <= 1'b1;
            end else if (drain_take && drain_pick[i]) begin
                busy[i] <= 1'b0;
            end
        end

        // Copy of busy for the free count, which the slot arbiter and the completion need early. Both
        // copies are kept, or synthesis merges them.
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                counted[i] <= 1'b0;
            end else if (allocate[i] || merge[i]) begin
                counted[i] <= 1'b1;
            end else if (drain_take && drain_pick[i]) begin
                counted[i] <= 1'b0;
            end
        end

        rac_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (allocate[i] | merge[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        // The gate opens only for a merge or an allocation, so the set compare alone picks the data.
        always_ff @(posedge entry_clk) begin
            if (!same_set[i]) begin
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
            free_count = free_count + {2'd0, ~counted[i]};
        end
    end

    // VIEW OF THE C1 SET
    // The entries are merged for the set of C1 and registered at E1. An entry that drains at E1 is
    // still in that view, which a lookup needs because it read M at E0. The write made at E1 is
    // merged in C2.
    always_comb begin
        view_value = '0;
        view_mask = '0;
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            if (busy[i] && set[i] == c1_set) begin
                view_value = (view_value & ~mask[i]) | value[i];
                view_mask = view_mask | mask[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        seen_value <= view_value;
        seen_mask <= view_mask;
        written_here <= (write_set == c1_set);
        written_value <= write_value & write_mask;
        written_mask <= write_mask;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 1'b0;
        end else begin
            written <= write;
        end
    end

    // VIEW OF C2
    always_comb begin
        c2_value = seen_value;
        c2_mask = seen_mask;
        if (written && written_here) begin
            c2_value = (seen_value & ~written_mask) | written_value;
            c2_mask = seen_mask | written_mask;
        end
    end

endmodule
