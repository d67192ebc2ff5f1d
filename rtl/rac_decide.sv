// Decide logic of C2: tag compare, parity, word state, hazards and the actions registered at E2.
module rac_decide
    import rac_pkg::*;
(
    input  slot_t        slot,
    input  logic [127:0] tag_words,         // {T1, T0} as registered at E1
    input  logic [63:0]  mask_word,         // M as registered at E1
    input  logic [63:0]  queued_value,      // update queue view of the set
    input  logic [63:0]  queued_mask,
    input  logic         parity_enable,

    // TRACKER VIEW
    input  logic         pending,
    input  entry_t       entry,
    input  logic [3:0]   lock,
    input  logic         tracker_free,

    // ORDER AND RESOURCES
    input  logic         replay_match,
    input  logic [2:0]   plru,
    input  logic         wb_busy,
    input  logic [33:0]  wb_line,
    input  logic         miss_same_line,    // pe_miss holds a request of this line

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
    logic        request;
    logic        inv;
    logic        full;

    logic [31:0] way_word [4];
    logic [3:0]  present;
    logic [3:0]  tag_equal;
    logic [3:0]  parity_bad;
    logic [3:0]  hit_vector;
    logic        hit;
    logic [1:0]  hit_way;
    logic [63:0] mask_merged;
    logic [63:0] mask_known;
    logic [7:0]  way_valid;
    logic [7:0]  way_dirty;
    logic        word_known;

    logic        victim_found;
    logic [1:0]  victim_way;
    logic [7:0]  victim_valid;
    logic [7:0]  victim_dirty;
    logic        victim_unknown;
    logic        wb_same_line;
    logic        order_wait;
    logic        counted_hit;
    logic        waited;

    assign set = slot.line[5:0];
    assign tag = slot.line[33:6];
    assign word_bit = 8'b1 << slot.word;
    assign lookup = (slot.kind == OP_LOOKUP);
    assign inv = lookup & slot.inv;
    assign request = lookup & ~slot.inv;
    assign full = slot.write & (slot.be == 8'hFF);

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

    always_comb begin
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (hit_vector[w]) begin
                hit_way = 2'(w);
            end
        end
    end

    always_comb begin
        parity_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (parity_bad[w]) begin
                parity_way = 2'(w);
            end
        end
    end

    // MASK MERGE
    assign mask_merged = ((slot.mask_read ? mask_word : 64'd0) & ~queued_mask) | queued_value;
    assign mask_known = slot.mask_read ? 64'hFFFF_FFFF_FFFF_FFFF : queued_mask;
    assign way_valid = mask_merged[16*hit_way +: 8];
    assign way_dirty = mask_merged[16*hit_way + 8 +: 8];
    assign word_known = mask_known[{hit_way, 1'b0, slot.word}];

    // VICTIM
    rac_victim u_victim (
        .present (present),
        .lock    (lock),
        .plru    (plru),
        .found   (victim_found),
        .way     (victim_way)
    );

    assign victim_valid = present[victim_way] ? mask_merged[16*victim_way +: 8] : 8'd0;
    assign victim_dirty = victim_valid & mask_merged[16*victim_way + 8 +: 8];
    assign victim_unknown = present[victim_way] & ~&mask_known[16*victim_way +: 16];
    assign wb_same_line = wb_busy & (wb_line == slot.line);

    // ORDER
    // A replay is issued from the head of its queue, so only the tracker's primary read is older.
    assign order_wait = (replay_match & ~slot.replay) | (pending & entry.primary & (entry.primary_word == slot.word));

    // DECISION
    always_comb begin
        respond = 1'b0;
        respond_error = 1'b0;
        finished = 1'b0;
        wait_replay = 1'b0;
        wait_woken = 1'b0;
        wait_entry = 1'b0;
        bank_read = 1'b0;
        bank_write = 1'b0;
        frame_way = hit_way;
        victim_read = 1'b0;
        alloc = 1'b0;
        alloc_entry = '0;
        alloc_entry.line = slot.line;
        alloc_entry.primary_id = slot.id;
        alloc_entry.primary_word = slot.word;
        modify = 1'b0;
        add_requested = '0;
        add_local_write = '0;
        add_valid = '0;
        add_dirty = '0;
        invalidate = '0;
        add_primary = 1'b0;
        update = 1'b0;
        update_value = '0;
        update_mask = '0;
        wb_load = 1'b0;
        wb_load_line = {way_word[victim_way][27:0], set};
        wb_load_mask = victim_dirty;
        inv_done = 1'b0;
        inv_retry = 1'b0;
        ack_wait = 1'b0;
        touch = 1'b0;
        touch_way = hit_way;
        counted_hit = 1'b0;
        waited = 1'b0;

        if (request && (slot.addr_error || |parity_bad)) begin
            respond = 1'b1;
            respond_error = 1'b1;
            finished = 1'b1;

        end else if (request && order_wait) begin
            waited = 1'b1;
            wait_entry = ~(replay_match & ~slot.replay);

        // PENDING LINE
        end else if (request && pending) begin
            wait_entry = ~wb_same_line;
            frame_way = entry.way;
            touch = 1'b1;
            touch_way = entry.way;
            if (!slot.write) begin
                if (|(entry.valid & word_bit)) begin
                    bank_read = 1'b1;
                    respond = 1'b1;
                    finished = 1'b1;
                    counted_hit = 1'b1;
                end else if (|(entry.requested & word_bit) || wb_same_line) begin
                    waited = 1'b1;
                end else begin
                    modify = 1'b1;
                    add_requested = word_bit;
                    add_primary = ~entry.primary;
                    finished = ~entry.primary;
                    waited = entry.primary;
                end
            end else if (full) begin
                if (|(entry.requested & ~entry.arrived & word_bit)) begin
                    waited = 1'b1;
                end else begin
                    bank_write = 1'b1;
                    respond = 1'b1;
                    finished = 1'b1;
                    modify = 1'b1;
                    add_valid = word_bit;
                    add_dirty = word_bit;
                    add_local_write = word_bit;
                    counted_hit = |(entry.valid & word_bit);
                end
            end else begin
                if (|(entry.valid & word_bit)) begin
                    bank_write = 1'b1;
                    respond = 1'b1;
                    finished = 1'b1;
                    modify = 1'b1;
                    add_dirty = word_bit;
                    add_local_write = word_bit;
                    counted_hit = 1'b1;
                end else if (|(entry.requested & word_bit) || wb_same_line) begin
                    waited = 1'b1;
                end else begin
                    modify = 1'b1;
                    add_requested = word_bit;
                    waited = 1'b1;
                end
            end

        // PRESENT LINE
        end else if (request && hit) begin
            touch = 1'b1;
            if (!slot.write) begin
                if (|(way_valid & word_bit)) begin
                    bank_read = 1'b1;
                    respond = 1'b1;
                    finished = 1'b1;
                    counted_hit = 1'b1;
                end else if (!tracker_free || wb_same_line) begin
                    waited = 1'b1;
                end else begin
                    alloc = 1'b1;
                    alloc_entry.way = hit_way;
                    alloc_entry.valid = way_valid;
                    alloc_entry.dirty = way_dirty;
                    alloc_entry.requested = word_bit;
                    alloc_entry.primary = 1'b1;
                    finished = 1'b1;
                end
            end else if (full || |(way_valid & word_bit)) begin
                // A full-word write may come without M. Its bits are then written blind and the count assumes a hit.
                bank_write = 1'b1;
                respond = 1'b1;
                finished = 1'b1;
                counted_hit = ~word_known | |(way_valid & word_bit);
                update = ~word_known | ~|(way_valid & way_dirty & word_bit);
                update_value = mask_way_bits(hit_way, 16'hFFFF);
                update_mask = mask_way_bits(hit_way, {word_bit, word_bit});
            end else if (!tracker_free || wb_same_line) begin
                waited = 1'b1;
            end else begin
                alloc = 1'b1;
                alloc_entry.way = hit_way;
                alloc_entry.valid = way_valid;
                alloc_entry.dirty = way_dirty;
                alloc_entry.requested = word_bit;
                waited = 1'b1;
                wait_entry = 1'b1;
            end

        // LINE NOT HELD
        end else if (request) begin
            touch_way = victim_way;
            frame_way = victim_way;
            if (!victim_found || !tracker_free || wb_same_line || (|victim_dirty && wb_busy)) begin
                waited = 1'b1;
            end else if (full && victim_unknown) begin
                waited = 1'b1;
                wait_woken = 1'b1;
            end else begin
                alloc = 1'b1;
                alloc_entry.way = victim_way;
                alloc_entry.tag_pending = 1'b1;
                touch = 1'b1;
                victim_read = |victim_dirty;
                wb_load = |victim_dirty;
                if (!slot.write) begin
                    alloc_entry.requested = word_bit;
                    alloc_entry.primary = 1'b1;
                    finished = 1'b1;
                end else if (!full) begin
                    alloc_entry.requested = word_bit;
                    waited = 1'b1;
                    wait_entry = 1'b1;
                end else if (|victim_dirty) begin
                    // The victim read takes every bank in this cycle, so the word is written on replay.
                    waited = 1'b1;
                    wait_woken = 1'b1;
                end else begin
                    alloc_entry.valid = word_bit;
                    alloc_entry.dirty = word_bit;
                    alloc_entry.local_write = word_bit;
                    bank_write = 1'b1;
                    respond = 1'b1;
                    finished = 1'b1;
                end
            end

        // INVALIDATION
        end else if (inv && pending) begin
            frame_way = entry.way;
            wb_load_line = slot.line;
            wb_load_mask = entry.dirty & slot.be;
            if (|wb_load_mask && (wb_busy || miss_same_line)) begin
                inv_retry = 1'b1;
            end else begin
                inv_done = 1'b1;
                modify = 1'b1;
                invalidate = slot.be;
                victim_read = |wb_load_mask;
                wb_load = |wb_load_mask;
                ack_wait = |wb_load_mask | wb_same_line;
            end

        end else if (inv && hit) begin
            wb_load_line = slot.line;
            wb_load_mask = way_dirty & slot.be;
            if (|wb_load_mask && wb_busy) begin
                inv_retry = 1'b1;
            end else begin
                inv_done = 1'b1;
                victim_read = |wb_load_mask;
                wb_load = |wb_load_mask;
                ack_wait = |wb_load_mask | wb_same_line;
                update = |(way_valid & slot.be);
                update_mask = mask_way_bits(hit_way, {slot.be, slot.be});
            end

        end else if (inv) begin
            inv_done = 1'b1;
            ack_wait = wb_same_line;
        end

        wait_replay = waited;
    end

    // EVENTS
    assign parity_error = lookup & |parity_bad & ~(request & slot.addr_error);
    assign read_hit = request & slot.count & ~respond_error & ~slot.write & counted_hit & ~waited;
    assign read_miss = request & slot.count & ~respond_error & ~slot.write & ~(counted_hit & ~waited);
    assign write_hit = request & slot.count & ~respond_error & slot.write & counted_hit & ~waited;
    assign write_miss = request & slot.count & ~respond_error & slot.write & ~(counted_hit & ~waited);

endmodule
