// Fill tracker with read slots: pending lines, their word masks, fill beats, completions and miss requests.
module rac_tracker
    import rac_pkg::*;
#(
    parameter int ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // LINE COMPARE OF C1
    input  logic [33:0]  c1_line,

    // VIEW OF C2
    input  logic         line_again,        // the C2 line is the one decided at the last edge
    input  logic         set_again,
    input  logic [2:0]   c2_word,
    output logic         c2_pending,
    output logic [4:0]   c2_index,
    output entry_t       c2_entry,
    output logic         c2_word_valid,
    output logic         c2_word_requested,
    output logic         c2_word_waiting,   // requested and not arrived
    output logic         c2_slot_free,
    output logic         c2_slot_held,      // a valid slot holds the C2 word
    output logic [3:0]   c2_lock,           // ways of the C2 set held by pending entries
    output logic         free_valid,
    output logic [4:0]   free_index,

    // DECISION OF C2
    input  logic         alloc_open,        // C2 holds a request, which may allocate
    input  logic         alloc,
    input  entry_t       alloc_entry,
    input  logic         modify,            // changes the C2 entry
    input  logic [7:0]   add_requested,
    input  logic [7:0]   add_local_write,
    input  logic [7:0]   add_valid,
    input  logic [7:0]   add_dirty,
    input  logic [7:0]   invalidate,
    input  logic         attach,            // the C2 read takes the entry's lowest free slot
    input  logic         hold_send,         // the C2 entry's line starts a writeback
    input  logic         wb_done,
    input  logic [5:0]   attach_id,
    input  logic [2:0]   attach_word,

    // FILL PORT
    input  logic         fill_enable,
    input  logic         pe_fill_valid,
    output logic         pe_fill_ready,
    input  logic [4:0]   pe_fill_tag,
    input  logic [2:0]   pe_fill_word,
    input  logic [63:0]  pe_fill_data,
    output logic         fill_held,         // a beat is in the fill register
    output logic         fill_request,      // a beat waits for its bank
    output logic [2:0]   fill_bank,
    output logic [7:0]   fill_addr,
    output logic [63:0]  fill_data,
    input  logic         fill_granted,
    output logic         proto_error,

    // FORWARDING
    input  logic         forward_free,      // the forward register is empty or pushes its last answer
    output logic [3:0]   fill_slots,        // valid slots of the beat's word
    output logic [23:0]  fill_slot_ids,
    input  logic [3:0]   fill_take,         // slots that the forward register takes at the grant

    // COMPLETION
    input  logic         rearm_enable,      // no writeback is leaving
    input  logic         c2_lookup,         // C2 holds a lookup, which may change its entry
    output logic         complete_ready,    // an entry is picked
    output logic         complete_wanted,   // a pick with a slot to answer waits for a host
    output logic [4:0]   complete_index,
    output entry_t       complete_entry,    // set, way, valid, dirty and the slot to answer
    output logic [2:0]   complete_bank,     // bank of the slot's word
    output logic         complete_last,     // the fire completes the entry
    output logic         complete_same_line, // the C2 line is the line of the pick
    input  logic         complete_fire,

    // TAG WRITE
    output logic         tag_write_valid,
    output logic [33:0]  tag_write_line,
    output logic [1:0]   tag_write_way,
    input  logic         tag_write_take,

    // MISS REQUESTS
    output logic         send_valid,
    output logic [4:0]   send_tag,
    output logic [33:0]  send_line,
    output logic [7:0]   send_mask,
    input  logic         send_take
);

    entry_t              entry [ENTRIES];
    logic [ENTRIES-1:0]  busy;
    logic [ENTRIES-1:0]  line_match;        // registered in C1
    logic [ENTRIES-1:0]  set_match;         // registered in C1
    logic [ENTRIES-1:0]  c2_match;
    logic [ENTRIES-1:0]  c2_set_match;
    logic [ENTRIES-1:0]  alloc_last;        // entry allocated at the previous edge
    logic [ENTRIES-1:0]  free_first;
    logic [7:0]          c2_word_bit;

    logic                fill_valid;
    logic [ENTRIES-1:0]  fill_select;       // entry of the beat, none for a tag out of range
    logic [2:0]          fill_word;
    logic [7:0]          fill_bit;
    entry_t              fill_entry;
    logic                fill_good;
    logic                fill_write;
    logic                fill_done;
    logic                fill_arrive;

    logic [ENTRIES-1:0]  ready;
    logic [ENTRIES-1:0]  candidate;
    logic [ENTRIES-1:0]  picked;
    logic                pick_valid;
    logic                pick_keep;
    entry_t              candidate_entry;
    logic [7:0]          lost [ENTRIES];    // words of slots whose beat was dropped
    logic [ENTRIES-1:0]  settled;           // every requested word arrived
    logic [ENTRIES-1:0]  held;              // its line is being written back
    logic [ENTRIES-1:0]  wants_tag;
    logic [ENTRIES-1:0]  wants_send;
    logic [ENTRIES-1:0]  tag_candidate;
    logic [ENTRIES-1:0]  tag_picked;
    logic                tag_keep;
    logic [33:0]         tag_candidate_line;
    logic [1:0]          tag_candidate_way;
    logic [ENTRIES-1:0]  send_first;
    logic [ENTRIES-1:0]  answers;           // holds a valid slot

    // SLOTS
    logic [3:0]          slot_valid [ENTRIES];
    logic [2:0]          slot_word [ENTRIES][4];
    logic [5:0]          slot_id [ENTRIES][4];
    logic [3:0]          slot_first [ENTRIES];      // lowest valid slot
    logic [3:0]          slot_open [ENTRIES];       // lowest free slot
    logic [7:0]          slot_words [ENTRIES];      // words held by valid slots
    logic [3:0]          fill_slot_valid;           // slots of the beat's entry
    logic [2:0]          fill_slot_word [4];
    logic [7:0]          written [ENTRIES];
    logic [3:0]          candidate_slot;
    logic                candidate_last;
    logic [3:0]          complete_slot;

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        for (int i = 0; i < ENTRIES; i++) begin
            lowest[i] = request[i] & ~|(request & ENTRIES'((64'(1) << i) - 64'(1)));
        end
    endfunction

    function automatic logic [4:0] encode(input logic [ENTRIES-1:0] one_hot);
        encode = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            encode = encode | (one_hot[i] ? 5'(i) : 5'd0);
        end
    endfunction

    // LINE COMPARE
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            line_match[i] <= (entry[i].line == c1_line);
            set_match[i] <= (entry[i].line[5:0] == c1_line[5:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_last <= '0;
        end else begin
            alloc_last <= alloc ? free_first : '0;
        end
    end

    // The compare of C1 missed the entry written at the last edge, whose line is the last C2 line.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            c2_match[i] = busy[i] & (alloc_last[i] ? line_again : line_match[i]);
            c2_set_match[i] = busy[i] & (alloc_last[i] ? set_again : set_match[i]);
        end
    end

    // VIEW OF C2
    assign c2_word_bit = 8'b1 << c2_word;

    always_comb begin
        c2_pending = |c2_match;
        c2_index = encode(c2_match);
        c2_entry = '0;
        c2_word_valid = 1'b0;
        c2_word_requested = 1'b0;
        c2_word_waiting = 1'b0;
        c2_slot_free = 1'b0;
        c2_slot_held = 1'b0;
        c2_lock = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            c2_entry = c2_entry | (c2_match[i] ? entry[i] : '0);
            c2_word_valid = c2_word_valid | (c2_match[i] & |(entry[i].valid & c2_word_bit));
            c2_word_requested = c2_word_requested | (c2_match[i] & |(entry[i].requested & c2_word_bit));
            c2_word_waiting = c2_word_waiting | (c2_match[i] & |(entry[i].requested & ~entry[i].arrived & c2_word_bit));
            c2_slot_free = c2_slot_free | (c2_match[i] & ~&slot_valid[i]);
            c2_slot_held = c2_slot_held | (c2_match[i] & |(slot_words[i] & c2_word_bit));
            c2_lock = c2_lock | (c2_set_match[i] ? 4'b1 << entry[i].way : 4'd0);
        end
    end

    assign free_first = lowest(~busy);
    assign free_valid = ~&busy;
    assign free_index = encode(free_first);

    // FILL REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
        end else if (pe_fill_valid && pe_fill_ready) begin
            fill_valid <= 1'b1;
        end else if (fill_done) begin
            fill_valid <= 1'b0;
        end
    end

    // A port register takes a plain enable: a clock gate would have to be opened by the port's own valid.
    // The tag is held decoded, because a decode behind the register fanned out to every entry on the
    // path from the beat into the entry masks and the forwarding.
    always_ff @(posedge clk) begin
        if (pe_fill_ready) begin
            for (int i = 0; i < ENTRIES; i++) begin
                fill_select[i] <= (pe_fill_tag == 5'(i));
            end
            fill_word <= pe_fill_word;
            fill_data <= pe_fill_data;
        end
    end

    assign pe_fill_ready = fill_enable & ~fill_valid;
    assign fill_held = fill_valid;

    // FILL CHECK
    // A beat is judged against the masks of the cycle in which it writes its bank, so a
    // local write or an invalidation decided before that cycle wins over the beat.
    assign fill_bit = 8'b1 << fill_word;

    always_comb begin
        fill_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            fill_entry = fill_entry | (fill_select[i] ? entry[i] : '0);
        end
    end

    assign fill_good = |(fill_select & busy) & |(fill_bit & fill_entry.requested & ~fill_entry.arrived);
    assign fill_write = ~|(fill_bit & (fill_entry.local_write | fill_entry.invalidated));
    // A beat with slots for its word waits until the forward register can take their IDs. The
    // slots of the beat's entry are selected before the word compare, so the fill
    // word drives four compares only.
    always_comb begin
        fill_slot_valid = '0;
        for (int j = 0; j < 4; j++) begin
            fill_slot_word[j] = '0;
            fill_slot_ids[6*j +: 6] = '0;
        end
        for (int i = 0; i < ENTRIES; i++) begin
            fill_slot_valid = fill_slot_valid | (fill_select[i] ? slot_valid[i] : 4'd0);
            for (int j = 0; j < 4; j++) begin
                fill_slot_word[j] = fill_slot_word[j] | (fill_select[i] ? slot_word[i][j] : 3'd0);
                fill_slot_ids[6*j +: 6] = fill_slot_ids[6*j +: 6] | (fill_select[i] ? slot_id[i][j] : 6'd0);
            end
        end
        for (int j = 0; j < 4; j++) begin
            fill_slots[j] = fill_slot_valid[j] & (fill_slot_word[j] == fill_word);
        end
    end

    assign fill_request = fill_valid & fill_good & fill_write & (~|fill_slots | forward_free);
    assign fill_bank = fill_word ^ fill_entry.line[2:0];
    assign fill_addr = {fill_entry.line[5:0], fill_entry.way};
    assign fill_done = fill_valid & (~fill_good | ~fill_write | fill_granted);
    assign fill_arrive = fill_valid & fill_good & (~fill_write | fill_granted);
    assign proto_error = fill_valid & ~fill_good;

    // COMPLETION, TAG WRITE AND MISS PICKS
    // A slot whose word arrived without being written lost its beat to an invalidation. Its word is
    // asked for again under the same tag once every beat owed under the tag has arrived, so that the
    // engine never owes two beats of one word. The request waits while any writeback leaves, so it
    // cannot pass a writeback of its own line.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            lost[i] = slot_words[i] & entry[i].arrived & ~written[i];
            settled[i] = busy[i] & ~entry[i].tag_pending & (entry[i].requested == entry[i].arrived) & ~|entry[i].to_send;
            ready[i] = settled[i] & ~|lost[i];
            wants_tag[i] = busy[i] & entry[i].tag_pending;
            wants_send[i] = busy[i] & ~entry[i].tag_pending & ~held[i] & |entry[i].to_send;
            answers[i] = |slot_valid[i];
        end
    end

    assign send_first = lowest(wants_send);
    assign complete_wanted = |(ready & answers);

    always_comb begin
        send_line = '0;
        send_mask = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            send_line = send_line | (send_first[i] ? entry[i].line : '0);
            send_mask = send_mask | (send_first[i] ? entry[i].to_send : '0);
        end
    end

    // COMPLETION PICK
    // The entry is picked one cycle ahead with its lowest valid slot and registered, so the fire's M
    // update, bank read and response start from registers. A lookup in C2 may change the entry of its
    // line at this edge, so such an entry is neither picked nor kept. A fire changes only the held
    // entry, and the reload leaves that entry out, so a kept pick is never stale.
    assign candidate = lowest(ready & ~(c2_lookup ? c2_match : '0) & ~picked);
    assign pick_keep = pick_valid & ~complete_fire & ~(c2_lookup & |(picked & c2_match));

    always_comb begin
        candidate_entry = '0;
        candidate_slot = '0;
        candidate_last = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            candidate_entry = candidate_entry | (candidate[i] ? entry[i] : '0);
            candidate_slot = candidate_slot | (candidate[i] ? slot_first[i] : 4'd0);
            candidate_last = candidate_last | (candidate[i] & ~|(slot_valid[i] & ~slot_first[i]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            picked <= '0;
            pick_valid <= 1'b0;
        end else if (!pick_keep) begin
            picked <= candidate;
            pick_valid <= |candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (!pick_keep) begin
            complete_index <= encode(candidate);
            complete_bank <= candidate_entry.primary_word ^ candidate_entry.line[2:0];
            complete_entry <= '0;
            complete_entry.line[5:0] <= candidate_entry.line[5:0];
            complete_entry.way <= candidate_entry.way;
            complete_entry.valid <= candidate_entry.valid;
            complete_entry.dirty <= candidate_entry.dirty;
            complete_entry.primary <= candidate_entry.primary;
            complete_entry.primary_id <= candidate_entry.primary_id;
            complete_entry.primary_word <= candidate_entry.primary_word;
            complete_slot <= candidate_slot;
            complete_last <= candidate_last;
        end
    end

    assign complete_ready = pick_valid;
    assign complete_same_line = |(picked & c2_match);

    // TAG WRITE PICK
    // Registered like the completion pick. An entry waiting for its tag write can neither complete
    // nor change its line, so a kept pick is never stale.
    assign tag_candidate = lowest(wants_tag & ~tag_picked);
    assign tag_keep = tag_write_valid & ~tag_write_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_picked <= '0;
            tag_write_valid <= 1'b0;
        end else if (!tag_keep) begin
            tag_picked <= tag_candidate;
            tag_write_valid <= |tag_candidate;
        end
    end

    always_comb begin
        tag_candidate_line = '0;
        tag_candidate_way = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            tag_candidate_line = tag_candidate_line | (tag_candidate[i] ? entry[i].line : '0);
            tag_candidate_way = tag_candidate_way | (tag_candidate[i] ? entry[i].way : '0);
        end
    end

    always_ff @(posedge clk) begin
        if (!tag_keep) begin
            tag_write_line <= tag_candidate_line;
            tag_write_way <= tag_candidate_way;
        end
    end
    assign send_valid = |wants_send;
    assign send_tag = encode(send_first);

    // ENTRIES
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic       allocate;
        logic       change;
        logic       arrive;
        logic       fire;
        logic       finish;
        logic       forward;
        logic       sent;
        logic       tag_written;
        logic       line_clk;
        logic [7:0] renew;
        logic [7:0] again;
        logic [3:0] slot_load;
        logic [3:0] slot_clear;
        entry_t     stored;             // masks and flags
        logic [33:0] stored_line;
        logic [1:0]  stored_way;

        always_comb begin
            entry[i] = stored;
            entry[i].line = stored_line;
            entry[i].way = stored_way;
            entry[i].primary = |slot_valid[i];
            entry[i].primary_id = '0;
            entry[i].primary_word = '0;
            for (int j = 0; j < 4; j++) begin
                entry[i].primary_id = entry[i].primary_id | (slot_first[i][j] ? slot_id[i][j] : 6'd0);
                entry[i].primary_word = entry[i].primary_word | (slot_first[i][j] ? slot_word[i][j] : 3'd0);
            end
        end

        assign allocate = alloc & free_first[i];
        assign change = modify & c2_match[i];
        assign arrive = fill_arrive & fill_select[i];
        assign fire = complete_fire & picked[i];
        assign finish = fire & complete_last;
        assign forward = fill_granted & fill_select[i];
        assign sent = send_take & send_first[i];
        assign tag_written = tag_write_take & tag_picked[i];

        // A word requested again starts a new history, so its old invalidation and local write go.
        assign renew = change ? add_requested : 8'd0;
        assign again = (rearm_enable && settled[i]) ? lost[i] : 8'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[i] <= 1'b0;
            end else if (allocate) begin
                busy[i] <= 1'b1;
            end else if (finish) begin
                busy[i] <= 1'b0;
            end
        end

        // Miss requests of a line wait for the last beat of its writeback.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[i] <= 1'b0;
            end else if (change && hold_send) begin
                held[i] <= 1'b1;
            end else if (wb_done) begin
                held[i] <= 1'b0;
            end
        end

        // The gate opens for every request in C2 while this entry is the first free one, because the
        // allocation itself is decided too late for a gate enable. A free entry's line is never read.
        rac_clock_gate u_line_gate (
            .clk       (clk),
            .enable    (alloc_open & free_first[i]),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        always_ff @(posedge line_clk) begin
            stored_line <= alloc_entry.line;
            stored_way <= alloc_entry.way;
        end

        // The first free entry loads the allocation at every edge, because the decision comes too late
        // to select every bit of every entry. Only busy waits for it, and every reader checks busy.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stored.requested <= '0;
                stored.arrived <= '0;
                stored.local_write <= '0;
                stored.invalidated <= '0;
                stored.valid <= '0;
                stored.dirty <= '0;
                stored.to_send <= '0;
                stored.tag_pending <= 1'b0;
                written[i] <= '0;
            end else if (free_first[i]) begin
                stored.requested <= alloc_entry.requested;
                stored.arrived <= '0;
                stored.local_write <= alloc_entry.local_write;
                stored.invalidated <= '0;
                stored.valid <= alloc_entry.valid;
                stored.dirty <= alloc_entry.dirty;
                stored.to_send <= alloc_entry.requested;
                stored.tag_pending <= alloc_entry.tag_pending;
                written[i] <= '0;
            end else begin
                stored.requested <= stored.requested | renew;
                stored.arrived <= (stored.arrived | (arrive ? fill_bit : 8'd0)) & ~again;
                stored.to_send <= (sent ? 8'd0 : stored.to_send) | renew | again;
                if (tag_written) begin
                    stored.tag_pending <= 1'b0;
                end
                // A request asked again clears the invalidation of its words even when C2 invalidates
                // them at this edge, because the engine orders that invalidation ahead of the request.
                if (change) begin
                    stored.local_write <= (stored.local_write | add_local_write) & ~invalidate & ~add_requested;
                    stored.dirty <= (stored.dirty | add_dirty) & ~invalidate;
                end
                stored.invalidated <= (stored.invalidated | (change ? invalidate : 8'd0)) & ~renew & ~again;
                if (change || arrive) begin
                    stored.valid <= (stored.valid | (change ? add_valid : 8'd0) | (arrive && fill_write ? fill_bit : 8'd0)) & ~(change ? invalidate : 8'd0);
                end
                if (forward) begin
                    written[i] <= written[i] | fill_bit;
                end
            end
        end

        // SLOTS OF THE ENTRY
        always_comb begin
            slot_first[i] = '0;
            slot_open[i] = '0;
            for (int j = 3; j >= 0; j--) begin
                if (slot_valid[i][j]) begin
                    slot_first[i] = 4'b1 << j;
                end else begin
                    slot_open[i] = 4'b1 << j;
                end
            end
            // The C2 word selects from the decoded slot words like from the entry's masks, so it
            // drives no slot compare of its own.
            slot_words[i] = '0;
            for (int j = 0; j < 4; j++) begin
                slot_words[i] = slot_words[i] | (slot_valid[i][j] ? 8'b1 << slot_word[i][j] : 8'd0);
            end
        end

        // A read miss that allocates takes slot 0, and a read of the pending line the lowest free slot.
        // A fire answers the pick's slot and the forward register takes its slots at the grant edge.
        assign slot_load = allocate ? {3'd0, alloc_entry.primary} : ((attach & c2_match[i]) ? slot_open[i] : 4'd0);
        assign slot_clear = (fire ? complete_slot : 4'd0) | (forward ? fill_take : 4'd0);

        // The valid bits still wait for the allocation, because the beat's slot view and the checks
        // read them without busy.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid[i] <= '0;
            end else begin
                slot_valid[i] <= (allocate ? 4'd0 : slot_valid[i] & ~slot_clear) | slot_load;
            end
        end

        // A slot's gate opens for every request in C2 while the slot is the one that the request
        // would take, because the attach is decided too late for a gate enable. A free slot's ID and
        // word are never used.
        for (genvar j = 0; j < 4; j++) begin : g_slot
            logic       slot_clk;
            logic [5:0] stored_id;
            logic [2:0] stored_word;

            rac_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (alloc_open & ((j == 0 && free_first[i]) | (c2_match[i] & slot_open[i][j]))),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                stored_id <= attach_id;
                stored_word <= attach_word;
            end

            assign slot_id[i][j] = stored_id;
            assign slot_word[i][j] = stored_word;
        end

        // CHECKS
        // A write to a slot's word waits for the slot, and a slot answered at an edge, from the bank
        // or by the forward register, is free after it. The answered register only serves the check
        // and has no load in synthesis.
        logic [3:0] answered;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                answered <= '0;
            end else begin
                answered <= (fire ? complete_slot : 4'd0) | (forward ? fill_take : 4'd0);
            end
        end

        always @(posedge clk) begin
            if (rst_n) begin
                assert ((answered & slot_valid[i]) == 4'd0)
                else $error("rac_tracker: entry %0d keeps a slot that was answered", i);
                for (int j = 0; j < 4; j++) begin
                    assert (!slot_valid[i][j] || !stored.local_write[slot_word[i][j]])
                    else $error("rac_tracker: entry %0d slot %0d has a locally written word", i, j);
                end
                assert (!fire || |(slot_valid[i] & complete_slot) || !complete_entry.primary)
                else $error("rac_tracker: entry %0d fires a slot that is not valid", i);
                assert (!forward || (fill_take & ~fill_slots) == 4'd0)
                else $error("rac_tracker: entry %0d forwards a slot that does not want the beat", i);
                assert (!(fire && forward && |fill_take))
                else $error("rac_tracker: entry %0d answers a slot from the bank and the beat at one edge", i);
                assert (!forward || !written[i][fill_word])
                else $error("rac_tracker: entry %0d writes one word twice", i);
                assert (!(busy[i] && !allocate && slot_load != 4'd0 && |(slot_load & slot_valid[i] & ~slot_clear)))
                else $error("rac_tracker: entry %0d attaches to a slot in use", i);
            end
        end
    end

    // Every attached ID is unique, so an attach with an ID already held would answer it twice.
    always @(posedge clk) begin
        if (rst_n && (attach || (alloc && alloc_entry.primary))) begin
            for (int i = 0; i < ENTRIES; i++) begin
                for (int j = 0; j < 4; j++) begin
                    assert (!(slot_valid[i][j] && slot_id[i][j] == attach_id && !(complete_fire && picked[i] && complete_slot[j])
                              && !(fill_granted && fill_select[i] && fill_take[j])))
                    else $error("rac_tracker: ID %0d attached twice", attach_id);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!fill_valid || (fill_select & (fill_select - ENTRIES'(1))) == '0)
            else $error("rac_tracker: fill beat selects more than one entry");
        end
    end

endmodule
