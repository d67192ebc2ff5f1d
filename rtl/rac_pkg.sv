// Shared widths, layouts and slot records of the cache core.
package rac_pkg;

    // QUEUES
    localparam int RESPONSE_DEPTH = 8;
    localparam int REPLAY_DEPTH = 4;
    localparam int UPDATE_DEPTH = 6;
    localparam int ACK_DEPTH = 4;

    // TAG WAY LAYOUT
    // A way is {parity[1:0], state[1:0], tag[27:0]}. T0 holds ways 0 and 1, and T1 ways 2 and 3.
    localparam logic [1:0] STATE_VALID = 2'b01;

    function automatic logic [1:0] tag_parity(input logic [27:0] tag, input logic [1:0] state);
        tag_parity[0] = ^tag[13:0];
        tag_parity[1] = ^{state, tag[27:14]};
    endfunction

    function automatic logic [31:0] tag_way_word(input logic [27:0] tag);
        tag_way_word = {tag_parity(tag, STATE_VALID), STATE_VALID, tag};
    endfunction

    // MASK WAY LAYOUT
    // Way w owns M bits [16w+15:16w] as {dirty[7:0], valid[7:0]}.
    function automatic logic [63:0] mask_way_bits(input logic [1:0] way, input logic [15:0] bits);
        mask_way_bits = 64'(bits) << (16 * way);
    endfunction

    // SLOT RECORD
    typedef enum logic [1:0] {
        OP_NONE,
        OP_LOOKUP,
        OP_TAG_WRITE,
        OP_IDLE
    } op_kind_t;

    typedef struct packed {
        op_kind_t    kind;
        logic        inv;           // invalidation lookup, be holds its word mask
        logic        replay;
        logic        write;
        logic [7:0]  be;
        logic [63:0] wdata;
        logic [5:0]  id;
        logic [33:0] line;
        logic [2:0]  word;
        logic        addr_error;
        logic        mask_read;     // M was read in C0
        logic        count;         // first decision, counted by rac_stats
        logic        reserved;      // holds a response queue entry
    } slot_t;

    // REPLAY ENTRY
    typedef struct packed {
        logic        write;
        logic [7:0]  be;
        logic [63:0] wdata;
        logic [5:0]  id;
        logic [33:0] line;
        logic [2:0]  word;
    } replay_t;

    // TRACKER ENTRY VIEW
    typedef struct packed {
        logic [33:0] line;
        logic [1:0]  way;
        logic [7:0]  requested;
        logic [7:0]  arrived;
        logic [7:0]  local_write;
        logic [7:0]  invalidated;
        logic [7:0]  valid;
        logic [7:0]  dirty;
        logic [7:0]  to_send;
        logic        tag_pending;   // T not yet written
        logic        primary;
        logic [5:0]  primary_id;
        logic [2:0]  primary_word;
    } entry_t;

endpackage
