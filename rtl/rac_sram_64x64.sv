// Wrapper for the 64x64 single-port SRAM of the tag and mask arrays.
module rac_sram_64x64 (
    input  logic        clk,
    input  logic        enable,     // A_MEN
    input  logic        write,      // A_WEN
    input  logic        read,       // A_REN
    input  logic [5:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] bit_mask,
    output logic [63:0] rdata
);

    // BIST port tied off, A_DLY high as the datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
