// FILL FORWARDING CASES
localparam logic [27:0] FORWARD_TAG = 28'h0a00000;

function automatic logic [33:0] forward_line(input int index, input int set);
    return make_line(FORWARD_TAG + 28'(index), 6'(set));
endfunction

task automatic forward_start(input string name);
    rsp_hold = 0;
    case_start(name);
    fill_release.delete();
    fill_wait_check = 1;
endtask

task automatic wait_request(input logic [33:0] line, input int word, input longint since, input int limit = 500);
    word_key_t key = {line, 3'(word)};
    int        waited = 0;
    while (!(engine.last_request.exists(key) && engine.last_request[key] > since)) begin
        @(posedge clk);
        if (++waited == limit) begin
            fail($sformatf("no miss request for line %h word %0d in %0d cycles", line, word, limit));
            return;
        end
    end
endtask

// wait for a beat let go by fill_release
task automatic wait_beat(input word_key_t key, input longint since, output longint beat_cycle);
    int waited = 0;
    beat_cycle = -1;
    while (!(last_beat.exists(key) && last_beat[key] > since)) begin
        @(posedge clk);
        if (++waited == 500) begin
            fail($sformatf("beat of line %h word %0d not taken in 500 cycles", key[36:3], key[2:0]));
            fill_release.delete(key);
            return;
        end
    end
    fill_release.delete(key);
    beat_cycle = last_beat[key];
endtask

// one held beat goes, the others stay
task automatic release_beat(input logic [33:0] line, input int word, output longint beat_cycle);
    word_key_t key  = {line, 3'(word)};
    longint    mark = cycle;
    fill_release[key] = 1;
    wait_beat(key, mark, beat_cycle);
endtask

task automatic wait_acks(input int limit = 500);
    int waited = 0;
    while (acks_pending != 0 || inv_queue.size() != 0) begin
        @(posedge clk);
        if (++waited == limit) begin
            fail($sformatf("invalidation not acknowledged in %0d cycles", limit));
            return;
        end
    end
endtask

// full-word writes make every word valid with no fill
task automatic write_whole_line(input logic [33:0] line);
    for (int w = 0; w < 8; w++)
        void'(write_at(line, w));
    wait_idle();
endtask

// read hits whose responses wait in the queue while pb_rsp_ready is low
function automatic void queue_hits(input logic [33:0] line, input int count);
    for (int n = 0; n < count; n++)
        void'(read_at(line, n % 8));
endfunction

function automatic bit all_answered(input rac_request requests[$]);
    foreach (requests[n])
        if (!requests[n].answered)
            return 0;
    return 1;
endfunction

// ATTACH AND FORWARD
// Both revisions must pass every case. The base revision answers these reads
// at completion or by replay, so times and counts that only the final revision
// bounds are printed as figures and judged by its goals.
task automatic forward_attach();
    logic [33:0] line = forward_line(1, 1);
    rac_request  reads[$];
    counters_t   baseline;
    longint      beat;
    longint      first;
    longint      last;

    forward_start("forward: four reads of one requested word");
    read_counters(baseline);
    fill_hold = 1;
    for (int n = 0; n < 4; n++)
        reads.push_back(read_at(line, 2));
    wait_request(line, 2, 0);
    repeat (20) @(posedge clk);
    release_beat(line, 2, beat);
    fill_hold = 0;
    wait_idle();
    if (case_misses() != 1)
        fail($sformatf("%0d miss words for four reads of one word", case_misses()));
    expect_counter_delta(baseline, 0, 4, 0, 0, "four reads of one word of a pending line");

    first = reads[0].response_cycle;
    last  = reads[0].response_cycle;
    foreach (reads[n]) begin
        if (reads[n].response_cycle < first) first = reads[n].response_cycle;
        if (reads[n].response_cycle > last)  last  = reads[n].response_cycle;
    end
    $display("forward: four reads of one word answered %0d to %0d cycles after its beat", first - beat, last - beat);
    $display("FIGURE attach_first_read_cycles %0d", first - beat);
    $display("FIGURE attach_fourth_read_cycles %0d", last - beat);
endtask

// READ OF AN UNREQUESTED WORD
task automatic forward_added_word();
    logic [33:0] line = forward_line(2, 2);
    longint      beat;

    forward_start("forward: a read of an unrequested word adds it");
    fill_hold = 1;
    void'(read_at(line, 0));
    wait_request(line, 0, 0);
    void'(read_at(line, 3));
    void'(read_at(line, 3));
    wait_request(line, 3, 0);
    repeat (20) @(posedge clk);
    if (case_misses() != 2)
        fail($sformatf("%0d miss words for reads of two words of one line", case_misses()));
    if (engine.last_request_tag[{line, 3'd0}] != engine.last_request_tag[{line, 3'd3}])
        fail($sformatf("added word asked under tag %0d, the line's tag is %0d", engine.last_request_tag[{line, 3'd3}],
                       engine.last_request_tag[{line, 3'd0}]));
    release_beat(line, 3, beat);
    repeat (10) @(posedge clk);
    release_beat(line, 0, beat);
    fill_hold = 0;
    wait_idle();
endtask

// UNREQUESTED WORD WHILE THE LINE'S WRITEBACK LEAVES
task automatic forward_behind_writeback();
    logic [33:0] line = forward_line(3, 3);
    rac_request  waiting;
    longint      mark;

    forward_start("forward: an unrequested word while the line's writeback leaves");
    void'(read_at(line, 0));
    wait_idle();
    void'(write_at(line, 1));
    wait_idle();
    miss_mark = miss_words;
    fill_hold = 1;
    void'(read_at(line, 5));
    wait_request(line, 5, 0);
    wb_hold = 1;
    invalidate(line, 8'h02);
    while (!pe_wb_valid)
        @(posedge clk);
    mark    = miss_words;
    waiting = read_at(line, 6);
    repeat (100) @(posedge clk);
    if (waiting.answered)
        fail("read of an unrequested word answered while its line's writeback waits");
    if (miss_words != mark)
        fail("miss request sent while the line's writeback waits");
    wb_hold   = 0;
    fill_hold = 0;
    wait_idle();
    if (case_misses() != 2)
        fail($sformatf("%0d miss words for two words of a line behind its writeback", case_misses()));
endtask

// FIFTH READ
task automatic forward_fifth_read();
    logic [33:0] line  = forward_line(4, 4);
    int          order[5] = '{4, 0, 2, 1, 3};
    rac_request  fifth;
    rac_request  behind;
    longint      beat;

    forward_start("forward: fifth read of a line and a write behind it");
    fill_hold = 1;
    for (int w = 0; w < 4; w++)
        void'(read_at(line, w));
    fifth  = read_at(line, 4);
    behind = write_at(line, 4);
    void'(read_at(line, 4));
    wait_request(line, 4, 0);
    repeat (30) @(posedge clk);
    if (behind.answered)
        fail("write answered before the older fifth read of its word");
    if (case_misses() != 5)
        fail($sformatf("%0d miss words for reads of five words of one line", case_misses()));
    foreach (order[n]) begin
        release_beat(line, order[n], beat);
        repeat (6) @(posedge clk);
    end
    fill_hold = 0;
    wait_idle();
    if (fifth.response_cycle <= beat)
        fail($sformatf("fifth read of a line answered at cycle %0d, before the line's last beat at cycle %0d",
                       fifth.response_cycle, beat));
endtask

// WRITE BETWEEN ATTACH AND BEAT
task automatic forward_write_between();
    logic [33:0] line;
    rac_request  behind;
    longint      beat;

    for (int kind = 0; kind < 2; kind++) begin
        forward_start(kind == 0 ? "forward: full-word write between attach and beat"
                                : "forward: partial write between attach and beat");
        line = forward_line(5 + kind, 5 + kind);
        fill_hold = 1;
        void'(read_at(line, 2));
        void'(read_at(line, 2));
        behind = write_at(line, 2, kind == 0 ? 8'hff : 8'h0f);
        void'(read_at(line, 2));
        wait_request(line, 2, 0);
        repeat (30) @(posedge clk);
        if (behind.answered)
            fail("write answered before the beat that older reads of its word wait for");
        release_beat(line, 2, beat);
        fill_hold = 0;
        wait_idle();
        void'(read_at(line, 2));
        wait_idle();
    end
endtask

// BEATS IN ANY WORD ORDER
// The base revision requests only the words whose reads fit in its replay
// queue while fills are held, so only requested words are let go here.
function automatic bit beat_owed(input logic [33:0] line, input int word);
    word_key_t key = {line, 3'(word)};
    return engine.last_request.exists(key) && !(last_beat.exists(key) && last_beat[key] > engine.last_request[key]);
endfunction

task automatic forward_beat_order();
    logic [33:0] line  = forward_line(7, 7);
    logic [33:0] mixed = forward_line(27, 27);
    int          order[$] = '{3, 1, 2, 0};
    int          released;
    longint      beat;

    forward_start("forward: beats of a line in reverse word order");
    fill_hold = 1;
    for (int w = 0; w < 8; w++)
        void'(read_at(line, w));
    repeat (60) @(posedge clk);
    released = 0;
    for (int w = 7; w >= 0; w--)
        if (beat_owed(line, w)) begin
            release_beat(line, w, beat);
            released++;
            repeat (8) @(posedge clk);
        end
    fill_hold = 0;
    wait_idle();
    $display("forward: %0d of 8 words requested while fills were held, their beats sent in reverse order", released);

    forward_start("forward: beats of two lines in random word order");
    fill_hold = 1;
    for (int w = 0; w < 4; w++) begin
        void'(read_at(line, w));
        void'(read_at(mixed, order[w]));
    end
    repeat (60) @(posedge clk);
    order.shuffle();
    for (int n = 0; n < 4; n++) begin
        if (beat_owed(mixed, order[n]))
            release_beat(mixed, order[n], beat);
        if (beat_owed(line, 3 - n))
            release_beat(line, 3 - n, beat);
    end
    fill_hold = 0;
    wait_idle();
endtask

// F1: LOST WORD ASKED AGAIN AFTER ITS OWN BEAT
task automatic forward_lost_word();
    logic [33:0] line = forward_line(8, 8);
    rac_request  later;
    longint      beat;
    longint      mark;

    forward_start("forward: lost word asked again after its own beat (F1)");
    fill_hold = 1;
    void'(read_at(line, 0));
    void'(read_at(line, 1));
    wait_request(line, 1, 0);
    repeat (10) @(posedge clk);
    invalidate(line, 8'h01);
    wait_acks();
    release_beat(line, 1, beat);
    repeat (40) @(posedge clk);
    if (case_misses() != 2)
        fail("word asked again while its first beat is still owed");
    release_beat(line, 0, beat);

    // word 0 has arrived and is not valid, so this read waits for the new beat
    mark  = cycle;
    later = read_at(line, 0);
    wait_request(line, 0, mark);
    repeat (20) @(posedge clk);
    if (later.answered)
        fail("read of a dropped word answered before the word's new beat");
    fill_hold = 0;
    wait_idle();
    if (case_misses() != 3)
        fail($sformatf("%0d miss words, expected the invalidated word asked once more", case_misses()));
    reg_expect(PROTO_ERR, 32'd0);
endtask

// FULL-WORD WRITE TO THE WORD OF A LOST SLOT
task automatic forward_lost_slot_write();
    logic [33:0] line = forward_line(9, 9);
    rac_request  first;
    rac_request  behind;
    longint      beat;
    longint      mark;

    forward_start("forward: full-word write to the word of a lost slot");
    fill_hold = 1;
    first = read_at(line, 0);
    void'(read_at(line, 1));
    wait_request(line, 1, 0);
    repeat (10) @(posedge clk);
    invalidate(line, 8'h01);
    wait_acks();
    release_beat(line, 0, beat);
    mark   = cycle;
    behind = write_at(line, 0);
    void'(read_at(line, 0));
    repeat (40) @(posedge clk);
    if (behind.answered)
        fail("full-word write to the word of a lost slot answered before the older read");
    release_beat(line, 1, beat);
    wait_request(line, 0, mark);
    release_beat(line, 0, beat);
    fill_hold = 0;
    wait_idle();
    if (first.rdata == behind.wdata)
        fail("read of a lost slot returned the data of a younger write");
endtask

// INVALIDATION BETWEEN TWO BEATS
task automatic forward_inv_between();
    logic [33:0] line = forward_line(10, 10);
    longint      beat;

    forward_start("forward: invalidation between two beats of a line");
    fill_hold = 1;
    void'(read_at(line, 0));
    void'(read_at(line, 0));
    void'(read_at(line, 1));
    void'(read_at(line, 1));
    wait_request(line, 1, 0);
    repeat (10) @(posedge clk);
    release_beat(line, 0, beat);
    repeat (10) @(posedge clk);
    invalidate(line, 8'h03);
    wait_acks();
    release_beat(line, 1, beat);
    fill_hold = 0;
    wait_idle();
    $display("forward: %0d miss words for two words with an invalidation between their beats", case_misses());
    void'(read_at(line, 0));
    void'(read_at(line, 1));
    wait_idle();
endtask

// RESPONSE QUEUE FULL AT THE BEAT
// Hits held in the response queue leave the forward register fewer free
// entries than slots, so the remaining slots wait for bank answers (F3). The
// invalidation then clears a written word whose slots may still wait.
task automatic forward_queue_full();
    logic [33:0] line = forward_line(11, 11);
    logic [33:0] hits = forward_line(12, 12);
    longint      beat;

    for (int held = 4; held <= 8; held++) begin
        forward_start($sformatf("forward: %0d responses held in the queue at the beats", held));
        write_whole_line(hits);
        miss_mark = miss_words;
        fill_hold = 1;
        void'(read_at(line, 0));
        void'(read_at(line, 0));
        void'(read_at(line, 1));
        void'(read_at(line, 1));
        wait_request(line, 1, 0);
        repeat (10) @(posedge clk);
        rsp_hold = 1;
        queue_hits(hits, held);
        repeat (40) @(posedge clk);
        release_beat(line, 0, beat);
        release_beat(line, 1, beat);
        invalidate(line, 8'h01);
        repeat (100) @(posedge clk);
        if (acks_pending != 0)
            fail("invalidation not acknowledged while pb_rsp_ready is low");
        rsp_hold  = 0;
        fill_hold = 0;
        wait_idle();
        if (held == 8)
            $display("FIGURE written_word_asked_again %0d", case_misses() - 2);
    end
endtask

// PB_RSP_READY LOW ACROSS SEVERAL BEATS
task automatic forward_response_hold();
    logic [33:0] present = forward_line(13, 13);

    forward_start("forward: pb_rsp_ready low for 200 cycles across beats");
    write_whole_line(present);
    fill_min = 5;
    fill_max = 60;
    for (int n = 0; n < 3; n++) begin
        void'(read_at(forward_line(40 + n, 40 + n), 0));
        void'(read_at(forward_line(40 + n, 40 + n), 0));
        void'(read_at(forward_line(40 + n, 40 + n), 1));
        void'(read_at(forward_line(40 + n, 40 + n), 1));
    end
    rsp_hold = 1;
    invalidate(present, 8'hff);
    repeat (200) @(posedge clk);
    if (acks_pending != 0)
        fail("invalidation not acknowledged while pb_rsp_ready is low");
    if (beats_pending != 0)
        fail($sformatf("%0d fill beats still pending after 200 cycles with pb_rsp_ready low", beats_pending));
    rsp_hold = 0;
    wait_idle();
endtask

// PROTOCOL-ERROR BEATS
task automatic forward_bad_beats();
    logic [33:0] line = forward_line(14, 14);
    logic [33:0] hits = forward_line(15, 15);
    rac_request  local_write;
    logic [4:0]  tag;
    longint      beat;

    forward_start("forward: protocol-error beats beside attached reads");
    write_whole_line(hits);
    fill_hold = 1;
    void'(read_at(line, 3));
    wait_request(line, 3, 0);
    local_write = write_at(line, 4);
    wait_answered(local_write);
    tag = engine.last_request_tag[{line, 3'd3}];
    rsp_hold = 1;
    queue_hits(hits, 8);
    repeat (40) @(posedge clk);
    release_beat(line, 3, beat);

    // a repeated word with a slot left for the bank, a locally written word,
    // an unrequested word and a free tag
    raw_beats.push_back(raw_beat_t'{tag: tag, word: 3'd3, data: 64'hdead_0000_0000_0011, counted: 0});
    raw_beats.push_back(raw_beat_t'{tag: tag, word: 3'd4, data: 64'hdead_0000_0000_0012, counted: 0});
    raw_beats.push_back(raw_beat_t'{tag: tag, word: 3'd6, data: 64'hdead_0000_0000_0013, counted: 0});
    raw_beats.push_back(raw_beat_t'{tag: tag ^ 5'd1, word: 3'd3, data: 64'hdead_0000_0000_0014, counted: 0});
    while (raw_beats.size() != 0 || pe_fill_valid)
        @(posedge clk);
    repeat (20) @(posedge clk);
    rsp_hold  = 0;
    fill_hold = 0;
    wait_idle();
    reg_expect(PROTO_ERR, 32'd4);
    void'(read_at(line, 3));
    void'(read_at(line, 4));
    void'(read_at(line, 6));
    wait_idle();
endtask

// EVERY ID ATTACHED
task automatic forward_every_id();
    rac_request extra;
    longint     mark;

    forward_start("forward: every ID on reads of 16 pending lines");
    fill_hold = 1;
    mark = accepted_count;
    for (int round = 0; round < 4; round++)
        for (int n = 0; n < 16; n++)
            void'(read_at(forward_line(32 + n, n), round / 2));
    repeat (300) @(posedge clk);
    $display("FIGURE attached_reads_accepted %0d", accepted_count - mark);
    if (tags_busy != 16)
        fail($sformatf("%0d tags busy with reads of 16 lines", tags_busy));
    fill_hold = 0;
    wait_idle();

    forward_start("forward: a 17th line while 16 lines hold reads");
    fill_hold = 1;
    for (int round = 0; round < 4; round++)
        for (int n = 0; n < 16; n++)
            if (round < 3 || n < 15)
                void'(read_at(forward_line(32 + n, n), round / 2));
    extra = read_at(forward_line(48, 16), 0);
    repeat (300) @(posedge clk);
    if (engine.last_request.exists({line_of(extra.address), 3'd0}))
        fail("miss request for a 17th line while 16 lines are pending");
    if (extra.answered)
        fail("read of a 17th line answered while 16 lines are pending");
    fill_hold = 0;
    wait_idle();
endtask

// RST_N WITH READS ATTACHED
task automatic forward_core_reset();
    logic [33:0] line = forward_line(17, 17);
    rac_request  probe;
    longint      beat;
    longint      delay_min = 64'h7fff_ffff;
    longint      delay_max = -1;

    for (int offset = 0; offset < 8; offset++) begin
        forward_start($sformatf("forward: rst_n %0d cycles after a beat with four reads attached", offset));
        fill_hold = 1;
        repeat (4) void'(read_at(line, 0));
        wait_request(line, 0, 0);
        repeat (10) @(posedge clk);
        release_beat(line, 0, beat);
        fill_hold = 0;
        repeat (offset) @(posedge clk);
        core_reset();
        probe = read_at(forward_line(18, 18), 1);
        wait_answered(probe);
        if (probe.accept_cycle - core_end_cycle < delay_min) delay_min = probe.accept_cycle - core_end_cycle;
        if (probe.accept_cycle - core_end_cycle > delay_max) delay_max = probe.accept_cycle - core_end_cycle;
        wait_idle();
    end
    $display("forward: first read after rst_n accepted %0d to %0d cycles after the reset ended", delay_min, delay_max);
endtask

// CTRL.ENABLE 0 WITH READS ATTACHED
task automatic forward_disabled();
    logic [33:0] line = forward_line(19, 19);
    logic [33:0] hits = forward_line(20, 20);
    rac_request  reads[$];
    rac_request  extra;
    longint      beat;

    forward_start("forward: CTRL.ENABLE 0 with reads attached");
    write_whole_line(hits);
    fill_hold = 1;
    for (int n = 0; n < 4; n++)
        reads.push_back(read_at(line, n / 2));
    wait_request(line, 1, 0);
    repeat (10) @(posedge clk);
    rsp_hold = 1;
    queue_hits(hits, 8);
    repeat (40) @(posedge clk);
    reg_write(CTRL, 32'h6);
    repeat (4) @(posedge clk);
    extra = read_at(hits, 0);
    release_beat(line, 0, beat);
    release_beat(line, 1, beat);
    repeat (20) @(posedge clk);
    rsp_hold = 0;
    repeat (200) @(posedge clk);
    if (!all_answered(reads))
        fail("read attached before CTRL.ENABLE fell not answered within 200 cycles");
    if (extra.accepted)
        fail("request accepted with CTRL.ENABLE 0");
    reg_write(CTRL, CTRL_RESET);
    fill_hold = 0;
    wait_idle();
endtask

// CFG_RST_N ALONE WITH READS ATTACHED
task automatic forward_cfg_reset();
    logic [33:0] line = forward_line(28, 28);
    rac_request  reads[$];
    longint      beat;

    forward_start("forward: cfg_rst_n alone with reads attached");
    reg_write(CTRL, 32'h3);
    model.count_enabled = 0;
    fill_hold = 1;
    for (int n = 0; n < 4; n++)
        reads.push_back(read_at(line, n / 2));
    wait_request(line, 1, 0);
    repeat (10) @(posedge clk);
    cfg_reset();
    repeat (4) @(posedge clk);
    reg_expect(CTRL, CTRL_RESET);
    release_beat(line, 1, beat);
    release_beat(line, 0, beat);
    fill_hold = 0;
    wait_idle();
    if (!all_answered(reads))
        fail("read attached before cfg_rst_n not answered");
endtask

// F2: TWO READS OF ONE WORD AROUND ITS BEAT
// R1 is accepted from three cycles after to four cycles before the beat of
// word 2 transfers, so that some pass attaches it at the grant edge. R2 follows
// as a hit, and an invalidation of word 2 comes while word 5 still holds the
// entry. The engine gives word 2 a new home value at the acknowledgment, so
// an R1 answered from a new beat would return a newer value than R2.
task automatic forward_read_pair();
    logic [33:0] line = forward_line(21, 21);
    word_key_t   key  = {line, 3'd2};
    rac_request  older;
    rac_request  younger;
    longint      beat;
    longint      last;
    longint      mark;
    longint      changes = home_changes;
    string       offsets = "";

    for (int offset = -3; offset <= 4; offset++) begin
        forward_start($sformatf("forward: two reads of one word in acceptance order (F2), offset %0d", offset));
        fill_hold = 1;
        void'(read_at(line, 5));
        wait_request(line, 5, 0);
        void'(read_at(line, 2));
        wait_request(line, 2, 0);
        repeat (10) @(posedge clk);
        mark = cycle;
        if (offset >= 0) begin
            older = read_at(line, 2);
            repeat (offset) @(posedge clk);
            fill_release[key] = 1;
        end else begin
            fill_release[key] = 1;
            repeat (-offset) @(posedge clk);
            older = read_at(line, 2);
        end
        wait_beat(key, mark, beat);
        repeat (10) @(posedge clk);
        younger = read_at(line, 2);
        while (!younger.accepted)
            @(posedge clk);
        repeat (10) @(posedge clk);
        invalidate(line, 8'h04);
        wait_acks();
        release_beat(line, 5, last);
        fill_hold = 0;
        wait_idle();
        if (older.answered && younger.answered && older.version > younger.version)
            fail($sformatf("read accepted at cycle %0d returned version %0d, the younger read version %0d",
                           older.accept_cycle, older.version, younger.version));
        offsets = {offsets, $sformatf(" %0d", beat - older.accept_cycle)};
    end
    $display("forward: F2 reads accepted before the beat by%s cycles, %0d home changes", offsets,
             home_changes - changes);
endtask

// F4: FORWARDED BEATS BACK TO BACK
task automatic forward_back_to_back();
    logic [33:0] line  = forward_line(22, 22);
    logic [33:0] other = forward_line(23, 23);
    longint      beat;
    longint      second;

    for (int gap = 0; gap < 3; gap++) begin
        forward_start($sformatf("forward: beats of two lines back to back (F4), gap %0d", gap));
        fill_hold = 1;
        repeat (4) void'(read_at(line, 0));
        void'(read_at(other, 1));
        wait_request(line, 0, 0);
        wait_request(other, 1, 0);
        repeat (10) @(posedge clk);
        release_beat(line, 0, beat);
        repeat (gap) @(posedge clk);
        release_beat(other, 1, second);
        fill_hold = 0;
        wait_idle();
        $display("forward: second beat %0d cycles after the first", second - beat);
    end
endtask

// F5: REQUEST AGAIN BESIDE AN ATTACH
// Words 0, 1 and 2 are asked once and word 0 once more. The base revision may
// keep the invalidated bit at that request, drop the new beat and ask a third
// time, which the final revision must not do, so the case fails only beyond
// that and prints the worst count.
task automatic forward_request_again();
    logic [33:0] line = forward_line(24, 24);
    word_key_t   key  = {line, 3'd1};
    longint      beat;
    longint      mark;
    longint      worst = 0;

    for (int offset = -2; offset <= 4; offset++) begin
        forward_start($sformatf("forward: lost word asked again beside an attach (F5), offset %0d", offset));
        fill_hold = 1;
        void'(read_at(line, 0));
        void'(read_at(line, 1));
        wait_request(line, 1, 0);
        repeat (10) @(posedge clk);
        invalidate(line, 8'h01);
        wait_acks();
        release_beat(line, 0, beat);
        repeat (10) @(posedge clk);
        mark = cycle;
        if (offset >= 0) begin
            fill_release[key] = 1;
            repeat (offset) @(posedge clk);
            void'(read_at(line, 2));
        end else begin
            void'(read_at(line, 2));
            repeat (-offset) @(posedge clk);
            fill_release[key] = 1;
        end
        wait_beat(key, mark, beat);
        repeat (60) @(posedge clk);
        fill_hold = 0;
        wait_idle();
        if (case_misses() - 3 > worst)
            worst = case_misses() - 3;
        if (case_misses() < 4 || case_misses() > 5)
            fail($sformatf("%0d miss words, expected words 0, 1 and 2 and word 0 once or twice more", case_misses()));
        reg_expect(PROTO_ERR, 32'd0);
    end
    $display("FIGURE lost_word_requests_again %0d", worst);
endtask

// R7 WITH SLOTS
task automatic forward_replay_full();
    logic [33:0] line  = forward_line(25, 25);
    logic [33:0] other = forward_line(26, 26);

    forward_start("forward: ten reads and two writes of one pending line");
    void'(read_at(other, 0));
    wait_idle();
    fill_hold = 1;
    for (int n = 0; n < 6; n++)
        void'(read_at(line, 0));
    for (int w = 1; w < 4; w++)
        void'(read_at(line, w));
    void'(write_at(line, 0, 8'h0f));
    void'(write_at(line, 2));
    void'(read_at(line, 0));
    repeat (50) @(posedge clk);
    invalidate(other, 8'h01);
    repeat (100) @(posedge clk);
    if (acks_pending != 0)
        fail("invalidation not acknowledged while reads wait for a fill");
    fill_hold = 0;
    wait_idle();
endtask

// LOCALLY WRITTEN WORD INVALIDATED ON A PENDING LINE
// Word 3 is never requested, so the full-word write leaves a local-write bit
// with no beat owed. Once the invalidation clears the word, a read that attached
// and asked for it would have its beat dropped and never be answered.
localparam int LOCAL_READ_BOUND = 200;    // beat of word 0 to the response, fill delay at most 60

task automatic forward_local_invalidated();
    logic [33:0] line = forward_line(29, 29);
    rac_request  written;
    rac_request  later;
    longint      beat;
    longint      changes;

    forward_start("forward: read of a locally written word invalidated on a pending line");
    fill_hold = 1;
    void'(read_at(line, 0));
    wait_request(line, 0, 0);
    written = write_at(line, 3);
    wait_answered(written);
    if (engine.last_request.exists({line, 3'd3}))
        fail("miss request for a word that a full-word write made valid");

    changes = home_changes;
    invalidate(line, 8'h08);
    wait_acks();
    later = read_at(line, 3);
    repeat (30) @(posedge clk);
    if (later.answered)
        fail("read of an invalidated word answered with no beat of it");

    release_beat(line, 0, beat);
    fill_hold = 0;
    while (!later.answered && cycle - beat < LOCAL_READ_BOUND)
        @(posedge clk);
    if (!later.answered)
        fail($sformatf("read of a locally written, invalidated word not answered %0d cycles after the line's beat",
                       LOCAL_READ_BOUND));
    else
        $display("forward: read of the invalidated word answered %0d cycles after the line's beat, %0d home change",
                 later.response_cycle - beat, home_changes - changes);
    wait_idle();
    reg_expect(PROTO_ERR, 32'd0);
endtask

// SLOTS OF EVERY ENTRY
// The response time of an attached read on an idle cache is fixed by the
// revision and by the read's place among the reads of its word, never by the
// tag. The held lines ahead of the case's line push it to tag N, so every tag
// must answer five reads of one word at the offsets of tag 0.
task automatic forward_every_entry();
    logic [33:0] line = forward_line(29, 29);
    word_key_t   key  = {line, 3'd2};
    rac_request  reads[$];
    longint      beat;
    longint      offsets[$];
    longint      expected[$];
    string       text;

    for (int entry = 0; entry < 16; entry++) begin
        forward_start($sformatf("forward: five reads of one word on tag %0d", entry));
        fill_hold = 1;
        for (int n = 0; n < entry; n++)
            void'(read_at(forward_line(56 + n, 32 + n), 0));
        reads.delete();
        for (int n = 0; n < 5; n++)
            reads.push_back(read_at(line, 2));
        wait_request(line, 2, 0);
        if (engine.last_request_tag[key] != 5'(entry))
            fail($sformatf("line asked under tag %0d behind %0d held lines", engine.last_request_tag[key], entry));
        repeat (20) @(posedge clk);
        release_beat(line, 2, beat);
        foreach (reads[n])
            wait_answered(reads[n], 500);

        offsets.delete();
        text = "";
        foreach (reads[n]) begin
            offsets.push_back(reads[n].response_cycle - beat);
            text = {text, $sformatf(" %0d", reads[n].response_cycle - beat)};
        end
        offsets.sort();
        if (entry == 0) begin
            expected = offsets;
            $display("forward: five reads of one word answered%s cycles after the beat on tag 0", text);
        end else if (offsets != expected) begin
            fail($sformatf("five reads of one word on tag %0d answered%s cycles after the beat, unlike tag 0",
                           entry, text));
        end
        fill_hold = 0;
        wait_idle();
    end
endtask

task automatic forward_cases();
    forward_attach();
    forward_added_word();
    forward_behind_writeback();
    forward_fifth_read();
    forward_write_between();
    forward_beat_order();
    forward_lost_word();
    forward_lost_slot_write();
    forward_inv_between();
    forward_queue_full();
    forward_response_hold();
    forward_bad_beats();
    forward_every_id();
    forward_core_reset();
    forward_disabled();
    forward_cfg_reset();
    forward_read_pair();
    forward_back_to_back();
    forward_request_again();
    forward_replay_full();
    forward_local_invalidated();
    forward_every_entry();
endtask
