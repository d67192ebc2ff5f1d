// PROGRESS CASES
// Each case makes one request, beat or invalidation wait on a meeting that it
// must leave within a bound, and ends a wait past the bound as a failure.
localparam logic [27:0] PROGRESS_TAG = 28'h0b00000;

localparam int REPLAY_ANSWER_BOUND = 100;   // acceptance to response behind a replayed request
localparam int FILL_BANK_WAIT      = 3;     // beat to answer, beyond the idle cache
localparam int FILL_READY_LOW      = 3;     // pe_fill_ready low beyond the one-beat-in-two rate
localparam int COMPLETION_HOST_WAIT = 8;    // a completion takes the idle slot after 7 cycles without a host
localparam int INVALIDATION_BOUND  = 64;    // invalidation transfer to writeback, ack and next invalidation
localparam int HIT_STREAM_LENGTH   = 300;

function automatic logic [33:0] progress_line(input int index, input int set);
    return make_line(PROGRESS_TAG + 28'(index), 6'(set));
endfunction

// to the negedge that follows edge c - 1, so that a request queued there is
// offered from edge c and transfers at edge c + 1
task automatic wait_before_edge(input longint edge_cycle);
    do
        @(negedge clk);
    while (cycle < edge_cycle - 1);
endtask

// a core reset drops a request that hangs, so the next case starts clean
task automatic drop_hang();
    core_reset();
    wait_sweep();
endtask

task automatic wait_accepted(input rac_request request, input int limit = 100);
    int waited = 0;
    while (!request.accepted && waited < limit) begin
        @(posedge clk);
        waited++;
    end
endtask

// PENDING BEAT WATCH
// Longest run of edges at which a beat is offered and pe_fill_ready is low,
// leaving out the edge right after a transfer, which the rate of one beat in
// two allows.
bit fill_ready_watch;
int fill_ready_run;
int fill_ready_worst;
bit fill_taken_last;

always @(posedge clk) begin
    if (fill_ready_watch && pe_fill_valid && !pe_fill_ready) begin
        if (!fill_taken_last)
            fill_ready_run++;
    end else begin
        fill_ready_run = 0;
    end
    if (fill_ready_run > fill_ready_worst)
        fill_ready_worst = fill_ready_run;
    fill_taken_last = pe_fill_valid && pe_fill_ready;
end

