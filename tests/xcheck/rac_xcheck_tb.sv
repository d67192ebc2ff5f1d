// Four-state check that no control output of the cache is unknown after reset.
`timescale 1ns/1ps
module rac_xcheck_tb;

    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        skip_reset;
    int          errors = 0;
    int          checked = 0;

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
        .rst_n        (rst_n),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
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

    // CLOCKS
    // cfg_clk toggles on every second clk rising edge, so both rise together.
    always #3.57 clk = ~clk;
    always @(posedge clk) cfg_clk <= ~cfg_clk;

    // CONTROL OUTPUTS
    wire [11:0] control = {pb_req_ready, pb_rsp_valid, pe_miss_valid, pe_wb_valid, pe_fill_ready,
                           pe_inv_ready, pe_ack_valid, axi_awready, axi_wready, axi_bvalid,
                           axi_arready, axi_rvalid};
    string names [12];

    initial begin
        names = '{"pb_req_ready", "pb_rsp_valid", "pe_miss_valid", "pe_wb_valid", "pe_fill_ready",
                  "pe_inv_ready", "pe_ack_valid", "axi_awready", "axi_wready", "axi_bvalid",
                  "axi_arready", "axi_rvalid"};
    end

    task automatic check_known(input string phase);
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            if (control[11 - bit_index] !== 1'b0 && control[11 - bit_index] !== 1'b1) begin
                if (errors < 20)
                    $display("XCHECK unknown %s during %s at %0t", names[bit_index], phase, $time);
                errors++;
            end
        end
        checked++;
    endtask

    // SEQUENCE
    initial begin
        skip_reset = $test$plusargs("skip_reset");
        if (skip_reset) begin
            rst_n = 1'bx;
            cfg_rst_n = 1'bx;
        end
        repeat (10) @(posedge clk);
        if (!skip_reset) begin
            #1;
            rst_n = 1'b1;
            cfg_rst_n = 1'b1;
        end

        // Reset takes effect two edges after assertion, so judge from the fourth edge on
        repeat (4) @(negedge clk);
        repeat (200) begin
            @(negedge clk);
            check_known("init sweep and idle");
        end

        if (errors == 0)
            $display("XCHECK PASS: %0d cycles, 12 control outputs known after reset", checked);
        else
            $display("XCHECK FAIL: %0d unknown control outputs", errors);
        $finish;
    end

endmodule
