// PARITY INJECTION
package rac_fault_pkg;
    int unsigned flip_request = 0;      // each new value is one command
    bit          flip_dry     = 0;      // find the tag and report its half, flip nothing
    logic [5:0]  flip_set     = '0;
    logic [27:0] flip_tag     = '0;
    int unsigned flip_done    = 0;      // macros that found the tag
    int          flip_half    = -1;     // 0 for bits [31:0], 1 for bits [63:32]
endpackage

// TAG AND MASK MACRO
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [64];
    int unsigned flip_seen = 0;

    // The tag field is searched at [27:0] and at [31:4] of each half, so the
    // injection does not depend on where the state and parity bits sit. The
    // mask macro never holds the chosen tag pattern.
    task automatic flip_tag_bit();
        logic [63:0] word;
        word = memory[rac_fault_pkg::flip_set];
        for (int half = 0; half < 2; half++) begin
            if (word[half*32 +: 28] == rac_fault_pkg::flip_tag) begin
                if (!rac_fault_pkg::flip_dry)
                    memory[rac_fault_pkg::flip_set][half*32] ^= 1'b1;
                rac_fault_pkg::flip_done++;
                rac_fault_pkg::flip_half = half;
                return;
            end
            if (word[half*32+4 +: 28] == rac_fault_pkg::flip_tag) begin
                if (!rac_fault_pkg::flip_dry)
                    memory[rac_fault_pkg::flip_set][half*32+4] ^= 1'b1;
                rac_fault_pkg::flip_done++;
                rac_fault_pkg::flip_half = half;
                return;
            end
        end
    endtask

    always @(posedge A_CLK) begin
        if (rac_fault_pkg::flip_request != flip_seen) begin
            flip_seen = rac_fault_pkg::flip_request;
            flip_tag_bit();
        end

        if (A_MEN && A_WEN) begin
            memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN)
                A_DOUT <= memory[A_ADDR];
        end else if (A_MEN && A_REN) begin
            A_DOUT <= memory[A_ADDR];
        end
    end

endmodule

// DATA BANK MACRO
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [256];

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN)
                A_DOUT <= memory[A_ADDR];
        end else if (A_MEN && A_REN) begin
            A_DOUT <= memory[A_ADDR];
        end
    end

endmodule
