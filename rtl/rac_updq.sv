// Update queue of M writes, merged by set, with the view that a lookup in C2 merges.
module rac_updq
    import rac_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WRITE OF C2, ENTERS THE QUEUE AT E3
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
    output logic [3:0]  c2_dirty_ways,     // ways of the C2 set that may hold a dirty word

    output logic [UPDATE_DEPTH-1:0] free_above,    // bit j: more than j entries free, the write in flight not taken off
    output logic        write_flight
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
    logic [63:0]             view_value;
    logic [63:0]             view_mask;
    logic [63:0]             seen_value;    // view of the C2 set as of E0
    logic [63:0]             seen_mask;
    logic                    written;       // the write in flight, enters at the next edge
    logic                    written_here;  // the write in flight has the C2 set
    logic [63:0]             written_value;
    logic [63:0]             written_mask;
    logic [3:0]              dirty_ways [64];
    logic [3:0]              c1_dirty_ways;
    logic [3:0]              seen_dirty_ways;
    logic [5:0]              written_set;
    logic                    taken;         // a write allocates an entry at this edge
    logic                    leaving;       // the draining entry is freed if the drain is taken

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
    // The write decided in C2 is registered at E2 and enters the queue at E3, so the entry enables
    // come from registers alone. A write that merges into the entry draining at this edge keeps that
    // entry, which then drains once more.
    always_comb begin
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            same_set[i] = busy[i] & (set[i] == written_set);
        end
        merge = written ? same_set : '0;
        allocate = (written && !(|same_set)) ? free_pick : '0;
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

        // The gate also opens on the first free entry when the write merges elsewhere, which keeps
        // the OR of all set compares out of the enable. A free entry is never read.
        rac_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (written & (same_set[i] | free_pick[i])),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        // The gate opens only for a merge or an allocation, so the set compare alone picks the data.
        always_ff @(posedge entry_clk) begin
            if (!same_set[i]) begin
                stored_set <= written_set;
                stored_value <= written_value;
                stored_mask <= written_mask;
            end else begin
                stored_value <= (stored_value & ~written_mask) | written_value;
                stored_mask <= stored_mask | written_mask;
            end
        end
    end

    // FREE COUNT
    // The count is held as a thermometer, so the slot arbiter and the completion read their space
    // checks from single flip-flops. A write takes one entry and the drain frees one, so the count
    // moves by one at most. An entry that a write merges into at the edge it drains stays busy.
    assign taken = written & ~|same_set & ~&busy;
    assign leaving = |busy & ~(written & |(same_set & drain_pick));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_above <= '1;
        end else if (taken && !(drain_take && leaving)) begin
            free_above <= free_above >> 1;
        end else if (!taken && drain_take && leaving) begin
            free_above <= {free_above[UPDATE_DEPTH-2:0], 1'b1};
        end
    end

    function automatic logic [UPDATE_DEPTH-1:0] thermometer(input logic [UPDATE_DEPTH-1:0] entries);
        int free;
        free = 0;
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            free = free + int'(!entries[i]);
        end
        for (int j = 0; j < UPDATE_DEPTH; j++) begin
            thermometer[j] = (free > j);
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            assert (free_above == thermometer(busy))
            else $error("rac_updq: free count differs from the busy entries");
        end
    end

    assign write_flight = written;

    // DIRTY WAYS
    // One bit per frame tells whether M and the queue may hold a dirty word of it. A write of all
    // eight dirty bits of a way sets the bit exactly and a narrower write can only set it, so a clear
    // bit is always right. The bits are written at E3 with the queue entries. The init sweep bypasses
    // the queue but leaves every frame clean, as the reset does.
    function automatic logic [3:0] dirty_after(input logic [3:0] current, input logic [63:0] value, input logic [63:0] bits);
        for (int w = 0; w < 4; w++) begin
            if (&bits[16*w + 8 +: 8]) begin
                dirty_after[w] = |value[16*w + 8 +: 8];
            end else begin
                dirty_after[w] = current[w] | |(value[16*w + 8 +: 8] & bits[16*w + 8 +: 8]);
            end
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 64; s++) begin
                dirty_ways[s] <= '0;
            end
        end else if (written) begin
            dirty_ways[written_set] <= dirty_after(dirty_ways[written_set], written_value, written_mask);
        end
    end

    always_comb begin
        c1_dirty_ways = dirty_ways[c1_set];
        if (written && written_set == c1_set) begin
            c1_dirty_ways = dirty_after(c1_dirty_ways, written_value, written_mask);
        end
    end

    // VIEW OF THE C1 SET
    // The entry of the C1 set and the write in flight are merged and registered at E1. At most one
    // busy entry holds a set, so the entries need no order. An entry that drains at E1 is still in
    // that view, which a lookup needs because it read M at E0. The write decided in the last C2 cycle
    // is merged in C2.
    always_comb begin
        view_value = '0;
        view_mask = '0;
        for (int i = 0; i < UPDATE_DEPTH; i++) begin
            if (busy[i] && set[i] == c1_set) begin
                view_value = view_value | value[i];
                view_mask = view_mask | mask[i];
            end
        end
        if (written && written_set == c1_set) begin
            view_value = (view_value & ~written_mask) | written_value;
            view_mask = view_mask | written_mask;
        end
    end

    always_ff @(posedge clk) begin
        seen_value <= view_value;
        seen_mask <= view_mask;
        seen_dirty_ways <= c1_dirty_ways;
        written_here <= (write_set == c1_set);
        written_value <= write_value & write_mask;
        written_mask <= write_mask;
        written_set <= write_set;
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
        c2_dirty_ways = seen_dirty_ways;
        if (written && written_here) begin
            c2_value = (seen_value & ~written_mask) | written_value;
            c2_mask = seen_mask | written_mask;
            c2_dirty_ways = dirty_after(seen_dirty_ways, written_value, written_mask);
        end
    end

endmodule