// REQUEST AT THE EDGE ITS ELDER LEAVES THE REPLAY QUEUE
// An older request of the word waits in the replay queue for a beat. A read
// of that word accepted a given number of edges after the beat meets the older
// request as it replays and leaves, and must still get exactly one response.
task automatic replay_exit(input bit behind_read, input int offset);
    logic [33:0] line = progress_line(behind_read ? 2 : 1, behind_read ? 50 : 49);
    word_key_t   key  = {line, 3'd3};
    rac_request  first;
    rac_request  older;
    rac_request  later;
    logic [63:0] expected;
    longint      mark;
    longint      beat;
    string       elder = "a partial write";

    if (behind_read)
        elder = "a read miss and a full-word write";
    case_start($sformatf("replay exit: read %0d edges after the beat, behind %s", offset, elder));
    fill_min = 2;
    fill_max = 2;
    mark = cycle;
    if (behind_read) begin
        first = read_at(line, 3);
        older = write_at(line, 3);
        expected = older.wdata;
    end else begin
        older = write_at(line, 3, 8'h3c);
        expected = merge_bytes(model.home_value(key), older.wdata, 8'h3c);
    end

    while (!(last_beat.exists(key) && last_beat[key] > mark) && cycle - mark < 200)
        @(negedge clk);
    if (!last_beat.exists(key) || last_beat[key] <= mark) begin
        fail($sformatf("replay exit: no beat of line %h word 3 within 200 cycles", line));
        drop_hang();
        return;
    end
    beat = last_beat[key];

    wait_before_edge(beat + offset);
    later = read_at(line, 3);
    wait_accepted(later);
    if (!later.accepted) begin
        fail($sformatf("replay exit: read of line %h word 3 not accepted within 100 cycles of the beat", line));
        drop_hang();
        return;
    end
    if (later.accept_cycle != beat + offset)
        $display("note: read accepted %0d edges after the beat, %0d intended", later.accept_cycle - beat, offset);

    while (!later.answered && cycle - later.accept_cycle < REPLAY_ANSWER_BOUND)
        @(posedge clk);
    if (!later.answered) begin
        fail($sformatf("replay exit: read of line %h word 3 accepted %0d edges after the beat, behind %s, not answered within %0d cycles",
                       line, later.accept_cycle - beat, elder, REPLAY_ANSWER_BOUND));
        drop_hang();
        return;
    end
    if (later.rdata != expected)
        fail($sformatf("replay exit: read of line %h word 3 returned %h, expected the merged word %h", line,
                       later.rdata, expected));
    wait_idle();
endtask

// FILL BEAT UNDER A STREAM OF HITS ON ITS BANK
// Word w of a line sits in bank w ^ set[2:0], so word s of a line in set s is
// in bank 0. Six such words hold the stream, and lines F and G of sets 6 and 7
// miss on bank 0. Their answers on an idle cache set the reference that the
// answers under the stream must keep within FILL_BANK_WAIT.
task automatic fill_under_hits();
    logic [33:0] held[6];
    logic [33:0] partial_line;
    logic [33:0] read_line;
    rac_request  write;
    rac_request  read;
    rac_request  stream[$];
    counters_t   baseline;
    longint      write_beat;
    longint      read_beat;
    longint      idle_ack;
    longint      idle_answer;
    longint      start;

    case_start("fill beats under a stream of hits on their bank");
    fill_min = 2;
    fill_max = 4;
    for (int n = 0; n < 6; n++) begin
        held[n] = progress_line(8, n);
        void'(write_at(held[n], n));
    end
    wait_idle();

    // idle reference
    partial_line = progress_line(9, 6);
    read_line    = progress_line(9, 7);
    fill_hold = 1;
    write = write_at(partial_line, 6, 8'h0f);
    read  = read_at(read_line, 7);
    wait_request(partial_line, 6, 0);
    wait_request(read_line, 7, 0);
    repeat (10) @(posedge clk);
    release_beat(partial_line, 6, write_beat);
    wait_answered(write, 200);
    release_beat(read_line, 7, read_beat);
    wait_answered(read, 200);
    fill_hold = 0;
    wait_idle();
    idle_ack    = write.response_cycle - write_beat;
    idle_answer = read.response_cycle - read_beat;
    $display("fill under hits: on an idle cache the partial write is answered %0d and the read %0d cycles after their beats",
             idle_ack, idle_answer);

    // the stream
    partial_line = progress_line(10, 6);
    read_line    = progress_line(10, 7);
    fill_hold = 1;
    write = write_at(partial_line, 6, 8'h0f);
    read  = read_at(read_line, 7);
    wait_request(partial_line, 6, 0);
    wait_request(read_line, 7, 0);
    repeat (10) @(posedge clk);
    read_counters(baseline);
    fill_ready_worst = 0;
    fill_ready_watch = 1;
    for (int n = 0; n < HIT_STREAM_LENGTH; n++)
        stream.push_back(read_at(held[n % 6], n % 6));
    wait_accepted(stream[0]);
    start = stream[0].accept_cycle;
    wait_before_edge(start + 29);
    fill_release[{partial_line, 3'd6}] = 1;
    wait_before_edge(start + 149);
    fill_release[{read_line, 3'd7}] = 1;
    wait_idle();
    fill_ready_watch = 0;
    fill_hold = 0;
    fill_release.delete();

    write_beat = last_beat[{partial_line, 3'd6}];
    read_beat  = last_beat[{read_line, 3'd7}];
    $display("fill under hits: %0d reads accepted over %0d cycles, beats taken %0d and %0d cycles after the first",
             HIT_STREAM_LENGTH, stream[HIT_STREAM_LENGTH - 1].accept_cycle - start + 1, write_beat - start,
             read_beat - start);
    if (write.response_cycle - write_beat > idle_ack + FILL_BANK_WAIT)
        fail($sformatf("fill under hits: partial write of line %h word 6 answered %0d cycles after its beat, bound %0d (%0d idle and %0d)",
                       partial_line, write.response_cycle - write_beat, idle_ack + FILL_BANK_WAIT, idle_ack,
                       FILL_BANK_WAIT));
    // Under the stream the read's completion has no tag write to host it, so it also waits for the idle slot.
    if (read.response_cycle - read_beat > idle_answer + FILL_BANK_WAIT + COMPLETION_HOST_WAIT)
        fail($sformatf("fill under hits: read miss of line %h word 7 answered %0d cycles after its beat, bound %0d (%0d idle, %0d and %0d)",
                       read_line, read.response_cycle - read_beat, idle_answer + FILL_BANK_WAIT + COMPLETION_HOST_WAIT,
                       idle_answer, FILL_BANK_WAIT, COMPLETION_HOST_WAIT));
    if (fill_ready_worst > FILL_READY_LOW)
        fail($sformatf("fill under hits: pe_fill_ready low for %0d cycles with a beat offered, beyond the one-in-two rate, bound %0d",
                       fill_ready_worst, FILL_READY_LOW));
    expect_counter_delta(baseline, HIT_STREAM_LENGTH, 0, 0, 0, "fill under hits: the stream");
endtask

// DIRTY INVALIDATION BESIDE A HELD MISS REQUEST
// Word 0 is valid and word 5 dirty. A read of word 2 misses, and the engine
// holds pe_miss_ready low while it invalidates word 5 of the line and offers a
// second invalidation, as an engine with one transaction per line may.
task automatic invalidation_beside_miss();
    logic [33:0] line  = progress_line(11, 20);
    logic [33:0] other = progress_line(12, 21);
    rac_request  written;
    rac_request  missing;
    longint      start;
    longint      written_back = -1;
    longint      acknowledged = -1;
    longint      next_taken   = -1;
    longint      ack_mark;
    bit          miss_offered;

    case_start("dirty invalidation beside a held miss request of its line");
    fill_min = 2;
    fill_max = 4;
    void'(read_at(line, 0));
    wait_idle();
    written = write_at(line, 5);
    wait_idle();

    miss_hold = 1;
    ack_mark  = acks;
    wait_before_edge(cycle + 2);
    missing = read_at(line, 2);
    wait_accepted(missing);
    wait_before_edge(missing.accept_cycle + 6);
    invalidate(line, 8'h20);
    invalidate(other, 8'h01);
    while (engine.inv_expected.size() == 0 && cycle - missing.accept_cycle < 100)
        @(posedge clk);
    start = cycle;
    miss_offered = pe_miss_valid && pe_miss_line == line;
    if (!miss_offered)
        $display("note: no miss request of line %h offered when its invalidation transferred", line);

    while (cycle - start < INVALIDATION_BOUND) begin
        @(posedge clk);
        if (written_back < 0 && model.home_value({line, 3'd5}) == written.wdata)
            written_back = cycle;
        if (acknowledged < 0 && acks > ack_mark)
            acknowledged = cycle;
        if (next_taken < 0 && inv_queue.size() == 0 && !engine.inv_busy)
            next_taken = cycle;
    end
    if (written_back < 0)
        fail($sformatf("invalidation beside a held miss: dirty word 5 of line %h not written back within %0d cycles",
                       line, INVALIDATION_BOUND));
    if (acknowledged < 0)
        fail($sformatf("invalidation beside a held miss: invalidation of line %h not acknowledged within %0d cycles",
                       line, INVALIDATION_BOUND));
    if (next_taken < 0)
        fail($sformatf("invalidation beside a held miss: invalidation of line %h not taken within %0d cycles",
                       other, INVALIDATION_BOUND));
    if (written_back >= 0 && acknowledged >= 0 && next_taken >= 0)
        $display("invalidation beside a held miss: written back %0d, acknowledged %0d, next taken %0d cycles after",
                 written_back - start, acknowledged - start, next_taken - start);
    if (miss_offered && !(pe_miss_valid && pe_miss_line == line))
        fail("invalidation beside a held miss: miss request withdrawn while pe_miss_ready was low");

    miss_hold = 0;
    wait_idle();
endtask

task automatic test_progress();
    string only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "" || only == "replay") begin
        replay_exit(0, 4);
        replay_exit(0, 5);
        replay_exit(1, 4);
    end
    if (only == "" || only == "fill")
        fill_under_hits();
    if (only == "" || only == "invalidation")
        invalidation_beside_miss();
endtask
