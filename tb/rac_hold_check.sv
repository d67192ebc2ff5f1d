module rac_hold_check #(
    parameter int    WIDTH = 1,
    parameter string NAME  = "channel"
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             valid,
    input  logic             ready,
    input  logic [WIDTH-1:0] payload
);
    import rac_tb_pkg::*;

    bit               waiting;
    logic [WIDTH-1:0] held;

    always @(posedge clk) begin
        if (!enable) begin
            waiting = 0;
        end else begin
            if (waiting && !valid)
                fail($sformatf("%s valid dropped without a transfer", NAME));
            else if (waiting && payload !== held)
                fail($sformatf("%s payload changed while waiting for ready", NAME));
            if (valid === 1'bx)
                fail($sformatf("%s valid is unknown", NAME));
            waiting = valid && !ready;
            held    = payload;
        end
    end

endmodule
