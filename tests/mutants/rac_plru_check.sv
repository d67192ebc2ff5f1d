// Formal check that a changed PLRU array gives the same victims as the original.
module rac_plru_check #(
    parameter bit CLEAR_EVERY_SET = 1'b0    // the mutant clears every set in each sweep cycle
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] read_set,
    input  logic       touch,
    input  logic [5:0] touch_set,
    input  logic [1:0] touch_way,
    input  logic [3:0] present,
    input  logic [3:0] lock,
    input  logic [5:0] lost_pick    // set that the mutant changes
);

    logic        active;
    logic [5:0]  set;
    logic        done;
    logic        started = 1'b0;    // first cycle is in reset
    logic        set_again;
    logic        decide_done;       // the C2 set was read after the sweep
    logic [5:0]  decide_set;        // set of the C2 slot
    logic        held;
    logic [5:0]  held_set;
    logic [1:0]  held_way;
    logic [3:0]  touched [64];      // ways touched since the sweep cleared the set
    logic [3:0]  touched_now;
    logic [63:0] cleared = '0;      // sets cleared by a sweep at least once
    logic        swept = 1'b0;      // the sweep was active at the last edge
    logic [5:0]  lost;
    logic [2:0]  read_bits;
    logic [2:0]  mutant_read_bits;
    logic        found;
    logic [3:0]  way_select;
    logic        mutant_found;
    logic [3:0]  mutant_way_select;
    logic [1:0]  way_unused;
    logic [1:0]  mutant_way_unused;

    rac_init u_init (
        .clk    (clk),
        .rst_n  (rst_n),
        .active (active),
        .set    (set),
        .done   (done)
    );

    // C2 TIMING OF THE PIPE
    always_ff @(posedge clk) begin
        set_again <= (touch_set == read_set);
        decide_done <= done;
        decide_set <= read_set;
        held_set <= touch_set;
        held_way <= touch_way;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else begin
            held <= touch;
        end
    end

    // TOUCHED WAYS
    // Kept in step with the array writes, so a clear in the sweep wins over a held touch.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 64; s++) begin
            if (active && set == 6'(s)) begin
                touched[s] <= '0;
            end else if (held && held_set == 6'(s)) begin
                touched[s] <= touched[s] | (4'b1 << held_way);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (active) begin
            cleared[set] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        swept <= active;
    end

    assign touched_now = touched[decide_set] | ((held && held_set == decide_set) ? (4'b1 << held_way) : 4'b0);

    // ARRAYS AND VICTIMS
    rac_plru u_plru (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_set  (read_set),
        .set_again (set_again),
        .read_bits (read_bits),
        .touch     (touch),
        .touch_set (touch_set),
        .touch_way (touch_way),
        .clear     (active),
        .clear_set (set)
    );

    rac_plru_mutant u_mutant_plru (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_set  (read_set),
        .set_again (set_again),
        .read_bits (mutant_read_bits),
        .touch     (touch),
        .touch_set (touch_set),
        .touch_way (touch_way),
        .clear     (active),
        .clear_set (set),
        .lost_pick (lost_pick)
    );

    rac_victim u_victim (
        .present    (present),
        .lock       (lock),
        .plru       (read_bits),
        .found      (found),
        .way        (way_unused),
        .way_select (way_select)
    );

    rac_victim u_mutant_victim (
        .present    (present),
        .lock       (lock),
        .plru       (mutant_read_bits),
        .found      (mutant_found),
        .way        (mutant_way_unused),
        .way_select (mutant_way_select)
    );

    // PROPERTIES
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // The sweep writes every way invalid, and a way becomes present only by an allocation, which
    // touches it in C2. A present way of the C2 set has therefore been touched since the sweep.
    always_comb begin
        if (rst_n && done) begin
            assume ((present & ~touched_now) == 4'b0);
        end
    end

    // A copy that clears every set in each sweep cycle also drops a touch held during the sweep.
    // The pipe issues no lookup before the sweep ends, so no touch is decided while it runs.
    always_comb begin
        if (CLEAR_EVERY_SET && active) begin
            assume (!touch);
        end
    end

    always_comb begin
        if (rst_n && done && decide_done) begin
            assert (mutant_found == found);
            assert (mutant_way_select == way_select);
        end
    end

    // INVARIANTS
    // The copies differ only in the lost set, and there only in bits that no touch has written since
    // the set was last cleared. Stating this lets the proof close without unrolling the sweep.
    function automatic logic [2:0] written(input logic [3:0] ways);
        written = {|ways[3:2], |ways[1:0], |ways};
    endfunction

    assign lost = u_mutant_plru.lost_set;

    always_comb begin
        if (started) begin
            assert (u_plru.touch_held == held && u_mutant_plru.touch_held == held);
            assert (u_plru.touch_held_set == held_set && u_mutant_plru.touch_held_set == held_set);
            assert (u_plru.touch_held_way == held_way && u_mutant_plru.touch_held_way == held_way);
        end
        for (int s = 0; s < 64; s++) begin
            if (active && 6'(s) < set) begin
                assert (cleared[s]);
            end
        end
        if (done) begin
            assert (&cleared);
        end
        // A copy that clears every set is all zero after the first sweep edge, and the original
        // is zero below the sweep set. Outside the sweep both hold the same bits in every set.
        if (CLEAR_EVERY_SET) begin
            if (active) begin
                assert (!held);
            end
            if (active && set != 6'd0) begin
                assert (swept);
            end
            for (int s = 0; s < 64; s++) begin
                if (active && 6'(s) < set) begin
                    assert (u_plru.bits[s] == 3'd0);
                end
                if (active && swept) begin
                    assert (u_mutant_plru.bits[s] == 3'd0);
                end else if (cleared[s]) begin
                    assert (u_mutant_plru.bits[s] == u_plru.bits[s]);
                end
            end
            if (rst_n && done && decide_done) begin
                assert (u_mutant_plru.read_held == u_plru.read_held);
            end
        end else begin
            for (int s = 0; s < 64; s++) begin
                if (cleared[s] && 6'(s) != lost) begin
                    assert (u_mutant_plru.bits[s] == u_plru.bits[s]);
                end
            end
            if (cleared[lost]) begin
                assert (((u_mutant_plru.bits[lost] ^ u_plru.bits[lost]) & written(touched[lost])) == 3'd0);
            end
            if (rst_n && done && decide_done) begin
                if (decide_set != lost) begin
                    assert (u_mutant_plru.read_held == u_plru.read_held);
                end else begin
                    assert (((u_mutant_plru.read_held ^ u_plru.read_held) & written(touched[lost])) == 3'd0);
                end
            end
        end
    end

endmodule
