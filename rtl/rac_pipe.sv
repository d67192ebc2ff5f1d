// Request pipeline: slot arbiter, stage registers, decide stage and the queues around it.
module rac_pipe
    import rac_pkg::*;
#(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ctrl_enable,
    input  logic         ctrl_parity_en,

    // PROCESSOR BRIDGE REQUEST
    input  logic         pb_req_valid,
    output logic         pb_req_ready,
    input  logic         pb_req_write,
    input  logic [39:0]  pb_req_addr,
    input  logic [7:0]   pb_req_be,
    input  logic [63:0]  pb_req_wdata,
    input  logic [5:0]   pb_req_id,

    // RESPONSE QUEUE
    input  logic [3:0]   response_count,
    output logic         response_push,
    output logic [5:0]   response_id,
    output logic         response_write,
    output logic         response_error,
    output logic [2:0]   response_bank,

    // TAG AND MASK MACROS
    output logic         tag0_enable,
    output logic         tag0_write,
    output logic         tag1_enable,
    output logic         tag1_write,
    output logic         tag_read,
    output logic [5:0]   tag_addr,
    output logic [63:0]  tag_wdata,
    output logic [63:0]  tag_mask,
    input  logic [63:0]  tag0_rdata,
    input  logic [63:0]  tag1_rdata,
    output logic         mask_enable,
    output logic         mask_write,
    output logic         mask_read,
    output logic [5:0]   mask_addr,
    output logic [63:0]  mask_wdata,
    output logic [63:0]  mask_bits,
    input  logic [63:0]  mask_rdata,

    // BANK COMMANDS OF C2
    output logic [7:0]   bank_read,
    output logic [7:0]   bank_write,
    output logic [7:0]   bank_may_access,   // superset of read and write, for the clock gates
    output logic [7:0]   bank_may_write,
    output logic [63:0]  bank_addr,         // eight {set, way}
    output logic [63:0]  bank_be,
    output logic [7:0]   bank_fill,
    output logic         bank_victim,
    output logic [63:0]  write_data,
    output logic [63:0]  fill_data,
    input  logic [511:0] bank_wb_data,

    // PROTOCOL ENGINE
    output logic         pe_miss_valid,
    input  logic         pe_miss_ready,
    output logic [33:0]  pe_miss_line,
    output logic [7:0]   pe_miss_mask,
    output logic [4:0]   pe_miss_tag,
    output logic         pe_wb_valid,
    input  logic         pe_wb_ready,
    output logic [33:0]  pe_wb_line,
    output logic [7:0]   pe_wb_mask,
    output logic [2:0]   pe_wb_word,
    output logic [63:0]  pe_wb_data,
    output logic         pe_wb_last,
    input  logic         pe_fill_valid,
    output logic         pe_fill_ready,
    input  logic [4:0]   pe_fill_tag,
    input  logic [2:0]   pe_fill_word,
    input  logic [63:0]  pe_fill_data,
    input  logic         pe_inv_valid,
    output logic         pe_inv_ready,
    input  logic [33:0]  pe_inv_line,
    input  logic [7:0]   pe_inv_mask,
    output logic         pe_ack_valid,
    input  logic         pe_ack_ready,
    output logic [33:0]  pe_ack_line,

    // EVENTS
    output logic         read_hit,
    output logic         read_miss,
    output logic         write_hit,
    output logic         write_miss,
    output logic         proto_error,
    output logic         parity_error,
    output logic [5:0]   parity_set,
    output logic [1:0]   parity_way
);

    // INIT SWEEP
    logic        init_active;
    logic        init_done;
    logic [5:0]  init_set;

    rac_init u_init (
        .clk    (clk),
        .rst_n  (rst_n),
        .active (init_active),
        .set    (init_set),
        .done   (init_done)
    );

    // CTRL COPIES
    // CTRL lives in the west strip on cfg_clk, too far for the decide logic and the ready output,
    // so both take these core copies instead. The crossing is a timed path, since every cfg_clk edge is a clk edge.
    logic        enable_copy;
    logic        parity_enable_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_copy <= 1'b1;
            parity_enable_copy <= 1'b1;
        end else begin
            enable_copy <= ctrl_enable;
            parity_enable_copy <= ctrl_parity_en;
        end
    end

    // DECLARATIONS
    op_kind_t    s1_kind;
    op_kind_t    s2_kind;
    logic        s1_reserved;
    logic        s2_reserved;
    logic        s2_request;                // bridge or replay lookup
    logic        s2_inv;                    // invalidation lookup
    logic        s2_full;                   // full-word write
    slot_t       s0;
    slot_t       s1;
    slot_t       s2;
    slot_t       s2_data;                   // copy of s2 for the fields that are only stored
    slot_t       c2_slot;
    op_kind_t    s0_kind;
    logic        s0_reserved;

    logic        s3_valid;
    logic        s4_valid;
    logic        s5_valid;
    logic [5:0]  s3_id;
    logic [5:0]  s4_id;
    logic [5:0]  s5_id;
    logic        s3_write;
    logic        s4_write;
    logic        s5_write;
    logic        s3_error;
    logic        s4_error;
    logic        s5_error;
    logic [2:0]  s3_bank;
    logic [2:0]  s4_bank;
    logic [2:0]  s5_bank;

    logic [127:0] tag_words;
    logic [63:0]  mask_word;
    logic         look_clk;
    logic         line_again;               // the C2 line is the one decided at the last edge
    logic         set_again;
    logic         word_again;

    // TRACKER SIGNALS
    logic         t_pending;
    logic [4:0]   t_index;
    entry_t       t_entry;
    logic         t_word_valid;
    logic         t_word_requested;
    logic         t_word_waiting;
    logic [3:0]   t_lock;
    logic         t_free;
    logic [4:0]   t_free_index;
    logic         fill_held;
    logic         fill_request;
    logic [2:0]   fill_bank;
    logic [7:0]   fill_addr;
    logic         fill_go;
    logic         complete_ready;
    entry_t       complete_entry;
    logic         complete_same_line;
    logic         complete_light;
    logic         complete_fire;
    logic         complete_wanted;
    logic [4:0]   complete_index;
    logic         s2_host;
    logic         s2_read;
    logic         light_ok;
    logic         fill_clash;               // a waiting fill beat has the bank of the primary read
    logic [1:0]   writers_c1;               // in C1 or in flight to the update queue
    logic         complete_read;
    logic [2:0]   complete_bank;
    logic         tag_write_valid;
    logic [33:0]  tag_write_line;
    logic [1:0]   tag_write_way;
    logic         send_valid;
    logic [4:0]   send_tag;
    logic [33:0]  send_line;
    logic [7:0]   send_mask;
    logic         send_take;
    logic         fill_proto_error;

    // UPDATE QUEUE SIGNALS
    logic         drain_valid;
    logic [5:0]   drain_set;
    logic [63:0]  drain_value;
    logic [63:0]  drain_mask;
    logic         drain_take;
    logic [63:0]  queued_value;
    logic [63:0]  queued_mask;
    logic [3:0]   queued_dirty_ways;
    logic [UPDATE_DEPTH-1:0] update_free_above;    // bit j: more than j entries free
    logic         update_flight;            // registered at E2, enters the queue at E3
    logic         update_write;
    logic         update_by_lookup;
    logic [5:0]   update_set;
    logic [63:0]  update_value;
    logic [63:0]  update_mask;

    // REPLAY QUEUE SIGNALS
    logic         replay_ready;
    replay_t      replay_pick;
    logic         replay_match;
    logic [REPLAY_DEPTH-1:0] replay_free_above;
    logic         replay_push;
    replay_t      replay_entry;
    logic         replay_wake;
    logic         replay_done;
    logic         replay_wait;

    // INVALIDATION AND WRITEBACK SIGNALS
    logic         inv_ready;
    logic [33:0]  inv_line;
    logic [7:0]   inv_mask;
    logic         wb_busy;
    logic [33:0]  wb_line;
    logic         wb_done;

    // PLRU SIGNALS
    logic [2:0]   plru_bits;

    // DECISION SIGNALS
    logic         d_respond;
    logic         d_respond_error;
    logic         d_finished;
    logic         d_wait;
    logic         d_wait_woken;
    logic         d_wait_entry;
    logic         d_bank_read;
    logic         d_bank_write;
    logic [1:0]   d_frame_way;
    logic         d_victim_read;
    logic         d_alloc;
    entry_t       d_alloc_entry;
    entry_t       alloc_entry;
    logic         d_modify;
    logic [7:0]   d_add_requested;
    logic [7:0]   d_add_local_write;
    logic [7:0]   d_add_valid;
    logic [7:0]   d_add_dirty;
    logic [7:0]   d_invalidate;
    logic         d_add_primary;
    logic         d_update;
    logic [63:0]  d_update_value;
    logic [63:0]  d_update_mask;
    logic         d_wb_load;
    logic [33:0]  d_wb_load_line;
    logic [7:0]   d_wb_load_mask;
    logic         d_inv_done;
    logic         d_inv_retry;
    logic         d_ack_wait;
    logic         d_touch;
    logic [1:0]   d_touch_way;
    logic         d_read_hit;
    logic         d_read_miss;
    logic         d_write_hit;
    logic         d_write_miss;
    logic         d_parity_error;
    logic [1:0]   d_parity_way;

    // ARBITER SIGNALS
    logic [1:0]   writers;
    logic [1:0]   pushers;
    logic [3:0]   reserved_count;
    logic         update_ok;
    logic         replay_ok;
    logic         response_ok;
    logic         host_ahead;
    logic [2:0]   host_wait;                // cycles a completion has waited for a host
    logic         host_due;
    logic         fill_due;                 // the held beat waits for its bank again in this cycle
    logic         inv_go;
    logic         tag_go;
    logic         replay_go;
    logic         host_go;
    logic         bridge_ok;                // slot and queue space for a bridge request
    logic         bridge_go;
    logic         lookup_go;
    logic         drain_go;
    logic         bridge_full_write;
    logic [5:0]   lookup_set;

    // REQUEST SKID SIGNALS
    logic         port_take;
    logic         skid_full;
    logic         skid_clk;
    logic         skid_write;
    logic [39:0]  skid_addr;
    logic [7:0]   skid_be;
    logic [63:0]  skid_wdata;
    logic [5:0]   skid_id;
    logic         request_write;            // the skid while it is full, else the port
    logic [39:0]  request_addr;
    logic [7:0]   request_be;
    logic [63:0]  request_wdata;
    logic [5:0]   request_id;

    // SPACE IN FLIGHT
    // Writes, invalidations and completion hosts in C1 or C2 may still write the update queue, as may
    // the write registered at the last edge, and bridge lookups in C1 or C2 may still push a replay, so
    // a queue is full while its free entries are that few. A read never writes M through the queue.
    always_comb begin
        writers_c1 = {1'b0, s1_kind != OP_NONE && !(s1_kind == OP_LOOKUP && !s1.write && !s1.inv)} + {1'b0, update_flight};
        writers = writers_c1 + {1'b0, s2_kind != OP_NONE && !(s2_kind == OP_LOOKUP && !s2.write && !s2.inv)};
        pushers = {1'b0, s1_kind == OP_LOOKUP && !s1.replay && !s1.inv} + {1'b0, s2_kind == OP_LOOKUP && !s2.replay && !s2.inv};
        reserved_count = response_count + {3'd0, s1_reserved} + {3'd0, s2_reserved} + {3'd0, s3_valid} + {3'd0, s4_valid} + {3'd0, s5_valid};
    end

    assign update_ok = update_free_above[writers];
    assign replay_ok = replay_free_above[pushers];
    assign response_ok = (reserved_count < 4'(RESPONSE_DEPTH));

    // COMPLETION HOSTS
    // Every allocation brings a tag write slot, which hosts a completion, so an idle slot is only
    // taken for a completion that has waited 7 cycles without one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_wait <= '0;
        end else if (!complete_wanted || complete_fire) begin
            host_wait <= '0;
        end else if (!host_due) begin
            host_wait <= host_wait + 3'd1;
        end
    end

    assign host_due = (host_wait == 3'd7);

    // FILL WAIT
    // A held beat takes its bank only beside a lookup of another bank. A beat that waits while the
    // lookup in C1 has its bank too will wait in the next cycle as well, so the bridge and replay
    // slots are held back then. C2 carries no such lookup two cycles later, and the beat waits at
    // most 3 cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_due <= 1'b0;
        end else begin
            fill_due <= fill_request & ~fill_go & ~fill_due & (s1_kind == OP_LOOKUP) & ~s1.inv
                      & ((s1.word ^ s1.line[2:0]) == fill_bank);
        end
    end

    // SLOT ARBITER
    assign host_ahead = (s1_kind == OP_TAG_WRITE) || (s1_kind == OP_IDLE) || (s2_kind == OP_TAG_WRITE) || (s2_kind == OP_IDLE);
    assign inv_go = init_done & inv_ready & update_ok;
    assign tag_go = init_done & ~inv_go & tag_write_valid & update_ok;
    assign replay_go = init_done & ~inv_go & ~tag_go & ~fill_due & replay_ready & update_ok & response_ok;
    assign host_go = init_done & ~inv_go & ~tag_go & ~replay_go & complete_wanted & host_due & ~host_ahead & update_ok;
    assign bridge_ok = init_done & ~inv_go & ~tag_go & ~replay_go & ~host_go & ~fill_due & update_ok & replay_ok & response_ok;
    assign bridge_go = bridge_ok & (skid_full | port_take);
    assign lookup_go = inv_go | replay_go | bridge_go;

    // REQUEST SKID
    // pb_req_ready leaves from registers, because the arbiter above is too deep for the port budget.
    // A request taken in a cycle without a slot waits in the skid and issues ahead of the port.
    // The skid issues with CTRL.ENABLE at 0, since its request was already accepted.
    assign pb_req_ready = init_done & enable_copy & ~skid_full;
    assign port_take = pb_req_valid & pb_req_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_full <= 1'b0;
        end else begin
            skid_full <= (skid_full | port_take) & ~bridge_ok;
        end
    end

    // The empty skid samples the port on every edge, so its gate enable stays clear of the arbiter.
    rac_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~skid_full),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_write <= pb_req_write;
        skid_addr <= pb_req_addr;
        skid_be <= pb_req_be;
        skid_wdata <= pb_req_wdata;
        skid_id <= pb_req_id;
    end

    assign request_write = skid_full ? skid_write : pb_req_write;
    assign request_addr = skid_full ? skid_addr : pb_req_addr;
    assign request_be = skid_full ? skid_be : pb_req_be;
    assign request_wdata = skid_full ? skid_wdata : pb_req_wdata;
    assign request_id = skid_full ? skid_id : pb_req_id;

    // Full-word writes from the bridge skip the M read while an update waits, so that slot drains one.
    assign bridge_full_write = bridge_go & request_write & (request_be == 8'hFF);
    assign drain_go = init_done & drain_valid & (~lookup_go | bridge_full_write);
    assign drain_take = drain_go;

    // SLOT OF C0
    always_comb begin
        s0 = '0;
        s0_kind = OP_NONE;
        s0_reserved = 1'b0;
        if (inv_go) begin
            s0_kind = OP_LOOKUP;
            s0.inv = 1'b1;
            s0.line = inv_line;
            s0.be = inv_mask;
        end else if (tag_go) begin
            s0_kind = OP_TAG_WRITE;
            s0_reserved = response_ok;
        end else if (replay_go) begin
            s0_kind = OP_LOOKUP;
            s0_reserved = 1'b1;
            s0.replay = 1'b1;
            s0.write = replay_pick.write;
            s0.be = replay_pick.be;
            s0.wdata = replay_pick.wdata;
            s0.id = replay_pick.id;
            s0.line = replay_pick.line;
            s0.word = replay_pick.word;
        end else if (bridge_go) begin
            s0_kind = OP_LOOKUP;
            s0_reserved = 1'b1;
            s0.write = request_write;
            s0.be = request_be;
            s0.wdata = request_wdata;
            s0.id = request_id;
            s0.line = request_addr[39:6];
            s0.word = request_addr[5:3];
            s0.addr_error = |request_addr[2:0];
            s0.count = 1'b1;
        end else if (init_done && update_ok) begin
            s0_kind = OP_IDLE;
            s0_reserved = response_ok;
        end
        s0.kind = s0_kind;
        s0.reserved = s0_reserved;
        s0.mask_read = lookup_go & ~drain_go;
    end

    // TAG AND MASK PORTS OF C0
    always_comb begin
        if (inv_go) begin
            lookup_set = inv_line[5:0];
        end else if (replay_go) begin
            lookup_set = replay_pick.line[5:0];
        end else begin
            lookup_set = request_addr[11:6];
        end
    end

    assign tag0_enable = init_active | lookup_go | (tag_go & ~tag_write_way[1]);
    assign tag0_write = init_active | (tag_go & ~tag_write_way[1]);
    assign tag1_enable = init_active | lookup_go | (tag_go & tag_write_way[1]);
    assign tag1_write = init_active | (tag_go & tag_write_way[1]);
    assign tag_read = lookup_go;
    assign tag_addr = init_active ? init_set : (tag_go ? tag_write_line[5:0] : lookup_set);
    assign tag_wdata = init_active ? 64'd0 : {2{tag_way_word(tag_write_line[33:6])}};
    always_comb begin
        if (init_active) begin
            tag_mask = 64'hFFFF_FFFF_FFFF_FFFF;
        end else if (tag_write_way[0]) begin
            tag_mask = {32'hFFFF_FFFF, 32'd0};
        end else begin
            tag_mask = {32'd0, 32'hFFFF_FFFF};
        end
    end

    assign mask_enable = init_active | drain_go | lookup_go;
    assign mask_write = init_active | drain_go;
    assign mask_read = lookup_go & ~drain_go;
    assign mask_addr = init_active ? init_set : (drain_go ? drain_set : lookup_set);
    assign mask_wdata = init_active ? 64'd0 : drain_value;
    assign mask_bits = init_active ? 64'hFFFF_FFFF_FFFF_FFFF : drain_mask;

    // STAGE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_kind <= OP_NONE;
            s2_kind <= OP_NONE;
            s1_reserved <= 1'b0;
            s2_reserved <= 1'b0;
            s2_request <= 1'b0;
            s2_inv <= 1'b0;
            s2_full <= 1'b0;
        end else begin
            s1_kind <= s0_kind;
            s2_kind <= s1_kind;
            s1_reserved <= s0_reserved;
            s2_reserved <= s1_reserved;
            s2_request <= (s1_kind == OP_LOOKUP) & ~s1.inv;
            s2_inv <= (s1_kind == OP_LOOKUP) & s1.inv;
            s2_full <= s1.write & (s1.be == 8'hFF);
        end
    end

    always_ff @(posedge clk) begin
        s1 <= s0;
    end

    // The copy carries the loads of the tracker, queue and bank data inputs, so the decide logic
    // sees a lightly loaded s2. Both registers are kept, or synthesis merges them.
    (* keep *)
    always_ff @(posedge clk) begin
        s2 <= s1;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        s2_data <= s1;
    end

    // The tracker, replay queue and update queue are written at E1 by the slot then in C2, so C1
    // compares that slot with its own and C2 uses the result for the entry written at E1.
    always_ff @(posedge clk) begin
        line_again <= (s2.line == s1.line);
        set_again <= (s2.line[5:0] == s1.line[5:0]);
        word_again <= (s2.word == s1.word);
    end

    // MACRO OUTPUT REGISTERS
    rac_clock_gate u_look_gate (
        .clk       (clk),
        .enable    (s1_kind == OP_LOOKUP),
        .scan_en   (scan_en),
        .gated_clk (look_clk)
    );

    always_ff @(posedge look_clk) begin
        tag_words <= {tag1_rdata, tag0_rdata};
        mask_word <= mask_rdata;
    end

    // C2 SLOT
    always_comb begin
        c2_slot = s2;
        c2_slot.kind = s2_kind;
        c2_slot.reserved = s2_reserved;
    end

    // TRACKER
    rac_tracker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .c1_line         (s1.line),
        .line_again      (line_again),
        .set_again       (set_again),
        .c2_word         (s2.word),
        .c2_pending      (t_pending),
        .c2_index        (t_index),
        .c2_entry        (t_entry),
        .c2_word_valid     (t_word_valid),
        .c2_word_requested (t_word_requested),
        .c2_word_waiting   (t_word_waiting),
        .c2_lock         (t_lock),
        .free_valid      (t_free),
        .free_index      (t_free_index),
        .alloc_open      (s2_request),
        .alloc           (d_alloc),
        .alloc_entry     (alloc_entry),
        .modify          (d_modify),
        .add_requested   (d_add_requested),
        .add_local_write (d_add_local_write),
        .add_valid       (d_add_valid),
        .add_dirty       (d_add_dirty),
        .invalidate      (d_invalidate),
        .add_primary     (d_add_primary),
        .hold_send       (d_wb_load),
        .wb_done         (wb_done),
        .primary_id      (s2_data.id),
        .primary_word    (s2_data.word),
        .fill_enable     (init_done),
        .pe_fill_valid   (pe_fill_valid),
        .pe_fill_ready   (pe_fill_ready),
        .pe_fill_tag     (pe_fill_tag),
        .pe_fill_word    (pe_fill_word),
        .pe_fill_data    (pe_fill_data),
        .fill_held       (fill_held),
        .fill_request    (fill_request),
        .fill_bank       (fill_bank),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_granted    (fill_go),
        .proto_error     (fill_proto_error),
        .rearm_enable    (~wb_busy),
        .c2_lookup       (s2_kind == OP_LOOKUP),
        .complete_wanted (complete_wanted),
        .complete_index  (complete_index),
        .complete_ready  (complete_ready),
        .complete_entry  (complete_entry),
        .complete_bank   (complete_bank),
        .complete_same_line (complete_same_line),
        .complete_fire   (complete_fire),
        .tag_write_valid (tag_write_valid),
        .tag_write_line  (tag_write_line),
        .tag_write_way   (tag_write_way),
        .tag_write_take  (tag_go),
        .send_valid      (send_valid),
        .send_tag        (send_tag),
        .send_line       (send_line),
        .send_mask       (send_mask),
        .send_take       (send_take)
    );

    // DECIDE
    always_comb begin
        alloc_entry = d_alloc_entry;
        alloc_entry.line = s2_data.line;
    end

    rac_plru u_plru (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_set  (s1.line[5:0]),
        .set_again (set_again),
        .read_bits (plru_bits),
        .touch     (d_touch),
        .touch_set (s2_data.line[5:0]),
        .touch_way (d_touch_way),
        .clear     (init_active),
        .clear_set (init_set)
    );

    rac_decide u_decide (
        .slot            (c2_slot),
        .request         (s2_request),
        .inv             (s2_inv),
        .full            (s2_full),
        .tag_words       (tag_words),
        .mask_word       (mask_word),
        .queued_value    (queued_value),
        .queued_mask     (queued_mask),
        .dirty_ways      (queued_dirty_ways),
        .parity_enable   (parity_enable_copy),
        .pending         (t_pending),
        .entry           (t_entry),
        .entry_valid     (t_word_valid),
        .entry_requested (t_word_requested),
        .entry_waiting   (t_word_waiting),
        .lock            (t_lock),
        .tracker_free    (t_free),
        .replay_match    (replay_match),
        .plru            (plru_bits),
        .wb_busy         (wb_busy),
        .wb_line         (wb_line),
        .fill_grant      (fill_go),
        .fill_bank       (fill_bank),
        .respond         (d_respond),
        .respond_error   (d_respond_error),
        .finished        (d_finished),
        .wait_replay     (d_wait),
        .wait_woken      (d_wait_woken),
        .wait_entry      (d_wait_entry),
        .bank_read       (d_bank_read),
        .bank_write      (d_bank_write),
        .frame_way       (d_frame_way),
        .victim_read     (d_victim_read),
        .alloc           (d_alloc),
        .alloc_entry     (d_alloc_entry),
        .modify          (d_modify),
        .add_requested   (d_add_requested),
        .add_local_write (d_add_local_write),
        .add_valid       (d_add_valid),
        .add_dirty       (d_add_dirty),
        .invalidate      (d_invalidate),
        .add_primary     (d_add_primary),
        .update          (d_update),
        .update_value    (d_update_value),
        .update_mask     (d_update_mask),
        .wb_load         (d_wb_load),
        .wb_load_line    (d_wb_load_line),
        .wb_load_mask    (d_wb_load_mask),
        .inv_done        (d_inv_done),
        .inv_retry       (d_inv_retry),
        .ack_wait        (d_ack_wait),
        .touch           (d_touch),
        .touch_way       (d_touch_way),
        .read_hit        (d_read_hit),
        .read_miss       (d_read_miss),
        .write_hit       (d_write_hit),
        .write_miss      (d_write_miss),
        .parity_error    (d_parity_error),
        .parity_way      (d_parity_way)
    );

    // COMPLETION
    // The tracker entry picked at the last edge completes in a C2 cycle that carries no lookup: a tag
    // write or an idle slot. One without a primary read may also take the C2 cycle of a read of
    // another line, which counted no update queue entry, so it leaves room for the writers in C1 and C0.
    assign s2_host = (s2_kind == OP_TAG_WRITE) || (s2_kind == OP_IDLE);
    assign s2_read = s2_request & ~s2.write;
    assign light_ok = update_free_above[{1'b0, writers_c1} + 3'd1];
    assign complete_read = complete_entry.primary;
    assign complete_light = s2_read & ~complete_read & ~complete_same_line & light_ok;
    assign complete_fire = complete_ready & (s2_host | complete_light) & (complete_read ? s2_reserved & ~fill_clash : 1'b1);
    assign fill_clash = fill_request & (complete_bank == fill_bank);

    // UPDATE QUEUE
    // Only a write or invalidation lookup updates M, and a completion never shares C2 with one, so
    // the slot kind alone picks the data.
    assign update_by_lookup = (s2_request & s2.write) | s2_inv;
    assign update_write = d_update | complete_fire;
    assign update_set = update_by_lookup ? s2_data.line[5:0] : complete_entry.line[5:0];
    assign update_value = update_by_lookup ? d_update_value : mask_way_bits(complete_entry.way, {complete_entry.dirty, complete_entry.valid});
    assign update_mask = update_by_lookup ? d_update_mask : mask_way_bits(complete_entry.way, 16'hFFFF);

    rac_updq u_updq (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write        (update_write),
        .write_set    (update_set),
        .write_value  (update_value),
        .write_mask   (update_mask),
        .drain_valid  (drain_valid),
        .drain_set    (drain_set),
        .drain_value  (drain_value),
        .drain_mask   (drain_mask),
        .drain_take   (drain_take),
        .c1_set       (s1.line[5:0]),
        .c2_value     (queued_value),
        .c2_mask      (queued_mask),
        .c2_dirty_ways (queued_dirty_ways),
        .free_above   (update_free_above),
        .write_flight (update_flight)
    );

    // REPLAY QUEUE
    assign replay_push = d_wait & ~s2.replay;
    assign replay_done = d_finished & s2.replay & (s2_kind == OP_LOOKUP);
    assign replay_wait = d_wait & s2.replay & (s2_kind == OP_LOOKUP);
    assign replay_wake = complete_fire | wb_done | replay_done;

    always_comb begin
        replay_entry.write = s2_data.write;
        replay_entry.be = s2_data.be;
        replay_entry.wdata = s2_data.wdata;
        replay_entry.id = s2_data.id;
        replay_entry.line = s2_data.line;
        replay_entry.word = s2_data.word;
    end

    rac_replayq u_replayq (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push_open    (s2_request & ~s2.replay),
        .push         (replay_push),
        .push_entry   (replay_entry),
        .push_woken   (d_wait_woken),
        .push_tagged  (d_wait_entry),
        .push_tag     (d_alloc ? t_free_index : t_index),
        .wake         (replay_wake),
        .wake_tagged  (complete_fire),
        .wake_tag     (complete_index),
        .pick_ready   (replay_ready),
        .pick         (replay_pick),
        .issue        (replay_go),
        .replay_done  (replay_done),
        .replay_wait  (replay_wait),
        .replay_woken (d_wait_woken),
        .c1_line      (s1.line),
        .c1_word      (s1.word),
        .c2_again     (line_again & word_again),
        .c2_match     (replay_match),
        .free_above   (replay_free_above)
    );

    // INVALIDATIONS
    rac_invq u_invq (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (init_done),
        .pe_inv_valid (pe_inv_valid),
        .pe_inv_ready (pe_inv_ready),
        .pe_inv_line  (pe_inv_line),
        .pe_inv_mask  (pe_inv_mask),
        .inv_ready    (inv_ready),
        .inv_line     (inv_line),
        .inv_mask     (inv_mask),
        .issue        (inv_go),
        .done         (d_inv_done),
        .retry        (d_inv_retry),
        .retry_wb     (wb_busy),
        .ack_wait     (d_ack_wait),
        .wb_done      (wb_done),
        .pe_ack_valid (pe_ack_valid),
        .pe_ack_ready (pe_ack_ready),
        .pe_ack_line  (pe_ack_line)
    );

    // WRITEBACK
    rac_writeback u_writeback (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (d_wb_load),
        .load_line   (d_wb_load_line),
        .load_mask   (d_wb_load_mask),
        .busy        (wb_busy),
        .line        (wb_line),
        .done        (wb_done),
        .bank_words  (bank_wb_data),
        .pe_wb_valid (pe_wb_valid),
        .pe_wb_ready (pe_wb_ready),
        .pe_wb_line  (pe_wb_line),
        .pe_wb_mask  (pe_wb_mask),
        .pe_wb_word  (pe_wb_word),
        .pe_wb_data  (pe_wb_data),
        .pe_wb_last  (pe_wb_last)
    );

    // MISS REQUESTS
    // Only an invalidation of a pending line starts a writeback of a line that may be picked to send,
    // because a victim frame is never locked. Nothing is sent while C2 holds an invalidation, which
    // keeps the late writeback decision out of the send.
    rac_missq u_missq (
        .clk           (clk),
        .rst_n         (rst_n),
        .send_valid    (send_valid & ~s2_inv),
        .send_tag      (send_tag),
        .send_line     (send_line),
        .send_mask     (send_mask),
        .send_take     (send_take),
        .pe_miss_valid (pe_miss_valid),
        .pe_miss_ready (pe_miss_ready),
        .pe_miss_line  (pe_miss_line),
        .pe_miss_mask  (pe_miss_mask),
        .pe_miss_tag   (pe_miss_tag)
    );

    // BANK COMMANDS
    // A fill beat takes its bank only when the request in C2 has another bank, whatever that request
    // decides, so the DIN select and byte enables of every bank are known early. A victim read skips
    // the granted beat's bank, and the decision gives up the victim read when that bank holds one of
    // its dirty words.
    logic [2:0] look_bank;
    logic [7:0] look_select;
    logic [7:0] complete_banks;
    logic [7:0] fill_select;
    logic [7:0] victim_banks;
    logic [7:0] complete_near;              // bank of a picked completion with a primary read
    logic [7:0] fill_near;                  // bank of the held fill beat, good or not

    assign look_bank = s2.word ^ s2.line[2:0];
    assign look_select = s2_request ? 8'b1 << look_bank : 8'd0;
    assign complete_banks = (complete_fire & complete_read) ? 8'b1 << complete_bank : 8'd0;
    assign fill_select = (fill_request & ~look_select[fill_bank]) ? 8'b1 << fill_bank : 8'd0;
    assign fill_go = |fill_select;
    assign victim_banks = d_victim_read ? ~fill_select : 8'd0;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_read[b] = (look_select[b] & d_bank_read) | victim_banks[b] | complete_banks[b];
            bank_write[b] = (look_select[b] & d_bank_write) | fill_select[b];
            // DIN and byte enables need only be right for a bank that is written, by the lookup or the beat.
            bank_fill[b] = fill_near[b] & ~look_select[b];
            // The victim read is decided last, so it takes the final mux.
            if (victim_banks[b]) begin
                bank_addr[8*b +: 8] = {s2_data.line[5:0], d_frame_way};
            end else if (look_select[b]) begin
                bank_addr[8*b +: 8] = {s2_data.line[5:0], d_frame_way};
            end else if (fill_select[b]) begin
                bank_addr[8*b +: 8] = fill_addr;
            end else begin
                bank_addr[8*b +: 8] = {complete_entry.line[5:0], complete_entry.way};
            end
            bank_be[8*b +: 8] = bank_fill[b] ? 8'hFF : s2_data.be;
        end
    end

    // GATE ENABLES
    // The bank clock gates open for every command that C2 may still decide, so their enables come
    // from registers through a few gates. Any lookup may read a victim from every bank.
    assign complete_near = (complete_ready & complete_read) ? 8'b1 << complete_bank : 8'd0;
    assign fill_near = fill_held ? 8'b1 << fill_bank : 8'd0;
    assign bank_may_access = look_select | {8{s2_kind == OP_LOOKUP}} | complete_near | fill_near;
    assign bank_may_write = (s2.write ? look_select : 8'd0) | fill_near;

    assign bank_victim = d_victim_read;
    assign write_data = s2_data.wdata;

    // RESPONSE STAGES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s3_valid <= d_respond | (complete_fire & complete_read);
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_id <= d_respond ? s2.id : complete_entry.primary_id;
        s3_write <= d_respond & s2.write;
        s3_error <= d_respond & d_respond_error;
        s3_bank <= d_respond ? look_bank : complete_bank;
        s4_id <= s3_id;
        s4_write <= s3_write;
        s4_error <= s3_error;
        s4_bank <= s3_bank;
        s5_id <= s4_id;
        s5_write <= s4_write;
        s5_error <= s4_error;
        s5_bank <= s4_bank;
    end

    assign response_push = s5_valid;
    assign response_id = s5_id;
    assign response_write = s5_write;
    assign response_error = s5_error;
    assign response_bank = s5_bank;

    // EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hit <= 1'b0;
            read_miss <= 1'b0;
            write_hit <= 1'b0;
            write_miss <= 1'b0;
            parity_error <= 1'b0;
            proto_error <= 1'b0;
        end else begin
            read_hit <= d_read_hit;
            read_miss <= d_read_miss;
            write_hit <= d_write_hit;
            write_miss <= d_write_miss;
            parity_error <= d_parity_error;
            proto_error <= fill_proto_error;
        end
    end

    always_ff @(posedge clk) begin
        parity_set <= s2_data.line[5:0];
        parity_way <= d_parity_way;
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(fill_go && |(bank_read & fill_select)))
            else $error("rac_pipe: bank read beside a granted fill beat");
            assert (!(d_wb_load && fill_go && d_wb_load_mask[fill_bank ^ s2.line[2:0]]))
            else $error("rac_pipe: victim read skips a word that its writeback sends");
        end
    end

endmodule
