// Decide logic of C2: tag compare, parity, word state, hazards and the actions registered at E2.
module rac_decide
    import rac_pkg::*;
(
    input  slot_t        slot,
    input  logic         request,           // decoded from the slot at E1
    input  logic         inv,
    input  logic         full,
    input  logic [127:0] tag_words,         // {T1, T0} as registered at E1
    input  logic [63:0]  mask_word,         // M as registered at E1
    input  logic [63:0]  queued_value,      // update queue view of the set
    input  logic [63:0]  queued_mask,
    input  logic [3:0]   dirty_ways,        // ways that may hold a dirty word
    input  logic         parity_enable,

    // TRACKER VIEW
    input  logic         pending,
    input  entry_t       entry,
    input  logic         entry_valid,       // the entry's bit of the slot's word
    input  logic         entry_requested,
    input  logic         entry_waiting,
    input  logic [3:0]   lock,
    input  logic         tracker_free,

    // ORDER AND RESOURCES
    input  logic         replay_match,
    input  logic [2:0]   plru,
    input  logic         wb_busy,
    input  logic [33:0]  wb_line,
    input  logic         fill_grant,        // a held fill beat takes its bank in this cycle
    input  logic [2:0]   fill_bank,

    // RESPONSE
    output logic         respond,
    output logic         respond_error,
    output logic         finished,          // leaves the pipeline without waiting
    output logic         wait_replay,
    output logic         wait_woken,        // may replay at once
    output logic         wait_entry,        // waits for the C2 entry or the one allocated now

    // BANK COMMAND
    output logic         bank_read,
    output logic         bank_write,
    output logic [1:0]   frame_way,
    output logic         victim_read,

    // TRACKER
    output logic         alloc,
    output entry_t       alloc_entry,
    output logic         modify,
    output logic [7:0]   add_requested,
    output logic [7:0]   add_local_write,
    output logic [7:0]   add_valid,
    output logic [7:0]   add_dirty,
    output logic [7:0]   invalidate,
    output logic         add_primary,

    // UPDATE QUEUE, WRITEBACK, INVALIDATION
    output logic         update,
    output logic [63:0]  update_value,
    output logic [63:0]  update_mask,
    output logic         wb_load,
    output logic [33:0]  wb_load_line,
    output logic [7:0]   wb_load_mask,
    output logic         inv_done,
    output logic         inv_retry,
    output logic         ack_wait,

    // PLRU AND EVENTS
    output logic         touch,
    output logic [1:0]   touch_way,
    output logic         read_hit,
    output logic         read_miss,
    output logic         write_hit,
    output logic         write_miss,
    output logic         parity_error,
    output logic [1:0]   parity_way
);

    logic [5:0]  set;
    logic [27:0] tag;
    logic [7:0]  word_bit;
    logic        lookup;
    logic        partial;
    logic        read;

    logic [31:0] way_word [4];
    logic [3:0]  present;
    logic [3:0]  tag_equal;
    logic [3:0]  parity_bad;
    logic [3:0]  hit_vector;
    logic [3:0]  hit_select;
    logic        hit;
    logic [1:0]  hit_way;
    logic [63:0] mask_merged;
    logic [63:0] mask_known;
    logic [7:0]  way_valid;
    logic [7:0]  way_dirty;
    logic [3:0]  word_valid_of;
    logic [3:0]  word_dirty_of;
    logic [3:0]  word_known_of;
    logic [3:0]  dirty_of;
    logic [3:0]  unknown_of;
    logic [2:0]  fill_word;                 // word of the set in the beat's bank
    logic [7:0]  bank_dirty [4];            // valid and dirty, by bank
    logic [7:0]  bank_marked [4];           // dirty bit alone, by bank
    logic [3:0]  fill_dirty_of;
    logic [3:0]  fill_marked_of;
    logic [3:0]  yield_of;                  // the victim's dirty word in the granted beat's bank
    logic        valid_bit;
    logic        dirty_bit;
    logic        word_known;

    logic        victim_found;
    logic [1:0]  victim_way;
    logic [3:0]  victim_select;
    logic [7:0]  victim_valid;
    logic [7:0]  victim_dirty;
    logic        victim_dirty_any;
    logic        victim_unknown;
    logic        wb_same_line;
    logic        order_wait;
    logic        counted_hit;
    logic        waited;

    logic        error_case;
    logic        order_case;
    logic        pending_case;
    logic        hit_case;
    logic        miss_case;
    logic        inv_pending;
    logic        inv_hit;
    logic        inv_miss;
    logic        pending_read_hit;
    logic        pending_read_add;
    logic        pending_full_ok;
    logic        pending_partial_hit;
    logic        pending_partial_add;
    logic        hit_read;
    logic        hit_write;
    logic        hit_alloc;
    logic        miss_held;
    logic        miss_open;                 // allocates unless it yields
    logic        miss_yield;
    logic        miss_blocked;
    logic        miss_unknown;
    logic        miss_alloc;
    logic [7:0]  inv_pending_mask;
    logic [7:0]  inv_hit_mask;
    logic        inv_pending_retry;
    logic        inv_hit_retry;
    logic        inv_pending_fill;
    logic        inv_hit_fill;
    logic        inv_pending_done;
    logic        inv_hit_done;

    assign set = slot.line[5:0];
    assign tag = slot.line[33:6];
    assign word_bit = 8'b1 << slot.word;
    assign lookup = request | inv;
    assign partial = slot.write & ~full;
    assign read = ~slot.write;
    assign fill_word = fill_bank ^ set[2:0];

    // TAG COMPARE AND PARITY
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_word[w] = tag_words[32*w +: 32];
            present[w] = (way_word[w][29:28] == STATE_VALID);
            tag_equal[w] = (way_word[w][27:0] == tag);
            parity_bad[w] = parity_enable & (way_word[w][31:30] != tag_parity(way_word[w][27:0], way_word[w][29:28]));
        end
    end

    // A locked frame whose tag still names the old line is not a hit, because the frame now belongs to the pending line.
    assign hit_vector = present & tag_equal & ~lock & ~parity_bad;
    assign hit = |hit_vector;
    assign hit_select[0] = hit_vector[0];
    assign hit_select[1] = hit_vector[1] & ~hit_vector[0];
    assign hit_select[2] = hit_vector[2] & ~|hit_vector[1:0];
    assign hit_select[3] = hit_vector[3] & ~|hit_vector[2:0];
    assign hit_way[0] = hit_select[1] | hit_select[3];
    assign hit_way[1] = hit_select[2] | hit_select[3];

    always_comb begin
        parity_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (parity_bad[w]) begin
                parity_way = 2'(w);
            end
        end
    end

    // MASK MERGE
    // Every way's bits are reduced before the way is known, and the hit and victim selects pick one.
    assign mask_merged = ((slot.mask_read ? mask_word : 64'd0) & ~queued_mask) | queued_value;
    assign mask_known = slot.mask_read ? 64'hFFFF_FFFF_FFFF_FFFF : queued_mask;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            word_valid_of[w] = |(mask_merged[16*w +: 8] & word_bit);
            word_dirty_of[w] = |(mask_merged[16*w + 8 +: 8] & word_bit);
            word_known_of[w] = |(mask_known[16*w +: 8] & word_bit);
            dirty_of[w] = present[w] & |(mask_merged[16*w +: 8] & mask_merged[16*w + 8 +: 8]);
            unknown_of[w] = present[w] & dirty_ways[w] & ~&mask_known[16*w +: 16];
            for (int b = 0; b < 8; b++) begin
                bank_dirty[w][b] = mask_merged[16*w + int'(3'(b) ^ set[2:0])] & mask_merged[16*w + 8 + int'(3'(b) ^ set[2:0])];
                bank_marked[w][b] = mask_merged[16*w + 8 + int'(3'(b) ^ set[2:0])];
            end
            fill_dirty_of[w] = present[w] & bank_dirty[w][fill_bank];
            fill_marked_of[w] = bank_marked[w][fill_bank];
            yield_of[w] = fill_grant & fill_dirty_of[w];
        end
        way_valid = '0;
        way_dirty = '0;
        victim_valid = '0;
        for (int w = 0; w < 4; w++) begin
            way_valid = way_valid | (hit_select[w] ? mask_merged[16*w +: 8] : 8'd0);
            way_dirty = way_dirty | (hit_select[w] ? mask_merged[16*w + 8 +: 8] : 8'd0);
            victim_valid = victim_valid | ((victim_select[w] & present[w]) ? mask_merged[16*w +: 8] : 8'd0);
        end
        victim_dirty = '0;
        for (int w = 0; w < 4; w++) begin
            victim_dirty = victim_dirty | (victim_select[w] ? mask_merged[16*w + 8 +: 8] : 8'd0);
        end
        victim_dirty = victim_dirty & victim_valid;
    end

    assign valid_bit = |(hit_select & word_valid_of);
    assign dirty_bit = |(hit_select & word_dirty_of);
    assign word_known = ~hit | |(hit_select & word_known_of);

    // VICTIM
    rac_victim u_victim (
        .present    (present),
        .lock       (lock),
        .plru       (plru),
        .found      (victim_found),
        .way        (victim_way),
        .way_select (victim_select)
    );

    assign victim_dirty_any = |(victim_select & dirty_of);
    assign victim_unknown = |(victim_select & unknown_of);
    assign wb_same_line = wb_busy & (wb_line == slot.line);

    // ORDER
    // A replay issues only while no older entry of its line waits, so only the tracker's primary read is older.
    assign order_wait = (replay_match & ~slot.replay) | (pending & entry.primary & (entry.primary_word == slot.word));

    // CASES
    // Each case is a product of early terms and one of the compares, so no decision waits for another.
    assign error_case = request & (slot.addr_error | |parity_bad);
    assign order_case = request & ~error_case & order_wait;
    assign pending_case = request & ~error_case & ~order_wait & pending;
    assign hit_case = request & ~error_case & ~order_wait & ~pending & hit;
    assign miss_case = request & ~error_case & ~order_wait & ~pending & ~hit;
    assign inv_pending = inv & pending;
    assign inv_hit = inv & ~pending & hit;
    assign inv_miss = inv & ~pending & ~hit;

    // PENDING LINE
    assign pending_read_hit = read & entry_valid;
    assign pending_read_add = read & ~entry_valid & ~entry_requested & ~wb_same_line;
    assign pending_full_ok = full & ~entry_waiting;
    assign pending_partial_hit = partial & entry_valid;
    assign pending_partial_add = partial & ~entry_valid & ~entry_requested & ~wb_same_line;

    // PRESENT LINE
    assign hit_read = read & valid_bit;
    assign hit_write = full | (partial & valid_bit);
    assign hit_alloc = ~full & ~valid_bit & tracker_free & ~wb_same_line;

    // LINE NOT HELD
    // The victim read skips the bank of a granted fill beat. A victim whose dirty word sits in that
    // bank replays at once, because the grant must not wait for the victim choice, which resolves last.
    // The yield is formed per way ahead of the victim select, and a clean victim never yields, so
    // the terms of a clean victim leave it out.
    assign miss_held = ~victim_found | ~tracker_free | wb_same_line | (victim_dirty_any & wb_busy);
    assign miss_yield = |(victim_select & yield_of);
    assign miss_blocked = miss_held | miss_yield;
    assign miss_unknown = full & victim_unknown;
    assign miss_open = ~miss_held & ~miss_unknown;
    assign miss_alloc = miss_open & ~miss_yield;

    // INVALIDATION
    assign inv_pending_mask = entry.dirty & slot.be;
    assign inv_hit_mask = way_dirty & slot.be;
    // The word in the beat's bank is picked before the hit way, as for the victim.
    assign inv_pending_fill = inv_pending_mask[fill_word];
    assign inv_hit_fill = |(hit_select & fill_marked_of) & slot.be[fill_word];
    // A miss request of the line already on pe_miss may transfer between the writeback's beats. It
    // asks only for words that are not valid, so never for a word that the writeback carries.
    assign inv_pending_retry = (|inv_pending_mask & wb_busy) | (fill_grant & inv_pending_fill);
    assign inv_hit_retry = (|inv_hit_mask & wb_busy) | (fill_grant & inv_hit_fill);
    assign inv_pending_done = inv_pending & ~inv_pending_retry;
    assign inv_hit_done = inv_hit & ~inv_hit_retry;

    // DECISION
    assign respond = error_case
                   | (pending_case & (pending_read_hit | pending_full_ok | pending_partial_hit))
                   | (hit_case & (hit_read | hit_write))
                   | (miss_case & miss_open & full & ~victim_dirty_any);
    assign respond_error = error_case;

    assign finished = error_case
                    | (pending_case & (pending_read_hit | (pending_read_add & ~entry.primary) | pending_full_ok | pending_partial_hit))
                    | (hit_case & (hit_read | hit_write | (read & hit_alloc)))
                    | (miss_case & miss_alloc & (read | (full & ~victim_dirty_any)));

    assign waited = order_case
                  | (pending_case & ((read & ~entry_valid & (entry_requested | wb_same_line | entry.primary))
                                     | (full & entry_waiting)
                                     | (partial & ~entry_valid)))
                  | (hit_case & ~full & ~valid_bit & (slot.write | ~tracker_free | wb_same_line))
                  | (miss_case & (miss_blocked | partial | (full & (victim_unknown | victim_dirty_any))));
    assign wait_replay = waited;
    assign wait_woken = (miss_case & ~miss_blocked & full & (victim_unknown | victim_dirty_any))
                      | (miss_case & ~miss_held & miss_yield);
    assign wait_entry = (order_case & ~(replay_match & ~slot.replay))
                      | (pending_case & ~wb_same_line)
                      | (hit_case & partial & hit_alloc)
                      | (miss_case & miss_alloc & partial);

    // BANKS
    assign bank_read = (pending_case & pending_read_hit) | (hit_case & hit_read);
    assign bank_write = (pending_case & (pending_full_ok | pending_partial_hit))
                      | (hit_case & hit_write)
                      | (miss_case & miss_open & full & ~victim_dirty_any);
    assign frame_way = pending ? entry.way : (hit ? hit_way : victim_way);
    assign victim_read = (miss_case & miss_open & |(victim_select & dirty_of & ~yield_of))
                       | (inv_pending_done & |inv_pending_mask)
                       | (inv_hit_done & |inv_hit_mask);

    // TRACKER
    assign alloc = (hit_case & hit_alloc) | (miss_case & miss_alloc);

    always_comb begin
        alloc_entry = '0;
        alloc_entry.line = slot.line;
        alloc_entry.primary_id = slot.id;
        alloc_entry.primary_word = slot.word;
        alloc_entry.way = hit ? hit_way : victim_way;
        alloc_entry.tag_pending = ~hit;
        alloc_entry.requested = full ? 8'd0 : word_bit;
        alloc_entry.primary = read;
        if (hit) begin
            alloc_entry.valid = way_valid;
            alloc_entry.dirty = way_dirty;
        end else if (full && !victim_dirty_any) begin
            alloc_entry.valid = word_bit;
            alloc_entry.dirty = word_bit;
            alloc_entry.local_write = word_bit;
        end
    end

    assign modify = (pending_case & (pending_read_add | pending_full_ok | pending_partial_hit | pending_partial_add))
                  | inv_pending_done;
    assign add_requested = (~inv & ~full & ~entry_valid & ~entry_requested & ~wb_same_line) ? word_bit : 8'd0;
    assign add_local_write = (~inv & (full | (partial & entry_valid))) ? word_bit : 8'd0;
    assign add_valid = (~inv & full) ? word_bit : 8'd0;
    assign add_dirty = add_local_write;
    assign invalidate = inv ? slot.be : 8'd0;
    assign add_primary = ~inv & read & ~entry.primary;

    // UPDATE QUEUE
    // A write hit marks its word valid and dirty, and an invalidation clears its words.
    assign update = (hit_case & hit_write & (~word_known | ~(valid_bit & dirty_bit)))
                  | (inv_hit_done & |(way_valid & slot.be));
    assign update_value = inv ? 64'd0 : mask_way_bits(hit_way, 16'hFFFF);
    assign update_mask = mask_way_bits(hit_way, inv ? {slot.be, slot.be} : {word_bit, word_bit});

    // WRITEBACK AND INVALIDATION
    assign wb_load = victim_read;
    assign wb_load_line = inv ? slot.line : {way_word[victim_way][27:0], set};
    assign wb_load_mask = inv_pending ? inv_pending_mask : (inv ? inv_hit_mask : victim_dirty);
    assign inv_done = inv_pending_done | inv_hit_done | inv_miss;
    assign inv_retry = (inv_pending & inv_pending_retry) | (inv_hit & inv_hit_retry);
    assign ack_wait = (inv_pending_done & (|inv_pending_mask | wb_same_line))
                    | (inv_hit_done & (|inv_hit_mask | wb_same_line))
                    | (inv_miss & wb_same_line);

    // PLRU
    assign touch = pending_case | hit_case | (miss_case & miss_alloc);
    assign touch_way = frame_way;

    // EVENTS
    // A write that needs nothing on a held line is a hit, whether or not its word was valid.
    assign counted_hit = (pending_case & (slot.write | entry_valid)) | (hit_case & (slot.write | valid_bit));
    assign parity_error = lookup & |parity_bad & ~(request & slot.addr_error);
    assign read_hit = request & slot.count & ~respond_error & ~slot.write & counted_hit & ~waited;
    assign read_miss = request & slot.count & ~respond_error & ~slot.write & ~(counted_hit & ~waited);
    assign write_hit = request & slot.count & ~respond_error & slot.write & counted_hit & ~waited;
    assign write_miss = request & slot.count & ~respond_error & slot.write & ~(counted_hit & ~waited);

endmodule
