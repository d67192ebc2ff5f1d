// RANDOM TRAFFIC
// A small pool of lines over a few sets, so that requests meet on words,
// lines, sets and victims.
bit          traffic_on;
int          traffic_sets     = 4;
int          traffic_tags     = 6;
int          traffic_write_pct = 35;
int          traffic_inv_pct  = 4;
int          traffic_gap_pct  = 0;
logic [27:0] traffic_tag_base = 28'h0400000;
logic [5:0]  traffic_set_base = 6'd8;

function automatic logic [33:0] traffic_line();
    return make_line(traffic_tag_base + 28'($urandom_range(traffic_tags - 1)),
                     traffic_set_base + 6'($urandom_range(traffic_sets - 1)));
endfunction

task automatic random_traffic();
    while (traffic_on) begin
        @(posedge clk);
        if (core_drop)
            continue;
        if (bridge_queue.size() < 2 && $urandom_range(99) >= traffic_gap_pct) begin
            logic [33:0] line = traffic_line();
            int word = $urandom_range(7);
            if ($urandom_range(99) < traffic_write_pct) begin
                logic [7:0] enables = $urandom_range(3) == 0 ? 8'($urandom_range(1, 254)) : 8'hff;
                void'(write_at(line, word, enables));
            end else begin
                void'(read_at(line, word));
            end
        end
        if ($urandom_range(99) < traffic_inv_pct && inv_queue.size() < 2)
            invalidate(traffic_line(), $urandom_range(3) == 0 ? 8'hff : 8'($urandom_range(1, 255)));
    end
endtask

// WORKLOAD
// The bench keeps its own view of the four ways of every set, with a tree
// PLRU touched in request order, so it knows which lines are resident and
// which of their words are valid. Every new line has a fresh tag and a
// random set and replaces the PLRU way among the unlocked ways.
localparam logic [27:0] FRESH_TAG = 28'h0200000;

// Shares of requests to valid words and to invalid words of resident lines,
// in tenths of a percent. A full-word write of an invalid word counts as a
// hit, so the invalid-word share is 1 / 0.775 of the new-line share, which
// splits the counted misses evenly and leaves 80% hits.
localparam int VALID_SHARE   = 771;
localparam int INVALID_SHARE = 129;

typedef enum {WORD_INVALID, WORD_VALID, WORD_BUSY} word_state_e;

bit          way_present[64][4];
logic [27:0] way_tag    [64][4];
int          way_locks  [64][4];        // requests of the line still pending
word_state_e way_word   [64][4][8];
bit          way_cleared[64][4][8];     // invalidated while busy
logic [2:0]  way_plru   [64];
int          fresh_count;
longint      planned_hits;
longint      planned_total;
longint      planned_new;
longint      planned_invalid;

typedef struct {
    int         set;
    int         way;
    int         word;
    rac_request request;
} busy_word_t;

busy_word_t busy_words[$];
rac_request workload_reads[$];

function automatic logic [33:0] way_line(input int set, input int way);
    return make_line(way_tag[set][way], 6'(set));
endfunction

function automatic void plru_touch(input int set, input int way);
    way_plru[set][0] = ~way[1];
    if (way[1])
        way_plru[set][2] = ~way[0];
    else
        way_plru[set][1] = ~way[0];
endfunction

// empty unlocked way first, else the tree PLRU way among the unlocked ways
function automatic int plru_victim(input int set);
    bit open[4];
    bit right;
    bit low;
    for (int w = 0; w < 4; w++) begin
        open[w] = way_locks[set][w] == 0;
        if (open[w] && !way_present[set][w])
            return w;
    end
    if (!(open[0] || open[1] || open[2] || open[3]))
        return -1;
    right = (way_plru[set][0] && (open[2] || open[3])) || !(open[0] || open[1]);
    if (right)
        low = (!way_plru[set][2] && open[2]) || !open[3];
    else
        low = (!way_plru[set][1] && open[0]) || !open[1];
    return 2 * int'(right) + int'(!low);
endfunction

function automatic rac_request workload_request(input logic [33:0] line, input int word);
    if ($urandom_range(99) < 25) begin
        logic [7:0] enables = $urandom_range(9) == 0 ? 8'($urandom_range(1, 254)) : 8'hff;
        return write_at(line, word, enables);
    end
    workload_reads.push_back(read_at(line, word));
    return workload_reads[$];
endfunction

// the word stays busy and the line locked until the request is answered
function automatic void busy_request(input int set, input int way, input int word);
    busy_word_t busy;
    busy.set     = set;
    busy.way     = way;
    busy.word    = word;
    busy.request = workload_request(way_line(set, way), word);
    way_word[set][way][word]    = WORD_BUSY;
    way_cleared[set][way][word] = 0;
    way_locks[set][way]++;
    plru_touch(set, way);
    busy_words.push_back(busy);
endfunction

// a resident line chosen evenly, and one of its words in the given state
function automatic bit pick_word(input word_state_e state, output int set, output int way, output int word);
    for (int attempt = 0; attempt < 256; attempt++) begin
        int words[$];
        set = $urandom_range(63);
        way = $urandom_range(3);
        if (!way_present[set][way])
            continue;
        for (int w = 0; w < 8; w++)
            if (way_word[set][way][w] == state)
                words.push_back(w);
        if (words.size() > 0) begin
            word = words[$urandom_range(words.size() - 1)];
            return 1;
        end
    end
    return 0;
endfunction

function automatic void new_line(input int set, input int word);
    int way = plru_victim(set);
    while (way < 0) begin
        set = $urandom_range(63);
        way = plru_victim(set);
    end
    way_present[set][way] = 1;
    way_tag[set][way]     = FRESH_TAG + 28'(fresh_count);
    fresh_count++;
    for (int w = 0; w < 8; w++)
        way_word[set][way][w] = WORD_INVALID;
    busy_request(set, way, word);
endfunction

function automatic void workload_next();
    int category = $urandom_range(999);
    int set;
    int way;
    int word;

    planned_total++;
    if (category < VALID_SHARE && pick_word(WORD_VALID, set, way, word)) begin
        planned_hits++;
        plru_touch(set, way);
        void'(workload_request(way_line(set, way), word));
    end else if (category < VALID_SHARE + INVALID_SHARE && pick_word(WORD_INVALID, set, way, word)) begin
        planned_invalid++;
        busy_request(set, way, word);
    end else begin
        planned_new++;
        new_line($urandom_range(63), $urandom_range(7));
    end
endfunction

// a whole resident line, chosen evenly
function automatic void workload_invalidate();
    int set;
    int way;
    do begin
        set = $urandom_range(63);
        way = $urandom_range(3);
    end while (!way_present[set][way]);
    for (int w = 0; w < 8; w++) begin
        if (way_word[set][way][w] == WORD_VALID)
            way_word[set][way][w] = WORD_INVALID;
        if (way_word[set][way][w] == WORD_BUSY)
            way_cleared[set][way][w] = 1;
    end
    invalidate(way_line(set, way), 8'hff);
endfunction

function automatic void workload_retire();
    for (int i = busy_words.size() - 1; i >= 0; i--) begin
        busy_word_t busy = busy_words[i];
        if (busy.request.answered || busy.request.dropped) begin
            way_word[busy.set][busy.way][busy.word] = way_cleared[busy.set][busy.way][busy.word] ? WORD_INVALID : WORD_VALID;
            way_locks[busy.set][busy.way]--;
            busy_words.delete(i);
        end
    end
endfunction

task automatic workload_traffic();
    while (traffic_on) begin
        @(posedge clk);
        workload_retire();
        while (bridge_queue.size() < 3)
            workload_next();
        if (cycle % 50 == 0)
            workload_invalidate();
    end
endtask

task automatic test_workload();
    localparam int WARM_REQUESTS     = 6000;
    localparam int MEASURED_REQUESTS = 20000;
    longint      load_accepted;
    longint      start_planned_new;
    longint      start_ready_low;
    longint      start_offer_gaps;
    longint      end_ready_low;
    longint      end_offer_gaps;
    counters_t   start_counters;
    counters_t   end_counters;
    longint      start_accepted;
    longint      start_cycle;
    longint      end_cycle;
    longint      end_accepted;
    longint      start_planned_hits;
    longint      start_planned_total;
    longint      start_fixed;
    longint      start_latency_count;
    longint      start_miss_words;
    real         rate;
    real         counter_hits;
    real         counter_total;
    longint      window_reads;
    longint      waited_reads;
    longint      forwarded_reads;
    longint      wait_sum;

    miss_ready_pct = 90;
    wb_ready_pct   = 90;
    fill_min       = 20;
    fill_max       = 60;

    // Fill every way of every set with a line of one word, then warm up.
    for (int set = 0; set < 64; set++)
        for (int w = 0; w < 4; w++)
            new_line(set, $urandom_range(7));
    wait_idle(100000);
    workload_retire();
    load_accepted = accepted_count;

    traffic_on = 1;
    fork
        workload_traffic();
    join_none
    while (accepted_count < load_accepted + WARM_REQUESTS)
        @(posedge clk);

    start_accepted      = accepted_count;
    start_cycle         = last_accept_cycle;
    start_planned_hits  = planned_hits;
    start_planned_total = planned_total;
    start_planned_new   = planned_new;
    start_fixed         = fixed_latency_count;
    start_latency_count = latency_count;
    start_miss_words    = miss_words;
    start_ready_low     = ready_low_cycles;
    start_offer_gaps    = offer_gap_cycles;
    read_counters(start_counters);

    while (accepted_count < start_accepted + MEASURED_REQUESTS)
        @(posedge clk);
    end_cycle    = last_accept_cycle;
    end_accepted = accepted_count;
    end_ready_low  = ready_low_cycles;
    end_offer_gaps = offer_gap_cycles;
    traffic_on   = 0;
    wait_idle(100000);
    read_counters(end_counters);

    rate = real'(end_accepted - start_accepted) / real'(end_cycle - start_cycle);
    counter_hits  = real'((end_counters.read_hit - start_counters.read_hit)
                          + (end_counters.write_hit - start_counters.write_hit));
    counter_total = counter_hits + real'((end_counters.read_miss - start_counters.read_miss)
                                         + (end_counters.write_miss - start_counters.write_miss));
    $display("workload: %0d requests accepted in %0d cycles", end_accepted - start_accepted, end_cycle - start_cycle);
    $display("workload: hit rate %0.3f from READ_HIT, READ_MISS, WRITE_HIT and WRITE_MISS", counter_hits / counter_total);
    $display("workload: %0.3f to valid words and %0.3f to new lines as planned, %0.3f answered in 6 cycles, %0.3f miss words per request",
             real'(planned_hits - start_planned_hits) / real'(planned_total - start_planned_total),
             real'(planned_new - start_planned_new) / real'(planned_total - start_planned_total),
             real'(fixed_latency_count - start_fixed) / real'(latency_count - start_latency_count),
             real'(miss_words - start_miss_words) / real'(end_accepted - start_accepted));
    $display("workload: pb_req_ready low in %0d cycles, no request offered in %0d", end_ready_low - start_ready_low,
             end_offer_gaps - start_offer_gaps);
    $display("FIGURE accepted_per_cycle %0.3f", rate);

    // reads that waited for a fill beat, and those answered within 6 cycles of it
    foreach (workload_reads[n]) begin
        rac_request read = workload_reads[n];
        if (!read.accepted || read.accept_cycle <= start_cycle || read.accept_cycle > end_cycle)
            continue;
        window_reads++;
        if (read.fill_wait >= 0) begin
            waited_reads++;
            wait_sum += read.fill_wait;
            if (read.fill_wait <= 6)
                forwarded_reads++;
        end
    end
    $display("workload: %0d reads accepted in the window, %0d waited for a fill beat, %0d answered within 6 cycles of it",
             window_reads, waited_reads, forwarded_reads);
    $display("FIGURE forwarded_read_share %0.3f", real'(forwarded_reads) / real'(window_reads));
    $display("FIGURE fill_wait_cycles %0.2f", waited_reads == 0 ? 0.0 : real'(wait_sum) / real'(waited_reads));
`ifdef FILL_PROBE
    probe_report(start_cycle, end_cycle);
`endif
endtask

// PEAK READ HITS
task automatic test_peak();
    localparam int READS = 1024;
    rac_request reads[$];
    counters_t  baseline;
    longint     first_accept;
    longint     last_accept;
    longint     first_response;
    longint     last_response;
    real        accept_rate;
    real        response_rate;

    for (int index = 0; index < 32; index++)
        for (int w = 0; w < 8; w++)
            void'(write_at(make_line(28'h0300002, 6'(index)), w));
    wait_idle();
    repeat (20) @(posedge clk);
    read_counters(baseline);

    for (int n = 0; n < READS; n++)
        reads.push_back(read_at(make_line(28'h0300002, 6'($urandom_range(31))), $urandom_range(7)));
    foreach (reads[n])
        wait_answered(reads[n]);

    first_accept   = reads[0].accept_cycle;
    last_accept    = reads[0].accept_cycle;
    first_response = reads[0].response_cycle;
    last_response  = reads[0].response_cycle;
    foreach (reads[n]) begin
        if (reads[n].accept_cycle < first_accept)     first_accept   = reads[n].accept_cycle;
        if (reads[n].accept_cycle > last_accept)      last_accept    = reads[n].accept_cycle;
        if (reads[n].response_cycle < first_response) first_response = reads[n].response_cycle;
        if (reads[n].response_cycle > last_response)  last_response  = reads[n].response_cycle;
    end
    accept_rate   = real'(READS) / real'(last_accept - first_accept + 1);
    response_rate = real'(READS) / real'(last_response - first_response + 1);
    $display("peak: %0d reads accepted at %0.3f per cycle and answered at %0.3f per cycle", READS, accept_rate,
             response_rate);
    expect_counter_delta(baseline, READS, 0, 0, 0, "back-to-back read hits");
    $display("FIGURE hits_per_cycle %0.3f", accept_rate < response_rate ? accept_rate : response_rate);
endtask

// LATENCY
task automatic expect_latency(input rac_request request, input string what);
    wait_answered(request);
    if (request.response_cycle - request.accept_cycle != 6)
        fail($sformatf("%s answered %0d cycles after acceptance on an idle cache", what,
                       request.response_cycle - request.accept_cycle));
endtask

task automatic test_latency();
    logic [33:0] line    = make_line(28'h0300001, 6'd5);
    logic [33:0] pending = make_line(28'h0300005, 6'd7);
    rac_request  request;
    rac_request  partial;
    rac_request  behind;
    counters_t   baseline;
    longint      latency;

    request = read_at(line, 2);
    wait_idle();
    repeat (20) @(posedge clk);
    read_counters(baseline);
    repeat (20) @(posedge clk);

    request = read_at(line, 2);
    wait_answered(request);
    latency = request.response_cycle - request.accept_cycle;
    $display("latency: read hit accepted at cycle %0d, answered at cycle %0d", request.accept_cycle,
             request.response_cycle);
    if (latency != 6)
        fail($sformatf("read hit answered %0d cycles after acceptance on an idle cache", latency));
    expect_counter_delta(baseline, 1, 0, 0, 0, "one read hit");

    // other fixed-latency outcomes
    wait_idle();
    read_counters(baseline);
    expect_latency(write_at(line, 2), "full-word write hit");
    wait_idle();
    expect_latency(write_at(line, 2, 8'h0f), "partial write hit");
    wait_idle();
    expect_latency(write_at(line, 6), "full-word write of an invalid word");
    wait_idle();
    expect_latency(write_at(make_line(28'h0300003, 6'd6), 1), "full-word write of a line not present");
    wait_idle();
    expect_latency(send(0, address_of(line, 3'd2) | 40'h4), "unaligned read");
    wait_idle();
    request = write_at(line, 4, 8'h0f);
    wait_idle();
    expect_counter_delta(baseline, 0, 0, 3, 2, "writes to a present line");

    // writes to a line pending a fill
    // A write needs nothing when its line is held and no fill is asked for
    // it, so both of the first two count as hits.
    read_counters(baseline);
    fill_hold = 1;
    request = read_at(pending, 0);
    while (beats_pending == 0)
        @(posedge clk);
    repeat (10) @(posedge clk);
    expect_latency(write_at(pending, 5), "full-word write of an unrequested word of a pending line");
    expect_latency(write_at(pending, 5, 8'h3c), "partial write of a written word of a pending line");
    partial = write_at(pending, 4, 8'h01);
    behind  = write_at(pending, 0);
    repeat (40) @(posedge clk);
    if (partial.answered || behind.answered)
        fail("write answered before the fill it waits for");
    fill_hold = 0;
    wait_idle();
    expect_counter_delta(baseline, 0, 1, 2, 2, "writes to a pending line");
    $display("FIGURE hit_latency_cycles %0d", latency);
endtask
// RANDOM COLLISIONS
task automatic test_random();
    void'($value$plusargs("sets=%d", traffic_sets));
    void'($value$plusargs("tags=%d", traffic_tags));
    void'($value$plusargs("inv_pct=%d", traffic_inv_pct));
    void'($value$plusargs("write_pct=%d", traffic_write_pct));
    miss_ready_pct  = 70;
    wb_ready_pct    = 70;
    ack_ready_pct   = 70;
    rsp_ready_pct   = 80;
    fill_min        = 2;
    fill_max        = 40;
    traffic_on      = 1;
    fork
        random_traffic();
    join_none
    while (accepted_count < 8000)
        @(posedge clk);
    traffic_on = 0;
endtask

// BACKPRESSURE
task automatic hold_stretch(input string channel, input int cycles);
    case (channel)
        "rsp":  rsp_hold  = 1;
        "miss": miss_hold = 1;
        "wb":   wb_hold   = 1;
        "ack":  ack_hold  = 1;
    endcase
    repeat (cycles) @(posedge clk);
    rsp_hold  = 0;
    miss_hold = 0;
    wb_hold   = 0;
    ack_hold  = 0;
    repeat (200) @(posedge clk);
endtask

task automatic test_backpressure();
    counters_t counters;
    traffic_sets      = 3;
    traffic_write_pct = 50;
    traffic_inv_pct   = 3;
    fill_min          = 5;
    fill_max          = 60;
    traffic_on        = 1;
    fork
        random_traffic();
    join_none

    // random readies everywhere, counters read meanwhile
    rsp_ready_pct  = 50;
    miss_ready_pct = 50;
    wb_ready_pct   = 50;
    ack_ready_pct  = 50;
    axi_ready_pct  = 50;
    repeat (4) read_counters(counters);
    repeat (1000) @(posedge clk);
    rsp_ready_pct  = 100;
    miss_ready_pct = 100;
    wb_ready_pct   = 100;
    ack_ready_pct  = 100;
    axi_ready_pct  = 100;

    // The response channel is no engine channel, so fills may wait behind it.
    fill_wait_check = 0;
    hold_stretch("rsp", 400);
    fill_wait_check = 1;
    hold_stretch("miss", 400);
    hold_stretch("wb", 400);
    hold_stretch("ack", 400);

    // AXI responses held for 100 cfg_clk cycles
    fork
        read_counters(counters);
        begin
            axi_ready_hold = 1;
            repeat (100) @(posedge cfg_clk);
            axi_ready_hold = 0;
        end
    join

    // every channel at once
    fill_wait_check = 0;
    rsp_hold  = 1;
    miss_hold = 1;
    wb_hold   = 1;
    ack_hold  = 1;
    repeat (300) @(posedge clk);
    rsp_hold  = 0;
    miss_hold = 0;
    wb_hold   = 0;
    ack_hold  = 0;
    fill_wait_check = 1;

    rsp_ready_pct  = 30;
    miss_ready_pct = 30;
    wb_ready_pct   = 30;
    ack_ready_pct  = 30;
    repeat (1000) @(posedge clk);
    traffic_on = 0;
endtask

// PARITY INJECTION
localparam logic [27:0] PARITY_TAG = 28'ha5c3e17;

// The macro models must find the tag exactly once. A dry command only
// reports the half of the word that holds it.
task automatic tag_command(input logic [5:0] set, input logic [27:0] tag, input bit dry, output int half);
    int unsigned done_before = rac_fault_pkg::flip_done;
    rac_fault_pkg::flip_set = set;
    rac_fault_pkg::flip_tag = tag;
    rac_fault_pkg::flip_dry = dry;
    rac_fault_pkg::flip_request++;
    repeat (4) @(posedge clk);
    rac_fault_pkg::flip_dry = 0;
    if (rac_fault_pkg::flip_done != done_before + 1)
        fail($sformatf("tag %h of set %0d found %0d times in the tag macros", tag, set,
                       rac_fault_pkg::flip_done - done_before));
    half = rac_fault_pkg::flip_half;
endtask

task automatic poison_set(input logic [5:0] set, input int word = 1);
    rac_request request;
    int         half;
    request = read_at(make_line(PARITY_TAG, set), word);
    wait_answered(request);
    repeat (10) @(posedge clk);
    tag_command(set, PARITY_TAG, 0, half);
    model.poisoned_sets[set] = 1;
endtask

function automatic logic [31:0] parity_status(input int count, input logic [5:0] set, input int way);
    return {8'd0, 2'(way), set, 8'(count), 7'd0, count != 0};
endfunction

// ERRORS
task automatic test_errors();
    logic [33:0] line   = make_line(28'h0500001, 6'd20);
    logic [33:0] other  = make_line(28'h0500002, 6'd21);
    logic [31:0] data;
    logic [1:0]  response;
    bit          lost;
    counters_t   baseline;
    counters_t   after;
    rac_request  request;
    rac_request  reads[$];
    int          way;
    int          proto_errors;
    int          halves[4];
    longint      clear_cycle;
    longint      offset;
    longint      first_counted;
    longint      accepted_before;
    logic [11:0] unmapped[5] = '{12'h008, 12'h00c, 12'h024, 12'h100, 12'hffc};

    // unaligned bridge addresses
    void'(write_at(line, 0));
    void'(read_at(other, 0));
    wait_idle();
    read_counters(baseline);
    for (int offset = 1; offset < 8; offset++) begin
        expect_latency(send(offset % 2, address_of(line, 3'd0) | 40'(offset), 8'hff, 64'h0bad_0bad_0bad_0bad),
                       "unaligned request");
        wait_idle();
    end
    request = read_at(line, 0);
    wait_answered(request);
    expect_counter_delta(baseline, 1, 0, 0, 0, "unaligned requests");

    // tag parity
    reg_expect(PARITY, 32'd0);
    poison_set(6'd20);
    way = rac_fault_pkg::flip_half;
    read_counters(baseline);
    expect_latency(read_at(line, 0), "read of a set with a parity error");
    expect_latency(write_at(make_line(PARITY_TAG, 6'd20), 1), "write of a set with a parity error");
    request = read_at(other, 0);
    wait_idle();
    expect_counter_delta(baseline, 1, 0, 0, 0, "parity errors");
    reg_read(PARITY, data);
    if (data[0] !== 1'b1 || data[15:8] !== 8'd2 || data[21:16] !== 6'd20 || data[22] !== 1'(way))
        fail($sformatf("PARITY reads %h after two errors in set 20, tag held in way %0d or %0d", data, way, way + 2));
    way = data[23:22];

    // an invalidation lookup records the error too
    invalidate(line, 8'hff);
    wait_idle();
    reg_expect(PARITY, parity_status(3, 6'd20, way));

    // clear by writing one, LAST_SET and LAST_WAY stay
    reg_write(PARITY, 32'h1);
    repeat (4) @(posedge clk);
    reg_expect(PARITY, {8'd0, 2'(way), 6'd20, 16'd0});
    reg_write(PARITY, 32'hffff_fffe);
    reg_expect(PARITY, {8'd0, 2'(way), 6'd20, 16'd0});

    // clear reaches the core within 4 cycles
    // An error accepted 5 or more cycles after the clear response must be
    // counted. Earlier offsets only show where the clear lands.
    first_counted = -1;
    for (int delay = 0; delay < 6; delay++) begin
        request = read_at(line, 0);
        request = read_at(line, 1);
        wait_idle();
        reg_write(PARITY, 32'h1);
        clear_cycle = cycle;
        repeat (delay) @(posedge clk);
        request = read_at(line, 2);
        wait_answered(request);
        offset = request.accept_cycle - clear_cycle;
        reg_read(PARITY, data);
        if (data[15:0] == 16'h0101 && first_counted < 0)
            first_counted = offset;
        if (offset >= 5 && data !== parity_status(1, 6'd20, way))
            fail($sformatf("PARITY reads %h after a clear and an error accepted %0d cycles after its response",
                           data, offset));
        if (data[15:0] != 16'h0101 && (data[15:0] != 16'd0 || first_counted >= 0))
            fail($sformatf("PARITY reads %h after a clear and an error accepted %0d cycles after its response",
                           data, offset));
    end
    $display("errors: the first parity error counted after a PARITY clear was accepted %0d cycles after the response",
             first_counted);

    // COUNT saturates at 255
    for (int n = 0; n < 260; n++)
        void'(read_at(make_line(28'h0600000 + 28'(n), 6'd20), $urandom_range(7)));
    wait_idle();
    reg_expect(PARITY, parity_status(255, 6'd20, way));
    reg_write(PARITY, 32'h1);
    repeat (4) @(posedge clk);
    reg_expect(PARITY, {8'd0, 2'(way), 6'd20, 16'd0});

    // PARITY_EN 0 ignores the bad tag
    reg_write(CTRL, 32'h5);
    repeat (4) @(posedge clk);
    model.parity_enabled = 0;
    read_counters(baseline);
    request = read_at(line, 0);
    request = read_at(line, 3);
    wait_idle();
    expect_counter_delta(baseline, 0, 2, 0, 0, "reads with parity checks off");
    reg_expect(PARITY, {8'd0, 2'(way), 6'd20, 16'd0});
    reg_write(CTRL, CTRL_RESET);
    repeat (4) @(posedge clk);
    model.parity_enabled = 1;

    // bad tags in two and three ways of one set
    // Ways 0 and 2 sit in the low half of their tag word, so the two bad
    // ways of the high half are 1 and 3, and LAST_WAY must be 1.
    for (int k = 0; k < 4; k++) begin
        request = read_at(make_line(PARITY_TAG + 28'(2 * k + 2), 6'd26), 0);
        wait_idle();
    end
    for (int k = 0; k < 4; k++)
        tag_command(6'd26, PARITY_TAG + 28'(2 * k + 2), 1, halves[k]);
    if (halves.sum() != 2)
        fail($sformatf("four lines of set 26 sit in tag word halves %0d %0d %0d %0d", halves[0], halves[1],
                       halves[2], halves[3]));
    reg_write(PARITY, 32'h1);
    for (int k = 0; k < 4; k++)
        if (halves[k] == 1)
            tag_command(6'd26, PARITY_TAG + 28'(2 * k + 2), 0, way);
    model.poisoned_sets[26] = 1;
    expect_latency(read_at(make_line(PARITY_TAG + 28'd2, 6'd26), 0), "read of a set with two bad ways");
    reg_expect(PARITY, parity_status(1, 6'd26, 1));
    for (int k = 0; k < 4; k++)
        if (halves[k] == 0) begin
            tag_command(6'd26, PARITY_TAG + 28'(2 * k + 2), 0, way);
            break;
        end
    expect_latency(write_at(make_line(PARITY_TAG + 28'd4, 6'd26), 3), "write of a set with three bad ways");
    reg_expect(PARITY, parity_status(2, 6'd26, 0));

    // a core reset sweeps the bad tag away
    core_reset();
    wait_sweep();
    reg_expect(PARITY, 32'd0);
    request = read_at(make_line(PARITY_TAG, 6'd20), 1);
    wait_idle();

    // PROTOCOL ERRORS
    // a beat for a free tag
    reg_expect(PROTO_ERR, 32'd0);
    raw_beats.push_back(raw_beat_t'{tag: 5'd9, word: 3'd3, data: 64'hdead_0000_0000_0001, counted: 0});
    wait_idle();
    proto_errors = 1;
    reg_expect(PROTO_ERR, proto_errors);

    // a beat for a word not requested
    fill_hold = 1;
    request = read_at(make_line(28'h0700001, 6'd22), 2);
    while (beats_pending == 0)
        @(posedge clk);
    raw_beats.push_back(raw_beat_t'{tag: last_miss_tag, word: 3'd5, data: 64'hdead_0000_0000_0002, counted: 0});
    repeat (20) @(posedge clk);
    fill_hold = 0;
    wait_idle();
    proto_errors++;
    reg_expect(PROTO_ERR, proto_errors);
    read_counters(baseline);
    request = read_at(make_line(28'h0700001, 6'd22), 5);
    wait_idle();
    expect_counter_delta(baseline, 0, 1, 0, 0, "read of the word of a dropped beat");

    // beats for every tag beyond the entries while all 16 entries are pending
    // Each entry waits for word 4 and holds a second read of it, so a beat
    // that reached any entry would be written or forwarded.
    fill_hold = 1;
    read_counters(baseline);
    for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 16; k++)
            reads.push_back(read_at(make_line(28'h0710000 + 28'(k), 6'(32 + k)), 4));
    for (int n = 0; n < 2000 && beats_pending < 16; n++)
        @(posedge clk);
    if (beats_pending != 16 || tags_busy != 16)
        fail($sformatf("%0d beats pending on %0d tags after 16 line misses", beats_pending, tags_busy));
    for (int tag = 16; tag < 32; tag++)
        raw_beats.push_back(raw_beat_t'{tag: 5'(tag), word: 3'd4, data: 64'hdead_0000_0000_0400 | 64'(tag),
                                        counted: 0});
    while (raw_beats.size() > 0 || pe_fill_valid)
        @(posedge clk);
    repeat (8) @(posedge clk);
    foreach (reads[i])
        if (reads[i].answered)
            fail($sformatf("read %h answered before its beat", reads[i].address));
    fill_hold = 0;
    wait_idle();
    proto_errors += 16;
    reg_expect(PROTO_ERR, proto_errors);
    read_counters(after);

    // A second read held at the port until the line arrived counts as a hit.
    if (after.read_miss - baseline.read_miss < 16 || after.read_hit + after.read_miss
        - baseline.read_hit - baseline.read_miss != 32)
        fail($sformatf("reads of 16 pending lines: %0d hits and %0d misses counted, expected 32 with at least 16 misses",
                       after.read_hit - baseline.read_hit, after.read_miss - baseline.read_miss));
    reads.delete();

    // beats for free tags while hits of the beat's word pass C2
    // Every tag and several offsets from the first read, because which free
    // entry and which cycle meet the lookup are not given at the ports.
    for (int word = 0; word < 8; word++)
        void'(read_at(make_line(28'h0700005, 6'd27), word));
    wait_idle();
    read_counters(baseline);
    for (int tag = 0; tag < 16; tag++)
        for (int delay = 0; delay < 6; delay++) begin
            for (int n = 0; n < 6; n++)
                reads.push_back(read_at(make_line(28'h0700005, 6'd27), tag % 8));
            repeat (delay) @(posedge clk);
            raw_beats.push_back(raw_beat_t'{tag: 5'(tag), word: 3'(tag % 8),
                                            data: 64'hdead_0000_0000_0500 | 64'(tag), counted: 0});
            wait_idle();
            foreach (reads[i])
                expect_latency(reads[i], "read hit beside a beat for a free tag");
            reads.delete();
            proto_errors++;
            reg_read(PROTO_ERR, data);
            if (data != 32'(proto_errors))
                fail($sformatf("PROTO_ERR reads %0d after a beat for free tag %0d sent %0d cycles into six hits, expected %0d",
                               data, tag, delay, proto_errors));
        end
    expect_counter_delta(baseline, 16 * 6 * 6, 0, 0, 0, "read hits beside beats for free tags");
    for (int word = 0; word < 8; word++)
        void'(read_at(make_line(28'h0700005, 6'd27), word));
    wait_idle();

    // a repeated word
    fill_hold = 1;
    request = read_at(make_line(28'h0700002, 6'd23), 1);
    request = read_at(make_line(28'h0700002, 6'd23), 6);
    while (beats_pending < 2)
        @(posedge clk);
    raw_beats.push_back(raw_beat_t'{tag: last_miss_tag, word: 3'd1,
                          data: model.home_value({make_line(28'h0700002, 6'd23), 3'd1}), counted: 1});
    raw_beats.push_back(raw_beat_t'{tag: last_miss_tag, word: 3'd1, data: 64'hdead_0000_0000_0003, counted: 0});
    repeat (20) @(posedge clk);
    fill_hold = 0;
    wait_idle();
    proto_errors++;
    reg_expect(PROTO_ERR, proto_errors);
    request = read_at(make_line(28'h0700002, 6'd23), 1);
    wait_idle();

    // AXI ERRORS
    axi_read(12'h002, data, response, lost);
    if (response !== AXI_SLVERR || data !== 32'd0)
        fail($sformatf("unaligned AXI read: response %b data %h", response, data));
    axi_write(12'h001, 32'h0, 4'hf, response, lost);
    if (response !== AXI_SLVERR)
        fail($sformatf("unaligned AXI write: response %b", response));
    axi_write(12'h006, 32'h1, 4'hf, response, lost);
    if (response !== AXI_SLVERR)
        fail($sformatf("unaligned AXI write: response %b", response));
    reg_expect(CTRL, CTRL_RESET);
    foreach (unmapped[i]) begin
        logic [11:0] address;
        address = unmapped[i];
        axi_write(address, 32'hffff_ffff, 4'hf, response, lost);
        if (response !== AXI_OKAY)
            fail($sformatf("AXI write of unmapped %h: response %b", address, response));
        reg_expect(address, 32'd0);
    end
    axi_write(READ_HIT, 32'hffff_ffff, 4'hf, response, lost);
    read_counters(baseline);
    if (baseline.read_hit == 32'hffff_ffff)
        fail("READ_HIT took an AXI write");

    // write strobes
    axi_write(CTRL, 32'h0, 4'h0, response, lost);
    reg_expect(CTRL, CTRL_RESET);
    axi_write(CTRL, 32'h0, 4'he, response, lost);
    reg_expect(CTRL, CTRL_RESET);
    axi_write(CTRL, 32'h3, 4'h1, response, lost);
    reg_expect(CTRL, 32'h3);
    model.count_enabled = 0;

    // COUNT_EN 0 stops the counters
    read_counters(baseline);
    void'(read_at(line, 1));
    void'(write_at(line, 2));
    wait_idle();
    expect_counter_delta(baseline, 0, 0, 0, 0, "requests with COUNT_EN 0");
    reg_write(CTRL, CTRL_RESET);
    model.count_enabled = 1;

    // ENABLE 0 with work in flight
    fill_hold = 1;
    request = read_at(make_line(28'h0700003, 6'd24), 0);
    while (!request.accepted)
        @(posedge clk);
    reg_write(CTRL, 32'h6);
    repeat (4) @(posedge clk);
    for (int n = 0; n < 4; n++)
        void'(read_at(line, n));
    invalidate(other, 8'hff);
    accepted_before = accepted_count;
    repeat (100) @(posedge clk);
    if (accepted_count != accepted_before)
        fail("request accepted with CTRL.ENABLE 0");
    if (acks_pending != 0)
        fail("invalidation not acknowledged with CTRL.ENABLE 0");
    fill_hold = 0;
    wait_answered(request);
    reg_write(CTRL, CTRL_RESET);
    wait_idle();
endtask

// RESETS
// Each pass starts a register transfer that crosses between the clocks and
// pulses the resets 0 to 7 clk cycles after its address phase starts.
localparam logic [5:0] RESET_PARITY_SET = 6'd63;

longint first_accept_delay_min = 64'h7fff_ffff;
longint accepted_in_cfg_resets;
longint first_accept_delay_max = -1;

task automatic pulse_resets(input bit core, input bit configuration);
    if (core && configuration) begin
        int gap        = $urandom_range(3);
        bit core_first = $urandom_range(1);
        fork
            begin
                if (!core_first)
                    repeat (gap) @(negedge clk);
                core_reset();
            end
            begin
                if (core_first)
                    repeat (gap) @(negedge clk);
                cfg_reset();
            end
        join
    end else if (core) begin
        core_reset();
    end else begin
        cfg_reset();
    end
endtask

task automatic parity_errors(input int count);
    for (int n = 0; n < count; n++)
        void'(read_at(make_line(28'h0800000 + 28'($urandom_range(1000)), RESET_PARITY_SET), $urandom_range(7)));
    wait_idle();
endtask

// rst_n held long enough to read the registers while the core is in reset
task automatic long_core_reset();
    logic [31:0] data;
    core_reset_assert();
    repeat (4) @(posedge clk);
    reg_read(READ_HIT, data);
    if (data !== 32'd0)
        fail($sformatf("READ_HIT reads %h while the core is in reset", data));
    reg_read(READ_MISS, data);
    if (data !== 32'd0)
        fail($sformatf("READ_MISS reads %h while the core is in reset", data));
    reg_read(PARITY, data);
    if (data !== 32'd0)
        fail($sformatf("PARITY reads %h while the core is in reset", data));
    core_reset_release();
    wait_sweep();
endtask

task automatic test_resets(input bit core, input bit configuration);
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] data;
    logic [1:0]  response;
    bit          lost;
    longint      op_start;
    longint      op_end;
    longint      reset_start;
    longint      accepted_mark;
    longint      accepted_in_reset;
    rac_request  probe;

    traffic_sets     = 6;
    traffic_set_base = 6'd8;
    miss_ready_pct   = 80;
    wb_ready_pct     = 80;
    fill_min         = 5;
    fill_max         = 40;

    if (core) begin
        traffic_on = 1;
        fork
            random_traffic();
        join_none
        repeat (300) @(posedge clk);
        traffic_on = 0;
        long_core_reset();
    end

    for (int op = 0; op < 2; op++) begin
        for (int offset = 0; offset < 8; offset++) begin
            // parity status and CTRL value
            if (!model.poisoned_sets[RESET_PARITY_SET])
                poison_set(RESET_PARITY_SET);
            parity_errors(2);
            reg_read(PARITY, status);
            reg_write(CTRL, 32'h5);

            traffic_on = 1;
            fork
                random_traffic();
            join_none
            repeat ($urandom_range(100, 300)) @(posedge clk);

            // crossing transfer and reset pulse
            lost = 0;
            op_end = -1;
            accepted_mark = accepted_count;
            fork
                begin
                    if (op == 0)
                        axi_write(PARITY, 32'h1, 4'hf, response, lost);
                    else
                        axi_read(READ_HIT, data, response, lost);
                    if (!lost)
                        op_end = cycle;
                end
                begin
                    @(posedge cfg_clk);
                    op_start = cycle;
                    repeat (offset) @(negedge clk);
                    reset_start = cycle;
                    pulse_resets(core, configuration);
                end
            join
            accepted_in_reset = accepted_count - accepted_mark;
            if (!lost && response !== AXI_OKAY)
                fail($sformatf("AXI transfer across a reset: response %b", response));

            // first access after the reset
            if (core) begin
                probe = read_at(traffic_line(), $urandom_range(7));
                bridge_queue.push_front(bridge_queue.pop_back());
                invalidate(traffic_line(), 8'hff);
                wait_answered(probe);
                if (!probe.dropped) begin
                    longint delay = probe.accept_cycle - core_end_cycle;
                    if (delay < first_accept_delay_min) first_accept_delay_min = delay;
                    if (delay > first_accept_delay_max) first_accept_delay_max = delay;
                end
            end
            if (configuration) begin
                reg_expect(CTRL, CTRL_RESET);
                accepted_in_cfg_resets += accepted_in_reset;
            end

            repeat (200) @(posedge clk);
            traffic_on = 0;
            wait_idle();

            // CTRL, PARITY and counters after the reset
            reg_expect(CTRL, configuration ? CTRL_RESET : 32'h5);
            reg_write(CTRL, CTRL_RESET);
            reg_read(PARITY, status_after);
            if (core) begin
                if (status_after !== 32'd0)
                    fail($sformatf("PARITY reads %h after rst_n", status_after));
            end else if (op == 0) begin
                if (status_after[23:16] !== status[23:16])
                    fail($sformatf("PARITY LAST fields %h before the reset, %h after", status, status_after));
                if (op_end >= 0 && op_end < reset_start && status_after[15:0] !== 16'd0)
                    fail($sformatf("PARITY reads %h after a clear that completed before cfg_rst_n", status_after));
                if (status_after[15:0] !== 16'd0 && status_after !== status)
                    fail($sformatf("PARITY reads %h after cfg_rst_n, %h before", status_after, status));
            end else if (status_after !== status) begin
                fail($sformatf("PARITY reads %h after cfg_rst_n alone with no clear, %h before", status_after, status));
            end
            check_counter_sums();

            // the clear handshake still works
            if (!model.poisoned_sets[RESET_PARITY_SET])
                poison_set(RESET_PARITY_SET);
            reg_read(PARITY, status);
            parity_errors(3);
            reg_read(PARITY, status_after);
            if (status_after[15:8] != status[15:8] + 3 || status_after[0] !== 1'b1)
                fail($sformatf("PARITY reads %h after three errors, %h before", status_after, status));
            reg_write(PARITY, 32'h1);
            repeat (4) @(posedge clk);
            reg_read(PARITY, status_after);
            if (status_after[15:0] !== 16'd0)
                fail($sformatf("PARITY reads %h after a clear", status_after));
        end
    end
    if (core)
        $display("resets: first request accepted %0d to %0d cycles after rst_n ended (sweep %0d cycles)",
                 first_accept_delay_min, first_accept_delay_max, SWEEP_CYCLES);
    if (configuration && !core) begin
        $display("resets: %0d requests accepted while cfg_rst_n alone was asserted", accepted_in_cfg_resets);
        if (accepted_in_cfg_resets == 0)
            fail("no request accepted while cfg_rst_n alone was asserted");
    end
endtask

// DIRECTED CASES
task automatic case_start(input string name);
    wait_idle();
    fill_hold = 0;
    miss_hold = 0;
    wb_hold   = 0;
    ack_hold  = 0;
    core_reset();
    wait_sweep();
    fill_min  = 20;
    fill_max  = 60;
    miss_mark = miss_words;
    $display("case %s at cycle %0d", name, cycle);
endtask

longint miss_mark;

function automatic longint case_misses();
    return miss_words - miss_mark;
endfunction

task automatic wait_cycles_until_miss(input longint count, input int limit = 500);
    int waited = 0;
    while (case_misses() < count && waited < limit) begin
        @(posedge clk);
        waited++;
    end
endtask

localparam int RESPONSE_ENTRIES  = 8;     // response queue of the specification
localparam int SKID_DRAIN_CYCLES = 100;

task automatic test_directed();
    rac_request  first;
    rac_request  second;
    rac_request  third;
    rac_request  requests[$];
    logic [33:0] line;
    logic [33:0] victim;
    longint      mark;
    longint      ack_mark;
    counters_t   baseline;
    logic [63:0] written;

    // R1 read then write, same word
    case_start("R1 read then write of one word");
    line = make_line(28'h0900001, 6'd1);
    fill_hold = 1;
    first  = read_at(line, 0);
    second = write_at(line, 0);
    third  = read_at(line, 0);
    repeat (100) @(posedge clk);
    if (case_misses() != 1)
        fail($sformatf("%0d miss words for one missing word read then written", case_misses()));
    if (second.answered)
        fail("full-word write answered before the older read of its word");
    fill_hold = 0;
    wait_idle();
    if (second.accept_cycle - first.accept_cycle != 1)
        $display("note: read and write accepted %0d cycles apart", second.accept_cycle - first.accept_cycle);

    // R1 read then write, other word
    case_start("R1 read then write of another word");
    line = make_line(28'h0900002, 6'd2);
    fill_hold = 1;
    first  = read_at(line, 0);
    second = write_at(line, 1);
    wait_answered(second);
    repeat (60) @(posedge clk);
    fill_hold = 0;
    wait_idle();
    third = read_at(line, 1);
    home_changes_enabled = 0;
    invalidate(line, 8'hff);
    wait_idle();
    home_changes_enabled = 1;
    if (model.home_value({line, 3'd1}) != second.wdata)
        fail("word written during the miss was not written back");

    // R1 read then read
    case_start("R1 read then read of one word");
    line = make_line(28'h0900003, 6'd3);
    fill_hold = 1;
    first  = read_at(line, 2);
    second = read_at(line, 2);
    repeat (100) @(posedge clk);
    if (case_misses() != 1)
        fail($sformatf("%0d miss words for one word read twice", case_misses()));
    fill_hold = 0;
    wait_idle();

    // R1 on every tracker entry
    // Each read allocates a new entry while the older ones stay pending, so
    // the write behind it meets a different entry written at E1 each time. A
    // write that missed the entry would take a second one, and the last read
    // would then find the tracker full.
    case_start("R1 read then write on every tracker entry");
    fill_hold = 1;
    for (int n = 0; n < 16; n++) begin
        line = make_line(28'h0900100 + 28'(n), 6'(n));
        void'(read_at(line, 0));
        requests.push_back(write_at(line, 1));
        wait_cycles_until_miss(n + 1);
    end
    repeat (50) @(posedge clk);
    if (case_misses() != 16 || tags_busy != 16)
        fail($sformatf("%0d miss words and %0d tags busy for reads of 16 lines, each followed by a write",
                       case_misses(), tags_busy));
    fill_hold = 0;
    wait_idle();
    foreach (requests[n])
        void'(read_at(line_of(requests[n].address), 1));
    wait_idle();
    requests.delete();

    // R3 tracker full
    case_start("R3 tracker full");
    line = make_line(28'h0900004, 6'd40);
    first = read_at(line, 0);
    wait_idle();
    miss_mark = miss_words;
    fill_hold = 1;
    for (int n = 0; n < 17; n++)
        requests.push_back(read_at(make_line(28'h0900005, 6'(n)), 0));
    wait_cycles_until_miss(16);
    repeat (100) @(posedge clk);
    if (case_misses() != 16 || tags_busy != 16)
        fail($sformatf("%0d miss words and %0d tags busy with 17 line misses and 16 entries", case_misses(),
                       tags_busy));
    second = read_at(line, 0);
    invalidate(make_line(28'h0900004, 6'd41), 8'hff);
    repeat (50) @(posedge clk);
    if (!second.answered)
        fail("read hit not answered while the tracker is full");
    if (acks_pending != 0)
        fail("invalidation not acknowledged while the tracker is full");
    fill_hold = 0;
    wait_idle();
    requests.delete();

    // R4 invalidation during a pending read
    case_start("R4 invalidation during a pending read");
    for (int n = 0; n < 4; n++)
        void'(read_at(make_line(28'h0900010 + 28'(n), 6'd30), 3));
    wait_idle();
    miss_mark = miss_words;
    line = make_line(28'h0900014, 6'd30);
    fill_hold = 1;
    ack_hold  = 1;
    first = read_at(line, 3);
    wait_cycles_until_miss(1);
    mark = home_changes;
    invalidate(line, 8'h08);
    while (engine.inv_expected.size() == 0)
        @(posedge clk);
    repeat (10) @(posedge clk);
    miss_hold = 1;
    fill_hold = 0;
    while (beats_pending != 0)
        @(posedge clk);
    repeat (20) @(posedge clk);
    ack_hold = 0;
    while (acks_pending != 0)
        @(posedge clk);
    repeat (10) @(posedge clk);
    miss_hold = 0;
    wait_idle();
    second = read_at(line, 3);
    wait_idle();
    if (home_changes == mark)
        $display("note: home value not changed in the R4 case");

    // R5 writeback buffer busy
    case_start("R5 writeback buffer busy");
    for (int n = 0; n < 4; n++)
        for (int w = 0; w < 2; w++)
            void'(write_at(make_line(28'h0900020 + 28'(n), 6'd31), w));
    for (int n = 0; n < 4; n++)
        void'(write_at(make_line(28'h0900030 + 28'(n), 6'd32), 0));
    wait_idle();
    wb_hold = 1;
    first = read_at(make_line(28'h0900024, 6'd31), 0);
    while (!pe_wb_valid)
        @(posedge clk);
    victim = pe_wb_line;
    ack_mark = acks;
    invalidate(victim, 8'hff);
    second = read_at(make_line(28'h0900025, 6'd31), 0);
    third  = read_at(make_line(28'h0900034, 6'd32), 0);
    repeat (200) @(posedge clk);
    if (acks != ack_mark)
        fail("invalidation of the line in the writeback buffer acknowledged before its writeback");
    if (pe_wb_line != victim)
        fail("writeback line changed while the buffer was held");
    wb_hold = 0;
    wait_idle();

    // R7 replay queue full
    case_start("R7 replay queue");
    line = make_line(28'h0900040, 6'd33);
    void'(read_at(make_line(28'h0900041, 6'd34), 0));
    wait_idle();
    fill_hold = 1;
    void'(read_at(line, 0));
    for (int n = 0; n < 6; n++)
        void'(read_at(line, 0));
    for (int n = 1; n < 4; n++)
        void'(read_at(line, n));
    void'(write_at(line, 0, 8'h0f));
    void'(read_at(line, 0));
    first = read_at(make_line(28'h0900041, 6'd34), 0);
    repeat (50) @(posedge clk);
    invalidate(make_line(28'h0900041, 6'd34), 8'h01);
    repeat (100) @(posedge clk);
    if (acks_pending != 0)
        fail("invalidation not acknowledged while reads wait for a fill");
    fill_hold = 0;
    wait_idle();

    // R9 many words of pending lines
    case_start("R9 many words of pending lines");
    fill_min = 100;
    fill_max = 150;
    for (int n = 0; n < 4; n++)
        for (int w = 0; w < 8; w++)
            void'(read_at(make_line(28'h0900050 + 28'(n), 6'(35 + n)), w));
    wait_idle();
    if (case_misses() != 32)
        fail($sformatf("%0d miss words for 32 missing words of 4 lines", case_misses()));

    // dirty word during a word miss
    case_start("dirty word during a word miss");
    line = make_line(28'h0900060, 6'd36);
    void'(read_at(line, 0));
    wait_idle();
    second = write_at(line, 0);
    wait_idle();
    written = second.wdata;
    miss_mark = miss_words;
    fill_hold = 1;
    first = read_at(line, 5);
    wait_cycles_until_miss(1);
    repeat (10) @(posedge clk);
    read_counters(baseline);
    third = read_at(line, 0);
    wait_answered(third);
    if (third.response_cycle - third.accept_cycle != 6)
        fail($sformatf("read of a valid word of a pending line answered in %0d cycles",
                       third.response_cycle - third.accept_cycle));
    expect_counter_delta(baseline, 1, 0, 0, 0, "read of a valid word of a pending line");
    fill_hold = 0;
    wait_idle();
    home_changes_enabled = 0;
    invalidate(line, 8'hff);
    wait_idle();
    home_changes_enabled = 1;
    if (model.home_value({line, 3'd0}) != written)
        fail("dirty word of a line that took a word miss was not written back");

    // partial then full-word write
    case_start("partial then full write of a missing word");
    line = make_line(28'h0900070, 6'd37);
    void'(read_at(line, 0));
    wait_idle();
    fill_hold = 1;
    first  = write_at(line, 3, 8'h01, 64'h0000_0000_0000_0011);
    second = write_at(line, 3, 8'hff, 64'h2222_2222_2222_2222);
    third  = read_at(line, 3);
    repeat (60) @(posedge clk);
    fill_hold = 0;
    wait_idle();
    if (third.rdata != 64'h2222_2222_2222_2222)
        fail($sformatf("read after the full-word write returned %h", third.rdata));
    first = read_at(line, 3);
    home_changes_enabled = 0;
    invalidate(line, 8'h08);
    wait_idle();
    home_changes_enabled = 1;
    if (model.home_value({line, 3'd3}) != 64'h2222_2222_2222_2222)
        fail($sformatf("word written back as %h", model.home_value({line, 3'd3})));

    // C1 miss request behind a writeback
    case_start("C1 miss request behind a writeback");
    line = make_line(28'h0900080, 6'd38);
    void'(read_at(line, 0));
    wait_idle();
    first = write_at(line, 1);
    wait_idle();
    wb_hold = 1;
    invalidate(line, 8'h02);
    while (!pe_wb_valid)
        @(posedge clk);
    second = read_at(line, 1);
    for (int n = 0; n < 100; n++) begin
        @(posedge clk);
        if (pe_miss_valid && pe_miss_line == line) begin
            fail("miss request offered while the line's writeback waits for pe_wb_ready");
            break;
        end
    end
    wb_hold = 0;
    wait_idle();

    // C2 primary read replay order
    case_start("C2 primary read replay order");
    line = make_line(28'h0900090, 6'd39);
    fill_hold = 1;
    first  = read_at(line, 0);
    second = write_at(line, 0);
    wait_cycles_until_miss(1);
    repeat (10) @(posedge clk);
    invalidate(line, 8'h01);
    while (acks_pending != 0)
        @(posedge clk);
    fill_hold = 0;
    wait_idle();
    if (first.rdata == second.wdata)
        fail("read returned the data of a younger write");
    third = read_at(line, 0);
    wait_idle();

    // C3 miss request before the acknowledgment
    case_start("C3 miss request before the acknowledgment");
    line = make_line(28'h09000a0, 6'd40);
    ack_hold = 1;
    invalidate(line, 8'h02);
    while (engine.inv_expected.size() == 0)
        @(posedge clk);
    first = read_at(line, 1);
    wait_answered(first);
    mark = home_changes;
    ack_hold = 0;
    wait_idle();
    if (home_changes != mark)
        fail("engine model changed a word that the cache requested after the invalidation");
    second = read_at(line, 1);
    wait_idle();

    // back-to-back hits on few words
    case_start("back-to-back hits on few words");
    line   = make_line(28'h09000b0, 6'd41);
    victim = make_line(28'h09000b1, 6'd41);
    for (int w = 0; w < 8; w++) begin
        void'(write_at(line, w));
        void'(write_at(victim, w));
    end
    wait_idle();
    for (int n = 0; n < 400; n++) begin
        logic [33:0] target = $urandom_range(1) ? line : victim;
        if ($urandom_range(1))
            void'(write_at(target, $urandom_range(3), $urandom_range(1) ? 8'hff : 8'($urandom_range(1, 254))));
        else
            void'(read_at(target, $urandom_range(3)));
    end
    wait_idle();
    invalidate(line, 8'hff);
    invalidate(victim, 8'h0f);
    wait_idle();

    // victims of a stream of new lines
    // Under a tree PLRU, four misses in a row on a full set with no hits in
    // between take four different ways, so the four newest lines are all held
    // and the four they replaced are all gone. Every set runs the case at once,
    // because the PLRU bits are kept per set.
    case_start("victims of four new lines in a full set");
    fill_min = 2;
    fill_max = 10;
    for (int n = 0; n < 8; n++) begin
        for (int set = 0; set < 64; set++)
            void'(read_at(make_line(28'h0900c00 + 28'(n), 6'(set)), 1));
        wait_idle();
    end
    read_counters(baseline);
    for (int n = 4; n < 8; n++)
        for (int set = 0; set < 64; set++)
            void'(read_at(make_line(28'h0900c00 + 28'(n), 6'(set)), 1));
    wait_idle();
    expect_counter_delta(baseline, 256, 0, 0, 0, "reads of the four newest lines of every set");
    read_counters(baseline);
    for (int n = 0; n < 4; n++) begin
        for (int set = 0; set < 64; set++)
            void'(read_at(make_line(28'h0900c00 + 28'(n), 6'(set)), 1));
        wait_idle();
    end
    expect_counter_delta(baseline, 0, 256, 0, 0, "reads of the four replaced lines of every set");

    // A tree PLRU never replaces either of the two lines used last, so after
    // reads of X, Y and then Z, both X and Y must still hit. Six lines share
    // the four ways of each set, so Z often misses.
    case_start("victims never among the two lines used last");
    fill_min = 2;
    fill_max = 10;
    for (int n = 0; n < 24; n++) begin
        int pick[64][3];
        for (int set = 0; set < 64; set++) begin
            pick[set][0] = $urandom_range(5);
            do pick[set][1] = $urandom_range(5); while (pick[set][1] == pick[set][0]);
            do pick[set][2] = $urandom_range(5); while (pick[set][2] == pick[set][0] || pick[set][2] == pick[set][1]);
        end
        for (int k = 0; k < 3; k++) begin
            for (int set = 0; set < 64; set++)
                void'(read_at(make_line(28'h0900d00 + 28'(pick[set][k]), 6'(set)), 1));
            wait_idle();
        end
        read_counters(baseline);
        for (int k = 0; k < 2; k++) begin
            for (int set = 0; set < 64; set++)
                void'(read_at(make_line(28'h0900d00 + 28'(pick[set][k]), 6'(set)), 1));
            wait_idle();
        end
        expect_counter_delta(baseline, 128, 0, 0, 0, "reads of the two lines used before a third in every set");
    end

    // read hits straight after dirty-bit writes
    // The three partial writes leave mask updates queued, and the reads that
    // follow with no gap need no queue entry, so none of them may wait.
    case_start("read hits behind queued mask updates");
    for (int n = 0; n < 3; n++)
        void'(read_at(make_line(28'h09000d0, 6'(43 + n)), 0));
    wait_idle();
    for (int n = 0; n < 3; n++)
        void'(write_at(make_line(28'h09000d0, 6'(43 + n)), 0, 8'h0f));
    for (int n = 0; n < 24; n++)
        requests.push_back(read_at(make_line(28'h09000d0, 6'(43 + n % 3)), 0));
    wait_idle();
    if (requests[23].accept_cycle - requests[0].accept_cycle != 23)
        fail($sformatf("24 back-to-back read hits accepted over %0d cycles",
                       requests[23].accept_cycle - requests[0].accept_cycle + 1));
    requests.delete();

    forward_cases();

    // request held in the skid while ENABLE falls
    // With pb_rsp_ready low from the start, eight read hits take every entry of
    // the response queue, and the ninth is accepted with no room for its
    // response, so it can only wait in the skid. It was accepted, so it must
    // still complete after ENABLE is written to 0.
    case_start("skid request completes with ENABLE 0");
    line   = make_line(28'h09000f0, 6'd47);
    victim = make_line(28'h09000f1, 6'd47);
    for (int w = 0; w < 8; w++) begin
        void'(write_at(line, w));
        void'(write_at(victim, w));
    end
    wait_idle();
    rsp_hold = 1;
    repeat (2) @(posedge clk);
    mark = accepted_count;
    for (int n = 0; n < RESPONSE_ENTRIES + 2; n++)
        requests.push_back(read_at(n % 2 ? victim : line, n / 2));
    repeat (50) @(posedge clk);
    if (accepted_count - mark != RESPONSE_ENTRIES + 1)
        fail($sformatf("%0d read hits accepted with pb_rsp_ready held low, expected %0d", accepted_count - mark,
                       RESPONSE_ENTRIES + 1));
    reg_write(CTRL, 32'h6);
    repeat (4) @(posedge clk);
    mark = accepted_count;
    rsp_hold = 0;
    repeat (SKID_DRAIN_CYCLES) @(posedge clk);
    foreach (requests[n])
        if (requests[n].accepted && !requests[n].answered)
            fail($sformatf("read %0d of %0d accepted at cycle %0d not answered %0d cycles after pb_rsp_ready returned with CTRL.ENABLE 0",
                           n + 1, requests.size(), requests[n].accept_cycle, SKID_DRAIN_CYCLES));
    if (accepted_count != mark)
        fail("request accepted with CTRL.ENABLE 0 after the skid drained");
    reg_write(CTRL, CTRL_RESET);
    wait_idle();
    requests.delete();

    frame_case();
    update_queue_case();
endtask

// DIRTY VICTIMS IN EVERY FRAME
// A full-word write that misses while an M update is queued reads T only, and
// takes its victim as clean unless the frame's dirty flag is set. Each such
// write goes right behind four full-word write hits in the other half of the
// sets, and only after the last write of its set was answered, so that it
// meets a new victim.
// An update enters the queue three edges after its request is accepted, so the
// write needs at least four hits back to back ahead of it. With three, the queue
// is still empty at its lookup, it reads M, and the flags decide nothing.
localparam logic [27:0] FRAME_TAG = 28'h0900e00;
localparam int          PRIMERS   = 4;

logic [27:0] frame_tag [64][4];     // lines held in each set, not in way order
logic [7:0]  frame_used[64][4];     // words valid or written
word_key_t   frame_words[$];        // every word written, for the final reads

function automatic rac_request frame_write(input int set, input int index, input int word,
                                           input logic [7:0] enables);
    logic [33:0] line = make_line(frame_tag[set][index], 6'(set));
    frame_used[set][index][word] = 1'b1;
    frame_words.push_back({line, 3'(word)});
    return write_at(line, word, enables);
endfunction

function automatic rac_request frame_read(input int set, input int index, input int word);
    frame_used[set][index][word] = 1'b1;
    return read_at(make_line(frame_tag[set][index], 6'(set)), word);
endfunction

// full-word writes to invalid words of held lines, each leaving an M update
function automatic void frame_primers(input int set);
    int placed = 0;
    for (int word = 0; word < 8 && placed < PRIMERS; word++)
        for (int index = 0; index < 4 && placed < PRIMERS; index++)
            if (!frame_used[set][index][word]) begin
                void'(frame_write(set, index, word, 8'hff));
                placed++;
            end
    if (placed < PRIMERS)
        fail($sformatf("no free word left for an M update in set %0d", set));
endfunction

// every word of the replaced lines must have reached home
function automatic void frame_check_home(input int set, input logic [27:0] tags[4], input string what);
    for (int index = 0; index < 4; index++)
        for (int word = 0; word < 8; word++) begin
            word_key_t key = {make_line(tags[index], 6'(set)), 3'(word)};
            if (model.home_value(key) != model.current_value(key))
                fail($sformatf("%s: set %0d line %h word %0d holds %h at home, last written %h", what, set,
                               key[36:3], word, model.home_value(key), model.current_value(key)));
        end
endfunction

task automatic frame_evict_by_full_writes(input logic [27:0] tag_base, input string what);
    logic [27:0] replaced[4];
    rac_request  request;

    for (int half = 0; half < 2; half++) begin
        for (int round = 0; round < 4; round++)
            for (int set = 32 * half; set < 32 * half + 32; set++) begin
                frame_primers(set ^ 32);
                request = write_at(make_line(tag_base + 28'(round), 6'(set)), (set + round) % 8);
                frame_words.push_back(request.key());
                wait_answered(request);
                repeat (4) @(posedge clk);
            end
        wait_idle();

        for (int set = 32 * half; set < 32 * half + 32; set++) begin
            replaced = frame_tag[set];
            frame_check_home(set, replaced, what);
            for (int round = 0; round < 4; round++) begin
                frame_tag[set][round]  = tag_base + 28'(round);
                frame_used[set][round] = 8'(1) << ((set + round) % 8);
            end
        end
    end
endtask

task automatic frame_case();
    logic [27:0] replaced[4];

    case_start("dirty victims in every frame");
    fill_min = 2;
    fill_max = 10;
    frame_words.delete();
    for (int set = 0; set < 64; set++)
        for (int index = 0; index < 4; index++) begin
            frame_tag[set][index]  = FRAME_TAG + 28'(index);
            frame_used[set][index] = '0;
        end

    // four dirty lines per set
    // The kinds are a partial write hit, a partial write miss, a full-word write
    // of an invalid word and a full-word write that allocates. The way each kind
    // lands in moves with the set.
    for (int set = 0; set < 64; set++)
        for (int index = 0; index < 4; index++)
            case ((set + index) % 4)
                0: void'(frame_read(set, index, 0));
                1: void'(frame_write(set, index, 1, 8'hf0));
                2: void'(frame_read(set, index, 2));
                3: void'(frame_write(set, index, 4, 8'hff));
            endcase
    wait_idle();
    for (int set = 0; set < 64; set++)
        for (int index = 0; index < 4; index++)
            case ((set + index) % 4)
                0: void'(frame_write(set, index, 0, 8'h0f));
                2: void'(frame_write(set, index, 3, 8'hff));
                default: ;
            endcase
    wait_idle();

    // evictions by full-word writes, twice over
    frame_evict_by_full_writes(FRAME_TAG + 28'd4, "full-word write victims of four kinds");
    frame_evict_by_full_writes(FRAME_TAG + 28'd8, "full-word write victims allocated by writes");

    // evictions by misses that fetch
    for (int round = 0; round < 4; round++) begin
        for (int set = 0; set < 64; set++) begin
            logic [33:0] line = make_line(FRAME_TAG + 28'd12 + 28'(round), 6'(set));
            if (set % 2 == 0) begin
                void'(read_at(line, round));
            end else begin
                void'(write_at(line, round, 8'h3c));
                frame_words.push_back({line, 3'(round)});
            end
        end
        wait_idle();
    end
    for (int set = 0; set < 64; set++) begin
        replaced = frame_tag[set];
        frame_check_home(set, replaced, "victims of fetching misses");
    end

    // every written word read back
    foreach (frame_words[n])
        void'(read_at(frame_words[n][36:3], frame_words[n][2:0]));
    wait_idle();
    $display("dirty victims in every frame: %0d words written and read back", frame_words.size());
endtask

// UPDATE QUEUE AT ITS SPACE LIMIT
// A partial write hit to a clean word and an invalidation of a valid word each
// leave one M update, which takes an entry unless its set is queued already.
// The queue drains into M only in a slot with no lookup or with a full-word
// write, so read hits between the updates keep every slot busy and leave room
// in the queue to the space check alone. With no misses and no engine traffic
// that check is the only reason for pb_req_ready to fall, so a low cycle in the
// first stream shows that the queue reached its limit.
localparam logic [27:0] UPDATE_TAG  = 28'h0900f00;
localparam int          UPDATE_SETS = 16;          // sets written, and as many invalidated

function automatic logic [33:0] update_line(input int set);
    return make_line(UPDATE_TAG, 6'(set));
endfunction

task automatic update_queue_case();
    rac_request  stream[$];
    counters_t   baseline;
    int          refused;
    int          waited;

    case_start("update queue at its space limit");
    fill_min = 2;
    fill_max = 10;

    // words 0 to 3 valid and clean
    for (int set = 0; set < 2 * UPDATE_SETS; set++)
        for (int word = 0; word < 4; word++)
            void'(read_at(update_line(set), word));
    wait_idle();

    // partial writes to new sets between read hits
    for (int set = 0; set < UPDATE_SETS; set++) begin
        stream.push_back(write_at(update_line(set), 0, 8'h0f));
        stream.push_back(read_at(update_line((set + 5) % UPDATE_SETS), 1));
    end
    refused = 0;
    waited  = 0;
    while (!stream[stream.size() - 1].accepted && waited < 1000) begin
        @(posedge clk);
        waited++;
        if (pb_req_valid && !pb_req_ready)
            refused++;
    end
    wait_idle();
    $display("update queue: pb_req_ready low on %0d cycles of a stream of %0d requests", refused, stream.size());
    if (refused == 0)
        fail($sformatf("update queue: %0d partial writes to new sets between read hits accepted with no cycle of pb_req_ready low, so the queue never reached its space limit",
                       UPDATE_SETS));

    // invalidations and partial writes to new sets together
    for (int set = UPDATE_SETS; set < 2 * UPDATE_SETS; set++)
        invalidate(update_line(set), 8'h04);
    for (int set = 0; set < UPDATE_SETS; set++) begin
        void'(write_at(update_line(set), 2, 8'hf0));
        void'(read_at(update_line(UPDATE_SETS + set), 3));
    end
    wait_idle();

    // written words hit, invalidated words miss
    read_counters(baseline);
    for (int set = 0; set < UPDATE_SETS; set++) begin
        void'(read_at(update_line(set), 0));
        void'(read_at(update_line(set), 2));
        void'(read_at(update_line(UPDATE_SETS + set), 2));
    end
    wait_idle();
    expect_counter_delta(baseline, 2 * UPDATE_SETS, UPDATE_SETS, 0, 0,
                         "update queue: reads of the written and the invalidated words");

    // dirty words written back, and only those
    // The model fails an acknowledgment that comes before the written-back
    // data and a writeback of a clean word.
    home_changes_enabled = 0;
    for (int set = 0; set < UPDATE_SETS; set++)
        invalidate(update_line(set), 8'hff);
    wait_idle();
    home_changes_enabled = 1;
    for (int set = 0; set < UPDATE_SETS; set++)
        for (int word = 0; word < 4; word++) begin
            word_key_t key = {update_line(set), 3'(word)};
            if (model.home_value(key) != model.current_value(key))
                fail($sformatf("update queue: line %h word %0d holds %h at home, last written %h", key[36:3], word,
                               model.home_value(key), model.current_value(key)));
        end

    // every word invalid after the invalidations
    read_counters(baseline);
    for (int set = 0; set < UPDATE_SETS; set++)
        for (int word = 0; word < 4; word++)
            void'(read_at(update_line(set), word));
    wait_idle();
    expect_counter_delta(baseline, 0, 4 * UPDATE_SETS, 0, 0, "update queue: reads after the invalidation of the written lines");
endtask

`include "rac_tb_forward.svh"
`include "rac_tb_progress.svh"
