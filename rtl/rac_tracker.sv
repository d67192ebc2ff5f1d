// Fill tracker: pending lines, their word masks, fill beats, completions and miss requests.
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
    input  logic         add_primary,
    input  logic         hold_send,         // the C2 entry's line starts a writeback
    input  logic         wb_done,
    input  logic [5:0]   primary_id,
    input  logic [2:0]   primary_word,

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

    // COMPLETION
    input  logic         rearm_enable,      // no writeback is leaving
    input  logic         c2_lookup,         // C2 holds a lookup, which may change its entry
    output logic         complete_ready,    // an entry is picked
    output logic         complete_wanted,   // a completion with a primary read waits for a host
    output logic [4:0]   complete_index,
    output entry_t       complete_entry,    // set, way, valid, dirty and primary read of the pick
    output logic [2:0]   complete_bank,     // bank of the primary word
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
    logic [ENTRIES-1:0]  lost;              // primary word invalidated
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
    logic [ENTRIES-1:0]  primaries;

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
        c2_lock = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            c2_entry = c2_entry | (c2_match[i] ? entry[i] : '0);
            c2_word_valid = c2_word_valid | (c2_match[i] & |(entry[i].valid & c2_word_bit));
            c2_word_requested = c2_word_requested | (c2_match[i] & |(entry[i].requested & c2_word_bit));
            c2_word_waiting = c2_word_waiting | (c2_match[i] & |(entry[i].requested & ~entry[i].arrived & c2_word_bit));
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
    // path from the beat into the entry masks.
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
    assign fill_request = fill_valid & fill_good & fill_write;
    assign fill_bank = fill_word ^ fill_entry.line[2:0];
    assign fill_addr = {fill_entry.line[5:0], fill_entry.way};
    assign fill_done = fill_valid & (~fill_good | ~fill_write | fill_granted);
    assign fill_arrive = fill_valid & fill_good & (~fill_write | fill_granted);
    assign proto_error = fill_valid & ~fill_good;

    // COMPLETION, TAG WRITE AND MISS PICKS
    // A primary read whose word was invalidated before it could be answered asks for the word again
    // under its own tag instead of completing. The request waits while any writeback leaves, so it
    // cannot pass a writeback of its own line.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            lost[i] = entry[i].primary & |((8'b1 << entry[i].primary_word) & entry[i].invalidated & ~entry[i].local_write);
            settled[i] = busy[i] & ~entry[i].tag_pending & (entry[i].requested == entry[i].arrived) & ~|entry[i].to_send;
            ready[i] = settled[i] & ~lost[i];
            wants_tag[i] = busy[i] & entry[i].tag_pending;
            wants_send[i] = busy[i] & ~entry[i].tag_pending & ~held[i] & |entry[i].to_send;
            primaries[i] = entry[i].primary;
        end
    end

    assign send_first = lowest(wants_send);
    assign complete_wanted = |(ready & primaries);

    always_comb begin
        send_line = '0;
        send_mask = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            send_line = send_line | (send_first[i] ? entry[i].line : '0);
            send_mask = send_mask | (send_first[i] ? entry[i].to_send : '0);
        end
    end

    // COMPLETION PICK
    // The completing entry is picked one cycle ahead and registered, so the completion's M update,
    // bank read and response start from registers. A lookup in C2 may change the entry of its line at
    // this edge, so such an entry is neither picked nor kept, and a kept pick is never stale.
    assign candidate = lowest(ready & ~(c2_lookup ? c2_match : '0) & ~picked);
    assign pick_keep = pick_valid & ~complete_fire & ~(c2_lookup & |(picked & c2_match));

    always_comb begin
        candidate_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            candidate_entry = candidate_entry | (candidate[i] ? entry[i] : '0);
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
        logic       finish;
        logic       sent;
        logic       tag_written;
        logic       line_clk;
        logic [7:0] renew;
        logic [7:0] again;
        entry_t     stored;             // masks and flags
        logic [33:0] stored_line;
        logic [1:0]  stored_way;
        logic [5:0]  stored_id;
        logic [2:0]  stored_word;

        always_comb begin
            entry[i] = stored;
            entry[i].line = stored_line;
            entry[i].way = stored_way;
            entry[i].primary_id = stored_id;
            entry[i].primary_word = stored_word;
        end

        assign allocate = alloc & free_first[i];
        assign change = modify & c2_match[i];
        assign arrive = fill_arrive & fill_select[i];
        assign finish = complete_fire & picked[i];
        assign sent = send_take & send_first[i];
        assign tag_written = tag_write_take & tag_picked[i];

        // A word requested again starts a new history, so its old invalidation and local write go.
        assign renew = change ? add_requested : 8'd0;
        assign again = (rearm_enable && settled[i] && lost[i]) ? 8'b1 << stored_word : 8'd0;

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
                stored.primary <= 1'b0;
            end else if (free_first[i]) begin
                stored.requested <= alloc_entry.requested;
                stored.arrived <= '0;
                stored.local_write <= alloc_entry.local_write;
                stored.invalidated <= '0;
                stored.valid <= alloc_entry.valid;
                stored.dirty <= alloc_entry.dirty;
                stored.to_send <= alloc_entry.requested;
                stored.tag_pending <= alloc_entry.tag_pending;
                stored.primary <= alloc_entry.primary;
            end else begin
                stored.requested <= stored.requested | renew;
                stored.arrived <= (stored.arrived | (arrive ? fill_bit : 8'd0)) & ~again;
                stored.to_send <= (sent ? 8'd0 : stored.to_send) | renew | again;
                if (tag_written) begin
                    stored.tag_pending <= 1'b0;
                end
                if (change) begin
                    stored.local_write <= (stored.local_write | add_local_write) & ~invalidate & ~add_requested;
                    stored.invalidated <= (stored.invalidated | invalidate) & ~add_requested;
                    stored.dirty <= (stored.dirty | add_dirty) & ~invalidate;
                end else if (|again) begin
                    stored.invalidated <= stored.invalidated & ~again;
                end
                if (change || arrive) begin
                    stored.valid <= (stored.valid | (change ? add_valid : 8'd0) | (arrive && fill_write ? fill_bit : 8'd0)) & ~(change ? invalidate : 8'd0);
                end
                if (change && add_primary) begin
                    stored.primary <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (free_first[i]) begin
                stored_id <= alloc_entry.primary_id;
                stored_word <= alloc_entry.primary_word;
            end else if (change && add_primary) begin
                stored_id <= primary_id;
                stored_word <= primary_word;
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!fill_valid || (fill_select & (fill_select - ENTRIES'(1))) == '0)
            else $error("rac_tracker: fill beat selects more than one entry");
        end
    end

endmodule
