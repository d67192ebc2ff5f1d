// Shift simulation of every scan chain of the cache netlist.
`timescale 1ns/1ps
module rac_scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;

    logic        clk = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    int          length [CHAINS];
    int          longest = 0;
    int          errors = 0;
    int          compared = 0;
    logic [MAX_LENGTH + 511:0] sent [CHAINS];
    logic [31:0] lfsr = 32'hACE1_2468;

    logic [7:0]  scan_out;
    logic        pb_req_ready;
    logic        pb_rsp_valid;
    logic [5:0]  pb_rsp_id;
    logic [63:0] pb_rsp_rdata;
    logic        pb_rsp_write;
    logic        pb_rsp_error;
    logic        pe_miss_valid;
    logic [33:0] pe_miss_line;
    logic [7:0]  pe_miss_mask;
    logic [4:0]  pe_miss_tag;
    logic        pe_wb_valid;
    logic [33:0] pe_wb_line;
    logic [7:0]  pe_wb_mask;
    logic [2:0]  pe_wb_word;
    logic [63:0] pe_wb_data;
    logic        pe_wb_last;
    logic        pe_fill_ready;
    logic        pe_inv_ready;
    logic        pe_ack_valid;
    logic [33:0] pe_ack_line;
    logic        axi_awready;
    logic        axi_wready;
    logic        axi_bvalid;
    logic [1:0]  axi_bresp;
    logic        axi_arready;
    logic        axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    rac dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .cfg_clk      (clk),
        .cfg_rst_n    (1'b1),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .pb_req_valid (1'b0),
        .pb_req_ready (pb_req_ready),
        .pb_req_write (1'b0),
        .pb_req_addr  (40'd0),
        .pb_req_be    (8'd0),
        .pb_req_wdata (64'd0),
        .pb_req_id    (6'd0),
        .pb_rsp_valid (pb_rsp_valid),
        .pb_rsp_ready (1'b1),
        .pb_rsp_id    (pb_rsp_id),
        .pb_rsp_rdata (pb_rsp_rdata),
        .pb_rsp_write (pb_rsp_write),
        .pb_rsp_error (pb_rsp_error),
        .pe_miss_valid(pe_miss_valid),
        .pe_miss_ready(1'b1),
        .pe_miss_line (pe_miss_line),
        .pe_miss_mask (pe_miss_mask),
        .pe_miss_tag  (pe_miss_tag),
        .pe_wb_valid  (pe_wb_valid),
        .pe_wb_ready  (1'b1),
        .pe_wb_line   (pe_wb_line),
        .pe_wb_mask   (pe_wb_mask),
        .pe_wb_word   (pe_wb_word),
        .pe_wb_data   (pe_wb_data),
        .pe_wb_last   (pe_wb_last),
        .pe_fill_valid(1'b0),
        .pe_fill_ready(pe_fill_ready),
        .pe_fill_tag  (5'd0),
        .pe_fill_word (3'd0),
        .pe_fill_data (64'd0),
        .pe_inv_valid (1'b0),
        .pe_inv_ready (pe_inv_ready),
        .pe_inv_line  (34'd0),
        .pe_inv_mask  (8'd0),
        .pe_ack_valid (pe_ack_valid),
        .pe_ack_ready (1'b1),
        .pe_ack_line  (pe_ack_line),
        .axi_awvalid  (1'b0),
        .axi_awready  (axi_awready),
        .axi_awaddr   (12'd0),
        .axi_wvalid   (1'b0),
        .axi_wready   (axi_wready),
        .axi_wdata    (32'd0),
        .axi_wstrb    (4'd0),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (1'b1),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (1'b0),
        .axi_arready  (axi_arready),
        .axi_araddr   (12'd0),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (1'b1),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp)
    );

    // SHIFT CLOCK
    // Both clocks run at 40 ns in shift mode and rise together, so one waveform drives both.
    always #20 clk = ~clk;

    // FLUSH
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end

        for (int cycle = 0; cycle < longest + 256; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
                        if (errors < 20)
                            $display("SCAN mismatch chain %0d cycle %0d: got %b, sent %b", chain, cycle,
                                     scan_out[chain], sent[chain][cycle - length[chain]]);
                        errors++;
                    end
                    compared++;
                end
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = lfsr[chain * 3];
                sent[chain][cycle] = lfsr[chain * 3];
            end
        end

        if (errors == 0 && compared > 0)
            $display("SCAN PASS: %0d chains flushed, %0d bits compared, longest chain %0d", CHAINS, compared, longest);
        else
            $display("SCAN FAIL: %0d mismatches in %0d bits", errors, compared);
        $finish;
    end

endmodule
