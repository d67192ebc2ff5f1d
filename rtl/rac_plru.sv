// Tree PLRU bits of the 64 sets, read in C1 and written at E3.
module rac_plru (
    input  logic       clk,
    input  logic       rst_n,

    // READ OF C1, REGISTERED FOR C2
    input  logic [5:0] read_set,
    input  logic       set_again,       // the C2 set is the one touched at the last edge
    output logic [2:0] read_bits,

    // TOUCH OF C2
    input  logic       touch,           // a hit or an allocation uses the way
    input  logic [5:0] touch_set,
    input  logic [1:0] touch_way,
    input  logic       clear,           // init sweep
    input  logic [5:0] clear_set
);

    logic [2:0] bits [64];
    logic [2:0] read_raw;
    logic [2:0] read_held;
    logic       touch_held;
    logic [5:0] touch_held_set;
    logic [1:0] touch_held_way;

    // Each bit is left pointing away from the way just used.
    function automatic logic [2:0] touched(input logic [2:0] old, input logic [1:0] way);
        touched = old;
        touched[0] = ~way[1];
        if (way[1]) begin
            touched[2] = ~way[0];
        end else begin
            touched[1] = ~way[0];
        end
    endfunction

    // TOUCH REGISTER
    // A touch is written one cycle after its decision, to keep the array out of the C2 cone. The C1
    // read and the C2 result both apply the touch still held here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touch_held <= 1'b0;
        end else begin
            touch_held <= touch;
        end
    end

    always_ff @(posedge clk) begin
        touch_held_set <= touch_set;
        touch_held_way <= touch_way;
    end

    // ARRAY
    always_ff @(posedge clk) begin
        for (int s = 0; s < 64; s++) begin
            if (clear && clear_set == 6'(s)) begin
                bits[s] <= 3'd0;
            end else if (touch_held && touch_held_set == 6'(s)) begin
                bits[s][0] <= ~touch_held_way[1];
                if (touch_held_way[1]) begin
                    bits[s][2] <= ~touch_held_way[0];
                end else begin
                    bits[s][1] <= ~touch_held_way[0];
                end
            end
        end
    end

    // READ
    assign read_raw = bits[read_set];

    always_ff @(posedge clk) begin
        if (touch_held && touch_held_set == read_set) begin
            read_held <= touched(read_raw, touch_held_way);
        end else begin
            read_held <= read_raw;
        end
    end

    assign read_bits = (touch_held && set_again) ? touched(read_held, touch_held_way) : read_held;

endmodule
