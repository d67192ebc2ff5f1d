// One data bank with its command, output and writeback word registers.
module rac_bank #(
    /* verilator lint_off UNUSEDPARAM */
    parameter int INDEX = 0             // names the bank in the hierarchy only
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // COMMAND OF C2
    input  logic        cmd_read,
    input  logic        cmd_write,
    input  logic        cmd_may_access,     // set with every read or write
    input  logic        cmd_may_write,      // set with every write
    input  logic [7:0]  cmd_addr,       // {set, way}
    input  logic [7:0]  cmd_be,
    input  logic        cmd_fill,
    input  logic        cmd_victim,
    input  logic [63:0] write_data,
    input  logic [63:0] fill_data,

    // WORDS OF E4
    output logic [63:0] read_data,
    output logic [63:0] wb_data
);

    logic        read_issue;        // command read, drives the macro in C3
    logic        write_issue;       // command write, drives the macro in C3
    logic        victim_issue;
    logic [7:0]  addr_issue;
    logic [7:0]  be_issue;
    logic [63:0] din_issue;
    logic [63:0] bit_mask;
    logic [63:0] sram_rdata;
    logic        load_read;         // read_data loads at the next edge
    logic        load_wb;           // wb_data loads at the next edge
    logic        access_clk;
    logic        write_clk;
    logic        read_clk;
    logic        wb_clk;

    // COMMAND REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            write_issue <= 1'b0;
        end else begin
            read_issue <= cmd_read;
            write_issue <= cmd_write;
        end
    end

    rac_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (cmd_may_access),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    // victim_issue needs no reset because it is only read together with read_issue.
    always_ff @(posedge access_clk) begin
        addr_issue <= cmd_addr;
        victim_issue <= cmd_victim;
    end

    rac_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (cmd_may_write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        be_issue <= cmd_be;
        din_issue <= cmd_fill ? fill_data : write_data;
    end

    // MACRO
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            bit_mask[8*i +: 8] = {8{be_issue[i]}};
        end
    end

    rac_sram_256x64 u_sram (
        .clk      (clk),
        .enable   (read_issue | write_issue),
        .write    (write_issue),
        .read     (read_issue),
        .addr     (addr_issue),
        .wdata    (din_issue),
        .bit_mask (bit_mask),
        .rdata    (sram_rdata)
    );

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_read <= 1'b0;
            load_wb <= 1'b0;
        end else begin
            load_read <= read_issue & ~victim_issue;
            load_wb <= read_issue & victim_issue;
        end
    end

    rac_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (load_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= sram_rdata;
    end

    rac_clock_gate u_wb_gate (
        .clk       (clk),
        .enable    (load_wb),
        .scan_en   (scan_en),
        .gated_clk (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
        wb_data <= sram_rdata;
    end

endmodule
