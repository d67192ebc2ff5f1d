// Init sweep that writes every set of T0, T1 and M as invalid after reset.
module rac_init (
    input  logic       clk,
    input  logic       rst_n,
    output logic       active,
    output logic [5:0] set,
    output logic       done
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b1;
            set <= '0;
        end else if (active) begin
            set <= set + 6'd1;
            if (set == 6'd63) begin
                active <= 1'b0;
            end
        end
    end

    assign done = ~active;

endmodule
