// Engine execute stage: applies each operation in sequence order and posts its writes and link patches.

`include "mbo_defs.vh"

`define SLOT_KS(d)    d[134:129]
`define SLOT_KEY(d)   d[128:113]
`define SLOT_SIDE(d)  d[112]
`define SLOT_STAMP(d) {d[111:108], d[35:0]}
`define SLOT_NEXT(d)  d[107:90]
`define SLOT_PREV(d)  d[89:72]
`define SLOT_INDEX(d) d[71:60]
`define SLOT_QTY24(d) d[59:36]
`define SLOT_PRICE(d) d[107:76]
`define SLOT_QTY32(d) d[67:36]

module execute #(
    parameter WALK_DEPTH   = 31,            // buckets a displacement walk may visit, at most 31
    parameter RETRY_CYCLES = 1024           // retry period of a stalled insert
) (
    input  wire         clk,
    input  wire         rst,
    output wire         ready,              // table clear done
    output reg          open_iv,

    // HEAD OF THE WINDOW
    input  wire         head_valid,
    input  wire         head_fresh,
    input  wire         head_redo,
    input  wire         head_go,
    input  wire [1:0]   head_kind,
    input  wire [2:0]   head_type,
    input  wire         head_side,
    input  wire [31:0]  head_id,
    input  wire [31:0]  head_price,
    input  wire [31:0]  head_qty,
    input  wire [63:0]  head_seq,
    input  wire [16:0]  head_bucket,
    input  wire [14:0]  head_rem,
    input  wire [3:0]   head_have,
    input  wire [143:0] head_tags,
    input  wire [1:0]   head_comp_valid,
    input  wire [3:0]   head_comp_way,
    input  wire [269:0] head_comp_data,
    input  wire [1:0]   head_comp_corrected,
    input  wire [1:0]   head_comp_bad,
    input  wire         head_many,
    input  wire         head_st_valid,
    input  wire [5:0]   head_st_gen,
    input  wire         head_st_hit,
    input  wire [5:0]   head_st_index,
    output reg          head_retire,

    // POP LANE
    input  wire         pop_ready,
    input  wire         pop_stale,
    input  wire [12:0]  pop_level,
    input  wire [17:0]  pop_head,
    input  wire [17:0]  pop_tail,
    input  wire         pop_listed,
    input  wire [17:0]  pop_slot,
    input  wire [134:0] pop_data,
    input  wire         pop_corrected,
    input  wire         pop_bad,
    output reg          pop_retire,

    // SRAM REQUESTS
    output reg          req_valid,
    input  wire         req_ready,
    output reg  [1:0]   req_kind,
    output reg  [17:0]  req_slot,
    output reg  [3:0]   req_mask,
    output reg  [134:0] req_data,
    output reg          req_link,
    output reg  [17:0]  req_old,
    output reg  [17:0]  req_new,
    output reg  [5:0]   req_tag,
    output reg  [35:0]  req_word0,
    output wire         post_offer,         // the request is a write or patch
    output wire [16:0]  post_offer_bucket,
    input  wire         rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]   rsp_tag,            // the entry bits are lookahead's
    input  wire [7:0]   rsp_own,            // own batch read by index, decoded from the tag
    input  wire [3:0]   rsp_comp,           // own completion read by way, decoded from the tag
    input  wire [134:0] rsp_data,
    input  wire [35:0]  rsp_word0,          // only the tag fields of a walk read
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         rsp_corrected,
    input  wire         rsp_uncorrectable,
    output reg          ecc_used_corrected,
    output reg          ecc_used_fatal,

    // LEVEL DIRECTORY
    input  wire         dir_ready,
    output reg          dir_rd_valid,
    output reg  [12:0]  dir_rd_level,
    output reg          dir_rd_parity,
    input  wire         dir_rd_done,
    input  wire [17:0]  dir_rd_head,
    input  wire [17:0]  dir_rd_tail,
    input  wire         dir_rd_listed,
    output reg          dir_wr_valid,
    output reg          dir_wr_head,
    output reg          dir_wr_tail,
    output reg          dir_wr_set,
    output reg          dir_wr_clear,
    output reg  [12:0]  dir_wr_level,
    output reg          dir_wr_parity,
    output reg  [17:0]  dir_wr_head_value,
    output reg  [17:0]  dir_wr_tail_value,
    input  wire         dir_wr_ready,
    input  wire         dir_wr_ready_next,

    // STASH
    output reg          st_req,
    output reg  [31:0]  st_req_id,
    input  wire         st_done,
    input  wire         st_hit,
    input  wire [5:0]   st_hit_index,
    output wire [5:0]   stash_read_index,
    input  wire [104:0] stash_read_data,
    output reg          stash_write,
    output reg  [31:0]  stash_write_id,
    output reg  [104:0] stash_write_data,
    input  wire [5:0]   stash_write_index,
    output reg          stash_remove,
    output reg  [5:0]   stash_remove_index,
    input  wire         stash_full,
    input  wire [6:0]   stash_count,
    input  wire [5:0]   stash_gen,
    output reg          drain_blocked,
    output reg          drain_failed,       // the drain step's entry found no place
    output reg  [5:0]   drain_failed_index,
    output wire         slot_freed,
    output reg          retry_expired,      // a stalled message's retry period ended

    // DRAIN BESIDE A STALLED MESSAGE
    output wire         space_wait,         // the head is stalled for space
    output wire         head_stalled,       // a message at the head waits for space
    input  wire         aside_valid,
    input  wire [31:0]  aside_id,
    input  wire [31:0]  aside_hash,
    output wire         aside_taken,

    // BOUNDARY
    input  wire         bnd_timer,
    output reg          seal,
    output reg  [63:0]  seal_last_seq,
    output reg  [2:0]   seal_flags,
    output reg  [31:0]  seal_gap_count,
    output reg  [63:0]  seal_gap_first,
    output reg  [63:0]  seal_gap_lost,
    input  wire         flush_busy,

    // FLUSH RECORDS
    output reg          frec_valid,
    input  wire         frec_ready,
    output reg  [2:0]   frec_type,
    output reg          frec_side,
    output reg  [31:0]  frec_id,
    output reg  [31:0]  frec_price,
    output reg  [31:0]  frec_qty,
    output reg  [39:0]  frec_stamp,
    output reg          frec_outside,
    output reg          frec_level_empty,

    // MOVES OF CLEAN ORDERS
    output reg          mv_valid,
    output reg  [31:0]  mv_id,
    output reg  [18:0]  mv_from,
    output reg  [18:0]  mv_to,

    // CONFIGURATION
    input  wire [31:0]  cfg_bid_base,
    input  wire [31:0]  cfg_ask_base,
    input  wire [17:0]  cfg_occ_threshold,
    input  wire [6:0]   cfg_stash_threshold,
    input  wire [17:0]  cfg_pending_cap,

    // COUNTERS
    output reg  [31:0]  cnt_protocol_errors,
    output reg  [31:0]  cnt_live_orders,
    output reg  [31:0]  cnt_occupancy,
    output reg  [31:0]  cnt_stash_peak,
    output reg  [31:0]  cnt_moves,
    output reg  [31:0]  cnt_stall_cycles,
    output reg  [31:0]  cnt_outside_ladder,
    output reg  [31:0]  cnt_pressure,
    output reg  [31:0]  cnt_engine_busy,
    output reg  [31:0]  cnt_insert_stalls
);

    // SLOT FORMAT
    localparam [1:0] K_ORDER  = `KIND_ORDER;
    localparam [1:0] K_HIDDEN = `KIND_HIDDEN;
    localparam [1:0] K_ANNEX  = `KIND_ANNEX;

    localparam [16:0] ANNEX_SALT = `ANNEX_SALT;

    localparam [2:0] O_ABSENT  = 3'b000;   // base state only
    localparam [2:0] O_CLEAN   = `SOP_CLEAN;
    localparam [2:0] O_ADD     = `SOP_ADD;
    localparam [2:0] O_REPLACE = `SOP_REPLACE;
    localparam [2:0] O_REDUCE  = `SOP_REDUCE;
    localparam [2:0] O_DELETE  = `SOP_DELETE;

    localparam [1:0] OPK_NONE = 2'd0, OPK_STORE = 2'd1, OPK_DRAIN = 2'd2, OPK_ANNEX = 2'd3;
    localparam [2:0] FR_NONE = 3'd7;        // answer to a pop that carries no record
    localparam [1:0] RQ_READ = 2'd0, RQ_WRITE = 2'd1, RQ_PATCH = 2'd2;

    function [134:0] pending_slot;
        input [5:0]  ks;
        input [15:0] key;
        input        side;
        input [39:0] stamp;
        input [17:0] next;
        input [17:0] prev;
        input [11:0] index;
        input [23:0] qty;
        pending_slot = {ks, key, side, stamp[39:36], next, prev, index, qty, stamp[35:0]};
    endfunction

    function [134:0] clean_slot;
        input [15:0] key;
        input        side;
        input [39:0] stamp;
        input [31:0] price;
        input [31:0] qty;
        clean_slot = {K_ORDER, 1'b0, O_CLEAN, key, side, stamp[39:36], price, 8'd0, qty, stamp[35:0]};
    endfunction

    function [134:0] annex_slot;
        input        hidden;
        input [15:0] key;
        input        side;
        input [39:0] stamp;
        input [31:0] price;
        input [31:0] qty;
        annex_slot = {K_ANNEX, hidden, 3'b000, key, side, stamp[39:36], price, 8'd0, qty, stamp[35:0]};
    endfunction

    function is_empty;
        input [5:0] ks;
        is_empty = ks == 6'd0;
    endfunction

    // The interval parity does not take part in these tests.
    /* verilator lint_off UNUSEDSIGNAL */
    function is_order;
        input [5:0] ks;
        is_order = ks[5:4] == K_ORDER && ks[2:0] >= O_CLEAN && ks[2:0] <= O_DELETE;
    endfunction

    function is_hidden;
        input [5:0] ks;
        is_hidden = ks[5:4] == K_HIDDEN && !ks[3] && ks[2:0] >= O_ADD && ks[2:0] <= O_DELETE;
    endfunction

    function is_annex;
        input [5:0] ks;
        is_annex = ks[5:4] == K_ANNEX && ks[2:0] == 3'd0;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function is_valid_code;
        input [5:0] ks;
        is_valid_code = is_empty(ks) || is_order(ks) || is_hidden(ks) || is_annex(ks);
    endfunction

    function is_clean;
        input [5:0] ks;
        is_clean = is_order(ks) && ks[2:0] == O_CLEAN;
    endfunction

    function is_listed;
        input [5:0] ks;
        is_listed = (is_order(ks) && ks[2:0] != O_CLEAN) || is_hidden(ks);
    endfunction

    // Words that differ between two slot images. Word 0 is always written.
    function [3:0] changed_words;
        input [107:0] old_data;
        input [107:0] new_data;
        changed_words = {old_data[35:0]   != new_data[35:0],
                         old_data[71:36]  != new_data[71:36],
                         old_data[107:72] != new_data[107:72],
                         1'b1};
    endfunction

    // Lowest way whose bit is set, way 3 when none is
    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] lowest_way;
        input [3:0] ways;
        lowest_way = ways[0] ? 2'd0 : ways[1] ? 2'd1 : ways[2] ? 2'd2 : 2'd3;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // HASHING
    `include "alt_mask.vh"

    // LADDER
    // Returns {outside, index}. Ascending index is price priority.
    function [12:0] ladder;
        input        side;
        input [31:0] price;
        input [31:0] bid_base;
        input [31:0] ask_base;
        reg   [32:0] diff;
        begin
            if (side)
                diff = {price[31], price} - {ask_base[31], ask_base};
            else
                diff = {bid_base[31], bid_base} - {price[31], price};
            if (diff[32])
                ladder = {1'b1, 12'd0};
            else if (diff[31:12] != 20'd0)
                ladder = {1'b1, 12'd4095};
            else
                ladder = {1'b0, diff[11:0]};
        end
    endfunction

    // The same with the far end of each side precomputed, so that the test
    // beyond it is a carry chain of its own beside the difference instead of
    // a zero test of the difference's upper bits.
    /* verilator lint_off UNUSEDSIGNAL */
    function [12:0] ladder_bounded;
        input        side;
        input [31:0] price;
        input [31:0] bid_base;
        input [31:0] ask_base;
        input [32:0] bid_floor;             // bid_base - 4096
        input [32:0] ask_top;               // ask_base + 4096
        reg   [32:0] diff;
        reg   [33:0] beyond;
        begin
            if (side) begin
                diff   = {price[31], price} - {ask_base[31], ask_base};
                beyond = {{2{price[31]}}, price} - {ask_top[32], ask_top};
            end else begin
                diff   = {bid_base[31], bid_base} - {price[31], price};
                beyond = {bid_floor[32], bid_floor} - {{2{price[31]}}, price};
            end
            if (diff[32])
                ladder_bounded = {1'b1, 12'd0};
            else if (!beyond[33])
                ladder_bounded = {1'b1, 12'd4095};
            else
                ladder_bounded = {1'b0, diff[11:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [31:0] level_price;
        input        side;
        input [11:0] index;
        input [31:0] bid_base;
        input [31:0] ask_base;
        level_price = side ? ask_base + {20'd0, index} : bid_base - {20'd0, index};
    endfunction

    // SLOT TO ID
    function [31:0] slot_permuted;
        input [16:0] bucket;
        input [15:0] key;
        slot_permuted = {key[15] ? bucket ^ alt_mask(key[14:0]) : bucket, key[14:0]};
    endfunction

    // The same from a mask registered with the key
    function [31:0] slot_permuted_by;
        input [16:0] bucket;
        input [15:0] key;
        input [16:0] mask;
        slot_permuted_by = {key[15] ? bucket ^ mask : bucket, key[14:0]};
    endfunction

    // STATES
    // A state code carries the gates its state waits on above the 6-bit
    // index, so every gate is one state bit and a ready signal. The index
    // alone names the state, and the decodes compare only the index.
    localparam [3:0] G_NONE = 4'b0000, G_POST = 4'b0001, G_SENT = 4'b0010, G_BATCH = 4'b0100, G_DIR = 4'b1000;

    localparam [9:0]
        E_INIT        = {G_POST, 6'd0},
        E_IDLE        = {G_NONE, 6'd1},
        E_POP_DROP    = {G_POST, 6'd2},
        E_LOAD        = {G_NONE, 6'd3},
        E_FIXCOMP     = {G_POST, 6'd4},
        E_STASH       = {G_NONE, 6'd5},
        E_APRE        = {G_NONE, 6'd6},
        E_EVAL        = {G_NONE, 6'd7},
        E_SLOW        = {G_BATCH, 6'd8},
        E_BASE        = {G_BATCH, 6'd9},
        E_PREP        = {G_NONE, 6'd10},
        E_ALOOK       = {G_BATCH, 6'd12},
        E_AEVAL       = {G_NONE, 6'd13},
        E_DECIDE      = {G_NONE, 6'd14},
        E_COMMIT      = {G_NONE, 6'd15},
        E_HIDE        = {G_POST, 6'd16},
        E_UNLINK      = {G_NONE, 6'd17},
        E_UNLINK_FIX  = {G_DIR, 6'd18},
        E_LINK        = {G_NONE, 6'd19},
        E_LINK_FIX    = {G_POST | G_DIR, 6'd20},
        E_WRITE       = {G_POST, 6'd21},
        E_AHIDE       = {G_POST, 6'd22},
        E_AWRITE      = {G_POST, 6'd23},
        E_FINISH      = {G_NONE, 6'd24},
        E_PATCH       = {G_POST, 6'd26},
        E_MEMWAIT     = {G_NONE, 6'd27},
        E_DIRWAIT     = {G_NONE, 6'd28},
        E_WALK_START  = {G_NONE, 6'd29},
        E_WALK_WIDE   = {G_BATCH, 6'd11},
        E_WALK_PICK   = {G_NONE, 6'd25},
        E_WALK_READ   = {G_BATCH, 6'd30},
        E_WALK_EVAL   = {G_NONE, 6'd31},
        E_WALK_FAIL   = {G_NONE, 6'd32},
        E_EVICT_RD    = {G_BATCH, 6'd33},
        E_EVICT_ID1   = {G_NONE, 6'd34},
        E_EVICT_ID2   = {G_NONE, 6'd35},
        E_EVICT_ID3   = {G_NONE, 6'd36},
        E_EVICT_PUT   = {G_NONE, 6'd37},
        E_MOVE_RD     = {G_BATCH, 6'd38},
        E_MOVE_CHECK  = {G_NONE, 6'd39},
        E_MOVE_WR     = {G_POST, 6'd40},
        E_ASIDE       = {G_NONE, 6'd41},
        E_MOVE_ID2    = {G_NONE, 6'd42},
        E_MOVE_MV     = {G_SENT, 6'd43},
        E_MOVE_DIR    = {G_NONE, 6'd44},
        E_MOVE_FIX    = {G_DIR, 6'd45},
        E_MOVE_NEXT   = {G_NONE, 6'd46},
        E_WALK_CLEAR  = {G_POST, 6'd47},
        E_WALK_WIDE2  = {G_BATCH, 6'd48},
        E_WALK_PICK2  = {G_NONE, 6'd63},
        E_POP_CHECK   = {G_BATCH, 6'd49},
        E_POP_EVAL    = {G_DIR, 6'd50},
        E_POP_ID1     = {G_NONE, 6'd51},
        E_POP_ID2     = {G_NONE, 6'd52},
        E_POP_ALOOK   = {G_BATCH, 6'd53},
        E_POP_AEVAL   = {G_NONE, 6'd54},
        E_POP_PRICE   = {G_NONE, 6'd55},
        E_POP_WRITE   = {G_POST, 6'd56},
        E_POP_AFREE   = {G_POST, 6'd57},
        E_POP_DIRW    = {G_DIR, 6'd58},
        E_POP_OUT     = {G_NONE, 6'd59},
        E_DRAIN_WRITE = {G_POST, 6'd60},
        E_DRAIN_DONE  = {G_SENT, 6'd61},
        E_GAP         = {G_NONE, 6'd62};

    localparam [1:0] LINK_NONE = 2'd0, LINK_HEAD = 2'd1, LINK_TAIL = 2'd2;

    reg [9:0] state;
    reg [9:0] mem_ret, dir_ret, fx_ret;

    reg [15:0] lfsr;

    always @(posedge clk)
        if (rst)
            lfsr <= 16'hACE1;
        else
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // INTERVAL STATE
    reg [31:0] open_pending;
    reg [63:0] last_seq;
    reg [31:0] gap_count;
    reg [63:0] gap_first, gap_lost;
    reg        deferred;

    // CURRENT OPERATION
    reg        cur_drain;                   // stash drain rather than a message
    reg        cur_aside;                   // a drain step taken beside the stalled head
    reg        st_vacated;                  // the message's stash entry went to an evicted order
    reg        cur_reread;                  // the window's reads are stale, execute reads the slots itself
    reg [2:0]  cur_type;
    reg        cur_side;
    reg [31:0] cur_id;
    reg [31:0] cur_price;
    reg [31:0] cur_qty;
    reg        cur_qty_zero;               // cur_qty == 0, registered with it
    reg        cur_qty_big;                // cur_qty[31:24] != 0, registered with it
    reg [63:0] cur_seq;
    reg        cur_many;                    // more near tags than lookahead completed
    reg        slow_done;
    reg        stalled;
    reg        retry_ok;
    reg [10:0] retry_timer;
    reg        turn_pop;

    reg  [31:0] inverse_in;
    wire [31:0] inverse_out;

    feistel #(.INVERSE(1)) u_unhash (
        .clk      (clk),
        .in_word  (inverse_in),
        .out_word (inverse_out)
    );

    // REQUEST PORT
    // A posted write or patch goes first. Reads of execute's own batches
    // follow, after the corrected slots of the last batch are written back.
    reg          post_valid;
    reg  [1:0]   post_kind;
    reg  [17:0]  post_slot;
    reg  [3:0]   post_mask;
    reg  [134:0] post_data;
    reg          post_zero;                 // the posted write clears its slot: data all zero
    reg          post_link;
    reg  [17:0]  post_old, post_new;
    wire         post_free = !post_valid || req_ready;

    reg          mu_start;
    reg  [7:0]   mu_need;                   // entries to read, 4 to 7 only as tags
    reg  [3:0]   mu_full;                   // entries read in full, the others are tag reads
    reg  [3:0]   mu_comp;                   // lookup slots completed within a wide batch
    reg  [17:0]  mu_slot [0:3];
    reg  [17:0]  wide_slot [0:7];           // tag reads of a wide walk step
    reg          mu_busy;
    reg  [7:0]   mu_left, mu_got;
    reg  [3:0]   mu_comp_left, mu_comp_got, mu_comp_need;
    reg  [3:0]   mu_fix;
    reg  [134:0] rbuf [0:3];
    reg  [3:0]   rbad;
    reg  [21:0]  wtag [0:7];                // kind, state and key of every entry read
    reg  [3:0]   lk_have, lk_full;
    reg  [8:0]   lk_check [0:3];            // check bits of each lookup tag, for completion reads

    wire         mu_all_got   = mu_got == mu_need && mu_comp_got == mu_comp_need;
    wire         mu_read_done = mu_busy && mu_all_got && mu_fix == 4'd0;
    wire [2:0]   next_index   = mu_left[0] ? 3'd0 : mu_left[1] ? 3'd1 : mu_left[2] ? 3'd2 : mu_left[3] ? 3'd3 :
                                mu_left[4] ? 3'd4 : mu_left[5] ? 3'd5 : mu_left[6] ? 3'd6 : 3'd7;
    wire         next_full    = !next_index[2] && mu_full[next_index[1:0]];
    wire [1:0]   comp_index   = lowest_way(mu_comp_left);
    reg          mu_asks, mu_fixes;         // registered below from the batch counters
    wire         sel_fix      = !post_valid && mu_fixes;
    wire         sel_read     = !post_valid && mu_busy && mu_left != 8'd0;
    wire         sel_comp     = !post_valid && mu_busy && mu_left == 8'd0 && mu_comp_left != 4'd0;
    wire         own_rsp      = rsp_own != 8'd0;
    wire [2:0]   own_index    = rsp_tag[5:3];
    wire         own_full     = !own_index[2] && mu_full[own_index[1:0]];
    wire         mu_wide      = mem_ret[5:0] == E_WALK_PICK[5:0] || mem_ret[5:0] == E_WALK_PICK2[5:0];

    // Completion reads of a wide batch are tagged 1xx110, a code that the
    // pop lane's reads (000110 and 001110) leave free.
    wire         own_comp     = rsp_comp != 4'd0;
    wire [1:0]   own_comp_way = rsp_tag[4:3];

    // Batch requests registered
    // Whether the batch asks for the port, and whether it writes back a
    // corrected slot, are registered from the counters' next values, so the
    // port's valid and lookahead's stale test start at flip-flops. mu_need,
    // mu_comp and mu_slot are written only by a gated state that starts a
    // batch, or by E_LOAD with no batch, so they hold while a batch runs.
    reg          busy_next;
    reg  [7:0]   left_next;
    reg  [3:0]   comp_left_next, fix_next;
    reg  [1:0]   fix_way;                   // lowest way to write back
    reg  [16:0]  fix_bucket;                // bucket of mu_slot[fix_way]

    always @(*) begin
        busy_next      = mu_busy;
        left_next      = mu_left;
        comp_left_next = mu_comp_left;
        fix_next       = mu_fix;
        if (mu_start) begin
            busy_next      = 1'b1;
            left_next      = mu_need;
            comp_left_next = mu_comp;
            fix_next       = 4'd0;
        end else if (mu_busy) begin
            if (sel_read && req_ready)
                left_next[next_index] = 1'b0;
            if (sel_comp && req_ready)
                comp_left_next[comp_index] = 1'b0;
            if (sel_fix && req_ready)
                fix_next[fix_way] = 1'b0;
            if (own_rsp) begin
                if (own_full && rsp_corrected && !rsp_uncorrectable)
                    fix_next[own_index[1:0]] = 1'b1;
            end
            if (own_comp) begin
                if (rsp_corrected && !rsp_uncorrectable)
                    fix_next[own_comp_way] = 1'b1;
            end
            if (mu_all_got && mu_fix == 4'd0)
                busy_next = 1'b0;
        end
    end

    // A corrected slot is written back once every read of the batch is back.
    // The test reads this cycle's counters, so a write-back starts a cycle
    // after the last response (record pnr-23): no response can set a fix bit
    // once every read is back, and the bit taken this cycle is left out.
    wire [3:0] fix_taken = {4{sel_fix && req_ready}} & (4'b0001 << fix_way);
    wire       fixes_now = !mu_start && mu_busy && mu_all_got && (mu_fix & ~fix_taken) != 4'd0;

    always @(posedge clk) begin
        mu_asks  <= !rst && (busy_next && (left_next != 8'd0 || comp_left_next != 4'd0) || fixes_now);
        mu_fixes <= !rst && fixes_now;
        fix_way    <= lowest_way(fix_next);
        fix_bucket <= mu_slot[lowest_way(fix_next)][17:1];
    end

    // Writes alone, for lookahead's stale test. The read selects stay out
    // of its bucket compare.
    assign post_offer        = post_valid || mu_fixes;
    assign post_offer_bucket = post_valid ? post_slot[17:1] : fix_bucket;

    always @(*) begin
        req_valid = post_valid || mu_asks;
        req_kind  = post_kind;
        req_slot  = post_slot;
        req_mask  = post_mask;
        req_data  = post_zero ? 135'd0 : post_data;
        req_link  = post_link;
        req_old   = post_old;
        req_new   = post_new;
        req_tag   = 6'b000111;
        req_word0 = {lk_check[comp_index], rbuf[comp_index][134:108]};
        if (!post_valid && sel_fix) begin
            req_kind = RQ_WRITE;
            req_slot = mu_slot[fix_way];
            req_mask = 4'b1111;
            req_data = rbuf[fix_way];
        end else if (!post_valid && sel_read) begin
            req_kind = RQ_READ;
            req_slot = mu_wide ? wide_slot[next_index] : mu_slot[next_index[1:0]];
            req_mask = next_full ? 4'b1111 : 4'b0001;
            req_tag  = {next_index, 3'b111};
        end else if (!post_valid) begin
            req_kind = RQ_READ;
            req_slot = mu_slot[comp_index];
            req_mask = 4'b1110;
            req_tag  = {1'b1, comp_index, 3'b110};
        end
    end

    // LOAD FROM THE WINDOW
    // Tag-only slots keep word 0 in place and zeros elsewhere. Completed
    // slots take the corrected data of their completion read.
    wire         loading     = state[5:0] == E_LOAD[5:0];
    wire         pop_loading = state[5:0] == E_POP_CHECK[5:0];
    wire [1:0]   comp_way0   = head_comp_way[1:0];
    wire [1:0]   comp_way1   = head_comp_way[3:2];

    integer way, w, m;                      // loop indices, one set per always block

    always @(posedge clk) begin
        if (rst) begin
            mu_busy <= 1'b0;
        end else if (mu_start) begin
            mu_busy      <= 1'b1;
            mu_left      <= mu_need;
            mu_got       <= 8'd0;
            mu_comp_left <= mu_comp;
            mu_comp_need <= mu_comp;
            mu_comp_got  <= 4'd0;
            mu_fix       <= 4'd0;
        end else if (mu_busy) begin
            if (sel_read && req_ready)
                mu_left[next_index] <= 1'b0;
            if (sel_comp && req_ready)
                mu_comp_left[comp_index] <= 1'b0;
            if (sel_fix && req_ready)
                mu_fix[fix_way] <= 1'b0;
            if (own_rsp) begin
                mu_got[own_index] <= 1'b1;
                if (own_full && rsp_corrected && !rsp_uncorrectable)
                    mu_fix[own_index[1:0]] <= 1'b1;
            end
            if (own_comp) begin
                mu_comp_got[own_comp_way] <= 1'b1;
                if (rsp_corrected && !rsp_uncorrectable)
                    mu_fix[own_comp_way] <= 1'b1;
            end
            if (mu_all_got && mu_fix == 4'd0)
                mu_busy <= 1'b0;
        end

        // Tags of a wide batch go only to wtag, so that rbuf keeps the
        // lookup slots for the move that follows.
        for (m = 0; m < 4; m = m + 1)
            if (rsp_own[m] && !mu_wide) begin
                rbuf[m] <= mu_full[m] ? rsp_data : {rsp_word0[26:0], 108'd0};
                rbad[m] <= mu_full[m] && rsp_uncorrectable;
            end
        if (own_rsp)
            wtag[own_index] <= rsp_word0[26:5];
        for (m = 0; m < 4; m = m + 1)
            if (rsp_comp[m]) begin
                rbuf[m]    <= rsp_data;
                rbad[m]    <= rsp_uncorrectable;
                lk_full[m] <= 1'b1;
            end

        if (mu_start && !mu_wide) begin
            lk_have <= mu_need[3:0];
            lk_full <= mu_full;
        end

        if (loading) begin
            for (m = 0; m < 4; m = m + 1) begin
                rbuf[m]     <= {head_tags[36 * m + 26 -: 27], 108'd0};
                rbad[m]     <= 1'b0;
                lk_check[m] <= head_tags[36 * m + 35 -: 9];
            end
            lk_have <= head_have;
            lk_full <= 4'd0;
            if (head_comp_valid[0]) begin
                rbuf[comp_way0]    <= head_comp_data[134:0];
                rbad[comp_way0]    <= head_comp_bad[0];
                lk_full[comp_way0] <= 1'b1;
            end
            if (head_comp_valid[1]) begin
                rbuf[comp_way1]    <= head_comp_data[269:135];
                rbad[comp_way1]    <= head_comp_bad[1];
                lk_full[comp_way1] <= 1'b1;
            end
        end

        if (pop_loading) begin
            rbuf[0] <= pop_data;
            rbad[0] <= pop_bad;
        end
    end

    // SLOT FLAGS
    // Every state that looks at a batch runs at least two cycles after its
    // last response or load, so the per-slot tests are registered from rbuf.
    reg  [14:0] lk_rem;
    reg  [3:0]  movable, empty, order_hit, order_pending, annex_hit, annex_hidden;
    reg  [3:0]  empty_now, hit_now, pending_now;

    always @(*)
        for (w = 0; w < 4; w = w + 1) begin
            empty_now[w]   = lk_have[w] && !rbad[w] && is_empty(`SLOT_KS(rbuf[w]));
            hit_now[w]     = lk_have[w] && !rbad[w] && is_order(`SLOT_KS(rbuf[w])) &&
                             `SLOT_KEY(rbuf[w]) == {w[1], lk_rem};
            pending_now[w] = rbuf[w][131:129] != O_CLEAN;
        end

    always @(posedge clk)
        for (w = 0; w < 4; w = w + 1) begin
            movable[w]       <= lk_have[w] && !rbad[w] &&
                                (is_order(`SLOT_KS(rbuf[w])) || is_hidden(`SLOT_KS(rbuf[w])) ||
                                 is_annex(`SLOT_KS(rbuf[w])));
            empty[w]         <= empty_now[w];
            order_hit[w]     <= hit_now[w];
            order_pending[w] <= pending_now[w];
            annex_hit[w]     <= lk_have[w] && !rbad[w] && is_annex(`SLOT_KS(rbuf[w])) &&
                                `SLOT_KEY(rbuf[w]) == {w[1], lk_rem};
            annex_hidden[w]  <= rbuf[w][132];
        end

    // Lookup tests of E_EVAL
    // Registered with the slot flags, so E_EVAL branches and picks the
    // record on flip-flops. The slow-path inputs other than the batch are
    // set at least two cycles before E_EVAL.
    wire [3:0]  found_now = lk_full & hit_now;
    wire        alt_read  = lk_have[3:2] == 2'b11;
    reg         look_slow, look_found;
    reg  [1:0]  look_way;

    always @(posedge clk) begin
        look_slow  <= !slow_done && (cur_reread || cur_many || !alt_read &&
                      (found_now == 4'd0 || (found_now & pending_now) != 4'd0 && empty_now == 4'd0));
        look_found <= found_now != 4'd0;
        look_way   <= lowest_way(found_now);
    end

    // LOOKUP RESULT
    reg          rec_found;
    reg  [17:0]  rec_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [134:0] rec_data;                  // whole slot images, not every field is read
    /* verilator lint_on UNUSEDSIGNAL */
    reg          have_free;
    reg  [17:0]  free_slot;
    reg          free_alternate;            // free slot is in the alternate bucket
    reg          st_known;
    reg          st_hit_r;
    reg  [5:0]   st_index;
    reg  [104:0] st_data;
    reg  [16:0]  lk_b1, lk_b2;
    reg  [1:0]   wb_todo, bad_todo;         // completion results to write back, and to count as fatal

    assign stash_read_index = st_index;

    // An entry goes to the less full bucket of its pair, the primary one on
    // a tie. Filling both buckets evenly leaves fewer pairs with all four
    // slots taken, so fewer inserts walk.
    wire         alt_roomier       = empty[3:2] == 2'b11 && empty[1:0] != 2'b11 || empty[1:0] == 2'b00;
    wire [1:0]   free_way          = alt_roomier ? {1'b1, !empty[2]} : {1'b0, !empty[0]};

    // ANNEX LOOKUP
    // The lookup runs only when the record or the new state can need one.
    reg  [16:0]  lk_ab1, lk_ab2;
    reg          an_done;
    reg          an_found;
    reg  [17:0]  an_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [134:0] an_data;                   // whole slot image, the stamp is not read
    /* verilator lint_on UNUSEDSIGNAL */
    reg          an_have_free;
    reg          an_want_hidden;            // a pop looks for the annex of a hidden record
    reg          an_prefetch;               // an annex entry, read by the window for the message behind it
    reg          an_clean;                  // its window reads are complete, current and without ECC flags
    reg          an_ready;                  // the annex of the next message is known
    wire [3:0]   an_match = annex_hit & ~(annex_hidden ^ {4{an_want_hidden}});
    wire [1:0]   an_way   = lowest_way(an_match);
    reg  [17:0]  an_free_first, an_free_last;
    reg          an_first_alternate, an_last_alternate;

    // WALK START
    reg  [17:0]  ord_vslot, anx_vslot;
    reg  [14:0]  ord_vrem, anx_vrem;
    reg          ord_vclean, anx_vclean;
    reg          ord_vany, anx_vany;
    reg          walk_annex;
    reg  [16:0]  ord_alt [0:3];             // other bucket of each entry in the lookup's four slots
    reg  [3:0]   ord_movable, ord_back;
    reg          walk_wide;                 // the path came from the wide first step
    reg          walk_narrow;               // a wide move failed, so this operation walks one path
    reg          wide_early;                // the wide batch started while the add was decided

    wire [2:0]  rec_op      = rec_data[131:129];
    wire        rec_iv      = rec_data[132];
    wire        rec_clean   = rec_found && rec_op == O_CLEAN;
    wire        rec_pending = rec_found && rec_op != O_CLEAN;
    wire        rec_open    = rec_pending && rec_iv == open_iv;
    wire        rec_sealed  = rec_pending && rec_iv != open_iv;

    // BASE STATE
    // The state against which the message is applied. A record still
    // waiting in the sealed interval counts as the order it will leave.
    reg  [2:0]  found_op;
    reg         found_side;
    reg  [31:0] found_price;
    reg  [31:0] found_qty;
    reg  [39:0] found_stamp;

    reg  [2:0]  base_op;
    reg         base_side;
    reg  [31:0] base_price;
    reg  [31:0] base_qty;
    reg  [39:0] base_stamp;
    reg  [11:0] base_index;
    reg         base_outside;
    reg         base_live;
    reg         keeps_place;
    reg  [12:0] op_ladder;
    reg  [12:0] bid_ladder, ask_ladder;     // of cur_price

    // LADDER BOUNDS
    // Registered from the bases, which change only while the partition is
    // held in reset.
    reg  [32:0] bid_floor, ask_top;

    always @(posedge clk) begin
        bid_floor <= {cfg_bid_base[31], cfg_bid_base} - 33'd4096;
        ask_top   <= {cfg_ask_base[31], cfg_ask_base} + 33'd4096;
    end

    wire [12:0] base_ladder = ladder_bounded(base_side, base_price, cfg_bid_base, cfg_ask_base, bid_floor, ask_top);

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && state[5:0] == E_PREP[5:0] && base_ladder != ladder(base_side, base_price, cfg_bid_base, cfg_ask_base))
            $error("execute: the bounded ladder of the base differs from the ladder");
`endif

    // The message's own terms of the early wide batch (see E_BASE),
    // registered from the values that E_LOAD loads; they hold from then
    // until the message retires, and E_BASE is at least two cycles later.
    reg         early_cur;
    reg         early_go;           // E_EVAL's part of E_BASE's early batch test

    always @(posedge clk)
        early_cur <= !cur_drain && cur_type == `OP_ADD && !(cur_side ? ask_ladder[12] : bid_ladder[12]) &&
                     !cur_qty_big;
    wire        op_side_new = cur_type == `OP_ADD ? cur_side : base_side;

    // Annex test of E_DECIDE
    // Registered in every cycle from values that are settled a cycle before
    // E_DECIDE, so the decision's enable leaves out the record's field
    // compares. The outside flag of the base state is added in E_DECIDE,
    // because E_PREP registers it.
    reg alook_due, alook_base;

    always @(posedge clk) begin
        alook_due  <= !cur_drain && !an_done &&
                      (rec_pending && `SLOT_QTY24(rec_data) == 24'hFF_FFFF ||
                       (cur_type == `OP_ADD || cur_type == `OP_AMEND) &&
                           ((op_side_new ? ask_ladder[12] : bid_ladder[12]) || cur_qty_big) ||
                       (rec_clean || !rec_found && st_hit_r) && base_qty[31:24] != 8'd0);
        alook_base <= !cur_drain && !an_done && (rec_clean || !rec_found && st_hit_r);
    end

    wire alook_now = alook_due || alook_base && base_outside;

    always @(*) begin
        if (rec_found) begin
            found_side  = `SLOT_SIDE(rec_data);
            found_stamp = `SLOT_STAMP(rec_data);
        end else begin
            found_side  = st_data[104];
            found_stamp = st_data[39:0];
        end

        if (rec_clean && rec_iv) begin
            found_price = level_price(`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data), cfg_bid_base, cfg_ask_base);
            found_qty   = {8'd0, `SLOT_QTY24(rec_data)};
        end else if (rec_clean) begin
            found_price = `SLOT_PRICE(rec_data);
            found_qty   = `SLOT_QTY32(rec_data);
        end else if (rec_pending && an_found) begin
            found_price = `SLOT_PRICE(an_data);
            found_qty   = `SLOT_QTY32(an_data);
        end else if (rec_pending) begin
            found_price = level_price(`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data), cfg_bid_base, cfg_ask_base);
            found_qty   = {8'd0, `SLOT_QTY24(rec_data)};
        end else begin
            found_price = st_data[103:72];
            found_qty   = st_data[71:40];
        end

        if (rec_open)
            found_op = rec_op;
        else if (rec_sealed)
            found_op = rec_op == O_DELETE ? O_ABSENT : O_CLEAN;
        else if (rec_clean || st_hit_r)
            found_op = O_CLEAN;
        else
            found_op = O_ABSENT;
    end

    // CONFLATION RULES
    reg        dec_error, dec_outside, dec_unlink, dec_free, dec_new_outside;
    reg [1:0]  dec_link;
    reg [2:0]  dec_op;
    reg        dec_side;
    reg [11:0] dec_index;
    reg [31:0] dec_qty;
    reg [39:0] dec_stamp;
    reg        dec_live_up, dec_live_down, dec_pending_up;

    always @(*) begin
        dec_error      = 1'b0;
        dec_outside    = 1'b0;
        dec_unlink     = 1'b0;
        dec_free       = 1'b0;
        dec_link       = LINK_NONE;
        dec_op         = base_op;
        dec_side       = base_side;
        dec_index      = base_index;
        dec_qty        = base_qty;
        dec_stamp      = base_stamp;
        dec_live_up    = 1'b0;
        dec_live_down  = 1'b0;
        dec_pending_up = !rec_open;
        dec_new_outside = 1'b0;

        case (cur_type)
        `OP_ADD:
            if (cur_qty_zero || base_live) begin
                dec_error = 1'b1;
            end else begin
                dec_op      = base_op == O_DELETE ? O_REPLACE : O_ADD;
                dec_side    = cur_side;
                dec_index   = op_ladder[11:0];
                dec_qty     = cur_qty;
                dec_stamp   = cur_seq[39:0];
                dec_unlink  = base_op == O_DELETE;
                dec_link    = LINK_TAIL;
                dec_live_up = 1'b1;
                dec_outside = op_ladder[12];
                dec_new_outside = op_ladder[12];
            end

        `OP_DELETE:
            if (!base_live) begin
                dec_error = 1'b1;
            end else begin
                dec_op        = O_DELETE;
                dec_live_down = 1'b1;
                case (base_op)
                O_ADD: begin
                    dec_free   = 1'b1;
                    dec_unlink = 1'b1;
                end
                O_REPLACE: begin
                    dec_unlink = 1'b1;
                    dec_link   = LINK_HEAD;
                end
                O_CLEAN:
                    dec_link = LINK_HEAD;
                default: ;
                endcase
            end

        `OP_AMEND:
            if (cur_qty_zero || !base_live) begin
                dec_error = 1'b1;
            end else if (keeps_place) begin
                dec_qty = cur_qty;
                dec_new_outside = base_outside;
                if (base_op == O_CLEAN) begin
                    dec_op   = O_REDUCE;
                    dec_link = LINK_HEAD;
                end
            end else begin
                dec_op      = base_op == O_ADD ? O_ADD : O_REPLACE;
                dec_index   = op_ladder[11:0];
                dec_qty     = cur_qty;
                dec_stamp   = cur_seq[39:0];
                dec_unlink  = rec_open;
                dec_link    = LINK_TAIL;
                dec_outside = op_ladder[12];
                dec_new_outside = op_ladder[12];
            end

        default:
            dec_error = 1'b1;
        endcase
    end

    // ANNEX PLAN
    // An annex found by the lookup belongs to the pending record. A sealed
    // record's annex is hidden with it and the open record gets its own.
    // Written from the decision's registered inputs rather than from its
    // outputs (record pnr-25): an add or amend that is no error keeps
    // cur_qty, a delete never needs an annex, and an amend's base is live.
    wire dec_needs_annex =
        cur_type == `OP_ADD && !cur_qty_zero && !base_live && (op_ladder[12] || cur_qty_big) ||
        cur_type == `OP_AMEND && !cur_qty_zero && base_live &&
            ((keeps_place ? base_outside : op_ladder[12]) || cur_qty_big);
    reg        dq_error, dq_outside, dq_unlink, dq_free, dq_needs_annex;
    reg [1:0]  dq_link;
    reg [2:0]  dq_op;
    reg        dq_side;
    reg [11:0] dq_index;
    reg [31:0] dq_qty;
    reg [39:0] dq_stamp;
    reg        dq_live_up, dq_live_down, dq_pending_up;
    reg [31:0] dq_an_price;
    reg        first_clash, last_clash;    // the annex and the record would take one slot
    reg        dq_in_place, dq_an_create, dq_an_walk;

    wire an_open        = an_found && rec_open;
    wire an_first_ok    = an_have_free && !first_clash;
    wire an_last_ok     = an_have_free && !last_clash;
    wire an_room        = an_first_ok || an_last_ok;

    wire dec_in_place = rec_clean || rec_open;

    // The message's stash entry can take an evicted order when the message
    // will leave the stash by taking the slot that the walk frees. The test
    // is registered, because its inputs are set at least a cycle before a
    // walk can fail.
    wire vacate_ok = st_hit_r && !rec_found && !st_vacated && !walk_annex && !dq_needs_annex;
    reg  evict_own;                         // the stash is full and the message gives up its own entry

    always @(posedge clk)
        evict_own <= stash_full && vacate_ok;

    // APPLIED ACTION
    reg        act_unlink, act_free, act_new_slot, act_stash_remove;
    reg        act_live_up, act_live_down, act_pending_up, act_pending_down;
    reg [1:0]  act_link;
    reg [2:0]  act_op;
    reg        act_side;
    reg [11:0] act_index;
    reg [23:0] act_qty;
    reg [39:0] act_stamp;
    reg [17:0] act_slot;
    reg [15:0] act_key;
    reg [17:0] new_next, new_prev;
    reg        act_an_hide, act_an_write, act_an_free, act_an_create;
    reg [17:0] act_an_slot;
    reg [15:0] act_an_key;
    reg [31:0] act_an_price, act_an_qty;

    wire [134:0] new_annex = annex_slot(1'b0, act_an_key, act_side, act_stamp, act_an_price, act_an_qty);

    // Next apply step
    wire [9:0] after_unlink = act_link != LINK_NONE ? E_LINK : E_WRITE;
    wire [9:0] after_hide   = act_unlink ? E_UNLINK : after_unlink;
    wire [9:0] after_write  = act_an_hide ? E_AHIDE : act_an_write ? E_AWRITE : E_FINISH;

    wire [134:0] new_record = pending_slot({K_ORDER, open_iv, act_op}, act_key, act_side, act_stamp,
                                           new_next, new_prev, act_index, act_qty);

    // LINK PATCHES
    // A list change is a directory command and up to two link patches. A
    // patch names the value the link holds now, which is always known: the
    // entry being unlinked or moved, or the neighbour itself at a list end.
    reg        pa_todo, pa_link;
    reg [17:0] pa_slot, pa_old, pa_new;
    reg        pb_todo, pb_link;
    reg [17:0] pb_slot, pb_old, pb_new;

    // DIRECTORY READS
    // The level a record leaves and the level it joins are read while the
    // decision is made (prefetch). Every directory write is applied to a
    // prefetched copy of its level, so the second of two changes on one
    // level sees the first. Other reads land in dh, dt and dl.
    localparam [1:0] RD_STATE = 2'd0, RD_LEAVE = 2'd1, RD_JOIN = 2'd2;

    reg [1:0]  rd_dest0, rd_dest1, rd_dest2;     // destination of the read in flight, by stage
    reg [13:0] rd_key0, rd_key1, rd_key2;
    reg        rd_dirty1, rd_dirty2;             // a write to its level followed the read
    reg        leave_valid, join_valid;
    reg [13:0] leave_key, join_key;              // {parity, level}
    reg [17:0] leave_head, leave_tail, join_head, join_tail;
    reg        leave_listed, join_listed;
    reg [17:0] dh, dt;
    reg        dl;

    wire [13:0] wr_key     = {dir_wr_parity, dir_wr_level};
    wire [1:0]  arriving   = dir_rd_done && !rd_dirty2 && !(dir_wr_valid && wr_key == rd_key2) ? rd_dest2 : RD_STATE;
    wire        join_side  = cur_type == `OP_ADD ? cur_side : base_side;
    wire [11:0] join_guess = cur_type == `OP_ADD ? (cur_side ? ask_ladder[11:0] : bid_ladder[11:0]) :
                             cur_type == `OP_AMEND ? (base_side ? ask_ladder[11:0] : bid_ladder[11:0]) :
                             rec_pending ? `SLOT_INDEX(rec_data) : base_ladder[11:0];

    // DISPLACEMENT WALK
    reg [17:0] path [0:31];
    reg [4:0]  walk_len;
    reg [16:0] walk_alt;
    reg        walk_filled;
    reg        clean_seen;
    reg [4:0]  clean_step;
    reg [4:0]  move_step;
    reg [17:0] clear_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [134:0] move_data;                  // whole slot image of the entry being moved
    /* verilator lint_on UNUSEDSIGNAL */
    reg [17:0] move_src, move_dst;
    reg        move_ok;
    reg        walk_ok;                     // the walk freed the first slot of its path
    reg        evict_bad;

    reg [31:0] path_valid;
    reg [31:0] above_tip;                   // one-hot of walk_len + 1

    // Decoded from walk_len in every cycle, so no state loads it. Every
    // state that reads it comes at least a cycle after walk_len was last
    // written, which a simulation check below confirms.
    always @(posedge clk)
        above_tip <= 32'd2 << walk_len;

    // Path entries in their own registers
    // No state reads the path at a variable step. The tip and the clean
    // entry are kept as they are written. The entry below the move is read
    // in two registered steps, a decode and an AND-OR, which is in time
    // because move_step is set at least two cycles before E_MOVE_NEXT.
    reg [17:0] walk_tip;                    // path[walk_len]
    reg [16:0] walk_next;                   // other bucket of the tip entry
    reg [17:0] evict_slot;                  // path[clean_step]
    reg [17:0] evict_prev;                  // path[clean_step - 1]
    reg [17:0] path_below;                  // path[move_step - 1]
    reg [31:0] below_hot;                   // one-hot of move_step - 1
    reg        move_last, move_second;      // move_step is 0, or 1
    reg        move_at_tip;                 // move_step is walk_len
    reg [16:0] rbuf_alt [0:3];              // alternate-bucket mask of each rbuf entry
    reg [3:0]  rbuf_clean;
    reg [17:0] below_pick;
    integer    entry, below;

    always @(*) begin
        below_pick = 18'd0;
        for (below = 0; below < 32; below = below + 1)
            below_pick = below_pick | {18{below_hot[below]}} & path[below];
    end

    always @(posedge clk) begin
        below_hot   <= 32'd1 << (move_step - 5'd1);
        path_below  <= below_pick;
        move_last   <= move_step == 5'd0;
        move_second <= move_step == 5'd1;
        move_at_tip <= move_step == walk_len;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            rbuf_alt[entry]   <= alt_mask(rbuf[entry][127:113]);
            rbuf_clean[entry] <= is_clean(`SLOT_KS(rbuf[entry]));
        end
    end

    // The path is compared with the bucket being read while the read is
    // under way, and the result registered, to keep the 32 comparators
    // out of the walk decision.
    reg [1:0] in_path;
    integer step, offset;

    always @(posedge clk) begin
        in_path <= 2'b00;
        for (step = 0; step <= WALK_DEPTH; step = step + 1)
            if (path_valid[step] && path[step][17:1] == walk_alt)
                in_path[path[step][0]] <= 1'b1;
    end

    // Wide first step. A free slot in the other bucket of an entry that
    // sits in its own alternate bucket is preferred, because that move
    // brings the entry back to its primary bucket.
    // The picks are registered with the free flags they come from, so the
    // wide steps select their entries on flip-flops.
    reg  [7:0] wide_empty;
    reg  [3:0] root_free;                   // the entry has a free slot in its other bucket
    reg  [1:0] root, deep;                  // entry moved by the first and by the second wide step
    reg  [7:0] empty_next;
    reg  [3:0] free_next, home_next;
    reg  [1:0] root_next, deep_next;
    integer    wide;

    always @(*) begin
        for (wide = 0; wide < 8; wide = wide + 1)
            empty_next[wide] = mu_need[wide] && wtag[wide][21:16] == 6'd0;
        free_next = {empty_next[7] || empty_next[6], empty_next[5] || empty_next[4],
                     empty_next[3] || empty_next[2], empty_next[1] || empty_next[0]};
        home_next = free_next & ord_back;
        root_next = lowest_way(home_next != 4'd0 ? home_next : free_next);
        deep_next = lowest_way(free_next);
    end

    always @(posedge clk) begin
        wide_empty <= empty_next;
        root_free  <= free_next;
        root       <= root_next;
        deep       <= deep_next;
    end

    wire [17:0] root_slot = {root[1] ? lk_b2 : lk_b1, root[0]};

    // Second wide step, from the two entries in the other bucket of each
    // entry of one lookup bucket, and then of the other lookup bucket
    reg         wide_pair;                  // lookup bucket whose entries are followed
    reg         wide_both;                  // both lookup buckets have been followed
    reg  [21:0] first_tag [0:7];            // tags of the first wide step
    reg  [7:0]  first_movable;              // each of them movable, registered beside it
    reg  [16:0] wide_alt [0:3];
    reg  [16:0] deep_alt [0:3];
    reg  [3:0]  deep_movable;
    integer     cand;

    always @(*)
        for (cand = 0; cand < 4; cand = cand + 1) begin
            deep_alt[cand]     = ord_alt[{wide_pair, cand[1]}] ^ alt_mask(first_tag[{wide_pair, cand[1:0]}][14:0]);
            deep_movable[cand] = first_movable[{wide_pair, cand[1:0]}];
        end

    wire [17:0] deep_root = {wide_pair ? lk_b2 : lk_b1, deep[1]};

    // The entry of either wide step is read at a registered index, chosen by
    // the step that the batch returns to. Two reads of rbuf at the picks
    // themselves are merged by synthesis into one read whose index waits
    // for the state decode.
    reg  [1:0] wide_way;                    // root, or the deep entry's way

    always @(posedge clk)
        wide_way <= mem_ret[5:0] == E_WALK_PICK2[5:0] ? {wide_pair, deep_next[1]} : root_next;

    reg  [1:0] victim;

    always @(*) begin
        victim = lfsr[1:0];
        for (offset = 3; offset >= 0; offset = offset - 1)
            if (movable[lfsr[1:0] + offset[1:0]])
                victim = lfsr[1:0] + offset[1:0];
    end

    wire cand0 = movable[0] && !in_path[0];
    wire cand1 = movable[1] && !in_path[1];
    wire pick1 = cand1 && (!cand0 || lfsr[2]);
    wire empty0 = empty[0];
    wire empty1 = empty[1];

    // The first four entries of a walk are read in full while the walk looks
    // for an empty slot, and kept. A link patch that a move makes to one of
    // them is applied to the kept copy, because the copy is moved later.
    // The entries of a longer walk are read again, one by one, before they
    // move.
    reg  [134:0] step_data [0:3];
    reg  [16:0]  step_alt [0:3];            // alternate-bucket mask of each kept entry
    reg  [3:0]   step_bad;
    reg          move_stored;
    reg          first_stored;              // only the first entry of a wide path is kept
    reg  [3:0]   kept_prev, kept_next;      // kept copies that the moved entry links to
    reg          dh_src, dt_src;            // the moved entry ends its list
    wire [134:0] move_read  = move_stored ? step_data[move_step[1:0]] : rbuf[0];
    wire         move_bad   = move_stored ? step_bad[move_step[1:0]] : rbad[0];
    wire [16:0]  move_alt   = move_stored ? step_alt[move_step[1:0]] : rbuf_alt[0];

    // Entry being moved, held from E_MOVE_CHECK to E_MOVE_WR
    reg  [134:0] move_entry;
    reg          move_listed, move_clean;
    reg          next_self, prev_self;      // a link of the entry points at its own slot

    // A moved entry that is listed keeps its self-links pointing at itself.
    wire [17:0]  moved_next = next_self ? move_dst : `SLOT_NEXT(move_entry);
    wire [17:0]  moved_prev = prev_self ? move_dst : `SLOT_PREV(move_entry);
    wire [134:0] moved_data = move_listed ?
                              {move_entry[134:129], ~move_entry[128], move_entry[127:108], moved_next, moved_prev,
                               move_entry[71:0]} :
                              {move_entry[134:129], ~move_entry[128], move_entry[127:0]};

    // POP
    reg  [12:0]  pop_level_r;
    reg  [17:0]  pop_slot_r;
    reg          pop_last;
    reg          pop_fix;                   // the lane's read came back corrected
    reg          pop_again;                 // the head was read again by execute
    reg          pop_back;                  // this pop takes the tail of a level with a damaged record
    reg  [17:0]  drop_slot;                 // slot that E_POP_DROP writes empty
    reg          drop_more;                 // then the damaged slot of the backward walk
    reg          drop_answer;               // then answer the flush without a record
    reg          back_on;                   // the level below is walked from its tail
    reg  [12:0]  back_level;
    reg          back_here;                 // back_on and the pop's level is back_level
    reg  [17:0]  back_stop;                 // damaged slot, the walk ends at the record behind it
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [134:0] pop_rec;                   // whole slot image of the popped record
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0]  pop_price, pop_qty;
    reg          pop_gone;                  // E_POP_WRITE frees the slot: hidden or a delete
    reg          pop_whole;                 // E_POP_WRITE writes a clean record with price and quantity

    // The lane's record at the head
    // Registered in every cycle. A pop starts in an idle cycle that follows
    // another idle cycle, with no post waiting and no batch, so no post or
    // directory write reaches the lane between that cycle and E_POP_CHECK,
    // and its slot, head and stale flag hold.
    reg          pop_fresh;

    always @(posedge clk)
        pop_fresh <= !pop_stale && pop_slot == pop_head;

    // Tests of the popped record
    // Registered from what rbuf[0] holds in E_POP_EVAL: the lane's record,
    // loaded in E_POP_CHECK the cycle before, or execute's own read, which
    // lands at least two cycles before. Each source is tested on its own
    // and the state picks a result.
    /* verilator lint_off UNUSEDSIGNAL */
    function pop_keep_test;
        input [134:0] data;
        input         bad;
        input         parity;
        pop_keep_test = !bad && (is_hidden(`SLOT_KS(data)) ||
                                 is_order(`SLOT_KS(data)) && data[131:129] != O_CLEAN && data[132] != parity);
    endfunction

    function pop_edge_test;
        input [134:0] data;
        pop_edge_test = data[131:129] != O_DELETE &&
                        `SLOT_QTY24(data) == 24'hFF_FFFF;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg          pop_keep;                  // a pending record of the sealed interval, or a hidden one
    reg          pop_edge;                  // not a delete, and its quantity saturated (it may have an annex)
    reg          pop_dead;                  // the full read was uncorrectable
    reg          pop_first;                 // no record lies ahead of the popped one

    always @(posedge clk) begin
        pop_keep  <= pop_loading ? pop_keep_test(pop_data, pop_bad, open_iv) : pop_keep_test(rbuf[0], rbad[0], open_iv);
        pop_edge  <= pop_loading ? pop_edge_test(pop_data) : pop_edge_test(rbuf[0]);
        pop_dead  <= pop_loading ? pop_bad : rbad[0];
        pop_first <= `SLOT_PREV(rbuf[0]) == back_stop || `SLOT_PREV(rbuf[0]) == pop_slot_r;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0]  pop_ladder = ladder(`SLOT_SIDE(pop_rec), pop_price, cfg_bid_base, cfg_ask_base);  // only the outside bit
    /* verilator lint_on UNUSEDSIGNAL */

    // SEAL DECISION
    // The threshold tests are registered. Execute therefore spends its
    // first idle cycle after an operation waiting for them to catch up, so
    // that a boundary is never decided on counts one operation old. A pop
    // needs no such cycle, because no seal can come while the flush runs.
    reg  pressure, cap_reached, idle_settled;

    always @(posedge clk) begin
        pressure     <= open_pending != 32'd0 &&
                        (cfg_occ_threshold != 18'd0 && cnt_occupancy >= {14'd0, cfg_occ_threshold} ||
                         cfg_stash_threshold != 7'd0 && stash_count >= cfg_stash_threshold);
        cap_reached  <= open_pending != 32'd0 && cfg_pending_cap != 18'd0 &&
                        open_pending >= {14'd0, cfg_pending_cap};
        idle_settled <= state[5:0] == E_IDLE[5:0] && !seal || state[5:0] == E_POP_DIRW[5:0] || state[5:0] == E_POP_OUT[5:0];
    end

    wire seal_now = state[5:0] == E_IDLE[5:0] && idle_settled && !flush_busy && !seal &&
                    (bnd_timer || pressure || cap_reached);

    // NEXT OPERATION
    // A message waits for its own reads. Pops and messages alternate when
    // both are ready, and a pop may go while the head is still reading or
    // stalled for space.
    wire idle_go    = state[5:0] == E_IDLE[5:0] && idle_settled && !seal_now && !head_retire && !pop_retire &&
                      !mu_busy && !post_valid;
    // head_go leaves out a retire of this cycle, which idle_go excludes.
    wire head_can   = head_go && (!stalled || retry_ok);
    wire pop_can    = pop_ready && !frec_valid && !an_ready;
    wire start_pop  = idle_go && pop_can && (!head_can || turn_pop);
    wire start_head = idle_go && head_can && !start_pop;

    // A drain step goes beside the head only while the head waits for a
    // retry and no flush runs, so that a walk of the drain never delays the
    // pops that free slots, and the retry waits for one step at most. The
    // head's order lives only in st_data once its stash entry is vacated,
    // and a drain step would overwrite it.
    assign space_wait  = stalled && !retry_ok && !st_vacated && !cur_aside && !flush_busy;
    assign head_stalled = stalled;
    wire   start_aside = idle_go && aside_valid && space_wait && !start_pop;
    assign aside_taken = start_aside;

    reg init_done;
    reg [18:0] init_slot;
    assign ready = init_done;

    // SIMULATION ONLY: FIRST CLEAR FROM A PRELOADED MODEL
    // With +fast_clear the testbench has written every slot of its SRAM model
    // empty before time zero, so the first clear skips its writes. Every later
    // clear (a core reset after the first one) runs in full. Synthesis never
    // sees this block.
`ifndef SYNTHESIS
    reg sim_skip_clear;
    reg sim_reset_seen;                 // init_done starts random, so it counts only after a reset
    initial sim_skip_clear = $test$plusargs("fast_clear") != 0;
    initial sim_reset_seen = 1'b0;
    always @(posedge clk)
        if (rst)
            sim_reset_seen <= 1'b1;
        else if (init_done && sim_reset_seen)
            sim_skip_clear <= 1'b0;
`endif

    // Occupancy can only fall below the level at which an insert failed
    // when a slot is freed, so a stalled insert waits for that, a stash
    // entry freed by a drain step beside it, or a timer.
    reg free_event;

    assign slot_freed = free_event;

    // The level directory's ready is registered again here, from the value
    // it will have, so that the sequencer's gate starts at a flip-flop that
    // the placer can keep beside execute; the directory's own flag stays for
    // the check below.
    reg dir_room;

    always @(posedge clk)
        dir_room <= rst || dir_wr_ready_next;

    // Gates: a state that starts a batch waits for the last one, a state
    // that posts waits for the last post to be taken, and a directory write
    // with a pending bit waits for room in the bitmap queue. A move is
    // reported only once the write of its new place has left execute, so
    // that the snapshot, which reads only when the engine offers nothing,
    // finds the order there.
    wire mu_gate   = (mu_busy || mu_start) && state[8];
    wire post_gate = !post_free && state[6] || post_valid && state[7];
    wire dir_gate  = !dir_room && state[9];

    // The sequencer holds a gated state on its own gate alone and never holds
    // a state with no gate bit, so that the enables of registers loaded only
    // in ungated states leave the gates out. A state's gate bits always match
    // its index (checked in simulation below).
    wire post_go  = post_free;
    wire sent_go  = !post_valid;
    wire batch_go = !mu_busy && !mu_start;
    wire dir_go   = dir_room;
    wire seq_go   = !dir_gate && !mu_gate && !post_gate;

    // LIVE ORDER COUNT
    // A statistic only, counted a cycle after the operation retires from a
    // registered pulse, so that the sequencer's decode and gates stay out
    // of the counter's enable. A pulse of the reset cycle is dropped, as
    // the count it would have changed is cleared.
    reg live_up, live_down;
`ifndef SYNTHESIS
    reg [31:0] sim_live, sim_live_d;        // the count as taken at the retire, and a cycle later
`endif

    always @(posedge clk)
        if (rst)
            cnt_live_orders <= 32'd0;
        else if (live_down)
            cnt_live_orders <= cnt_live_orders - 32'd1;
        else if (live_up)
            cnt_live_orders <= cnt_live_orders + 32'd1;

    // FINISH
    // The counters and the retire of an operation, taken in the state that
    // posts its last write.
    task finish_op;
        begin
            if (act_stash_remove) begin
                stash_remove       <= 1'b1;
                stash_remove_index <= st_index;
            end
            live_up   <= act_live_up;
            live_down <= act_live_down;
`ifndef SYNTHESIS
            if (act_live_up)
                sim_live <= sim_live + 32'd1;
            if (act_live_down)
                sim_live <= sim_live - 32'd1;
`endif
            if (act_pending_up)
                open_pending <= open_pending + 32'd1;
            if (act_pending_down)
                open_pending <= open_pending - 32'd1;
            last_seq    <= cur_seq;
            stalled     <= 1'b0;
            retry_ok    <= 1'b0;
            st_vacated  <= 1'b0;
            head_retire <= 1'b1;
            state       <= E_IDLE;
        end
    endtask

    // WIDE BATCH
    // The other buckets of the lookup's movable entries, as tags, and, with
    // complete set, the rest of each entry read only as a tag.
    task start_wide_batch;
        input complete;
        begin
            for (way = 0; way < 4; way = way + 1) begin
                wide_slot[2 * way]     <= {ord_alt[way], 1'b0};
                wide_slot[2 * way + 1] <= {ord_alt[way], 1'b1};
                mu_need[2 * way]       <= ord_movable[way];
                mu_need[2 * way + 1]   <= ord_movable[way];
                mu_comp[way]           <= ord_movable[way] && !lk_full[way] && complete;
            end
            mu_full  <= 4'b0000;
            mu_start <= 1'b1;
            mem_ret  <= E_WALK_PICK;
        end
    endtask

    // KEPT COPIES
    // The walk's copies of the entries on its path, with their alternate
    // masks and read flags, are loaded here, outside the sequencer's gated
    // case. The walk states that load whole copies
    // wait on no gate (their state codes carry none), so their enables start
    // at the state register instead of at the gate inputs; the link patch
    // of E_MOVE_FIX keeps its directory gate.
    integer kw;

    always @(posedge clk)
        case (state[5:0])
        E_WALK_PICK[5:0], E_WALK_PICK2[5:0]: begin
            step_data[0] <= rbuf[wide_way];
            step_alt[0]  <= rbuf_alt[wide_way];
            step_bad[0]  <= rbad[wide_way];
        end
        E_WALK_EVAL[5:0]: begin
            if (walk_len == 5'd0) begin
                step_data[0] <= rbuf[2];
                step_alt[0]  <= rbuf_alt[2];
                step_bad[0]  <= rbad[2];
            end
            for (kw = 1; kw < 4; kw = kw + 1)
                if (above_tip[kw]) begin
                    step_data[kw] <= rbuf[{1'b0, pick1}];
                    step_alt[kw]  <= rbuf_alt[{1'b0, pick1}];
                    step_bad[kw]  <= rbad[{1'b0, pick1}];
                end
        end
        E_MOVE_FIX[5:0]:
            if (!dir_gate)
                for (kw = 0; kw < 4; kw = kw + 1) begin
                    if (dl && !dh_src && kept_prev[kw])
                        step_data[kw][107:90] <= move_dst;
                    if (dl && !dt_src && kept_next[kw])
                        step_data[kw][89:72] <= move_dst;
                end
        default: ;
        endcase

    // DIRECTORY READ RESULT
    // Loaded in every cycle of the three states that take a level's ends, by
    // the state alone, so that the key compares reach only the data. A state
    // that has to wait for its read loads again in every E_DIRWAIT cycle, and
    // the last load is the one in which the read lands.
    wire leave_hit = leave_valid && leave_key == {open_iv, `SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
    wire join_hit  = join_valid && join_key == {open_iv, act_side, act_index};

    always @(posedge clk)
        case (state[5:0])
        E_UNLINK[5:0]: begin
            dh <= leave_hit ? leave_head : dir_rd_head;
            dt <= leave_hit ? leave_tail : dir_rd_tail;
            dl <= leave_hit ? leave_listed : dir_rd_listed;
        end
        E_LINK[5:0]: begin
            dh <= join_hit ? join_head : dir_rd_head;
            dt <= join_hit ? join_tail : dir_rd_tail;
            dl <= join_hit ? join_listed : dir_rd_listed;
        end
        E_DIRWAIT[5:0]: begin
            dh     <= dir_rd_head;
            dt     <= dir_rd_tail;
            dl     <= dir_rd_listed;
            dh_src <= dir_rd_head == move_src;
            dt_src <= dir_rd_tail == move_src;
        end
        default: ;
        endcase

    // DIRECTORY READ ADDRESS
    // Loaded in every cycle by the state alone, so that its enable leaves out
    // the sequencer's gates and decisions. The directory reads it only with
    // dir_rd_valid, which is set in the cycle of a load. It is kept through
    // E_DIRWAIT and E_MOVE_FIX, which writes the moved entry's level back.
    // The return state of E_DIRWAIT is loaded the same way.
    always @(posedge clk)
        case (state[5:0])
        E_PREP[5:0]: begin
            dir_rd_level  <= {join_side, join_guess};
            dir_rd_parity <= open_iv;
        end
        E_UNLINK[5:0]: begin
            dir_rd_level  <= {`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
            dir_rd_parity <= open_iv;
            dir_ret       <= E_UNLINK_FIX;
        end
        E_LINK[5:0]: begin
            dir_rd_level  <= {act_side, act_index};
            dir_rd_parity <= open_iv;
            dir_ret       <= E_LINK_FIX;
        end
        E_MOVE_DIR[5:0]: begin
            dir_rd_level  <= {`SLOT_SIDE(move_data), `SLOT_INDEX(move_data)};
            dir_rd_parity <= is_hidden(`SLOT_KS(move_data)) ? ~open_iv : move_data[132];
            dir_ret       <= E_MOVE_FIX;
        end
        E_DIRWAIT[5:0], E_MOVE_FIX[5:0]: ;
        default: begin
            dir_rd_level  <= {`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
            dir_rd_parity <= open_iv;
        end
        endcase

    // POSTED WRITE DATA
    // The data of a posted write is loaded in every cycle of a state that
    // may post, once the last post has been taken, whatever the state then
    // decides, so that its enable is the state and post_free alone and not
    // the sequencer's gates and decisions (record pnr-24). A load that is
    // not followed by a post is never seen: the port reads post_data only
    // with post_valid, and post_valid is set only in the cycle of a load.
    // A write that clears its slot (E_INIT, E_POP_DROP) sets post_zero, and
    // the request port sends zero data for it. The two patch states
    // (E_LINK_FIX, E_PATCH) post no data, because the SRAM controller builds
    // a patch's writes from the word it reads and from req_link, req_old and
    // req_new, so post_data is left undefined there. No state loads a
    // constant and every state with state[6] loads, so post_data has neither
    // a synchronous reset nor an enable decoded from state[5:0]. Such a reset
    // was the worst core path of every upgrade seed of record pnr-34.
    always @(posedge clk)
        if (state[6] && post_free)
            post_zero <= state[5:0] == E_INIT[5:0] || state[5:0] == E_POP_DROP[5:0];

    always @(posedge clk)
        if (state[6] && post_free)
            case (state[5:0])
            E_FIXCOMP[5:0]:     post_data <= wb_todo[0] ? head_comp_data[134:0] : head_comp_data[269:135];
            E_WRITE[5:0]:       post_data <= act_free ? {6'd0, rec_data[128:0]} : new_record;
            E_AHIDE[5:0]:       post_data <= {K_ANNEX, 4'b1000, an_data[128:0]};
            E_AWRITE[5:0]:      post_data <= act_an_free ? {6'd0, an_data[128:0]} : new_annex;
            E_MOVE_WR[5:0]:     post_data <= moved_data;
            E_WALK_CLEAR[5:0]:  post_data <= {6'd0, move_data[128:0]};
            E_POP_WRITE[5:0]:
                if (pop_gone)
                    post_data <= {6'd0, pop_rec[128:0]};
                else if (pop_whole)
                    post_data <= clean_slot(`SLOT_KEY(pop_rec), `SLOT_SIDE(pop_rec), `SLOT_STAMP(pop_rec),
                                            pop_price, pop_qty);
                else
                    post_data <= {K_ORDER, 1'b1, O_CLEAN, pop_rec[128:0]};
            E_POP_AFREE[5:0]:   post_data <= {6'd0, an_data[128:0]};
            E_DRAIN_WRITE[5:0]: post_data <= clean_slot({free_alternate, lk_rem}, st_data[104], st_data[39:0],
                                                        st_data[103:72], st_data[71:40]);
            E_HIDE[5:0]:        post_data <= {K_HIDDEN, 1'b0, rec_op, rec_data[128:0]};
            default:            post_data <= 135'bx;
            endcase

    // POST KIND AND MASK
    // Loaded whenever a post may be issued, from the state and its data
    // alone, and not used in a cycle without a post. With the posting
    // conditions in their loads, synthesis turned the constants into decoded
    // resets at the end of the longest paths.
    always @(posedge clk)
        if (post_free) begin
            post_kind <= state[5:0] == E_LINK_FIX[5:0] || state[5:0] == E_PATCH[5:0] ? RQ_PATCH : RQ_WRITE;
            case (state[5:0])
            E_HIDE[5:0], E_AHIDE[5:0], E_WALK_CLEAR[5:0], E_POP_AFREE[5:0]:
                post_mask <= 4'b0001;
            E_LINK_FIX[5:0], E_PATCH[5:0]:
                post_mask <= 4'b0011;
            E_WRITE[5:0]:
                post_mask <= act_free ? 4'b0001 : act_new_slot ? 4'b1111 :
                             changed_words(rec_data[107:0], new_record[107:0]);
            E_AWRITE[5:0]:
                post_mask <= act_an_free ? 4'b0001 : act_an_create ? 4'b1111 :
                             changed_words(an_data[107:0], new_annex[107:0]);
            E_POP_WRITE[5:0]:
                post_mask <= pop_fix ? 4'b1111 : !pop_gone && pop_whole ? 4'b0111 : 4'b0001;
            default:                        // clear, write-back, move, drop and drain writes
                post_mask <= 4'b1111;
            endcase
        end

    // SEQUENCER
    always @(posedge clk) begin
        mu_start           <= 1'b0;
        mu_comp            <= 4'd0;
        dir_rd_valid       <= 1'b0;
        dir_wr_valid       <= 1'b0;
        seal               <= 1'b0;
        stash_write        <= 1'b0;
        stash_remove       <= 1'b0;
        drain_failed       <= 1'b0;
        free_event         <= 1'b0;
        head_retire        <= 1'b0;
        pop_retire         <= 1'b0;
        ecc_used_corrected <= 1'b0;
        ecc_used_fatal     <= 1'b0;
        mv_valid           <= 1'b0;
        live_up            <= 1'b0;
        live_down          <= 1'b0;

        if (post_valid && req_ready)
            post_valid <= 1'b0;

        // E_POP_CHECK takes the backward walk's level match from a register.
        // A pop's level is set a cycle before the pop can start, and the walk
        // that starts in E_POP_EVAL sets the match itself below.
        back_here <= back_on && pop_level == back_level;

        // The controller leaves completion reads uncounted, so execute counts those of its wide batches
        if (own_comp && rsp_corrected && !rsp_uncorrectable)
            ecc_used_corrected <= 1'b1;
        if (own_comp && rsp_uncorrectable)
            ecc_used_fatal <= 1'b1;

        if (frec_valid && frec_ready)
            frec_valid <= 1'b0;

        // Directory reads in flight
        rd_dest1  <= rd_dest0;
        rd_dest2  <= rd_dest1;
        rd_key1   <= rd_key0;
        rd_key2   <= rd_key1;
        rd_dirty1 <= dir_wr_valid && wr_key == rd_key0;
        rd_dirty2 <= rd_dirty1 || dir_wr_valid && wr_key == rd_key1;
        rd_dest0  <= RD_STATE;
        if (dir_rd_done && rd_dest2 == RD_LEAVE) begin
            leave_valid  <= !rd_dirty2 && !(dir_wr_valid && wr_key == rd_key2);
            leave_key    <= rd_key2;
            leave_head   <= dir_rd_head;
            leave_tail   <= dir_rd_tail;
            leave_listed <= dir_rd_listed;
        end
        if (dir_rd_done && rd_dest2 == RD_JOIN) begin
            join_valid  <= !rd_dirty2 && !(dir_wr_valid && wr_key == rd_key2);
            join_key    <= rd_key2;
            join_head   <= dir_rd_head;
            join_tail   <= dir_rd_tail;
            join_listed <= dir_rd_listed;
        end
        if (dir_wr_valid && leave_valid && wr_key == leave_key) begin
            if (dir_wr_head)
                leave_head <= dir_wr_head_value;
            if (dir_wr_tail)
                leave_tail <= dir_wr_tail_value;
            if (dir_wr_set || dir_wr_clear)
                leave_listed <= dir_wr_set;
        end
        if (dir_wr_valid && join_valid && wr_key == join_key) begin
            if (dir_wr_head)
                join_head <= dir_wr_head_value;
            if (dir_wr_tail)
                join_tail <= dir_wr_tail_value;
            if (dir_wr_set || dir_wr_clear)
                join_listed <= dir_wr_set;
        end

        if (st_req && st_done) begin
            st_req   <= 1'b0;
            st_known <= 1'b1;
            st_hit_r <= st_hit;
            st_index <= st_hit_index;
        end

        if ((state[5:0] != E_IDLE[5:0] && state[5:0] != E_INIT[5:0] || head_valid && !(stalled && !retry_ok) || pop_ready) &&
            cnt_engine_busy != 32'hFFFF_FFFF)
            cnt_engine_busy <= cnt_engine_busy + 32'd1;
        if (stalled && head_valid && cnt_stall_cycles != 32'hFFFF_FFFF)
            cnt_stall_cycles <= cnt_stall_cycles + 32'd1;
        if ({25'd0, stash_count} > cnt_stash_peak)
            cnt_stash_peak <= {25'd0, stash_count};

        if (bnd_timer && flush_busy)
            deferred <= 1'b1;

        // SEAL CAPTURE AND CLEAR
        // The sealed values are loaded in every cycle before the seal, and
        // the interval's counts are cleared in the seal's own cycle, so the
        // seal decision reaches only the seal flag, open_iv and the start
        // of the next operation. No operation can change these registers in
        // the seal's cycle, because it starts there at the earliest.
        if (!seal) begin
            seal_last_seq  <= last_seq;
            seal_flags     <= {cap_reached, deferred, pressure};
            seal_gap_count <= gap_count;
            seal_gap_first <= gap_first;
            seal_gap_lost  <= gap_lost;
        end else begin
            gap_count    <= 32'd0;
            gap_first    <= 64'd0;
            gap_lost     <= 64'd0;
            deferred     <= 1'b0;
            open_pending <= 32'd0;
            if (seal_flags[0] || seal_flags[2])
                cnt_pressure <= cnt_pressure + 32'd1;
        end

        retry_expired <= stalled && retry_timer == RETRY_CYCLES[10:0] - 11'd1;
        if (stalled) begin
            retry_timer <= retry_timer + 11'd1;
            if (free_event || retry_timer == RETRY_CYCLES[10:0] - 11'd1)
                retry_ok <= 1'b1;
        end
        if (free_event)
            drain_blocked <= 1'b0;

        case (state[5:0])
        // TABLE CLEAR
        E_INIT[5:0]: if (post_go) begin
                if (!init_slot[18]) begin
                    post_valid <= 1'b1;
                    post_slot  <= init_slot[17:0];
                    init_slot  <= init_slot + 19'd1;
                end else if (dir_ready && !post_valid) begin
                    init_done <= 1'b1;
                    state     <= E_IDLE;
                end
        end

        E_IDLE[5:0]: begin
            walk_narrow <= 1'b0;
            cur_aside   <= 1'b0;
            if (seal_now) begin
                seal    <= 1'b1;
                open_iv <= ~open_iv;
                back_on <= 1'b0;
            end else if (start_pop) begin
                turn_pop <= 1'b0;
                state    <= E_POP_CHECK;
            end else if (start_head) begin
                turn_pop <= 1'b1;
                if (head_kind == OPK_NONE) begin
                    state <= E_GAP;
                end else begin
                    cur_reread  <= !head_fresh;
                    an_prefetch <= head_kind == OPK_ANNEX;
                    state       <= E_LOAD;
                end
            end else if (start_aside) begin
                cur_aside <= 1'b1;
                state     <= E_ASIDE;
            end
        end

        // A drain step beside the window has no reads of its own, so it
        // reads its four slots in full and searches the stash itself.
        E_ASIDE[5:0]: begin
            cur_drain  <= 1'b1;
            cur_reread <= 1'b1;
            cur_type   <= 3'd0;
            cur_id     <= aside_id;
            cur_many   <= 1'b0;
            slow_done  <= 1'b0;
            lk_rem     <= aside_hash[14:0];
            lk_b1      <= aside_hash[31:15];
            lk_b2      <= aside_hash[31:15] ^ alt_mask(aside_hash[14:0]);
            an_done    <= 1'b0;
            an_found   <= 1'b0;
            walk_annex <= 1'b0;
            wide_early <= 1'b0;
            leave_valid <= 1'b0;
            join_valid  <= 1'b0;
            wb_todo    <= 2'b00;
            bad_todo   <= 2'b00;
            st_req     <= 1'b0;
            st_known   <= stash_count == 7'd0;
            st_hit_r   <= 1'b0;
            state      <= E_STASH;
        end

        // Gaps and other messages only move the covered sequence number.
        E_GAP[5:0]: begin
            head_retire <= 1'b1;
            if (head_type == `OP_GAP) begin
                if (gap_count == 32'd0)
                    gap_first <= head_seq;
                if (gap_count != 32'hFFFF_FFFF)
                    gap_count <= gap_count + 32'd1;
                gap_lost <= gap_lost + {32'd0, head_qty};
                if (head_qty != 32'd0)
                    last_seq <= head_seq + {32'd0, head_qty} - 64'd1;
            end else begin
                last_seq <= head_seq;
            end
            state <= E_IDLE;
        end

        E_LOAD[5:0]: begin
            retry_ok   <= 1'b0;
            cur_drain  <= head_kind == OPK_DRAIN;
            cur_type   <= head_type;
            cur_side   <= head_side;
            cur_id     <= head_id;
            cur_price  <= head_price;
            cur_qty    <= head_qty;
            cur_qty_zero <= head_qty == 32'd0;
            cur_qty_big  <= head_qty[31:24] != 8'd0;
            cur_seq    <= head_seq;
            cur_many   <= head_many;
            slow_done  <= 1'b0;
            lk_rem     <= head_rem;
            lk_b1      <= head_bucket;
            lk_b2      <= head_bucket ^ alt_mask(head_rem);
            lk_ab1     <= head_bucket ^ ANNEX_SALT;
            lk_ab2     <= head_bucket ^ ANNEX_SALT ^ alt_mask(head_rem);
            mu_slot[0] <= {head_bucket, 1'b0};
            mu_slot[1] <= {head_bucket, 1'b1};
            mu_slot[2] <= {head_bucket ^ alt_mask(head_rem), 1'b0};
            mu_slot[3] <= {head_bucket ^ alt_mask(head_rem), 1'b1};
            an_done    <= an_ready;
            an_ready   <= 1'b0;
            an_clean   <= !cur_reread && head_have == 4'b1111 && !head_many &&
                          (head_comp_valid & (head_comp_corrected | head_comp_bad)) == 2'b00;
            if (!an_ready)
                an_found <= 1'b0;
            walk_annex <= 1'b0;
            wide_early <= 1'b0;
            leave_valid <= 1'b0;
            join_valid  <= 1'b0;
            bid_ladder <= ladder(1'b0, head_price, cfg_bid_base, cfg_ask_base);
            ask_ladder <= ladder(1'b1, head_price, cfg_bid_base, cfg_ask_base);
            wb_todo    <= cur_reread ? 2'b00 : head_comp_valid & head_comp_corrected & ~head_comp_bad;
            bad_todo   <= cur_reread ? 2'b00 : head_comp_valid & head_comp_bad;
            st_req     <= 1'b0;
            st_known   <= 1'b0;
            if (head_st_valid && head_st_gen == stash_gen) begin
                st_known <= 1'b1;
                st_hit_r <= head_st_hit;
                st_index <= head_st_index;
            end else if (stash_count == 7'd0) begin
                st_known <= 1'b1;
                st_hit_r <= 1'b0;
            end
            if (st_vacated) begin
                st_known <= 1'b1;
                st_hit_r <= 1'b1;
            end
            if (an_prefetch)
                state <= E_APRE;
            else if (!cur_reread && (head_comp_valid & (head_comp_corrected | head_comp_bad)) != 2'd0)
                state <= E_FIXCOMP;
            else
                state <= E_STASH;
        end

        // An annex entry leaves the window here, and E_AEVAL keeps what its
        // reads found for the message behind it.
        E_APRE[5:0]: begin
            head_retire    <= 1'b1;
            an_want_hidden <= 1'b0;
            state          <= E_AEVAL;
        end

        // A corrected completion is written back in full before anything
        // else uses the slot, and its flags are counted once. The data comes
        // from the window, which still holds what E_LOAD put in rbuf.
        E_FIXCOMP[5:0]: if (post_go) begin
                if (wb_todo[0] || wb_todo[1]) begin
                    post_valid         <= 1'b1;
                    post_slot          <= mu_slot[wb_todo[0] ? comp_way0 : comp_way1];
                    ecc_used_corrected <= 1'b1;
                    if (wb_todo[0])
                        wb_todo[0] <= 1'b0;
                    else
                        wb_todo[1] <= 1'b0;
                end else if (bad_todo != 2'd0) begin
                    ecc_used_fatal <= 1'b1;
                    if (bad_todo[0])
                        bad_todo[0] <= 1'b0;
                    else
                        bad_todo[1] <= 1'b0;
                end else begin
                    state <= E_STASH;
                end
        end

        E_STASH[5:0]:
            if (st_known) begin
                state <= E_EVAL;
            end else if (!st_req) begin
                st_req    <= 1'b1;
                st_req_id <= cur_id;
            end

        // An incomplete lookup (more near tags than were completed, or the
        // alternate bucket skipped on a tag that did not hold the order) is
        // redone here with four full reads, and so is the lookup of a stale
        // operation or a follower. Nothing is posted between these reads
        // and their use, so they see every earlier write.
        E_EVAL[5:0]:
            if (look_slow) begin
                state <= E_SLOW;
            end else begin
                rec_found <= look_found;
                if (look_found) begin
                    rec_slot <= mu_slot[look_way];
                    rec_data <= rbuf[look_way];
                end
                have_free      <= empty != 4'd0;
                free_slot      <= mu_slot[free_way];
                free_alternate <= free_way[1];
                if (!st_vacated)
                    st_data <= stash_read_data;
                ord_vslot  <= mu_slot[victim];
                ord_vrem   <= rbuf[victim][127:113];
                ord_vclean <= is_clean(`SLOT_KS(rbuf[victim]));
                ord_vany   <= movable != 4'd0;
                for (way = 0; way < 4; way = way + 1) begin
                    ord_alt[way]  <= mu_slot[way][17:1] ^ alt_mask(rbuf[way][127:113]);
                    ord_back[way] <= rbuf[way][128];
                end
                ord_movable <= movable;
                // The early batch test of E_BASE, from the values loaded
                // above, so that E_BASE reads one flip-flop and the stash
                // hit, which a search may still change (record pnr-25).
                early_go   <= early_cur && empty == 4'd0 && !look_found && !an_done && !walk_narrow &&
                              movable != 4'd0;
                state      <= cur_drain ? E_DECIDE : E_BASE;
            end

        E_SLOW[5:0]: if (batch_go) begin
            mu_slot[0] <= {lk_b1, 1'b0};
            mu_slot[1] <= {lk_b1, 1'b1};
            mu_slot[2] <= {lk_b2, 1'b0};
            mu_slot[3] <= {lk_b2, 1'b1};
            mu_need    <= 8'b00001111;
            mu_full    <= 4'b1111;
            mu_start   <= 1'b1;
            slow_done  <= 1'b1;
            mem_ret    <= E_EVAL;
            state      <= E_MEMWAIT;
        end

        E_BASE[5:0]: if (batch_go) begin
            if (rec_open) begin
                dir_rd_valid  <= 1'b1;
                rd_dest0      <= RD_LEAVE;
                rd_key0       <= {open_iv, `SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
            end
            base_op    <= found_op;
            base_side  <= found_side;
            base_price <= found_price;
            base_qty   <= found_qty;
            base_stamp <= found_stamp;
            state      <= E_PREP;

            // An add that found all four slots taken and needs no annex
            // will walk, so its wide batch starts here and runs while the
            // add is decided.
            if (early_go && !st_hit_r) begin
                start_wide_batch(1'b1);
                wide_early <= 1'b1;
            end
        end

        E_PREP[5:0]: begin
            base_index   <= rec_pending ? `SLOT_INDEX(rec_data) : base_ladder[11:0];
            base_outside <= base_ladder[12];
            base_live    <= base_op == O_CLEAN || base_op == O_ADD || base_op == O_REPLACE || base_op == O_REDUCE;
            keeps_place  <= cur_price == base_price && cur_qty <= base_qty;
            op_ladder    <= op_side_new ? ask_ladder : bid_ladder;
            first_clash  <= !(rec_clean || rec_open) && an_free_first == free_slot;
            last_clash   <= !(rec_clean || rec_open) && an_free_last == free_slot;
            dir_rd_valid  <= 1'b1;
            rd_dest0      <= RD_JOIN;
            rd_key0       <= {open_iv, join_side, join_guess};
            state         <= E_DECIDE;
        end

        E_ALOOK[5:0]: if (batch_go) begin
            mu_slot[0] <= {lk_ab1, 1'b0};
            mu_slot[1] <= {lk_ab1, 1'b1};
            mu_slot[2] <= {lk_ab2, 1'b0};
            mu_slot[3] <= {lk_ab2, 1'b1};
            mu_need    <= 8'b00001111;
            mu_full    <= 4'b1111;
            mu_start   <= 1'b1;
            mem_ret    <= E_AEVAL;
            an_want_hidden <= 1'b0;
            state      <= E_MEMWAIT;
        end

        E_AEVAL[5:0]: begin
            an_done      <= 1'b1;
            an_found     <= an_match != 4'd0;
            an_slot      <= mu_slot[an_way];
            an_data      <= rbuf[an_way];
            an_have_free <= 1'b0;
            for (way = 3; way >= 0; way = way - 1)
                if (empty[way]) begin
                    an_have_free       <= 1'b1;
                    an_free_first      <= mu_slot[way];
                    an_first_alternate <= way[1];
                end
            for (way = 0; way <= 3; way = way + 1)
                if (empty[way]) begin
                    an_free_last      <= mu_slot[way];
                    an_last_alternate <= way[1];
                end
            anx_vslot  <= mu_slot[victim];
            anx_vrem   <= rbuf[victim][127:113];
            anx_vclean <= is_clean(`SLOT_KS(rbuf[victim]));
            anx_vany   <= movable != 4'd0;
            early_go   <= 1'b0;
            an_ready   <= an_prefetch && an_clean && (an_match == 4'd0 || lk_full[an_way]);
            state      <= an_prefetch ? E_IDLE : E_BASE;
        end

        // Registered decision, unless an annex must be looked up first
        E_DECIDE[5:0]:
            if (alook_now) begin
                state <= E_ALOOK;
            end else begin
                dq_error       <= dec_error;
                dq_outside     <= dec_outside;
                dq_unlink      <= dec_unlink;
                dq_free        <= dec_free;
                dq_link        <= dec_link;
                dq_op          <= dec_op;
                dq_side        <= dec_side;
                dq_index       <= dec_index;
                dq_qty         <= dec_qty;
                dq_stamp       <= dec_stamp;
                dq_live_up     <= dec_live_up;
                dq_live_down   <= dec_live_down;
                dq_pending_up  <= dec_pending_up;
                dq_needs_annex <= dec_needs_annex;
                dq_an_price    <= cur_type == `OP_ADD || !keeps_place ? cur_price : base_price;
                dq_in_place    <= dec_in_place;
                dq_an_create   <= dec_needs_annex && !an_open;
                dq_an_walk     <= dec_needs_annex && !an_open && !an_room;
                state          <= E_COMMIT;
            end

        E_COMMIT[5:0]:
            if (cur_drain) begin
                if (rec_found || !st_hit_r) begin
                    stash_remove       <= rec_found && st_hit_r;
                    stash_remove_index <= st_index;
                    head_retire        <= !cur_aside;
                    state              <= E_IDLE;
                end else if (have_free) begin
                    state <= E_DRAIN_WRITE;
                end else begin
                    state <= E_WALK_START;
                end
            end else if (dq_error) begin
                cnt_protocol_errors <= cnt_protocol_errors + 32'd1;
                state <= E_FINISH;
                act_live_up      <= 1'b0;
                act_live_down    <= 1'b0;
                act_pending_up   <= 1'b0;
                act_pending_down <= 1'b0;
                act_stash_remove <= 1'b0;
            end else if (!dq_in_place && !dq_free && !have_free) begin
                walk_annex <= 1'b0;
                state      <= E_WALK_START;
            end else if (dq_an_walk) begin
                walk_annex <= 1'b1;
                state      <= E_WALK_START;
            end else begin
                if (dq_outside)
                    cnt_outside_ladder <= cnt_outside_ladder + 32'd1;
                act_an_hide   <= an_found && rec_sealed;
                act_an_write  <= dq_an_create || an_open;
                act_an_free   <= an_open && !dq_needs_annex;
                act_an_create <= dq_an_create;
                act_an_slot   <= !dq_an_create ? an_slot : an_first_ok ? an_free_first : an_free_last;
                act_an_key    <= !dq_an_create ? `SLOT_KEY(an_data) :
                                 {an_first_ok ? an_first_alternate : an_last_alternate, lk_rem};
                act_an_price  <= dq_an_price;
                act_an_qty    <= dq_qty;
                act_unlink       <= dq_unlink;
                act_free         <= dq_free;
                act_link         <= dq_link;
                act_new_slot     <= !dq_in_place;
                act_stash_remove <= !rec_found && st_hit_r && !st_vacated;
                act_live_up      <= dq_live_up;
                act_live_down    <= dq_live_down;
                act_pending_up   <= dq_pending_up && !dq_free;
                act_pending_down <= dq_free;
                act_op           <= dq_op;
                act_side         <= dq_side;
                act_index        <= dq_index;
                // A record with an annex stores the saturated quantity, so
                // that a message or the flush looks its annex up only then.
                act_qty          <= dq_qty[31:24] != 8'd0 || dq_needs_annex ? 24'hFF_FFFF : dq_qty[23:0];
                act_stamp        <= dq_stamp;
                act_slot         <= dq_in_place ? rec_slot : free_slot;
                act_key          <= dq_in_place ? `SLOT_KEY(rec_data) : {free_alternate, lk_rem};
                new_next         <= `SLOT_NEXT(rec_data);
                new_prev         <= `SLOT_PREV(rec_data);
                state            <= rec_sealed ? E_HIDE : dq_unlink ? E_UNLINK :
                                    dq_link != LINK_NONE ? E_LINK : E_WRITE;
            end

        // APPLY
        E_HIDE[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= rec_slot;
            state      <= after_hide;
        end

        E_UNLINK[5:0]:
            if (leave_hit || arriving == RD_LEAVE && rd_key2 == {open_iv, `SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)}) begin
                state <= E_UNLINK_FIX;
            end else begin
                dir_rd_valid  <= 1'b1;
                state         <= E_DIRWAIT;
            end

        // The neighbours are pointed at each other, or a new list end at
        // itself.
        E_UNLINK_FIX[5:0]: if (dir_go) begin
            dir_wr_valid      <= dh == rec_slot || dt == rec_slot;
            dir_wr_level      <= {`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
            dir_wr_parity     <= open_iv;
            dir_wr_head       <= dh == rec_slot && dt != rec_slot;
            dir_wr_tail       <= dt == rec_slot && dh != rec_slot;
            dir_wr_clear      <= dh == rec_slot && dt == rec_slot;
            dir_wr_set        <= 1'b0;
            dir_wr_head_value <= `SLOT_NEXT(rec_data);
            dir_wr_tail_value <= `SLOT_PREV(rec_data);
            pa_todo           <= dh != rec_slot;
            pa_slot           <= `SLOT_PREV(rec_data);
            pa_link           <= 1'b1;
            pa_old            <= rec_slot;
            pa_new            <= dt == rec_slot ? `SLOT_PREV(rec_data) : `SLOT_NEXT(rec_data);
            pb_todo           <= dt != rec_slot;
            pb_slot           <= `SLOT_NEXT(rec_data);
            pb_link           <= 1'b0;
            pb_old            <= rec_slot;
            pb_new            <= dh == rec_slot ? `SLOT_NEXT(rec_data) : `SLOT_PREV(rec_data);
            fx_ret            <= after_unlink;
            state             <= E_PATCH;
        end

        E_LINK[5:0]:
            if (join_hit || arriving == RD_JOIN && rd_key2 == {open_iv, act_side, act_index}) begin
                state <= E_LINK_FIX;
            end else begin
                dir_rd_valid  <= 1'b1;
                state         <= E_DIRWAIT;
            end

        // The list end being passed is the only neighbour to patch, and its
        // link to itself is the value it holds.
        E_LINK_FIX[5:0]: if (post_go && dir_go) begin
            dir_wr_valid      <= 1'b1;
            dir_wr_level      <= {act_side, act_index};
            dir_wr_parity     <= open_iv;
            dir_wr_head_value <= act_slot;
            dir_wr_tail_value <= act_slot;
            dir_wr_head       <= !dl || act_link == LINK_HEAD;
            dir_wr_tail       <= !dl || act_link != LINK_HEAD;
            dir_wr_set        <= !dl;
            dir_wr_clear      <= 1'b0;
            new_next          <= dl && act_link == LINK_HEAD ? dh : act_slot;
            new_prev          <= dl && act_link != LINK_HEAD ? dt : act_slot;
            if (dl) begin
                post_valid <= 1'b1;
                post_slot  <= act_link == LINK_HEAD ? dh : dt;
                post_link  <= act_link != LINK_HEAD;
                post_old   <= act_link == LINK_HEAD ? dh : dt;
                post_new   <= act_slot;
            end
            state <= E_WRITE;
        end

        E_WRITE[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= act_slot;
            if (act_new_slot)
                cnt_occupancy <= cnt_occupancy + 32'd1;
            if (act_free) begin
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
            end
            if (after_write == E_FINISH)
                finish_op;
            else
                state <= after_write;
        end

        // ANNEX UPDATE
        E_AHIDE[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= an_slot;
            state      <= act_an_write ? E_AWRITE : E_FINISH;
        end

        E_AWRITE[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= act_an_slot;
            if (act_an_free) begin
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
            end
            if (act_an_create)
                cnt_occupancy <= cnt_occupancy + 32'd1;
            state <= E_FINISH;
        end

        E_FINISH[5:0]:
            finish_op;

        E_PATCH[5:0]: if (post_go) begin
                if (pa_todo || pb_todo) begin
                    post_valid <= 1'b1;
                    post_slot  <= pa_todo ? pa_slot : pb_slot;
                    post_link  <= pa_todo ? pa_link : pb_link;
                    post_old   <= pa_todo ? pa_old : pb_old;
                    post_new   <= pa_todo ? pa_new : pb_new;
                    if (pa_todo)
                        pa_todo <= 1'b0;
                    else
                        pb_todo <= 1'b0;
                    if (!(pa_todo && pb_todo))
                        state <= fx_ret;
                end else begin
                    state <= fx_ret;
                end
        end

        E_MEMWAIT[5:0]:
            if (mu_read_done)
                state <= mem_ret;

        E_DIRWAIT[5:0]:
            if (dir_rd_done && rd_dest2 == RD_STATE)
                state <= dir_ret;

        // DISPLACEMENT
        // The walk reads ahead until it finds an empty slot, then moves the
        // entries back along the path from the far end, so every entry stays
        // reachable. The operation is then read again from the start, except
        // for a plain add.
        E_WALK_START[5:0]: begin
            path[0]     <= walk_annex ? anx_vslot : ord_vslot;
            walk_tip    <= walk_annex ? anx_vslot : ord_vslot;
            walk_next   <= walk_annex ? anx_vslot[17:1] ^ alt_mask(anx_vrem) : ord_vslot[17:1] ^ alt_mask(ord_vrem);
            evict_slot  <= walk_annex ? anx_vslot : ord_vslot;
            path_valid  <= 32'd1;
            walk_len    <= 5'd0;
            walk_filled <= 1'b0;
            clean_seen  <= walk_annex ? anx_vclean : ord_vclean;
            clean_step  <= 5'd0;
            walk_ok     <= 1'b0;
            walk_wide   <= 1'b0;
            first_stored <= 1'b0;
            wide_early  <= 1'b0;
            if (wide_early)
                state <= mu_busy && !mu_read_done ? E_MEMWAIT : E_WALK_PICK;
            else
                state <= !(walk_annex ? anx_vany : ord_vany) ? E_WALK_FAIL :
                         walk_annex || walk_narrow ? E_WALK_READ : E_WALK_WIDE;
        end

        // The other buckets of all four entries of the lookup are read
        // together first, with the rest of each entry that lookahead read
        // only as a tag, so that the move needs no read of its own. Most
        // walks end here with one move, and the others go on along the
        // single path from the first entry chosen above. After an annex
        // lookup rbuf holds the annex slots, so the entries are read later.
        E_WALK_WIDE[5:0]: if (batch_go) begin
            start_wide_batch(!an_done);
            state <= E_MEMWAIT;
        end

        // The move registers are loaded whether or not the step found room,
        // because a walk that goes on loads them again before its first move.
        E_WALK_PICK[5:0]: begin
            move_step    <= 5'd0;
            move_src     <= root_slot;
            move_dst     <= {ord_alt[root], !wide_empty[{root, 1'b0}]};
            move_stored  <= 1'b1;
            clear_slot   <= root_slot;
            if (root_free != 4'd0) begin
                path[0]      <= root_slot;
                path[1]      <= {ord_alt[root], !wide_empty[{root, 1'b0}]};
                path_valid   <= 32'd3;
                walk_filled  <= 1'b1;
                walk_wide    <= 1'b1;
                state        <= !an_done && lk_full[root] ? E_MOVE_CHECK : E_MOVE_RD;
            end else begin
                for (way = 0; way < 8; way = way + 1) begin
                    first_tag[way]     <= wtag[way];
                    first_movable[way] <= ord_movable[way / 2] &&
                                          (is_order(wtag[way][21:16]) || is_hidden(wtag[way][21:16]) ||
                                           is_annex(wtag[way][21:16]));
                end
                wide_pair <= lfsr[0];
                wide_both <= 1'b0;
                state     <= E_WALK_WIDE2;
            end
        end

        E_WALK_WIDE2[5:0]: if (batch_go) begin
            for (way = 0; way < 4; way = way + 1) begin
                wide_alt[way]        <= deep_alt[way];
                wide_slot[2 * way]     <= {deep_alt[way], 1'b0};
                wide_slot[2 * way + 1] <= {deep_alt[way], 1'b1};
                mu_need[2 * way]     <= deep_movable[way];
                mu_need[2 * way + 1] <= deep_movable[way];
            end
            mu_full  <= 4'b0000;
            mu_start <= deep_movable != 4'd0;
            mem_ret  <= E_WALK_PICK2;
            if (deep_movable != 4'd0) begin
                state <= E_MEMWAIT;
            end else if (!wide_both) begin
                wide_pair <= !wide_pair;
                wide_both <= 1'b1;
            end else begin
                state <= E_WALK_READ;
            end
        end

        // Two moves, the far one first
        E_WALK_PICK2[5:0]: begin
            move_step    <= 5'd1;
            move_src     <= {ord_alt[{wide_pair, deep[1]}], deep[0]};
            move_dst     <= {wide_alt[deep], !wide_empty[{deep, 1'b0}]};
            clear_slot   <= deep_root;
            if (root_free != 4'd0) begin
                path[0]      <= deep_root;
                path[1]      <= {ord_alt[{wide_pair, deep[1]}], deep[0]};
                path[2]      <= {wide_alt[deep], !wide_empty[{deep, 1'b0}]};
                path_valid   <= 32'd7;
                walk_len     <= 5'd1;
                walk_filled  <= 1'b1;
                walk_wide    <= 1'b1;
                first_stored <= !an_done && lk_full[{wide_pair, deep[1]}];
                state        <= E_MOVE_RD;
            end else if (!wide_both) begin
                wide_pair <= !wide_pair;
                wide_both <= 1'b1;
                state     <= E_WALK_WIDE2;
            end else begin
                state <= E_WALK_READ;
            end
        end

        E_WALK_READ[5:0]: if (batch_go) begin
            walk_alt   <= walk_next;
            mu_slot[0] <= {walk_next, 1'b0};
            mu_slot[1] <= {walk_next, 1'b1};
            mu_slot[2] <= path[0];
            mu_need    <= walk_len == 5'd0 ? 8'b00000111 : 8'b00000011;
            mu_full    <= walk_len <= 5'd2 ? 4'b0111 : 4'b0000;
            mu_start   <= 1'b1;
            mem_ret    <= E_WALK_EVAL;
            state      <= E_MEMWAIT;
        end

        // The entry above the tip is written whatever the outcome, because
        // it is read only when the walk goes on or moves into it.
        E_WALK_EVAL[5:0]: begin
            for (way = 1; way < 32; way = way + 1)
                if (above_tip[way])
                    path[way] <= {walk_alt, empty0 || empty1 ? !empty0 : pick1};

            // Until a clean entry is seen, the eviction candidate follows the
            // tip. Nothing evicts while clean_seen is low.
            if (!clean_seen) begin
                clean_step <= walk_len + 5'd1;
                evict_slot <= {walk_alt, pick1};
                evict_prev <= walk_tip;
            end
            if (empty0 || empty1) begin
                move_step   <= walk_len;
                move_src    <= walk_tip;
                move_dst    <= {walk_alt, !empty0};
                move_stored <= walk_len <= 5'd3;
                clear_slot  <= path[0];
                walk_filled <= 1'b1;
                state       <= walk_len <= 5'd3 ? E_MOVE_CHECK : E_MOVE_RD;
            end else if (walk_len == WALK_DEPTH[4:0] - 5'd1 || !(cand0 || cand1)) begin
                state <= E_WALK_FAIL;
            end else begin
                walk_tip   <= {walk_alt, pick1};
                walk_next  <= walk_alt ^ rbuf_alt[{1'b0, pick1}];
                path_valid <= path_valid | above_tip;
                if (rbuf_clean[{1'b0, pick1}])
                    clean_seen <= 1'b1;
                walk_len <= walk_len + 5'd1;
                state    <= E_WALK_READ;
            end
        end

        // A message on a stash order leaves its stash entry when it is
        // placed, so with the stash full that entry takes the evicted order.
        E_WALK_FAIL[5:0]:
            if (!cur_drain && clean_seen && (!stash_full || evict_own)) begin
                move_stored <= 1'b0;
                state       <= E_EVICT_RD;
            end else begin
                if (cur_drain) begin
                    drain_blocked      <= 1'b1;
                    drain_failed       <= st_hit_r;
                    drain_failed_index <= st_index;
                    head_retire        <= !cur_aside;
                end else begin
                    if (!stalled)
                        cnt_insert_stalls <= cnt_insert_stalls + 32'd1;
                    stalled     <= 1'b1;
                    retry_ok    <= 1'b0;
                    retry_timer <= 11'd0;
                end
                state <= E_IDLE;
            end

        E_EVICT_RD[5:0]: if (batch_go) begin
            mu_slot[0] <= evict_slot;
            mu_need    <= 8'b00000001;
            mu_full    <= 4'b0001;
            mu_start   <= 1'b1;
            mem_ret    <= E_EVICT_ID1;
            state      <= E_MEMWAIT;
        end

        // The message's own entry is removed only once the eviction is
        // certain, and three cycles before the eviction writes, so that the
        // write still goes to a free entry. From here on the message keeps
        // its order in st_data alone.
        E_EVICT_ID1[5:0]: begin
            move_data  <= rbuf[0];
            evict_bad  <= rbad[0];
            inverse_in <= slot_permuted_by(evict_slot[17:1], `SLOT_KEY(rbuf[0]), rbuf_alt[0]);
            if (evict_own && !rbad[0] && is_clean(`SLOT_KS(rbuf[0]))) begin
                stash_remove       <= 1'b1;
                stash_remove_index <= st_index;
                st_vacated         <= 1'b1;
            end
            state      <= E_EVICT_ID2;
        end

        E_EVICT_ID2[5:0]:
            state <= E_EVICT_ID3;

        E_EVICT_ID3[5:0]:
            state <= E_EVICT_PUT;

        E_EVICT_PUT[5:0]:
            if (evict_bad || !is_clean(`SLOT_KS(move_data))) begin
                state      <= E_WALK_FAIL;
                clean_seen <= 1'b0;
            end else begin
                stash_write      <= 1'b1;
                stash_write_id   <= inverse_out;
                stash_write_data <= move_data[132] ?
                    {`SLOT_SIDE(move_data),
                     level_price(`SLOT_SIDE(move_data), `SLOT_INDEX(move_data), cfg_bid_base, cfg_ask_base),
                     8'd0, `SLOT_QTY24(move_data), `SLOT_STAMP(move_data)} :
                    {`SLOT_SIDE(move_data), `SLOT_PRICE(move_data), `SLOT_QTY32(move_data), `SLOT_STAMP(move_data)};
                mv_valid         <= 1'b1;
                mv_id            <= inverse_out;
                mv_from          <= {1'b0, evict_slot};
                mv_to            <= {1'b1, 12'd0, stash_write_index};
                clear_slot       <= path[0];
                if (clean_step == 5'd0) begin
                    walk_ok <= 1'b1;
                    state   <= E_WALK_CLEAR;
                end else begin
                    move_step <= clean_step - 5'd1;
                    move_src  <= evict_prev;
                    move_dst  <= evict_slot;
                    state     <= E_MOVE_RD;
                end
            end

        E_MOVE_RD[5:0]: if (batch_go) begin
            clear_slot  <= path[0];
            move_stored <= 1'b0;
            mu_slot[0]  <= move_src;
            mu_need    <= 8'b00000001;
            mu_full    <= 4'b0001;
            mu_start   <= 1'b1;
            mem_ret    <= E_MOVE_CHECK;
            state      <= E_MEMWAIT;
        end

        // The path was chosen from tags, so the entry read in full must still
        // belong in both buckets of its step before it is moved. Its order ID
        // for the snapshot starts through the inverse hash here.
        E_MOVE_CHECK[5:0]: begin
            move_ok     <= !move_bad && `SLOT_KS(move_read) != 6'd0 && is_valid_code(`SLOT_KS(move_read)) &&
                           (move_src[17:1] ^ move_alt) == move_dst[17:1];
            inverse_in  <= slot_permuted_by(move_src[17:1], `SLOT_KEY(move_read), move_alt);
            move_entry  <= move_read;
            move_listed <= is_listed(`SLOT_KS(move_read));
            move_clean  <= is_clean(`SLOT_KS(move_read));
            next_self   <= `SLOT_NEXT(move_read) == move_src;
            prev_self   <= `SLOT_PREV(move_read) == move_src;
            state       <= E_MOVE_WR;
        end

        // The entry changes bucket, so its bucket bit flips.
        // An entry that cannot be moved ends the walk. Everything moved so far
        // stays reachable, and the stale copy one step further on is cleared.
        // A wide move can fail on a tag with a flipped bit or an entry that
        // does not decode, and the wide step would pick it again, so the
        // operation walks a single path after the re-read.
        E_MOVE_WR[5:0]: if (post_go) begin
                if (!move_ok) begin
                    if (walk_wide)
                        walk_narrow <= 1'b1;
                    if (walk_filled && move_at_tip) begin
                        cur_reread         <= 1'b1;
                        drain_failed       <= cur_aside && st_hit_r;
                        drain_failed_index <= st_index;
                        state              <= cur_aside ? E_IDLE : E_LOAD;
                    end else begin
                        clear_slot <= move_dst;
                        state      <= E_WALK_CLEAR;
                    end
                end else begin
                    move_data  <= move_entry;
                    post_valid <= 1'b1;
                    post_slot  <= move_dst;
                    cnt_moves  <= cnt_moves + 32'd1;
                    state      <= move_listed ? E_MOVE_DIR : move_clean ? E_MOVE_ID2 : E_MOVE_NEXT;
                end
        end

        E_MOVE_ID2[5:0]:
            state <= E_MOVE_MV;

        E_MOVE_MV[5:0]: if (sent_go) begin
            mv_valid <= 1'b1;
            mv_id    <= inverse_out;
            mv_from  <= {1'b0, move_src};
            mv_to    <= {1'b0, move_dst};
            state    <= E_MOVE_NEXT;
        end

        // The compares of the kept copies with the moved entry's links are
        // registered here, a state ahead of their use, to keep them out of the
        // copies' write enables.
        E_MOVE_DIR[5:0]: begin
            for (way = 0; way < 4; way = way + 1) begin
                kept_prev[way] <= (move_stored || first_stored && way == 0) && way < move_step &&
                                  path[way] == `SLOT_PREV(move_data);
                kept_next[way] <= (move_stored || first_stored && way == 0) && way < move_step &&
                                  path[way] == `SLOT_NEXT(move_data);
            end
            dir_rd_valid  <= 1'b1;
            state         <= E_DIRWAIT;
        end

        E_MOVE_FIX[5:0]: if (dir_go) begin
            dir_wr_valid      <= dl && (dh_src || dt_src);
            dir_wr_level      <= dir_rd_level;
            dir_wr_parity     <= dir_rd_parity;
            dir_wr_head       <= dh_src;
            dir_wr_tail       <= dt_src;
            dir_wr_set        <= 1'b0;
            dir_wr_clear      <= 1'b0;
            dir_wr_head_value <= move_dst;
            dir_wr_tail_value <= move_dst;
            pa_todo           <= dl && !dh_src;
            pa_slot           <= `SLOT_PREV(move_data);
            pa_link           <= 1'b1;
            pa_old            <= move_src;
            pa_new            <= move_dst;
            pb_todo           <= dl && !dt_src;
            pb_slot           <= `SLOT_NEXT(move_data);
            pb_link           <= 1'b0;
            pb_old            <= move_src;
            pb_new            <= move_dst;
            fx_ret            <= E_MOVE_NEXT;
            state             <= E_PATCH;
        end

        // The step goes down even after the last move, where nothing reads it.
        E_MOVE_NEXT[5:0]: begin
            move_step <= move_step - 5'd1;
            move_src  <= path_below;
            move_dst  <= move_src;
            if (move_last) begin
                walk_ok <= 1'b1;
                state   <= E_WALK_CLEAR;
            end else if (move_stored || first_stored && move_second) begin
                move_stored <= 1'b1;
                state       <= E_MOVE_CHECK;
            end else begin
                state <= E_MOVE_RD;
            end
        end

        // The first slot of the path still holds a stale copy of the entry
        // that moved out of it, and is emptied before the lookup repeats. An
        // add that needs no annex takes that slot at once, because the walk
        // changed nothing else that its decision rests on.
        E_WALK_CLEAR[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= clear_slot;
            if (!walk_filled)
                cnt_occupancy <= cnt_occupancy - 32'd1;
            if (walk_ok && !walk_annex && !rec_found &&
                    (cur_drain || !dq_needs_annex && (cur_type == `OP_ADD && !st_hit_r || st_vacated))) begin
                have_free      <= 1'b1;
                free_slot      <= path[0];
                free_alternate <= path[0][17:1] != lk_b1;
                state          <= E_COMMIT;
            end else begin
                cur_reread         <= 1'b1;
                drain_failed       <= cur_aside && st_hit_r;
                drain_failed_index <= st_index;
                state              <= cur_aside ? E_IDLE : E_LOAD;
            end
        end

        // FLUSH POP
        // The lane's record is used when it was read at the head the lane's
        // directory copy shows now and no write has touched its bucket since.
        // Otherwise execute reads the head itself.
        E_POP_CHECK[5:0]: if (batch_go) begin
            pop_level_r <= pop_level;
            pop_fix     <= pop_corrected && !pop_bad;
            pop_again   <= 1'b0;
            inverse_in  <= slot_permuted(pop_slot[17:1], `SLOT_KEY(pop_data));
            pop_slot_r  <= pop_head;
            pop_last    <= pop_head == pop_tail;
            pop_back    <= 1'b0;
            an_found    <= 1'b0;
            if (!pop_listed) begin
                frec_type        <= FR_NONE;
                frec_level_empty <= 1'b1;
                back_on          <= 1'b0;
                drop_slot        <= back_stop;
                drop_more        <= 1'b0;
                drop_answer      <= 1'b1;
                state            <= back_on ? E_POP_DROP : E_POP_OUT;
            end else if (back_here) begin
                pop_fix    <= 1'b0;
                pop_again  <= 1'b1;
                pop_back   <= 1'b1;
                pop_slot_r <= pop_tail;
                mu_slot[0] <= pop_tail;
                mu_need    <= 8'b00000001;
                mu_full    <= 4'b0001;
                mu_start   <= 1'b1;
                mem_ret    <= E_POP_EVAL;
                state      <= E_MEMWAIT;
            end else if (pop_fresh) begin
                state <= E_POP_EVAL;
            end else begin
                pop_fix    <= 1'b0;
                pop_again  <= 1'b1;
                mu_slot[0] <= pop_head;
                mu_need    <= 8'b00000001;
                mu_full    <= 4'b0001;
                mu_start   <= 1'b1;
                mem_ret    <= E_POP_EVAL;
                state      <= E_MEMWAIT;
            end
        end

        // An uncorrectable record is dropped unpublished. The records behind
        // it are then popped from the level's tail backwards, because its
        // next link cannot be trusted. Its slot is written empty only when
        // that walk ends: until then a move of the record behind it may patch
        // its next link, which must not land in a slot taken by a new record.
        // A second dropped record, or a readable record that is not pending
        // in the sealed interval, ends the level, and the flush is answered
        // without a record. Only a record with a saturated quantity can have
        // an annex (see the decision's act_qty), and a delete never keeps one.
        E_POP_EVAL[5:0]: if (dir_go) begin
                if (!pop_keep) begin
                    if (!pop_dead || pop_back || pop_last) begin
                        frec_type        <= FR_NONE;
                        frec_level_empty <= 1'b1;
                        dir_wr_valid     <= 1'b1;
                        dir_wr_level     <= pop_level_r;
                        dir_wr_parity    <= ~open_iv;
                        dir_wr_clear     <= 1'b1;
                        dir_wr_head      <= 1'b0;
                        dir_wr_tail      <= 1'b0;
                        dir_wr_set       <= 1'b0;
                        back_on          <= 1'b0;
                        drop_slot        <= pop_dead ? pop_slot_r : back_stop;
                        drop_more        <= pop_dead && pop_back;
                        drop_answer      <= 1'b1;
                        state            <= pop_dead || pop_back ? E_POP_DROP : E_POP_OUT;
                    end else begin
                        back_on    <= 1'b1;
                        back_here  <= 1'b1;
                        back_level <= pop_level_r;
                        back_stop  <= pop_slot_r;
                        state      <= E_POP_CHECK;
                    end
                end else begin
                    pop_rec <= rbuf[0];
                    if (pop_back)
                        pop_last <= pop_first;
                    if (pop_again)
                        inverse_in <= slot_permuted_by(pop_slot_r[17:1], `SLOT_KEY(rbuf[0]), rbuf_alt[0]);
                    if (pop_again || pop_edge)
                        state <= E_POP_ID1;
                    else
                        state <= E_POP_PRICE;
                end
        end

        E_POP_ID1[5:0]: begin
            lk_rem <= inverse_in[14:0];
            lk_ab1 <= inverse_in[31:15] ^ ANNEX_SALT;
            lk_ab2 <= inverse_in[31:15] ^ ANNEX_SALT ^ alt_mask(inverse_in[14:0]);
            state  <= E_POP_ID2;
        end

        E_POP_ID2[5:0]:
            if (pop_rec[131:129] != O_DELETE && `SLOT_QTY24(pop_rec) == 24'hFF_FFFF)
                state <= E_POP_ALOOK;
            else
                state <= E_POP_PRICE;

        E_POP_ALOOK[5:0]: if (batch_go) begin
            mu_slot[0] <= {lk_ab1, 1'b0};
            mu_slot[1] <= {lk_ab1, 1'b1};
            mu_slot[2] <= {lk_ab2, 1'b0};
            mu_slot[3] <= {lk_ab2, 1'b1};
            mu_need    <= 8'b00001111;
            mu_full    <= 4'b1111;
            mu_start   <= 1'b1;
            mem_ret    <= E_POP_AEVAL;
            an_want_hidden <= is_hidden(`SLOT_KS(pop_rec));
            state      <= E_MEMWAIT;
        end

        E_POP_AEVAL[5:0]: begin
            an_found <= an_match != 4'd0;
            an_slot  <= mu_slot[an_way];
            an_data  <= rbuf[an_way];
            state    <= E_POP_PRICE;
        end

        E_POP_PRICE[5:0]: begin
            pop_price <= an_found ? `SLOT_PRICE(an_data)
                                  : level_price(`SLOT_SIDE(pop_rec), `SLOT_INDEX(pop_rec), cfg_bid_base, cfg_ask_base);
            pop_qty   <= an_found ? `SLOT_QTY32(an_data) : {8'd0, `SLOT_QTY24(pop_rec)};
            pop_gone  <= is_hidden(`SLOT_KS(pop_rec)) || pop_rec[131:129] == O_DELETE;
            pop_whole <= an_found || `SLOT_QTY24(pop_rec) == 24'hFF_FFFF;
            state     <= E_POP_WRITE;
        end

        E_POP_WRITE[5:0]: if (post_go) begin
            frec_type    <= pop_rec[131:129] - 3'd1;
            frec_side    <= `SLOT_SIDE(pop_rec);
            frec_id      <= inverse_out;
            frec_price   <= pop_price;
            frec_qty     <= pop_qty;
            frec_stamp   <= `SLOT_STAMP(pop_rec);
            frec_outside <= pop_ladder[12];
            post_valid   <= 1'b1;
            post_slot    <= pop_slot_r;
            if (pop_gone) begin
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
            end
            state <= an_found ? E_POP_AFREE : E_POP_DIRW;
        end

        E_POP_AFREE[5:0]: if (post_go) begin
            an_found      <= 1'b0;
            post_valid    <= 1'b1;
            post_slot     <= an_slot;
            cnt_occupancy <= cnt_occupancy - 32'd1;
            free_event    <= 1'b1;
            state         <= E_POP_DIRW;
        end

        E_POP_DIRW[5:0]: if (dir_go) begin
            frec_level_empty  <= pop_last;
            dir_wr_valid      <= 1'b1;
            dir_wr_level      <= pop_level_r;
            dir_wr_parity     <= ~open_iv;
            dir_wr_clear      <= pop_last;
            dir_wr_head       <= !pop_last && !pop_back;
            dir_wr_tail       <= !pop_last && pop_back;
            dir_wr_set        <= 1'b0;
            dir_wr_head_value <= `SLOT_NEXT(pop_rec);
            dir_wr_tail_value <= `SLOT_PREV(pop_rec);
            frec_valid        <= 1'b1;
            pop_retire        <= 1'b1;
            drop_slot         <= back_stop;
            drop_more         <= 1'b0;
            drop_answer       <= 1'b0;
            if (pop_back && pop_last)
                back_on <= 1'b0;
            state             <= pop_back && pop_last ? E_POP_DROP : E_IDLE;
        end

        // Dropped record
        E_POP_DROP[5:0]: if (post_go) begin
            post_valid    <= 1'b1;
            post_slot     <= drop_slot;
            cnt_occupancy <= cnt_occupancy - 32'd1;
            free_event    <= 1'b1;
            drop_slot     <= back_stop;
            drop_more     <= 1'b0;
            state         <= drop_more ? E_POP_DROP : drop_answer ? E_POP_OUT : E_IDLE;
        end

        E_POP_OUT[5:0]: begin
            frec_valid <= 1'b1;
            pop_retire <= 1'b1;
            state      <= E_IDLE;
        end

        // STASH DRAIN
        E_DRAIN_WRITE[5:0]: if (post_go) begin
            post_valid <= 1'b1;
            post_slot  <= free_slot;
            state      <= E_DRAIN_DONE;
        end

        E_DRAIN_DONE[5:0]: if (sent_go) begin
            stash_remove       <= 1'b1;
            stash_remove_index <= st_index;
            cnt_occupancy      <= cnt_occupancy + 32'd1;
            mv_valid           <= 1'b1;
            mv_id              <= cur_id;
            mv_from            <= {1'b1, 12'd0, st_index};
            mv_to              <= {1'b0, free_slot};
            head_retire        <= !cur_aside;
            state              <= E_IDLE;
            if (cur_aside)
                retry_ok <= 1'b1;
        end

        default: if (seq_go) begin
                state <= E_IDLE;
        end
        endcase

        if (rst) begin
            state               <= E_INIT;
            init_slot           <= 19'd0;
`ifndef SYNTHESIS
            if (sim_skip_clear)
                init_slot       <= 19'h40000;
`endif
            init_done           <= 1'b0;
            open_iv             <= 1'b0;
            open_pending        <= 32'd0;
            last_seq            <= 64'd0;
            gap_count           <= 32'd0;
            gap_first           <= 64'd0;
            gap_lost            <= 64'd0;
            deferred            <= 1'b0;
            stalled             <= 1'b0;
            retry_ok            <= 1'b0;
            drain_blocked       <= 1'b0;
            drain_failed        <= 1'b0;
            retry_expired       <= 1'b0;
            turn_pop            <= 1'b0;
            cur_drain           <= 1'b0;
            cur_aside           <= 1'b0;
            st_vacated          <= 1'b0;
            cur_reread          <= 1'b0;
            frec_valid          <= 1'b0;
            mu_start            <= 1'b0;
            dir_rd_valid        <= 1'b0;
            dir_wr_valid        <= 1'b0;
            rd_dest0            <= RD_STATE;
            rd_dest1            <= RD_STATE;
            rd_dest2            <= RD_STATE;
            leave_valid         <= 1'b0;
            join_valid          <= 1'b0;
            seal                <= 1'b0;
            stash_write         <= 1'b0;
            stash_remove        <= 1'b0;
            st_req              <= 1'b0;
            an_ready            <= 1'b0;
            an_prefetch         <= 1'b0;
            free_event          <= 1'b0;
            back_on             <= 1'b0;
            back_here           <= 1'b0;
            post_valid          <= 1'b0;
            head_retire         <= 1'b0;
            pop_retire          <= 1'b0;
            ecc_used_corrected  <= 1'b0;
            ecc_used_fatal      <= 1'b0;
            mv_valid            <= 1'b0;
            cnt_protocol_errors <= 32'd0;
            live_up             <= 1'b0;
            live_down           <= 1'b0;
`ifndef SYNTHESIS
            sim_live            <= 32'd0;
`endif
            cnt_occupancy       <= 32'd0;
            cnt_stash_peak      <= 32'd0;
            cnt_moves           <= 32'd0;
            cnt_stall_cycles    <= 32'd0;
            cnt_outside_ladder  <= 32'd0;
            cnt_pressure        <= 32'd0;
            cnt_engine_busy     <= 32'd0;
            cnt_insert_stalls   <= 32'd0;
        end
    end

    // SIMULATION ONLY: CYCLE PROFILE
    // When the testbench gives +out=DIR, each partition appends the cycles
    // it spent in every state, and its walk figures, to DIR/engine_profile.txt
    // at the end of the run. Synthesis never sees this block.
`ifndef SYNTHESIS
    function [8*12-1:0] state_name;
        input [5:0] code;
        case (code)
            6'd0 : state_name = "INIT";
            6'd1 : state_name = "IDLE";
            6'd2 : state_name = "POP_DROP";
            6'd3 : state_name = "LOAD";
            6'd4 : state_name = "FIXCOMP";
            6'd5 : state_name = "STASH";
            6'd6 : state_name = "APRE";
            6'd7 : state_name = "EVAL";
            6'd8 : state_name = "SLOW";
            6'd9 : state_name = "BASE";
            6'd10: state_name = "PREP";
            6'd11: state_name = "WALK_WIDE";
            6'd12: state_name = "ALOOK";
            6'd13: state_name = "AEVAL";
            6'd14: state_name = "DECIDE";
            6'd15: state_name = "COMMIT";
            6'd16: state_name = "HIDE";
            6'd17: state_name = "UNLINK";
            6'd18: state_name = "UNLINK_FIX";
            6'd19: state_name = "LINK";
            6'd20: state_name = "LINK_FIX";
            6'd21: state_name = "WRITE";
            6'd22: state_name = "AHIDE";
            6'd23: state_name = "AWRITE";
            6'd24: state_name = "FINISH";
            6'd25: state_name = "WALK_PICK";
            6'd26: state_name = "PATCH";
            6'd27: state_name = "MEMWAIT";
            6'd28: state_name = "DIRWAIT";
            6'd29: state_name = "WALK_START";
            6'd30: state_name = "WALK_READ";
            6'd31: state_name = "WALK_EVAL";
            6'd32: state_name = "WALK_FAIL";
            6'd33: state_name = "EVICT_RD";
            6'd34: state_name = "EVICT_ID1";
            6'd35: state_name = "EVICT_ID2";
            6'd36: state_name = "EVICT_ID3";
            6'd37: state_name = "EVICT_PUT";
            6'd38: state_name = "MOVE_RD";
            6'd39: state_name = "MOVE_CHECK";
            6'd40: state_name = "MOVE_WR";
            6'd41: state_name = "ASIDE";
            6'd42: state_name = "MOVE_ID2";
            6'd43: state_name = "MOVE_MV";
            6'd44: state_name = "MOVE_DIR";
            6'd45: state_name = "MOVE_FIX";
            6'd46: state_name = "MOVE_NEXT";
            6'd47: state_name = "WALK_CLEAR";
            6'd48: state_name = "WALK_WIDE2";
            6'd49: state_name = "POP_CHECK";
            6'd50: state_name = "POP_EVAL";
            6'd51: state_name = "POP_ID1";
            6'd52: state_name = "POP_ID2";
            6'd53: state_name = "POP_ALOOK";
            6'd54: state_name = "POP_AEVAL";
            6'd55: state_name = "POP_PRICE";
            6'd56: state_name = "POP_WRITE";
            6'd57: state_name = "POP_AFREE";
            6'd58: state_name = "POP_DIRW";
            6'd59: state_name = "POP_OUT";
            6'd60: state_name = "DRAIN_WRITE";
            6'd61: state_name = "DRAIN_DONE";
            6'd62: state_name = "GAP";
            6'd63: state_name = "WALK_PICK2";
            default: state_name = "?";
        endcase
    endfunction

    reg [63:0] prof_state [0:63];
    reg [63:0] prof_wait [0:63];           // E_MEMWAIT by return state
    reg [63:0] prof_starved, prof_heads, prof_pops, prof_rereads;
    reg [63:0] prof_walks, prof_walk_cycles, prof_wide1, prof_wide2, prof_single, prof_fails;
    reg [63:0] prof_evictions, prof_walk_rereads;
    reg        prof_in_walk;
    integer    prof_index, prof_file;
    reg [8*256-1:0] prof_dir;

    initial begin
        for (prof_index = 0; prof_index < 64; prof_index = prof_index + 1) begin
            prof_state[prof_index] = 64'd0;
            prof_wait[prof_index]  = 64'd0;
        end
        {prof_starved, prof_heads, prof_pops, prof_rereads} = 256'd0;
        {prof_walks, prof_walk_cycles, prof_wide1, prof_wide2, prof_single, prof_fails} = 384'd0;
        {prof_evictions, prof_walk_rereads} = 128'd0;
        prof_in_walk = 1'b0;
    end

    always @(posedge clk)
        if (!rst && init_done) begin
            prof_state[state[5:0]] <= prof_state[state[5:0]] + 64'd1;
            if (state == E_MEMWAIT)
                prof_wait[mem_ret[5:0]] <= prof_wait[mem_ret[5:0]] + 64'd1;
            if (state == E_IDLE && !head_valid && !pop_ready)
                prof_starved <= prof_starved + 64'd1;
            if (start_head)
                prof_heads <= prof_heads + 64'd1;
            if (start_pop)
                prof_pops <= prof_pops + 64'd1;
            if (state == E_LOAD && cur_reread)
                prof_rereads <= prof_rereads + 64'd1;
            if (state == E_WALK_START) begin
                prof_walks   <= prof_walks + 64'd1;
                prof_in_walk <= 1'b1;
            end else if (state == E_COMMIT || state == E_LOAD || state == E_IDLE) begin
                prof_in_walk <= 1'b0;
            end
            if (prof_in_walk || state == E_WALK_START)
                prof_walk_cycles <= prof_walk_cycles + 64'd1;
            if (prof_in_walk && state == E_LOAD)
                prof_walk_rereads <= prof_walk_rereads + 64'd1;
            if (state == E_WALK_PICK && root_free != 4'd0 && !dir_gate && !mu_gate && !post_gate)
                prof_wide1 <= prof_wide1 + 64'd1;
            if (state == E_WALK_PICK2 && root_free != 4'd0 && !dir_gate && !mu_gate && !post_gate)
                prof_wide2 <= prof_wide2 + 64'd1;
            if (state == E_WALK_EVAL && (empty0 || empty1) && !dir_gate && !mu_gate && !post_gate)
                prof_single <= prof_single + 64'd1;
            if (state == E_WALK_FAIL && !dir_gate && !mu_gate && !post_gate)
                prof_fails <= prof_fails + 64'd1;
            if (stash_write)
                prof_evictions <= prof_evictions + 64'd1;
        end

    final
        if ($value$plusargs("out=%s", prof_dir)) begin
            prof_file = $fopen($sformatf("%0s/engine_profile.txt", prof_dir), "a");
            if (prof_file != 0) begin
                $fdisplay(prof_file, "%m");
                $fdisplay(prof_file, "operations %0d pops %0d rereads %0d starved %0d", prof_heads, prof_pops,
                          prof_rereads, prof_starved);
                $fdisplay(prof_file, "walks %0d cycles %0d wide1 %0d wide2 %0d single %0d fails %0d evictions %0d rereads %0d moves %0d",
                          prof_walks, prof_walk_cycles, prof_wide1, prof_wide2, prof_single, prof_fails,
                          prof_evictions, prof_walk_rereads, cnt_moves);
                for (prof_index = 0; prof_index < 64; prof_index = prof_index + 1)
                    if (prof_state[prof_index] != 64'd0 || prof_wait[prof_index] != 64'd0)
                        $fdisplay(prof_file, "state %0s %0d wait %0d", state_name(prof_index[5:0]),
                                  prof_state[prof_index], prof_wait[prof_index]);
                $fclose(prof_file);
            end
        end
`endif

    // SIMULATION ONLY: SEAL CHECKS
    // The sealed values must be those of the cycle in which the seal was
    // decided, and the counts cleared in the seal's cycle must be zero in
    // the cycle after it, which fails if an operation wrote them there.
`ifndef SYNTHESIS
    reg [63:0]  sim_seal_seq, sim_seal_first, sim_seal_lost;
    reg [31:0]  sim_seal_count;
    reg [2:0]   sim_seal_flags;
    reg         sim_seal_done;

    always @(posedge clk) begin
        if (!rst && sim_reset_seen && state[5:0] == E_IDLE[5:0] && seal_now && !dir_gate && !mu_gate && !post_gate) begin
            sim_seal_seq   <= last_seq;
            sim_seal_count <= gap_count;
            sim_seal_first <= gap_first;
            sim_seal_lost  <= gap_lost;
            sim_seal_flags <= {cap_reached, deferred, pressure};
        end
        sim_seal_done <= !rst && seal;
        if (!rst && sim_reset_seen && seal &&
            {seal_last_seq, seal_gap_count, seal_gap_first, seal_gap_lost, seal_flags} !=
            {sim_seal_seq, sim_seal_count, sim_seal_first, sim_seal_lost, sim_seal_flags})
            $error("execute: sealed values differ from those of the seal decision");
        if (!rst && sim_reset_seen && sim_seal_done &&
            (gap_count != 32'd0 || gap_first != 64'd0 || gap_lost != 64'd0 || open_pending != 32'd0 || deferred))
            $error("execute: interval counts not clear after the seal");
    end
`endif

    // SIMULATION ONLY: WALK REGISTER CHECKS
    // The walk reads registered copies of values it could compute in place.
    // Each copy is compared with its source in every cycle that a walk state
    // acts on it, and a Verilator run stops at the first $error.
    // Every check starts after the first reset, because every register starts
    // from a random value.
`ifndef SYNTHESIS
    wire        walk_acts = !rst && sim_reset_seen && !dir_gate && !mu_gate && !post_gate;
    wire [1:0]  eval_way  = {1'b0, pick1};
    wire [1:0]  deep_way  = {wide_pair, deep[1]};
    wire [1:0]  kept_way  = move_step[1:0];
    wire [31:0] tip_mask  = (32'd2 << walk_len) - 32'd1;      // path[0] to path[walk_len]
    reg  [4:0]  move_step_last, move_step_before;             // move_step one and two cycles ago
    reg  [31:0] path_valid_last;                              // what in_path was built from
    reg  [3:0]  rbuf_alt_ok, rbuf_clean_ok, step_alt_ok;
    integer     check_way;

    always @(posedge clk) begin
        move_step_last   <= move_step;
        move_step_before <= move_step_last;
        path_valid_last  <= path_valid;
    end

    always @(*)
        for (check_way = 0; check_way < 4; check_way = check_way + 1) begin
            rbuf_alt_ok[check_way]   = rbuf_alt[check_way] == alt_mask(rbuf[check_way][127:113]);
            rbuf_clean_ok[check_way] = rbuf_clean[check_way] == is_clean(`SLOT_KS(rbuf[check_way]));
            step_alt_ok[check_way]   = step_alt[check_way] == alt_mask(step_data[check_way][127:113]);
        end

    // Move step settled before use
    always @(posedge clk)
        if (walk_acts && state == E_MOVE_NEXT) begin
            if (move_step != move_step_last || move_step != move_step_before)
                $error("execute: move_step set less than two cycles before E_MOVE_NEXT");
            if (move_last != (move_step == 5'd0) || move_second != (move_step == 5'd1))
                $error("execute: move_last or move_second does not follow move_step");
            if (!move_last && path_below != path[move_step - 5'd1])
                $error("execute: path_below is not path[move_step - 1] in E_MOVE_NEXT");
        end else if (walk_acts && state == E_MOVE_WR && move_at_tip != (move_step == walk_len)) begin
            $error("execute: move_at_tip does not follow move_step and walk_len in E_MOVE_WR");
        end

    // The flush's record tests, registered in E_POP_PRICE, hold in every
    // cycle of E_POP_WRITE, when post_data may load.
    always @(posedge clk)
        if (!rst && sim_reset_seen && state[5:0] == E_POP_WRITE[5:0] &&
            (pop_gone != (is_hidden(`SLOT_KS(pop_rec)) || pop_rec[131:129] == O_DELETE) ||
             pop_whole != (an_found || `SLOT_QTY24(pop_rec) == 24'hFF_FFFF)))
            $error("execute: pop_gone or pop_whole differs from the record in E_POP_WRITE");

    // The live order count follows the count taken at the retire by a cycle.
    always @(posedge clk) begin
        sim_live_d <= rst ? 32'd0 : sim_live;
        if (!rst && sim_reset_seen && cnt_live_orders != sim_live_d)
            $error("execute: cnt_live_orders differs from the count taken at the retire");
    end

    // The stash's data register loads a cycle ahead of E_EVAL, so the entry
    // read must not move or be written in the cycle before.
    reg [5:0] st_index_last;
    reg       st_written_last;

    always @(posedge clk) begin
        st_index_last   <= st_index;
        st_written_last <= stash_write && stash_write_index == st_index;
        if (!rst && sim_reset_seen && state[5:0] == E_EVAL[5:0] && (st_index != st_index_last || st_written_last))
            $error("execute: the stash entry of E_EVAL changed in the cycle before");
    end

    // A message stalls for space only when no eviction is open to it. With
    // a clean order on the path, the stash must be full, and the message's
    // own stash entry must be unable to take the evicted order.
    reg sim_evict_open;

    always @(posedge clk) begin
        sim_evict_open <= state[5:0] == E_WALK_FAIL[5:0] && !cur_drain && clean_seen &&
                          (stash_count != 7'd64 ||
                           st_hit_r && !rec_found && !st_vacated && !walk_annex && !dq_needs_annex);
        if (!rst && sim_reset_seen && sim_evict_open && state[5:0] == E_IDLE[5:0])
            $error("execute: a message stalled for space although it could evict to the stash");
    end

    // The registered eviction test where it is used
    always @(posedge clk)
        if (!rst && sim_reset_seen && (state[5:0] == E_WALK_FAIL[5:0] || state[5:0] == E_EVICT_ID1[5:0]) &&
            evict_own != (stash_full && vacate_ok))
            $error("execute: evict_own differs from the stash and message terms where it is used");

    // The local copy of the directory's ready equals the directory's flag.
    always @(posedge clk)
        if (!rst && sim_reset_seen && dir_room != dir_wr_ready)
            $error("execute: dir_room differs from the level directory's wr_ready");

    // Registered terms: the early wide batch's message terms in E_BASE, and
    // the movable flags of the first wide step in E_WALK_WIDE2.
    always @(posedge clk) begin
        if (!rst && sim_reset_seen && state == E_BASE &&
            early_cur != (!cur_drain && cur_type == `OP_ADD && !(cur_side ? ask_ladder[12] : bid_ladder[12]) &&
                          cur_qty[31:24] == 8'd0))
            $error("execute: early_cur differs from the message's terms in E_BASE");
        if (!rst && sim_reset_seen && state == E_WALK_WIDE2)
            for (kw = 0; kw < 4; kw = kw + 1)
                if (deep_movable[kw] != (ord_movable[{wide_pair, kw[1]}] &&
                                         (is_order(first_tag[{wide_pair, kw[1:0]}][21:16]) ||
                                          is_hidden(first_tag[{wide_pair, kw[1:0]}][21:16]) ||
                                          is_annex(first_tag[{wide_pair, kw[1:0]}][21:16]))))
                    $error("execute: first_movable differs from the first step's tags in E_WALK_WIDE2");
    end

    // The kept copies load outside the gated case in the walk states, which
    // must therefore never wait on a gate.
    always @(posedge clk)
        if (!rst && sim_reset_seen && (dir_gate || mu_gate || post_gate) &&
            (state[5:0] == E_WALK_PICK[5:0] || state[5:0] == E_WALK_PICK2[5:0] || state[5:0] == E_WALK_EVAL[5:0]))
            $error("execute: a walk state that loads the kept copies waits on a gate");

    // Masks and clean flags beside their entries
    always @(posedge clk)
        if (walk_acts)
            case (state)
            E_WALK_PICK:
                if (!rbuf_alt_ok[root])
                    $error("execute: rbuf_alt of the root entry is stale in E_WALK_PICK");
            E_WALK_PICK2:
                if (!rbuf_alt_ok[deep_way])
                    $error("execute: rbuf_alt of the deep entry is stale in E_WALK_PICK2");
            E_WALK_EVAL:
                if (!rbuf_alt_ok[eval_way] || !rbuf_clean_ok[eval_way] || walk_len == 5'd0 && !rbuf_alt_ok[2])
                    $error("execute: rbuf_alt or rbuf_clean is stale in E_WALK_EVAL");
            E_EVICT_ID1:
                if (!rbuf_alt_ok[0])
                    $error("execute: rbuf_alt of the evicted entry is stale in E_EVICT_ID1");
            E_MOVE_CHECK:
                if (move_stored ? !step_alt_ok[kept_way] : !rbuf_alt_ok[0])
                    $error("execute: the mask of the moved entry is stale in E_MOVE_CHECK");
            E_POP_EVAL:
                if (pop_again && !rbuf_alt_ok[0])
                    $error("execute: rbuf_alt of a popped record read again is stale in E_POP_EVAL");
            default: ;
            endcase

    // Wide step entries and the corrected write-back
    always @(posedge clk)
        if (walk_acts && sim_reset_seen && (state == E_WALK_PICK && wide_way != root ||
                                            state == E_WALK_PICK2 && wide_way != deep_way))
            $error("execute: wide_way is not the entry of the wide step");

    reg         fix_posted;                                   // E_FIXCOMP posted a write-back
    reg [134:0] fix_expected;                                 // what rbuf held for it

    always @(posedge clk) begin
        fix_posted   <= walk_acts && sim_reset_seen && state[5:0] == E_FIXCOMP[5:0] && (wb_todo[0] || wb_todo[1]);
        fix_expected <= rbuf[wb_todo[0] ? comp_way0 : comp_way1];
        if (!rst && sim_reset_seen && fix_posted && post_data != fix_expected)
            $error("execute: the corrected write-back differs from rbuf");
    end

    // Batch requests. A write-back waits at most one cycle for mu_fixes.
    reg fix_wait;

    always @(posedge clk)
        fix_wait <= mu_busy && mu_all_got && mu_fix != 4'd0 && !mu_fixes;

    always @(posedge clk)
        if (!rst && sim_reset_seen) begin
            if (mu_asks != (mu_busy && (mu_left != 8'd0 || mu_comp_left != 4'd0) || mu_fixes) ||
                mu_fixes && !(mu_busy && mu_all_got && mu_fix != 4'd0) ||
                fix_wait && !mu_fixes && mu_busy && mu_all_got && mu_fix != 4'd0)
                $error("execute: mu_asks or mu_fixes does not follow the batch counters");
            if (mu_fixes && (fix_way != lowest_way(mu_fix) || fix_bucket != mu_slot[fix_way][17:1]))
                $error("execute: fix_way or fix_bucket does not follow mu_fix and mu_slot");
        end

    // Response decodes from the engine
    always @(posedge clk)
        if (!rst && sim_reset_seen &&
            (rsp_own != (rsp_valid && rsp_tag[2:0] == 3'd7 ? 8'd1 << rsp_tag[5:3] : 8'd0) ||
             rsp_comp != (rsp_valid && rsp_tag[2:0] == 3'd6 && rsp_tag[5] ? 4'd1 << rsp_tag[4:3] : 4'd0)))
            $error("execute: rsp_own or rsp_comp does not follow the response tag");

    // Head ready flag from the window
    always @(posedge clk)
        if (!rst && sim_reset_seen &&
            (head_go && !head_retire) != (head_valid && (head_kind == OPK_NONE || head_fresh || head_redo)))
            $error("execute: head_go does not follow the head of the window");

    // Lookup tests in E_EVAL
    wire [3:0] check_found = lk_full & order_hit;

    always @(posedge clk)
        if (!rst && sim_reset_seen && state == E_EVAL) begin
            if (look_slow != (!slow_done && (cur_reread || cur_many || !alt_read &&
                              (check_found == 4'd0 || (check_found & order_pending) != 4'd0 && empty == 4'd0))))
                $error("execute: look_slow does not follow the slot flags in E_EVAL");
            if (look_found != (check_found != 4'd0) || look_found && look_way != lowest_way(check_found))
                $error("execute: look_found or look_way does not follow the slot flags in E_EVAL");
        end

    // Gate bits of the state
    function [3:0] sim_gate_bits;
        input [5:0] index;
        case (index)
        E_INIT[5:0]:       sim_gate_bits = E_INIT[9:6];
        E_IDLE[5:0]:       sim_gate_bits = E_IDLE[9:6];
        E_POP_DROP[5:0]:   sim_gate_bits = E_POP_DROP[9:6];
        E_LOAD[5:0]:       sim_gate_bits = E_LOAD[9:6];
        E_FIXCOMP[5:0]:    sim_gate_bits = E_FIXCOMP[9:6];
        E_STASH[5:0]:      sim_gate_bits = E_STASH[9:6];
        E_APRE[5:0]:       sim_gate_bits = E_APRE[9:6];
        E_EVAL[5:0]:       sim_gate_bits = E_EVAL[9:6];
        E_SLOW[5:0]:       sim_gate_bits = E_SLOW[9:6];
        E_BASE[5:0]:       sim_gate_bits = E_BASE[9:6];
        E_PREP[5:0]:       sim_gate_bits = E_PREP[9:6];
        E_ALOOK[5:0]:      sim_gate_bits = E_ALOOK[9:6];
        E_AEVAL[5:0]:      sim_gate_bits = E_AEVAL[9:6];
        E_DECIDE[5:0]:     sim_gate_bits = E_DECIDE[9:6];
        E_COMMIT[5:0]:     sim_gate_bits = E_COMMIT[9:6];
        E_HIDE[5:0]:       sim_gate_bits = E_HIDE[9:6];
        E_UNLINK[5:0]:     sim_gate_bits = E_UNLINK[9:6];
        E_UNLINK_FIX[5:0]: sim_gate_bits = E_UNLINK_FIX[9:6];
        E_LINK[5:0]:       sim_gate_bits = E_LINK[9:6];
        E_LINK_FIX[5:0]:   sim_gate_bits = E_LINK_FIX[9:6];
        E_WRITE[5:0]:      sim_gate_bits = E_WRITE[9:6];
        E_AHIDE[5:0]:      sim_gate_bits = E_AHIDE[9:6];
        E_AWRITE[5:0]:     sim_gate_bits = E_AWRITE[9:6];
        E_FINISH[5:0]:     sim_gate_bits = E_FINISH[9:6];
        E_PATCH[5:0]:      sim_gate_bits = E_PATCH[9:6];
        E_MEMWAIT[5:0]:    sim_gate_bits = E_MEMWAIT[9:6];
        E_DIRWAIT[5:0]:    sim_gate_bits = E_DIRWAIT[9:6];
        E_WALK_START[5:0]: sim_gate_bits = E_WALK_START[9:6];
        E_WALK_WIDE[5:0]:  sim_gate_bits = E_WALK_WIDE[9:6];
        E_WALK_PICK[5:0]:  sim_gate_bits = E_WALK_PICK[9:6];
        E_WALK_READ[5:0]:  sim_gate_bits = E_WALK_READ[9:6];
        E_WALK_EVAL[5:0]:  sim_gate_bits = E_WALK_EVAL[9:6];
        E_WALK_FAIL[5:0]:  sim_gate_bits = E_WALK_FAIL[9:6];
        E_EVICT_RD[5:0]:   sim_gate_bits = E_EVICT_RD[9:6];
        E_EVICT_ID1[5:0]:  sim_gate_bits = E_EVICT_ID1[9:6];
        E_EVICT_ID2[5:0]:  sim_gate_bits = E_EVICT_ID2[9:6];
        E_EVICT_ID3[5:0]:  sim_gate_bits = E_EVICT_ID3[9:6];
        E_EVICT_PUT[5:0]:  sim_gate_bits = E_EVICT_PUT[9:6];
        E_MOVE_RD[5:0]:    sim_gate_bits = E_MOVE_RD[9:6];
        E_MOVE_CHECK[5:0]: sim_gate_bits = E_MOVE_CHECK[9:6];
        E_MOVE_WR[5:0]:    sim_gate_bits = E_MOVE_WR[9:6];
        E_ASIDE[5:0]:      sim_gate_bits = E_ASIDE[9:6];
        E_MOVE_ID2[5:0]:   sim_gate_bits = E_MOVE_ID2[9:6];
        E_MOVE_MV[5:0]:    sim_gate_bits = E_MOVE_MV[9:6];
        E_MOVE_DIR[5:0]:   sim_gate_bits = E_MOVE_DIR[9:6];
        E_MOVE_FIX[5:0]:   sim_gate_bits = E_MOVE_FIX[9:6];
        E_MOVE_NEXT[5:0]:  sim_gate_bits = E_MOVE_NEXT[9:6];
        E_WALK_CLEAR[5:0]: sim_gate_bits = E_WALK_CLEAR[9:6];
        E_WALK_WIDE2[5:0]: sim_gate_bits = E_WALK_WIDE2[9:6];
        E_WALK_PICK2[5:0]: sim_gate_bits = E_WALK_PICK2[9:6];
        E_POP_CHECK[5:0]:  sim_gate_bits = E_POP_CHECK[9:6];
        E_POP_EVAL[5:0]:   sim_gate_bits = E_POP_EVAL[9:6];
        E_POP_ID1[5:0]:    sim_gate_bits = E_POP_ID1[9:6];
        E_POP_ID2[5:0]:    sim_gate_bits = E_POP_ID2[9:6];
        E_POP_ALOOK[5:0]:  sim_gate_bits = E_POP_ALOOK[9:6];
        E_POP_AEVAL[5:0]:  sim_gate_bits = E_POP_AEVAL[9:6];
        E_POP_PRICE[5:0]:  sim_gate_bits = E_POP_PRICE[9:6];
        E_POP_WRITE[5:0]:  sim_gate_bits = E_POP_WRITE[9:6];
        E_POP_AFREE[5:0]:  sim_gate_bits = E_POP_AFREE[9:6];
        E_POP_DIRW[5:0]:   sim_gate_bits = E_POP_DIRW[9:6];
        E_POP_OUT[5:0]:    sim_gate_bits = E_POP_OUT[9:6];
        E_DRAIN_WRITE[5:0]: sim_gate_bits = E_DRAIN_WRITE[9:6];
        E_DRAIN_DONE[5:0]: sim_gate_bits = E_DRAIN_DONE[9:6];
        E_GAP[5:0]:        sim_gate_bits = E_GAP[9:6];
        default:           sim_gate_bits = 4'bxxxx;
        endcase
    endfunction

    always @(posedge clk)
        if (!rst && sim_reset_seen && state[9:6] !== sim_gate_bits(state[5:0]))
            $error("execute: the gate bits of state %0d do not match its index", state[5:0]);

    // Annex test in E_DECIDE
    always @(posedge clk)
        if (!rst && sim_reset_seen && state == E_DECIDE &&
            alook_now != (!cur_drain && !an_done && (rec_pending && `SLOT_QTY24(rec_data) == 24'hFF_FFFF ||
                                                     (cur_type == `OP_ADD || cur_type == `OP_AMEND) &&
                                                         (op_ladder[12] || cur_qty[31:24] != 8'd0) ||
                                                     (rec_clean || !rec_found && st_hit_r) &&
                                                         (base_outside || base_qty[31:24] != 8'd0))))
            $error("execute: alook_due or alook_base does not follow the decision inputs in E_DECIDE");

    // Backward walk's level match in E_POP_CHECK
    always @(posedge clk)
        if (!rst && sim_reset_seen && state == E_POP_CHECK && !dir_gate && !mu_gate && !post_gate &&
            back_here != (back_on && pop_level == back_level))
            $error("execute: back_here does not follow back_on and the pop's level in E_POP_CHECK");

    // The walk's one-hot tip, decoded a cycle late
    always @(posedge clk)
        if (!rst && sim_reset_seen && state[5:0] == E_WALK_EVAL[5:0] && above_tip != 32'd2 << walk_len)
            $error("execute: the walk's above_tip does not follow walk_len in E_WALK_EVAL");

    // Saturated quantity of a record with an annex
    // A record that has an annex stores the quantity 0xFFFFFF, or a skipped
    // lookup could have missed the annex. Every annex found for a pending
    // record, by a message or by the flush, is checked against it.
    always @(posedge clk)
        if (!rst && sim_reset_seen && !dir_gate && !mu_gate && !post_gate) begin
            if (state == E_AEVAL && !an_prefetch && an_match != 4'd0 && rec_pending &&
                    `SLOT_QTY24(rec_data) != 24'hFF_FFFF)
                $error("execute: a lookup found an annex of a record whose quantity is not saturated");
            if (state == E_DECIDE && an_done && an_found && rec_pending && `SLOT_QTY24(rec_data) != 24'hFF_FFFF)
                $error("execute: an annex read ahead belongs to a record whose quantity is not saturated");
            if (state == E_LOAD && an_ready && (head_kind != OPK_STORE || head_id != cur_id))
                $error("execute: an annex read ahead is not followed by its own message");
            if (state == E_POP_AEVAL && an_match != 4'd0 && `SLOT_QTY24(pop_rec) != 24'hFF_FFFF)
                $error("execute: the flush found an annex of a record whose quantity is not saturated");
            if (state == E_AWRITE && !act_an_free && act_qty != 24'hFF_FFFF)
                $error("execute: an annex is written for a record whose quantity is not saturated");
        end

    // E_BASE's early batch test, registered in E_EVAL
    always @(posedge clk)
        if (!rst && sim_reset_seen && state[5:0] == E_BASE[5:0] &&
            (early_go && !st_hit_r) != (early_cur && !have_free && !rec_found && !st_hit_r && !an_done &&
                                        !walk_narrow && ord_vany))
            $error("execute: early_go differs from the early batch test in E_BASE");

    // The annex need is written from the decision's inputs; it must equal
    // the test of the decision's outputs.
    always @(posedge clk)
        if (!rst && sim_reset_seen && state[5:0] == E_DECIDE[5:0] &&
            dec_needs_annex != (!dec_error && !dec_free && dec_op != O_DELETE &&
                                (dec_new_outside || dec_qty[31:24] != 8'd0)))
            $error("execute: dec_needs_annex differs from the test of the decision's outputs");

    // Lane record in E_POP_CHECK
    always @(posedge clk)
        if (!rst && sim_reset_seen && state == E_POP_CHECK && pop_fresh != (!pop_stale && pop_slot == pop_head))
            $error("execute: pop_fresh does not follow the pop lane in E_POP_CHECK");

    // Popped record tests in E_POP_EVAL
    always @(posedge clk)
        if (!rst && sim_reset_seen && state == E_POP_EVAL &&
            (pop_keep != (!rbad[0] && (is_hidden(`SLOT_KS(rbuf[0])) ||
                                       is_order(`SLOT_KS(rbuf[0])) && rbuf[0][131:129] != O_CLEAN &&
                                       rbuf[0][132] != open_iv)) ||
             pop_edge != (rbuf[0][131:129] != O_DELETE && `SLOT_QTY24(rbuf[0]) == 24'hFF_FFFF)))
            $error("execute: pop_keep or pop_edge does not follow rbuf[0] in E_POP_EVAL");

    // Nothing above the tip is read
    always @(posedge clk)
        if (walk_acts)
            case (state)
            E_WALK_EVAL:
                if ((path_valid_last & ~tip_mask) != 32'd0)
                    $error("execute: in_path compared a path entry above the tip");
            E_MOVE_CHECK, E_MOVE_DIR, E_MOVE_NEXT:
                if (move_step > walk_len)
                    $error("execute: a move reads a path entry above the tip");
            E_EVICT_RD, E_EVICT_PUT:
                if (clean_step > walk_len)
                    $error("execute: the eviction reads a path entry above the tip");
            default: ;
            endcase
`endif

endmodule

`undef SLOT_KS
`undef SLOT_KEY
`undef SLOT_SIDE
`undef SLOT_STAMP
`undef SLOT_NEXT
`undef SLOT_PREV
`undef SLOT_INDEX
`undef SLOT_QTY24
`undef SLOT_PRICE
`undef SLOT_QTY32
