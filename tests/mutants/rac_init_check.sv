// Formal check that a changed init sweep still writes every set exactly once, in the same cycles.
module rac_init_check (
    input  logic clk,
    input  logic rst_n
);

    logic        active;
    logic [5:0]  set;
    logic        done;
    logic        mutant_active;
    logic [5:0]  mutant_set;
    logic        mutant_done;
    logic [63:0] visited;           // sets written by the changed sweep since reset
    logic        started = 1'b0;    // first cycle is in reset

    rac_init u_init (
        .clk    (clk),
        .rst_n  (rst_n),
        .active (active),
        .set    (set),
        .done   (done)
    );

    rac_init_mutant u_mutant_init (
        .clk    (clk),
        .rst_n  (rst_n),
        .active (mutant_active),
        .set    (mutant_set),
        .done   (mutant_done)
    );

    // SWEEP WRITES
    // T0, T1, M and the PLRU array take constant values at the sweep set, so only the set of
    // addresses and the cycles of the sweep matter, not their order.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visited <= '0;
        end else if (mutant_active) begin
            visited[mutant_set] <= 1'b1;
        end
    end

    // PROPERTIES
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (mutant_active == active);
            assert (mutant_done == done);
            if (mutant_active) begin
                assert (!visited[mutant_set]);
            end
            if (done) begin
                assert (&visited);
            end
        end
    end

endmodule
