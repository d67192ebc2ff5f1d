// Victim way of a set: an invalid unlocked way first, else the tree PLRU way among unlocked ones.
module rac_victim (
    input  logic [3:0] present,         // tag state valid
    input  logic [3:0] lock,            // frame held by a pending entry
    input  logic [2:0] plru,            // {right pair, left pair, pair select}
    output logic       found,
    output logic [1:0] way,
    output logic [3:0] way_select       // the same way, one-hot
);

    logic [3:0] open;
    logic [3:0] empty;
    logic [3:0] first_empty;
    logic [3:0] plru_way;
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
    assign plru_way = 4'b1 << {right, ~low};

    // FIRST EMPTY WAY
    assign first_empty[0] = empty[0];
    assign first_empty[1] = empty[1] & ~empty[0];
    assign first_empty[2] = empty[2] & ~|empty[1:0];
    assign first_empty[3] = empty[3] & ~|empty[2:0];

    assign way_select = (|empty) ? first_empty : plru_way;
    assign way[0] = way_select[1] | way_select[3];
    assign way[1] = way_select[2] | way_select[3];

endmodule
