// Two-stage reset synchronizer for assertion and release, bypassed in test mode.
module rac_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic sync;

    // Both edges pass the two stages, so every reset edge of the domain lands on a clock edge
    always_ff @(posedge clk) begin
        meta <= rst_n_in;
        sync <= meta;
    end

    assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
