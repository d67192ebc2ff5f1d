package rac_tb_pkg;
    import rac_ref_pkg::*;

    longint        cycle     = 0;          // clk edges so far
    longint        cfg_cycle = 0;          // cfg_clk edges so far
    rac_ref_model  model;
    int            failures  = 0;
    bit            trace;                  // print every transfer
    int            max_failures = 20;

    // RESET STATE
    bit            core_drop = 1;          // engine and bridge drop everything
    bit            cfg_drop  = 1;          // AXI master drops its transfer

    // BRIDGE
    rac_request    bridge_queue[$];
    int            rsp_ready_pct  = 100;
    bit            rsp_hold;
    longint        accepted_count;
    longint        first_accept_cycle = -1;
    longint        last_accept_cycle  = -1;
    longint        last_response_cycle = -1;
    longint        latency_sum;
    longint        latency_count;
    longint        fixed_latency_count;    // responses exactly 6 cycles after acceptance
    longint        ready_low_cycles;       // a request offered and pb_req_ready low
    longint        offer_gap_cycles;       // no request offered

    // PROTOCOL ENGINE
    typedef struct {
        logic [33:0] line;
        logic [7:0]  mask;
    } invalidation_t;

    typedef struct {
        logic [4:0]  tag;
        logic [2:0]  word;
        logic [63:0] data;
        bit          counted;              // a requested beat sent out of turn
    } raw_beat_t;

    invalidation_t inv_queue[$];
    raw_beat_t     raw_beats[$];           // beats outside any miss request
    int            acks_pending;
    int            miss_ready_pct = 100;
    int            wb_ready_pct   = 100;
    int            ack_ready_pct  = 100;
    bit            miss_hold;
    bit            wb_hold;
    bit            ack_hold;
    bit            fill_hold;
    bit            fill_release[word_key_t];   // beats that may go while fill_hold is set
    longint        last_beat[word_key_t];      // transfer cycles of the last two good beats
    longint        previous_beat[word_key_t];
    bit            fill_wait_check = 1;
    bit            home_changes_enabled = 1;
    int            fill_min = 20;
    int            fill_max = 60;
    int            beats_pending;
    bit            wb_active;
    longint        miss_words;
    longint        fill_beats;
    longint        wb_beats;
    longint        acks;
    longint        home_changes;
    longint        last_miss_line_cycle = -1;
    logic [33:0]   last_miss_line;
    logic [7:0]    last_miss_mask;
    logic [4:0]    last_miss_tag;
    longint        last_wb_last_cycle = -1;
    longint        last_ack_cycle     = -1;
    int            max_tags_busy;
    int            tags_busy;

    // AXI
    int            axi_ready_pct = 100;
    bit            axi_ready_hold;

    function automatic void fail(input string text);
        failures++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (failures >= max_failures) begin
            $display("BENCH FAIL after %0d failures", failures);
            $finish;
        end
    endfunction

endpackage
