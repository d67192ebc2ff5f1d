// Tree PLRU bits of the 64 sets, read in C2 and written at E2.
module rac_plru (
    input  logic       clk,
    input  logic [5:0] read_set,
    output logic [2:0] read_bits,
    input  logic       touch,           // a hit or an allocation uses the way
    input  logic [5:0] touch_set,
    input  logic [1:0] touch_way,
    input  logic       clear,           // init sweep
    input  logic [5:0] clear_set
);

    logic [2:0] bits [64];
    logic [2:0] touched;

    // Each bit is left pointing away from the way just used.
    always_comb begin
        touched = bits[touch_set];
        touched[0] = ~touch_way[1];
        if (touch_way[1]) begin
            touched[2] = ~touch_way[0];
        end else begin
            touched[1] = ~touch_way[0];
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            bits[clear_set] <= 3'd0;
        end else if (touch) begin
            bits[touch_set] <= touched;
        end
    end

    assign read_bits = bits[read_set];

endmodule
