module rac_tb;
    import rac_ref_pkg::*;
    import rac_tb_pkg::*;

    // CLOCKS AND RESETS
    logic clk       = 0;
    logic cfg_clk   = 0;
    logic rst_n     = 0;
    logic cfg_rst_n = 0;
    real  period_ns = 7.14;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk     = 1;
            cfg_clk = ~cfg_clk;         // rises on every other clk edge
            #(period_ns / 2.0);
            clk     = 0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge cfg_clk)
        cfg_cycle <= cfg_cycle + 1;

    // DUT
    logic        pb_req_valid, pb_req_ready, pb_req_write;
    logic [39:0] pb_req_addr;
    logic [7:0]  pb_req_be;
    logic [63:0] pb_req_wdata;
    logic [5:0]  pb_req_id;
    logic        pb_rsp_valid, pb_rsp_ready, pb_rsp_write, pb_rsp_error;
    logic [5:0]  pb_rsp_id;
    logic [63:0] pb_rsp_rdata;

    logic        pe_miss_valid, pe_miss_ready;
    logic [33:0] pe_miss_line;
    logic [7:0]  pe_miss_mask;
    logic [4:0]  pe_miss_tag;
    logic        pe_wb_valid, pe_wb_ready, pe_wb_last;
    logic [33:0] pe_wb_line;
    logic [7:0]  pe_wb_mask;
    logic [2:0]  pe_wb_word;
    logic [63:0] pe_wb_data;
    logic        pe_fill_valid, pe_fill_ready;
    logic [4:0]  pe_fill_tag;
    logic [2:0]  pe_fill_word;
    logic [63:0] pe_fill_data;
    logic        pe_inv_valid, pe_inv_ready;
    logic [33:0] pe_inv_line;
    logic [7:0]  pe_inv_mask;
    logic        pe_ack_valid, pe_ack_ready;
    logic [33:0] pe_ack_line;

    logic        axi_awvalid = 0, axi_awready;
    logic [11:0] axi_awaddr  = '0;
    logic        axi_wvalid  = 0, axi_wready;
    logic [31:0] axi_wdata   = '0;
    logic [3:0]  axi_wstrb   = '0;
    logic        axi_bvalid, axi_bready = 0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 0, axi_arready;
    logic [11:0] axi_araddr  = '0;
    logic        axi_rvalid, axi_rready = 0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic [7:0]  scan_out;

    rac dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .pb_req_valid (pb_req_valid),
        .pb_req_ready (pb_req_ready),
        .pb_req_write (pb_req_write),
        .pb_req_addr  (pb_req_addr),
        .pb_req_be    (pb_req_be),
        .pb_req_wdata (pb_req_wdata),
        .pb_req_id    (pb_req_id),
        .pb_rsp_valid (pb_rsp_valid),
        .pb_rsp_ready (pb_rsp_ready),
        .pb_rsp_id    (pb_rsp_id),
        .pb_rsp_rdata (pb_rsp_rdata),
        .pb_rsp_write (pb_rsp_write),
        .pb_rsp_error (pb_rsp_error),
        .pe_miss_valid(pe_miss_valid),
        .pe_miss_ready(pe_miss_ready),
        .pe_miss_line (pe_miss_line),
        .pe_miss_mask (pe_miss_mask),
        .pe_miss_tag  (pe_miss_tag),
        .pe_wb_valid  (pe_wb_valid),
        .pe_wb_ready  (pe_wb_ready),
        .pe_wb_line   (pe_wb_line),
        .pe_wb_mask   (pe_wb_mask),
        .pe_wb_word   (pe_wb_word),
        .pe_wb_data   (pe_wb_data),
        .pe_wb_last   (pe_wb_last),
        .pe_fill_valid(pe_fill_valid),
        .pe_fill_ready(pe_fill_ready),
        .pe_fill_tag  (pe_fill_tag),
        .pe_fill_word (pe_fill_word),
        .pe_fill_data (pe_fill_data),
        .pe_inv_valid (pe_inv_valid),
        .pe_inv_ready (pe_inv_ready),
        .pe_inv_line  (pe_inv_line),
        .pe_inv_mask  (pe_inv_mask),
        .pe_ack_valid (pe_ack_valid),
        .pe_ack_ready (pe_ack_ready),
        .pe_ack_line  (pe_ack_line),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awaddr   (axi_awaddr),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp)
    );

    // BRIDGE AND ENGINE MODELS
    rac_bridge bridge (
        .clk          (clk),
        .pb_req_valid (pb_req_valid),
        .pb_req_ready (pb_req_ready),
        .pb_req_write (pb_req_write),
        .pb_req_addr  (pb_req_addr),
        .pb_req_be    (pb_req_be),
        .pb_req_wdata (pb_req_wdata),
        .pb_req_id    (pb_req_id),
        .pb_rsp_valid (pb_rsp_valid),
        .pb_rsp_ready (pb_rsp_ready),
        .pb_rsp_id    (pb_rsp_id),
        .pb_rsp_rdata (pb_rsp_rdata),
        .pb_rsp_write (pb_rsp_write),
        .pb_rsp_error (pb_rsp_error)
    );

    rac_engine engine (
        .clk          (clk),
        .pe_miss_valid(pe_miss_valid),
        .pe_miss_ready(pe_miss_ready),
        .pe_miss_line (pe_miss_line),
        .pe_miss_mask (pe_miss_mask),
        .pe_miss_tag  (pe_miss_tag),
        .pe_wb_valid  (pe_wb_valid),
        .pe_wb_ready  (pe_wb_ready),
        .pe_wb_line   (pe_wb_line),
        .pe_wb_mask   (pe_wb_mask),
        .pe_wb_word   (pe_wb_word),
        .pe_wb_data   (pe_wb_data),
        .pe_wb_last   (pe_wb_last),
        .pe_fill_valid(pe_fill_valid),
        .pe_fill_ready(pe_fill_ready),
        .pe_fill_tag  (pe_fill_tag),
        .pe_fill_word (pe_fill_word),
        .pe_fill_data (pe_fill_data),
        .pe_inv_valid (pe_inv_valid),
        .pe_inv_ready (pe_inv_ready),
        .pe_inv_line  (pe_inv_line),
        .pe_inv_mask  (pe_inv_mask),
        .pe_ack_valid (pe_ack_valid),
        .pe_ack_ready (pe_ack_ready),
        .pe_ack_line  (pe_ack_line)
    );

    // HANDSHAKE RULES ON THE OUTPUTS
    logic core_running;
    logic cfg_running;

    rac_hold_check #(.WIDTH(6+64+1+1), .NAME("pb_rsp")) rsp_check (
        .clk(clk), .enable(core_running), .valid(pb_rsp_valid), .ready(pb_rsp_ready),
        .payload({pb_rsp_id, pb_rsp_rdata, pb_rsp_write, pb_rsp_error}));

    rac_hold_check #(.WIDTH(34+8+5), .NAME("pe_miss")) miss_check (
        .clk(clk), .enable(core_running), .valid(pe_miss_valid), .ready(pe_miss_ready),
        .payload({pe_miss_line, pe_miss_mask, pe_miss_tag}));

    rac_hold_check #(.WIDTH(34+8+3+64+1), .NAME("pe_wb")) wb_check (
        .clk(clk), .enable(core_running), .valid(pe_wb_valid), .ready(pe_wb_ready),
        .payload({pe_wb_line, pe_wb_mask, pe_wb_word, pe_wb_data, pe_wb_last}));

    rac_hold_check #(.WIDTH(34), .NAME("pe_ack")) ack_check (
        .clk(clk), .enable(core_running), .valid(pe_ack_valid), .ready(pe_ack_ready),
        .payload(pe_ack_line));

    rac_hold_check #(.WIDTH(2), .NAME("axi_b")) b_check (
        .clk(cfg_clk), .enable(cfg_running), .valid(axi_bvalid), .ready(axi_bready),
        .payload(axi_bresp));

    rac_hold_check #(.WIDTH(34), .NAME("axi_r")) r_check (
        .clk(cfg_clk), .enable(cfg_running), .valid(axi_rvalid), .ready(axi_rready),
        .payload({axi_rdata, axi_rresp}));

    // RESET WINDOWS
    // Cycle numbers are those read at an edge. A pin changed at a falling
    // edge with cycle c acts at the edge reading c + 1, the second edge.
    localparam int SWEEP_CYCLES = 64;

    longint core_quiet_from  = 2;
    longint core_quiet_to    = 64'h7fff_ffff_ffff;
    longint core_end_cycle   = -1;
    longint cfg_quiet_from   = 2;
    longint cfg_quiet_to     = 64'h7fff_ffff_ffff;

    assign core_running = !core_drop && !(cycle >= core_quiet_from - 1 && cycle <= core_quiet_to);
    assign cfg_running  = !cfg_drop && !(cfg_cycle >= cfg_quiet_from - 1 && cfg_cycle <= cfg_quiet_to);

    always @(posedge clk) begin
        if (cycle >= core_quiet_from && cycle <= core_quiet_to) begin
            if (pb_req_ready !== 1'b0 || pe_fill_ready !== 1'b0 || pe_inv_ready !== 1'b0)
                fail($sformatf("ready during reset or init sweep (pb_req %b, pe_fill %b, pe_inv %b)",
                               pb_req_ready, pe_fill_ready, pe_inv_ready));
            if (pb_rsp_valid !== 1'b0 || pe_miss_valid !== 1'b0 || pe_wb_valid !== 1'b0 || pe_ack_valid !== 1'b0)
                fail($sformatf("valid during reset or init sweep (pb_rsp %b, pe_miss %b, pe_wb %b, pe_ack %b)",
                               pb_rsp_valid, pe_miss_valid, pe_wb_valid, pe_ack_valid));
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_cycle >= cfg_quiet_from && cfg_cycle <= cfg_quiet_to)
            if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
                fail($sformatf("AXI valid during configuration reset (b %b, r %b)", axi_bvalid, axi_rvalid));
    end

    task automatic core_reset_assert();
        @(negedge clk);
        rst_n = 0;
        core_drop = 1;
        model.core_reset();
        core_quiet_from = cycle + 2;
        core_quiet_to   = 64'h7fff_ffff_ffff;
    endtask

    task automatic core_reset_release();
        @(negedge clk);
        rst_n = 1;
        core_end_cycle = cycle + 1;
        core_quiet_to  = cycle + 1 + SWEEP_CYCLES;
        @(posedge clk);
        @(posedge clk);
        core_drop = 0;
    endtask

    task automatic cfg_reset_assert();
        @(negedge clk);
        cfg_rst_n = 0;
        cfg_drop  = 1;
        cfg_quiet_from = cfg_cycle + 2;
        cfg_quiet_to   = 64'h7fff_ffff_ffff;
        model.count_enabled = 1;
    endtask

    task automatic cfg_reset_release();
        @(negedge clk);
        cfg_rst_n = 1;
        cfg_quiet_to = cfg_cycle + 1;
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        cfg_drop = 0;
    endtask

    // Minimum lengths: 4 clk cycles for rst_n, 4 cfg_clk cycles for cfg_rst_n.
    task automatic core_reset(input int length = 4);
        core_reset_assert();
        repeat (length - 1) @(negedge clk);
        core_reset_release();
    endtask

    task automatic cfg_reset(input int length = 8);
        cfg_reset_assert();
        repeat (length - 1) @(negedge clk);
        cfg_reset_release();
    endtask

    // wait for the init sweep after a core reset
    task automatic wait_sweep();
        while (cycle <= core_quiet_to + 1)
            @(posedge clk);
    endtask

    // AXI4-LITE MASTER
    always @(posedge cfg_clk) begin
        axi_bready <= !axi_ready_hold && $urandom_range(99) < axi_ready_pct;
        axi_rready <= !axi_ready_hold && $urandom_range(99) < axi_ready_pct;
    end

    localparam int AXI_LIMIT = 2000;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit lost);
        bit address_done = 0;
        bit data_done    = 0;
        int waited       = 0;
        lost = 0;
        response = 2'bxx;
        @(posedge cfg_clk);
        axi_awvalid <= 1;
        axi_awaddr  <= address;
        axi_wvalid  <= 1;
        axi_wdata   <= data;
        axi_wstrb   <= strobe;
        forever begin
            @(posedge cfg_clk);
            if (cfg_drop) begin
                axi_awvalid <= 0;
                axi_wvalid  <= 0;
                lost = 1;
                return;
            end
            if (!address_done && axi_awready) begin
                address_done = 1;
                axi_awvalid <= 0;
            end
            if (!data_done && axi_wready) begin
                data_done = 1;
                axi_wvalid <= 0;
            end
            if (address_done && data_done && axi_bvalid && axi_bready) begin
                response = axi_bresp;
                return;
            end
            if (++waited == AXI_LIMIT) begin
                fail($sformatf("AXI write of %h not answered", address));
                axi_awvalid <= 0;
                axi_wvalid  <= 0;
                lost = 1;
                return;
            end
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit lost);
        bit address_done = 0;
        int waited       = 0;
        lost = 0;
        data = 'x;
        response = 2'bxx;
        @(posedge cfg_clk);
        axi_arvalid <= 1;
        axi_araddr  <= address;
        forever begin
            @(posedge cfg_clk);
            if (cfg_drop) begin
                axi_arvalid <= 0;
                lost = 1;
                return;
            end
            if (!address_done && axi_arready) begin
                address_done = 1;
                axi_arvalid <= 0;
            end
            if (address_done && axi_rvalid && axi_rready) begin
                data     = axi_rdata;
                response = axi_rresp;
                return;
            end
            if (++waited == AXI_LIMIT) begin
                fail($sformatf("AXI read of %h not answered", address));
                axi_arvalid <= 0;
                lost = 1;
                return;
            end
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        bit lost;
        axi_write(address, data, strobe, response, lost);
        if (!lost && response !== AXI_OKAY)
            fail($sformatf("AXI write of %h: response %b", address, response));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit lost;
        axi_read(address, data, response, lost);
        if (!lost && response !== AXI_OKAY)
            fail($sformatf("AXI read of %h: response %b", address, response));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hffff_ffff);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    // BRIDGE HELPERS
    function automatic rac_request send(input bit write, input logic [39:0] address,
                                        input logic [7:0] enables = 8'hff,
                                        input logic [63:0] wdata = 64'd0);
        rac_request request;
        if (write && wdata == 64'd0)
            wdata = {$urandom, $urandom};
        request = new(write, address, enables, wdata);
        bridge_queue.push_back(request);
        return request;
    endfunction

    function automatic rac_request read_at(input logic [33:0] line, input int word);
        return send(0, address_of(line, word[2:0]));
    endfunction

    function automatic rac_request write_at(input logic [33:0] line, input int word,
                                            input logic [7:0] enables = 8'hff, input logic [63:0] wdata = 64'd0);
        return send(1, address_of(line, word[2:0]), enables, wdata);
    endfunction

    task automatic wait_answered(input rac_request request, input int limit = 5000);
        int waited = 0;
        while (!request.answered && !request.dropped) begin
            @(posedge clk);
            if (++waited == limit) begin
                fail($sformatf("request %h (write %0b) not answered in %0d cycles", request.address,
                               request.write, limit));
                return;
            end
        end
    endtask

    function automatic bit engine_idle();
        return bridge_queue.size() == 0 && model.outstanding.size() == 0 && !pb_req_valid
               && beats_pending == 0 && inv_queue.size() == 0 && acks_pending == 0 && !wb_active
               && !pe_wb_valid && !pe_miss_valid && !pe_fill_valid && raw_beats.size() == 0;
    endfunction

    task automatic wait_idle(input int limit = 20000);
        int waited = 0;
        while (!engine_idle()) begin
            @(posedge clk);
            if (++waited == limit) begin
                fail($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d beats, %0d acks, writeback %0b",
                               limit, bridge_queue.size(), model.outstanding.size(), beats_pending, acks_pending,
                               wb_active));
                foreach (model.outstanding[id])
                    $display("  outstanding ID %0d write %0b address %h enables %h accepted at cycle %0d", id,
                             model.outstanding[id].write, model.outstanding[id].address,
                             model.outstanding[id].enables, model.outstanding[id].accept_cycle);
                return;
            end
        end
        repeat (4) @(posedge clk);
    endtask

    function automatic void invalidate(input logic [33:0] line, input logic [7:0] mask);
        invalidation_t inv;
        inv.line = line;
        inv.mask = mask;
        inv_queue.push_back(inv);
    endfunction

    // COUNTERS
    typedef struct {
        logic [31:0] read_hit;
        logic [31:0] read_miss;
        logic [31:0] write_hit;
        logic [31:0] write_miss;
    } counters_t;

    bit counts_exact = 1;

    task automatic read_counters(output counters_t counters);
        reg_read(READ_HIT,   counters.read_hit);
        reg_read(READ_MISS,  counters.read_miss);
        reg_read(WRITE_HIT,  counters.write_hit);
        reg_read(WRITE_MISS, counters.write_miss);
    endtask

    // the sums must match the requests the model counted since the last core reset
    task automatic check_counter_sums();
        counters_t counters;
        read_counters(counters);
        if (!counts_exact)
            return;
        if (counters.read_hit + counters.read_miss != 32'(model.reads_counted))
            fail($sformatf("READ_HIT %0d + READ_MISS %0d, expected %0d reads", counters.read_hit,
                           counters.read_miss, model.reads_counted));
        if (counters.write_hit + counters.write_miss != 32'(model.writes_counted))
            fail($sformatf("WRITE_HIT %0d + WRITE_MISS %0d, expected %0d writes", counters.write_hit,
                           counters.write_miss, model.writes_counted));
    endtask

    task automatic expect_counter_delta(input counters_t baseline, input int read_hit, input int read_miss,
                                        input int write_hit, input int write_miss, input string what);
        counters_t after;
        read_counters(after);
        if (after.read_hit - baseline.read_hit != read_hit || after.read_miss - baseline.read_miss != read_miss
            || after.write_hit - baseline.write_hit != write_hit || after.write_miss - baseline.write_miss != write_miss)
            fail($sformatf("%s: counter change read hit %0d miss %0d, write hit %0d miss %0d, expected %0d %0d %0d %0d",
                           what, after.read_hit - baseline.read_hit, after.read_miss - baseline.read_miss,
                           after.write_hit - baseline.write_hit, after.write_miss - baseline.write_miss,
                           read_hit, read_miss, write_hit, write_miss));
    endtask

    // START AND FINISH
    task automatic start_up();
        rst_n     = 0;
        cfg_rst_n = 0;
        core_drop = 1;
        cfg_drop  = 1;
        repeat (8) @(negedge clk);
        cfg_reset_release();
        core_reset_release();
        wait_sweep();
    endtask

    task automatic finish_run(input bit expect_proto_errors = 0);
        logic [31:0] proto;
        wait_idle();
        check_counter_sums();
        if (!expect_proto_errors) begin
            reg_read(PROTO_ERR, proto);
            if (proto != 0)
                fail($sformatf("PROTO_ERR is %0d in a run without protocol errors", proto));
        end
        $display("summary: %0d cycles, %0d accepted, %0d responses, %0d error responses, %0d miss words, %0d fill beats, %0d writeback beats, %0d acknowledgments, %0d home changes, up to %0d tags busy",
                 cycle, accepted_count, model.responses, model.errors_answered, miss_words, fill_beats, wb_beats,
                 acks, home_changes, max_tags_busy);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", failures);
        $finish;
    endtask

`ifdef FILL_PROBE
    `include "rac_tb_probe.svh"
`endif

    // TESTS
    `include "rac_tb_tests.svh"

    string  test_name = "workload";
    int     seed      = 1;

    initial begin
        model = new();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        void'($value$plusargs("max_failures=%d", max_failures));
        void'($urandom(seed));
        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        start_up();
        case (test_name)
            "workload":     test_workload();
            "peak":         test_peak();
            "latency":      test_latency();
            "reset_core":   test_resets(1, 0);
            "reset_cfg":    test_resets(0, 1);
            "reset_both":   test_resets(1, 1);
            "backpressure": test_backpressure();
            "errors":       test_errors();
            // The bench may have 12 runs, so the progress cases follow the directed ones.
            "directed":     begin
                test_directed();
                test_progress();
            end
            "progress":     test_progress();
            "random":       test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run(test_name == "errors");
    end

    // WATCHDOG
    // A bridge request left waiting this long with no response anywhere is a
    // hang, and the dump names what is still outstanding.
    localparam int STALL_LIMIT = 20000;
    longint progress_cycle;

    always @(posedge clk) begin
        if (core_drop || (pb_rsp_valid && pb_rsp_ready) || (pb_req_valid && pb_req_ready)
            || (!pb_req_valid && model.outstanding.size() == 0))
            progress_cycle = cycle;
        else if (cycle - progress_cycle == STALL_LIMIT) begin
            fail($sformatf("no request accepted or answered for %0d cycles, %0d outstanding, %0d beats pending",
                           STALL_LIMIT, model.outstanding.size(), beats_pending));
            foreach (model.outstanding[id])
                $display("  outstanding ID %0d write %0b address %h enables %h accepted at cycle %0d", id,
                         model.outstanding[id].write, model.outstanding[id].address,
                         model.outstanding[id].enables, model.outstanding[id].accept_cycle);
            if (pb_req_valid)
                $display("  offered: ID %0d write %0b address %h", pb_req_id, pb_req_write, pb_req_addr);
            $display("BENCH FAIL (hang)");
            $finish;
        end
    end

    initial begin
        longint limit = 400_000;
        void'($value$plusargs("cycles=%d", limit));
        wait (cycle >= limit);
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
