module rac_engine (
    input  logic        clk,

    input  logic        pe_miss_valid,
    output logic        pe_miss_ready,
    input  logic [33:0] pe_miss_line,
    input  logic [7:0]  pe_miss_mask,
    input  logic [4:0]  pe_miss_tag,

    input  logic        pe_wb_valid,
    output logic        pe_wb_ready,
    input  logic [33:0] pe_wb_line,
    input  logic [7:0]  pe_wb_mask,
    input  logic [2:0]  pe_wb_word,
    input  logic [63:0] pe_wb_data,
    input  logic        pe_wb_last,

    output logic        pe_fill_valid,
    input  logic        pe_fill_ready,
    output logic [4:0]  pe_fill_tag,
    output logic [2:0]  pe_fill_word,
    output logic [63:0] pe_fill_data,

    output logic        pe_inv_valid,
    input  logic        pe_inv_ready,
    output logic [33:0] pe_inv_line,
    output logic [7:0]  pe_inv_mask,
    input  logic        pe_ack_valid,
    output logic        pe_ack_ready,
    input  logic [33:0] pe_ack_line
);
    import rac_ref_pkg::*;
    import rac_tb_pkg::*;

    localparam int TAGS = 16;

    typedef struct {
        logic [4:0] tag;
        logic [2:0] word;
        longint     due;
    } beat_t;

    typedef struct {
        logic [33:0] line;
        logic [7:0]  mask;
        longint      accept_cycle;
        int          required[8];
    } pending_inv_t;

    // TRACKER VIEW
    bit           tag_busy [TAGS];
    logic [33:0]  tag_line [TAGS];
    logic [7:0]   tag_words[TAGS];        // requested, beat not yet transferred
    logic [7:0]   tag_asked[TAGS];        // every word requested since the tag became busy
    beat_t        beats[$];
    pending_inv_t inv_expected[$];

    // WRITEBACK VIEW
    logic [33:0]  wb_line;
    logic [7:0]   wb_mask;
    logic [7:0]   wb_left;
    longint       wb_offered;                 // first beat of the current writeback valid
    longint       miss_offered;               // current miss request valid

    // FILL AND INVALIDATION DRIVERS
    longint       last_request[word_key_t];   // last miss request of each word
    logic [4:0]   last_request_tag[word_key_t];
    bit           fill_busy;
    bit           fill_raw;
    bit           raw_counted;
    int           fill_wait;
    bit           inv_busy;

    function automatic logic [7:0] lowest_bit(input logic [7:0] mask);
        return mask & (~mask + 8'd1);
    endfunction

    function automatic int word_index(input logic [7:0] onehot);
        for (int i = 0; i < 8; i++)
            if (onehot[i])
                return i;
        return -1;
    endfunction

    function automatic void drop_all();
        for (int t = 0; t < TAGS; t++) begin
            tag_busy[t]  = 0;
            tag_words[t] = '0;
        end
        beats.delete();
        raw_beats.delete();
        last_request.delete();
        inv_expected.delete();
        inv_queue.delete();
        wb_active    = 0;
        wb_offered   = -1;
        miss_offered = -1;
        fill_busy    = 0;
        inv_busy     = 0;
        acks_pending = 0;
        beats_pending = 0;
        tags_busy    = 0;
    endfunction

    function automatic void take_writeback();
        if (!wb_active) begin
            wb_active = 1;
            wb_line   = pe_wb_line;
            wb_mask   = pe_wb_mask;
            wb_left   = pe_wb_mask;
            if (pe_wb_mask == 8'd0)
                fail($sformatf("writeback of line %h with an empty mask", pe_wb_line));
        end else if (pe_wb_line != wb_line || pe_wb_mask != wb_mask) begin
            fail($sformatf("writeback beat of line %h mask %h inside the writeback of line %h mask %h",
                           pe_wb_line, pe_wb_mask, wb_line, wb_mask));
        end

        if (pe_wb_word != word_index(lowest_bit(wb_left)))
            fail($sformatf("writeback of line %h: word %0d, expected word %0d", wb_line, pe_wb_word,
                           word_index(lowest_bit(wb_left))));
        wb_left[pe_wb_word] = 1'b0;
        if (pe_wb_last != (wb_left == 8'd0))
            fail($sformatf("writeback of line %h word %0d: last %0b with words %h still to come",
                           wb_line, pe_wb_word, pe_wb_last, wb_left));
        if (!model.writeback({pe_wb_line, pe_wb_word}, pe_wb_data))
            fail(model.failure);
        wb_beats++;
        if (pe_wb_last) begin
            wb_active = 0;
            wb_offered = -1;
            last_wb_last_cycle = cycle;
        end
    endfunction

    function automatic void take_miss();
        int tag = pe_miss_tag;
        if (pe_miss_mask == 8'd0)
            fail($sformatf("miss request for line %h with an empty mask", pe_miss_line));
        if (tag >= TAGS) begin
            fail($sformatf("miss request with tag %0d", tag));
            return;
        end
        // Only a request offered before the writeback's first beat may pass its beats, and it asks for none
        // of their words.
        if ((pe_wb_valid && pe_wb_line == pe_miss_line && !(pe_wb_ready && pe_wb_last))
            || (wb_active && wb_line == pe_miss_line)) begin
            if (!(miss_offered < wb_offered))
                fail($sformatf("miss request for line %h, offered at %0d, before the writeback offered at %0d finished",
                               pe_miss_line, miss_offered, wb_offered));
            else if ((pe_miss_mask & (wb_active ? wb_mask : pe_wb_mask)) != 8'd0)
                fail($sformatf("miss request for line %h asks for words %h of its writeback", pe_miss_line,
                               pe_miss_mask & (wb_active ? wb_mask : pe_wb_mask)));
        end
        for (int t = 0; t < TAGS; t++)
            if (t != tag && tag_busy[t] && tag_line[t] == pe_miss_line)
                fail($sformatf("miss request for line %h with tag %0d while tag %0d holds it",
                               pe_miss_line, tag, t));
        if (tag_busy[tag] && tag_line[tag] != pe_miss_line)
            fail($sformatf("miss request for line %h with tag %0d, still busy with line %h",
                           pe_miss_line, tag, tag_line[tag]));
        if (tag_busy[tag] && (tag_asked[tag] & pe_miss_mask) != 8'd0)
            fail($sformatf("miss request for line %h asks again for words %h of tag %0d",
                           pe_miss_line, tag_asked[tag] & pe_miss_mask, tag));

        if (!tag_busy[tag]) begin
            tags_busy++;
            tag_asked[tag] = '0;
        end
        if (tags_busy > max_tags_busy)
            max_tags_busy = tags_busy;
        tag_busy[tag]  = 1;
        tag_line[tag]  = pe_miss_line;
        tag_words[tag] |= pe_miss_mask;
        tag_asked[tag] |= pe_miss_mask;
        for (int w = 0; w < 8; w++) begin
            if (pe_miss_mask[w]) begin
                beat_t beat;
                beat.tag  = pe_miss_tag;
                beat.word = w[2:0];
                beat.due  = cycle + fill_min + $urandom_range(fill_max - fill_min);
                beats.push_back(beat);
                last_request[{pe_miss_line, w[2:0]}] = cycle;
                last_request_tag[{pe_miss_line, w[2:0]}] = pe_miss_tag;
                miss_words++;
                beats_pending++;
            end
        end
        last_miss_line_cycle = cycle;
        last_miss_line = pe_miss_line;
        last_miss_mask = pe_miss_mask;
        last_miss_tag  = pe_miss_tag;
    endfunction

    function automatic void take_fill();
        int tag = pe_fill_tag;
        word_key_t key;
        fill_busy = 0;
        if ((fill_raw && !raw_counted) || tag >= TAGS || !tag_busy[tag])
            return;
        key = {tag_line[tag], pe_fill_word};
        if (last_beat.exists(key))
            previous_beat[key] = last_beat[key];
        last_beat[key] = cycle;
        tag_words[tag][pe_fill_word] = 1'b0;
        fill_beats++;
        beats_pending--;
        if (tag_words[tag] == 8'd0) begin
            tag_busy[tag] = 0;
            tags_busy--;
        end
    endfunction

    function automatic void take_invalidation();
        pending_inv_t entry;
        entry.line         = pe_inv_line;
        entry.mask         = pe_inv_mask;
        entry.accept_cycle = cycle;
        for (int w = 0; w < 8; w++)
            entry.required[w] = model.required_version({pe_inv_line, w[2:0]});
        inv_expected.push_back(entry);
        inv_busy = 0;
    endfunction

    // no beat of the word pending, and no request of it since the invalidation
    function automatic bit fill_quiet(input logic [33:0] line, input int word, input longint since);
        for (int t = 0; t < TAGS; t++)
            if (tag_busy[t] && tag_line[t] == line && tag_words[t][word])
                return 0;
        if (last_request.exists({line, word[2:0]}) && last_request[{line, word[2:0]}] >= since)
            return 0;
        return 1;
    endfunction

    function automatic void take_ack();
        pending_inv_t entry;
        bit changed;
        if (inv_expected.size() == 0) begin
            fail($sformatf("acknowledgment of line %h with no invalidation pending", pe_ack_line));
            return;
        end
        entry = inv_expected.pop_front();
        acks_pending--;
        acks++;
        last_ack_cycle = cycle;
        if (entry.line != pe_ack_line) begin
            fail($sformatf("acknowledgment of line %h, oldest invalidation is line %h", pe_ack_line, entry.line));
            return;
        end
        for (int w = 0; w < 8; w++) begin
            if (entry.mask[w]) begin
                logic [63:0] fresh = {$urandom, $urandom};
                bit quiet = home_changes_enabled && fill_quiet(entry.line, w, entry.accept_cycle);
                if (!model.acknowledge({entry.line, w[2:0]}, entry.required[w], entry.accept_cycle,
                                       quiet, fresh, changed))
                    fail(model.failure);
                if (changed)
                    home_changes++;
            end
        end
    endfunction

    // A fill beat may wait while its bank is busy, but never for another channel.
    localparam int FILL_WAIT_LIMIT = 64;

    initial begin
        pe_miss_ready = 0;
        pe_wb_ready   = 0;
        pe_fill_valid = 0;
        pe_fill_tag   = '0;
        pe_fill_word  = '0;
        pe_fill_data  = '0;
        pe_inv_valid  = 0;
        pe_inv_line   = '0;
        pe_inv_mask   = '0;
        pe_ack_ready  = 0;
        drop_all();
    end

    always @(posedge clk) begin
        if (core_drop) begin
            drop_all();
            pe_miss_ready <= 0;
            pe_wb_ready   <= 0;
            pe_fill_valid <= 0;
            pe_inv_valid  <= 0;
            pe_ack_ready  <= 0;
        end else begin
            // TRANSFERS
            if (trace) begin
                if (pe_wb_valid && pe_wb_ready)
                    $display("%0d wb line %h mask %h word %0d data %h last %0b", cycle, pe_wb_line, pe_wb_mask,
                             pe_wb_word, pe_wb_data, pe_wb_last);
                if (pe_miss_valid && pe_miss_ready)
                    $display("%0d miss line %h mask %h tag %0d", cycle, pe_miss_line, pe_miss_mask, pe_miss_tag);
                if (pe_fill_valid && pe_fill_ready)
                    $display("%0d fill tag %0d word %0d data %h", cycle, pe_fill_tag, pe_fill_word, pe_fill_data);
                if (pe_inv_valid && pe_inv_ready)
                    $display("%0d inv line %h mask %h", cycle, pe_inv_line, pe_inv_mask);
                if (pe_ack_valid && pe_ack_ready)
                    $display("%0d ack line %h", cycle, pe_ack_line);
            end
            if (pe_wb_valid && wb_offered < 0)
                wb_offered = cycle;
            if (pe_miss_valid && miss_offered < 0)
                miss_offered = cycle;
            if (pe_wb_valid && pe_wb_ready)
                take_writeback();
            if (pe_miss_valid && pe_miss_ready) begin
                take_miss();
                miss_offered = -1;
            end
            if (pe_fill_valid && pe_fill_ready)
                take_fill();
            if (pe_inv_valid && pe_inv_ready)
                take_invalidation();
            if (pe_ack_valid && pe_ack_ready)
                take_ack();

            // FILL WAIT LIMIT
            if (pe_fill_valid && !pe_fill_ready && fill_wait_check) begin
                fill_wait++;
                if (fill_wait == FILL_WAIT_LIMIT)
                    fail($sformatf("fill beat tag %0d word %0d not accepted for %0d cycles",
                                   pe_fill_tag, pe_fill_word, FILL_WAIT_LIMIT));
            end else begin
                fill_wait = 0;
            end

            // NEXT FILL BEAT
            if (!fill_busy && raw_beats.size() > 0) begin
                raw_beat_t raw;
                raw = raw_beats.pop_front();
                fill_busy   = 1;
                fill_raw    = 1;
                raw_counted = raw.counted;
                if (raw.counted)
                    foreach (beats[i])
                        if (beats[i].tag == raw.tag && beats[i].word == raw.word) begin
                            beats.delete(i);
                            break;
                        end
                pe_fill_valid <= 1;
                pe_fill_tag   <= raw.tag;
                pe_fill_word  <= raw.word;
                pe_fill_data  <= raw.data;
            end
            if (!fill_busy) begin
                int due[$];
                due.delete();
                foreach (beats[i])
                    if (fill_hold ? fill_release.exists({tag_line[beats[i].tag], beats[i].word})
                                  : beats[i].due <= cycle)
                        due.push_back(i);
                if (due.size() > 0) begin
                    int pick;
                    beat_t beat;
                    pick = due[$urandom_range(due.size() - 1)];
                    beat = beats[pick];
                    beats.delete(pick);
                    fill_busy = 1;
                    fill_raw  = 0;
                    pe_fill_valid <= 1;
                    pe_fill_tag   <= beat.tag;
                    pe_fill_word  <= beat.word;
                    pe_fill_data  <= model.home_value({tag_line[beat.tag], beat.word});
                end
            end
            if (!fill_busy)
                pe_fill_valid <= 0;

            // NEXT INVALIDATION
            if (!inv_busy && inv_queue.size() > 0) begin
                invalidation_t inv;
                inv = inv_queue.pop_front();
                inv_busy = 1;
                acks_pending++;
                pe_inv_valid <= 1;
                pe_inv_line  <= inv.line;
                pe_inv_mask  <= inv.mask;
            end
            if (!inv_busy)
                pe_inv_valid <= 0;

            // READIES
            pe_miss_ready <= !miss_hold && $urandom_range(99) < miss_ready_pct;
            pe_wb_ready   <= !wb_hold   && $urandom_range(99) < wb_ready_pct;
            pe_ack_ready  <= !ack_hold  && $urandom_range(99) < ack_ready_pct;
        end
    end

endmodule
