// Victim way of a set: an invalid unlocked way first, else the tree PLRU way among unlocked ones.
module rac_victim (
    input  logic [3:0] present,         // tag state valid
    input  logic [3:0] lock,            // frame held by a pending entry
    input  logic [2:0] plru,            // {right pair, left pair, pair select}
    output logic       found,
    output logic [1:0] way
);

    logic [3:0] open;
    logic [3:0] empty;
    logic       left_open;
    logic       right_open;
    logic       right;
    logic       low;

    assign open = ~lock;
    assign empty = open & ~present;
    assign found = |open;

    // PLRU WAY
    assign left_open = |open[1:0];
    assign right_open = |open[3:2];
    assign right = (plru[0] & right_open) | ~left_open;
    assign low = right ? ((~plru[2] & open[2]) | ~open[3]) : ((~plru[1] & open[0]) | ~open[1]);

    always_comb begin
        if (empty[0]) begin
            way = 2'd0;
        end else if (empty[1]) begin
            way = 2'd1;
        end else if (empty[2]) begin
            way = 2'd2;
        end else if (empty[3]) begin
            way = 2'd3;
        end else begin
            way = {right, ~low};
        end
    end

endmodule
