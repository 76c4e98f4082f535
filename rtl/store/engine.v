// Coalescing engine and hashed order store of one partition.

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

module engine #(
    parameter WALK_DEPTH   = 31,            // buckets a displacement walk may visit, at most 31
    parameter RETRY_CYCLES = 1024           // retry period of a stalled insert
) (
    input  wire         clk,
    input  wire         rst,

    // OPERATIONS
    input  wire         op_valid,
    output wire         op_ready,
    input  wire [2:0]   op_type,
    input  wire         op_side,
    input  wire [31:0]  op_id,
    input  wire [31:0]  op_price,
    input  wire [31:0]  op_qty,
    input  wire [63:0]  op_seq,

    // BOUNDARY
    input  wire         bnd_timer,
    output reg          seal,
    output reg  [63:0]  seal_last_seq,
    output reg  [2:0]   seal_flags,
    output reg  [31:0]  seal_gap_count,
    output reg  [63:0]  seal_gap_first,
    output reg  [63:0]  seal_gap_lost,
    input  wire         flush_busy,

    // FIND FIRST SET
    input  wire         ffs_req,
    input  wire         ffs_side,
    output wire         ffs_valid,
    output wire         ffs_found,
    output wire [11:0]  ffs_index,

    // FLUSH RECORDS
    input  wire         frec_req_valid,
    output wire         frec_req_ready,
    input  wire [12:0]  frec_req_level,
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

    // SRAM CONTROLLER
    output reg          mem_req_valid,
    input  wire         mem_req_ready,
    output reg          mem_req_write,
    output reg  [17:0]  mem_req_slot,
    output reg  [3:0]   mem_req_mask,
    output reg  [134:0] mem_req_data,
    output reg  [3:0]   mem_req_tag,
    input  wire         mem_rsp_valid,
    input  wire [134:0] mem_rsp_data,
    input  wire [3:0]   mem_rsp_tag,
    input  wire         mem_rsp_corrected,
    input  wire         mem_rsp_uncorrectable,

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
    output wire [31:0]  cnt_stash_count,
    output reg  [31:0]  cnt_stash_peak,
    output reg  [31:0]  cnt_moves,
    output reg  [31:0]  cnt_stall_cycles,
    output reg  [31:0]  cnt_outside_ladder,
    output reg  [31:0]  cnt_pressure,
    output reg  [31:0]  cnt_engine_busy,
    output reg  [31:0]  cnt_insert_stalls,
    output reg  [31:0]  cnt_mem_ops,
    output reg  [31:0]  cnt_uncorrectable
);

    // SLOT FORMAT
    // ks = {kind, iv, op}. Pending and hidden entries hold links, ladder
    // index and a 24-bit quantity, clean orders the full price and quantity.
    localparam [1:0] K_ORDER  = `KIND_ORDER;
    localparam [1:0] K_HIDDEN = `KIND_HIDDEN;
    localparam [1:0] K_ANNEX  = `KIND_ANNEX;

    localparam [16:0] ANNEX_SALT = 17'h1A5A5;  // primary bucket of an annex is b1 ^ ANNEX_SALT

    localparam [2:0] O_ABSENT  = 3'b000;   // base state only
    localparam [2:0] O_CLEAN   = `SOP_CLEAN;
    localparam [2:0] O_ADD     = `SOP_ADD;
    localparam [2:0] O_REPLACE = `SOP_REPLACE;
    localparam [2:0] O_REDUCE  = `SOP_REDUCE;
    localparam [2:0] O_DELETE  = `SOP_DELETE;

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

    // HASHING
    function [16:0] alt_mask;
        input [14:0] r;
        reg   [16:0] t;
        begin
            t = {r[1:0], r[14:0]} ^ {r[9:0], r[14:8]};
            alt_mask = (t == 17'd0) ? 17'd1 : t;
        end
    endfunction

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

    function [31:0] level_price;
        input        side;
        input [11:0] index;
        input [31:0] bid_base;
        input [31:0] ask_base;
        level_price = side ? ask_base + {20'd0, index} : bid_base - {20'd0, index};
    endfunction

    // STATES
    localparam [5:0]
        S_INIT        = 6'd0,
        S_IDLE        = 6'd1,
        S_HASH1       = 6'd2,
        S_HASH2       = 6'd3,
        S_LOOKUP      = 6'd4,
        S_EVAL        = 6'd5,
        S_DECIDE      = 6'd6,
        S_HIDE        = 6'd7,
        S_UNLINK      = 6'd8,
        S_UNLINK_FIX  = 6'd9,
        S_LINK        = 6'd10,
        S_LINK_FIX    = 6'd11,
        S_WRITE       = 6'd12,
        S_FINISH      = 6'd13,
        S_FIX         = 6'd14,
        S_FIX_NB      = 6'd15,
        S_NB_RD       = 6'd16,
        S_NB_WR       = 6'd17,
        S_MEMWAIT     = 6'd18,
        S_DIRWAIT     = 6'd19,
        S_WALK_START  = 6'd20,
        S_WALK_READ   = 6'd21,
        S_WALK_EVAL   = 6'd22,
        S_WALK_FAIL   = 6'd23,
        S_EVICT_RD    = 6'd24,
        S_EVICT_ID1   = 6'd25,
        S_EVICT_ID2   = 6'd26,
        S_EVICT_PUT   = 6'd27,
        S_MOVE_RD     = 6'd28,
        S_MOVE_WR     = 6'd29,
        S_MOVE_DIR    = 6'd30,
        S_MOVE_FIX    = 6'd31,
        S_MOVE_NEXT   = 6'd32,
        S_WALK_CLEAR  = 6'd33,
        S_POP_DIR     = 6'd34,
        S_POP_CHECK   = 6'd35,
        S_POP_EVAL    = 6'd36,
        S_POP_ID1     = 6'd37,
        S_POP_ID2     = 6'd38,
        S_POP_WRITE   = 6'd39,
        S_POP_DIRW    = 6'd40,
        S_POP_OUT     = 6'd41,
        S_DRAIN_ID    = 6'd42,
        S_DRAIN_WRITE = 6'd43,
        S_DRAIN_DONE  = 6'd44,
        S_EVICT_ID3   = 6'd45,
        S_BASE        = 6'd46,
        S_PREP        = 6'd47,
        S_ACHECK      = 6'd48,
        S_ALOOK       = 6'd49,
        S_AEVAL       = 6'd50,
        S_AHIDE       = 6'd51,
        S_AWRITE      = 6'd52,
        S_POP_ALOOK   = 6'd53,
        S_POP_AEVAL   = 6'd54,
        S_POP_PRICE   = 6'd55,
        S_POP_AFREE   = 6'd56,
        S_MOVE_CHECK  = 6'd58,
        S_COMMIT      = 6'd59;

    localparam [1:0] LINK_NONE = 2'd0, LINK_HEAD = 2'd1, LINK_TAIL = 2'd2;

    reg [5:0] state;
    reg [5:0] mem_ret, dir_ret, fx_ret;

    reg [15:0] lfsr;

    always @(posedge clk)
        if (rst)
            lfsr <= 16'hACE1;
        else
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // INTERVAL STATE
    reg        open_iv;
    reg [31:0] open_pending;
    reg [63:0] last_seq;
    reg [31:0] gap_count;
    reg [63:0] gap_first, gap_lost;
    reg        deferred;

    // CURRENT OPERATION
    reg        cur_drain;                   // stash drain rather than a message
    reg [2:0]  cur_type;
    reg        cur_side;
    reg [31:0] cur_id;
    reg [31:0] cur_price;
    reg [31:0] cur_qty;
    reg [63:0] cur_seq;
    reg        held;                        // message accepted, not yet applied
    reg        stalled;
    reg        retry_ok;
    reg [10:0] retry_timer;
    reg        drain_blocked;
    reg        turn_pop;

    // HASH PIPELINES
    wire [31:0] permuted;
    reg  [31:0] inverse_in;
    wire [31:0] inverse_out;

    feistel #(.INVERSE(0)) u_hash (
        .clk      (clk),
        .in_word  (cur_id),
        .out_word (permuted)
    );

    feistel #(.INVERSE(1)) u_unhash (
        .clk      (clk),
        .in_word  (inverse_in),
        .out_word (inverse_out)
    );


    // STASH
    reg          stash_search;
    wire         stash_busy;
    wire         stash_hit;
    wire [5:0]   stash_hit_index;
    wire [31:0]  stash_read_id;
    wire [104:0] stash_read_data;
    reg          stash_write;
    reg  [31:0]  stash_write_id;
    reg  [104:0] stash_write_data;
    reg          stash_remove;
    reg  [5:0]   stash_remove_index;
    wire [5:0]   stash_first_index;
    wire         stash_full, stash_empty;
    wire [6:0]   stash_count;
    reg  [5:0]   drain_index;

    stash u_stash (
        .clk          (clk),
        .rst          (rst),
        .search_start (stash_search),
        .search_id    (cur_id),
        .search_busy  (stash_busy),
        .search_hit   (stash_hit),
        .search_index (stash_hit_index),
        .read_index   (cur_drain ? drain_index : stash_hit_index),
        .read_id      (stash_read_id),
        .read_data    (stash_read_data),
        .write_en     (stash_write),
        .write_id     (stash_write_id),
        .write_data   (stash_write_data),
        .remove_en    (stash_remove),
        .remove_index (stash_remove_index),
        .first_index  (stash_first_index),
        .full         (stash_full),
        .empty        (stash_empty),
        .count        (stash_count)
    );

    assign cnt_stash_count = {25'd0, stash_count};

    // LEVEL DIRECTORY
    // Writes are posted, so a state that sends a command first waits for
    // the last one to finish. An add reads its level while its tags are
    // read, and a delete or amend once its record is known (pf_*). The list
    // end it will be linked next to is then read ahead.
    reg         dir_busy;
    reg         pf_dir, pf_have, pf_nb;
    reg         pf_unlink;                  // prefetch of the level an open record leaves
    reg  [12:0] pf_level;
    reg         nb_pref;
    reg         dir_valid;
    reg         dir_write_head, dir_write_tail, dir_set_bit, dir_clear_bit;
    reg  [12:0] dir_level;
    reg         dir_parity;
    reg  [17:0] dir_head_value, dir_tail_value;
    wire        dir_done;
    wire [17:0] dir_head, dir_tail;
    wire        dir_listed;
    wire        dir_ready;

    level_dir u_dir (
        .clk            (clk),
        .rst            (rst),
        .ready          (dir_ready),
        .cmd_valid      (dir_valid),
        .cmd_write_head (dir_write_head),
        .cmd_write_tail (dir_write_tail),
        .cmd_set_bit    (dir_set_bit),
        .cmd_clear_bit  (dir_clear_bit),
        .cmd_level      (dir_level),
        .cmd_parity     (dir_parity),
        .cmd_head       (dir_head_value),
        .cmd_tail       (dir_tail_value),
        .cmd_done       (dir_done),
        .rd_head        (dir_head),
        .rd_tail        (dir_tail),
        .rd_listed      (dir_listed),
        .sealed_parity  (~open_iv),
        .ffs_req        (ffs_req),
        .ffs_side       (ffs_side),
        .ffs_valid      (ffs_valid),
        .ffs_found      (ffs_found),
        .ffs_index      (ffs_index)
    );

    integer way, w;                         // loop indices, one set per always block

    // MEMORY PORT
    // The sequencer loads a batch of up to four reads or one write. A read
    // is a tag read of word 0 or a full-slot read, and full reads that came
    // back corrected are written back in full before the batch ends
    // (mu_read_done). A write ends when it is issued (mu_done), and the
    // sequencer often moves on without waiting for it.
    reg          mu_start;
    reg          mu_write;
    reg  [3:0]   mu_need;                   // entries to read
    reg  [3:0]   mu_full;                   // entries read in full, the others are tag reads
    reg  [17:0]  mu_slot [0:3];
    reg  [134:0] mu_wdata;
    reg  [3:0]   mu_wmask;

    reg          mu_screen;                 // batch is a lookup, tags screened as they return
    reg          lk_screen;

    reg          mu_busy;
    reg          mu_done;
    reg  [3:0]   mu_left, mu_got;
    reg  [3:0]   mu_upgrade;                // tags found near, read again in full
    reg  [3:0]   mu_check;                  // tags back, screen result in check_near
    reg          check_near;
    reg  [3:0]   mu_fix;
    reg  [134:0] rbuf [0:3];
    reg  [3:0]   rbad;

    // TAG SCREEN STATE
    reg          near_annex;
    reg  [3:0]   lk_full;                   // entries of the last lookup read in full
    reg  [14:0]  lk_rem;
    reg  [17:0]  near_diff;
    reg          rsp_near;

    // NEIGHBOUR PREFETCH
    // A list end found by a directory prefetch is read in full beside the
    // sequencer's own batches (tag 0100). A write already waiting goes
    // first. Later writes wait until the read and its corrected write-back
    // have been issued, because the write-back would otherwise put back data
    // older than the write.
    reg  [17:0]  pf_slot;
    reg          x_start;
    reg          x_left, x_wait, x_got, x_fix;
    reg  [134:0] pf_buf;
    reg          pf_bad;
    wire         x_busy = x_left || x_wait || x_fix;

    reg  [18:0]  init_slot;
    wire         init_active = state == S_INIT && !init_slot[18];

    wire         mu_reading = mu_busy && !mu_write;
    wire         mu_all_got = mu_got == mu_need;
    wire         mu_fixing  = mu_reading && mu_all_got && mu_fix != 4'd0;
    wire         mu_read_done = mu_reading && mu_all_got && mu_fix == 4'd0;
    wire [1:0]   fix_index  = mu_fix[0] ? 2'd0 : mu_fix[1] ? 2'd1 : mu_fix[2] ? 2'd2 : 2'd3;
    wire [1:0]   next_index = mu_left[0] ? 2'd0 : mu_left[1] ? 2'd1 : mu_left[2] ? 2'd2 : 2'd3;
    wire         req_fire   = mem_req_valid && mem_req_ready;
    wire         rsp_take   = mem_rsp_valid && mu_reading && mem_rsp_tag[3:2] == 2'b00;
    wire         rsp_extra  = mem_rsp_valid && mem_rsp_tag == 4'b0100;

    // Request sources, highest priority first
    wire         sel_init  = init_active;
    wire         sel_xfix  = !sel_init && x_fix;
    wire         sel_write = !sel_init && !x_wait && !x_fix && mu_busy && mu_write;
    wire         sel_fix   = !sel_init && !x_fix && mu_fixing;
    wire         sel_read  = !sel_init && !x_fix && mu_reading && !mu_all_got && mu_left != 4'd0;
    wire         sel_xread = !sel_init && !x_fix && !sel_write && !sel_fix && !sel_read && x_left;
    wire [3:0]   read_issued = sel_read && req_fire ? 4'b0001 << next_index : 4'b0000;

    always @(*) begin
        mem_req_valid = 1'b0;
        mem_req_write = 1'b1;
        mem_req_slot  = mu_slot[0];
        mem_req_mask  = 4'b1111;
        mem_req_data  = mu_wdata;
        mem_req_tag   = 4'hF;
        if (sel_init) begin
            mem_req_valid = 1'b1;
            mem_req_slot  = init_slot[17:0];
            mem_req_data  = 135'd0;
        end else if (sel_xfix) begin
            mem_req_valid = 1'b1;
            mem_req_slot  = pf_slot;
            mem_req_data  = pf_buf;
        end else if (sel_write) begin
            mem_req_valid = 1'b1;
            mem_req_mask  = mu_wmask | 4'b0001;
        end else if (sel_fix) begin
            mem_req_valid = 1'b1;
            mem_req_slot  = mu_slot[fix_index];
            mem_req_data  = rbuf[fix_index];
        end else if (sel_read) begin
            mem_req_valid = 1'b1;
            mem_req_write = 1'b0;
            mem_req_slot  = mu_slot[next_index];
            mem_req_mask  = mu_full[next_index] || mu_upgrade[next_index] ? 4'b1111 : 4'b0001;
            mem_req_tag   = {2'b00, next_index};
        end else if (sel_xread) begin
            mem_req_valid = 1'b1;
            mem_req_write = 1'b0;
            mem_req_slot  = pf_slot;
            mem_req_tag   = 4'b0100;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            x_left <= 1'b0;
            x_wait <= 1'b0;
            x_got  <= 1'b0;
            x_fix  <= 1'b0;
        end else begin
            if (x_start) begin
                x_left <= 1'b1;
                x_got  <= 1'b0;
            end
            if (sel_xread && req_fire) begin
                x_left <= 1'b0;
                x_wait <= 1'b1;
            end
            if (rsp_extra) begin
                pf_buf <= mem_rsp_data;
                pf_bad <= mem_rsp_uncorrectable;
                x_fix  <= mem_rsp_corrected && !mem_rsp_uncorrectable;
                x_wait <= 1'b0;
                x_got  <= 1'b1;
            end
            if (sel_xfix && req_fire)
                x_fix <= 1'b0;
        end
    end

    always @(posedge clk) begin
        mu_done <= 1'b0;
        if (rst) begin
            mu_busy <= 1'b0;
        end else if (mu_start) begin
            mu_busy <= 1'b1;
            mu_left <= mu_write ? 4'd0 : mu_need;
            mu_got  <= 4'd0;
            mu_fix  <= 4'd0;
            mu_upgrade <= 4'd0;
            mu_check   <= 4'd0;
            mu_screen  <= lk_screen;
        end else if (mu_busy) begin
            if (mu_write) begin
                if (sel_write && req_fire) begin
                    mu_busy <= 1'b0;
                    mu_done <= 1'b1;
                end
            end else if (mu_fixing) begin
                if (sel_fix && req_fire)
                    mu_fix[fix_index] <= 1'b0;
            end else begin
                mu_left  <= mu_left & ~read_issued | (check_near ? mu_check : 4'd0);
                mu_check <= 4'd0;
                if (check_near)
                    mu_upgrade <= mu_upgrade | mu_check;
                else
                    mu_got <= mu_got | mu_check;
                if (rsp_take) begin
                    rbuf[mem_rsp_tag[1:0]] <= mem_rsp_data;
                    rbad[mem_rsp_tag[1:0]] <= mem_rsp_uncorrectable;
                    if (mem_rsp_corrected && !mem_rsp_uncorrectable)
                        mu_fix[mem_rsp_tag[1:0]] <= 1'b1;
                    check_near <= rsp_near;
                    if (mu_screen && !mu_full[mem_rsp_tag[1:0]] && !mu_upgrade[mem_rsp_tag[1:0]])
                        mu_check[mem_rsp_tag[1:0]] <= 1'b1;
                    else
                        mu_got[mem_rsp_tag[1:0]] <= 1'b1;
                end
                if (mu_all_got && mu_fix == 4'd0)
                    mu_busy <= 1'b0;
            end
        end
    end

    // TAG SCREEN
    // A tag read is not corrected. A slot whose tag is within one bit of the
    // wanted kind and key, or holds an invalid code, is read in full before
    // anything is decided on it. An empty tag is trusted, because every
    // occupied code has at least two bits set. The response is screened as
    // it arrives and the result registered (mu_check), so a near slot is
    // read again two cycles after its tag.
    always @(*) begin
        near_diff = {mem_rsp_data[134:133], `SLOT_KEY(mem_rsp_data)} ^
                    {near_annex ? K_ANNEX : K_ORDER, mem_rsp_tag[1], lk_rem};
        rsp_near  = !is_empty(`SLOT_KS(mem_rsp_data)) &&
                    ((near_diff & (near_diff - 18'd1)) == 18'd0 || !is_valid_code(`SLOT_KS(mem_rsp_data)));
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
    reg          st_hit;
    reg  [5:0]   st_index;
    reg  [104:0] st_data;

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
    reg  [17:0]  an_free_first, an_free_last;
    reg          an_first_alternate, an_last_alternate;

    // WALK START
    reg  [17:0]  ord_vslot, anx_vslot;
    reg  [14:0]  ord_vrem, anx_vrem;
    reg          ord_vclean, anx_vclean;
    reg          ord_vany, anx_vany;
    reg          walk_annex;

    wire [2:0]  rec_op      = rec_data[131:129];
    wire        rec_iv      = rec_data[132];
    wire        rec_clean   = rec_found && rec_op == O_CLEAN;
    wire        rec_pending = rec_found && rec_op != O_CLEAN;
    wire        rec_open    = rec_pending && rec_iv == open_iv;
    wire        rec_sealed  = rec_pending && rec_iv != open_iv;

    // BASE STATE
    // The state against which the message is applied. A record still
    // waiting in the sealed interval counts as the order it will leave.
    // The base state is registered in S_BASE and the values derived from
    // it in S_PREP, so that S_DECIDE starts from flops.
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
    reg  [12:0] bid_ladder, ask_ladder;     // of cur_price, from the hash states

    wire [12:0] base_ladder = ladder(base_side, base_price, cfg_bid_base, cfg_ask_base);
    wire        op_side_new = cur_type == `OP_ADD ? cur_side : base_side;
    wire        move_level  = cur_type == `OP_AMEND && !keeps_place;

    wire        pf_start = !pf_dir && !pf_have && !dir_busy && !dir_valid && !x_busy &&
                           (cur_type == `OP_DELETE && (rec_clean && rec_iv || rec_sealed || rec_open) ||
                            cur_type == `OP_AMEND && (rec_clean || rec_sealed || rec_open));
    wire [12:0] pf_start_level = {`SLOT_SIDE(rec_data),
                                  cur_type != `OP_AMEND || rec_open ? `SLOT_INDEX(rec_data) :
                                  `SLOT_SIDE(rec_data) ? ask_ladder[11:0] : bid_ladder[11:0]};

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
        else if (rec_clean || st_hit)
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
            if (cur_qty == 32'd0 || base_live) begin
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
            if (cur_qty == 32'd0 || !base_live) begin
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
    wire dec_needs_annex = !dec_error && !dec_free && dec_op != O_DELETE &&
                           (dec_new_outside || dec_qty[31:24] != 8'd0);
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

    wire an_open        = an_found && rec_open;
    wire an_create      = dq_needs_annex && !an_open;
    wire an_first_ok    = an_have_free && !first_clash;
    wire an_last_ok     = an_have_free && !last_clash;
    wire an_room        = an_first_ok || an_last_ok;

    wire dec_in_place = rec_clean || rec_open;

    // APPLIED ACTION
    reg        act_hide, act_unlink, act_free, act_new_slot, act_stash_remove;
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
    wire [5:0] after_unlink = act_link != LINK_NONE ? S_LINK : S_WRITE;
    wire [5:0] after_hide   = act_unlink ? S_UNLINK : after_unlink;
    wire [5:0] after_write  = act_an_hide ? S_AHIDE : act_an_write ? S_AWRITE : S_FINISH;

    wire [134:0] new_record = pending_slot({K_ORDER, open_iv, act_op}, act_key, act_side, act_stamp,
                                           new_next, new_prev, act_index, act_qty);

    // LINK FIX-UP
    // A list change is a directory command and up to two neighbour
    // updates, each a read and a two-word write of the neighbour.
    reg        fx_dir;
    reg        fx_prev_todo, fx_next_todo;
    reg [17:0] fx_prev_slot, fx_prev_value;
    reg [17:0] fx_next_slot, fx_next_value;
    reg [17:0] nb_slot, nb_value;

    reg          nb_pair;                   // both neighbours read by one batch
    reg          nb_index;                  // rbuf entry that holds the neighbour
    wire [134:0] nb_data = nb_pref ? pf_buf : rbuf[{1'b0, nb_index}];
    wire         nb_bad  = nb_pref ? pf_bad : rbad[{1'b0, nb_index}];
    reg        nb_set_next;

    // DISPLACEMENT WALK
    reg [17:0] path [0:31];
    reg [4:0]  walk_len;
    reg [14:0] walk_rem;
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
    reg        evict_bad;

    reg [16:0] walk_tip;                    // bucket of path[walk_len]
    reg [31:0] path_valid;

    wire [16:0] walk_bucket = walk_tip ^ alt_mask(walk_rem);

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

    // SLOT FLAGS
    // Every state that looks at a batch runs at least two cycles after its
    // last response, so the per-slot tests are registered from rbuf.
    reg  [3:0] movable, empty, order_hit, annex_hit, annex_hidden;

    always @(posedge clk)
        for (w = 0; w < 4; w = w + 1) begin
            movable[w]      <= !rbad[w] && (is_order(`SLOT_KS(rbuf[w])) || is_hidden(`SLOT_KS(rbuf[w])) ||
                                            is_annex(`SLOT_KS(rbuf[w])));
            empty[w]        <= !rbad[w] && is_empty(`SLOT_KS(rbuf[w]));
            order_hit[w]    <= !rbad[w] && is_order(`SLOT_KS(rbuf[w])) && `SLOT_KEY(rbuf[w]) == {w[1], lk_rem};
            annex_hit[w]    <= !rbad[w] && is_annex(`SLOT_KS(rbuf[w])) && `SLOT_KEY(rbuf[w]) == {w[1], lk_rem};
            annex_hidden[w] <= rbuf[w][132];
        end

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

    // POP
    reg  [12:0]  pop_level;
    reg  [17:0]  pop_slot;
    reg          pop_last;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [134:0] pop_data;                  // whole slot image of the popped record
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0]  pop_price, pop_qty;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0]  pop_ladder = ladder(`SLOT_SIDE(pop_data), pop_price, cfg_bid_base, cfg_ask_base);  // only the outside bit
    /* verilator lint_on UNUSEDSIGNAL */

    // SLOT TO ID
    function [31:0] slot_permuted;
        input [16:0] bucket;
        input [15:0] key;
        slot_permuted = {key[15] ? bucket ^ alt_mask(key[14:0]) : bucket, key[14:0]};
    endfunction

    // SEAL DECISION
    // The threshold tests are registered. The engine therefore spends its
    // first idle cycle after an operation waiting for them to catch up, so
    // that a boundary is never decided on counts one operation old.
    reg  pressure, cap_reached, idle_settled;

    always @(posedge clk) begin
        pressure     <= open_pending != 32'd0 &&
                        (cfg_occ_threshold != 18'd0 && cnt_occupancy >= {14'd0, cfg_occ_threshold} ||
                         cfg_stash_threshold != 7'd0 && stash_count >= cfg_stash_threshold);
        cap_reached  <= open_pending != 32'd0 && cfg_pending_cap != 18'd0 &&
                        open_pending >= {14'd0, cfg_pending_cap};
        idle_settled <= state == S_IDLE && !seal;
    end

    wire seal_now   = state == S_IDLE && idle_settled && !flush_busy && !seal &&
                      (bnd_timer || pressure || cap_reached);

    // DISPATCH
    wire want_op    = held ? (!stalled || retry_ok) : op_valid;
    wire want_pop   = frec_req_valid && !frec_valid;
    wire idle_go    = state == S_IDLE && idle_settled && !seal_now && !pf_dir && !x_busy && !mu_busy && !mu_start;
    wire take_op    = idle_go && want_op && (!want_pop || !turn_pop);
    wire take_pop   = idle_go && want_pop && !take_op;
    // A stash update issued in the last state lands at the end of this
    // cycle and reaches first_index a cycle later, so the drain waits for
    // both rather than pick a stale entry.
    reg  stash_settling;

    always @(posedge clk)
        stash_settling <= stash_remove || stash_write;

    wire take_drain = idle_go && !want_op && !want_pop && !held && !stash_empty && !drain_blocked &&
                      !stash_remove && !stash_write && !stash_settling;
    wire store_type = op_type == `OP_ADD || op_type == `OP_DELETE || op_type == `OP_AMEND;

    assign op_ready       = take_op && !held;
    assign frec_req_ready = take_pop;

    // Occupancy can only fall below the level at which an insert failed
    // when a slot is freed, so a stalled insert waits for that or a timer.
    reg free_event;

    // A write is posted, so a state that starts the memory port first waits
    // for the last batch to finish.
    wire mu_gate = (mu_busy || mu_start) &&
                   (state == S_LOOKUP || state == S_ALOOK || state == S_HIDE || state == S_WRITE ||
                    state == S_AHIDE || state == S_AWRITE || state == S_FIX_NB || state == S_NB_RD || state == S_NB_WR ||
                    state == S_WALK_READ || state == S_EVICT_RD || state == S_MOVE_RD || state == S_MOVE_WR ||
                    state == S_WALK_CLEAR || state == S_POP_CHECK || state == S_POP_ALOOK ||
                    state == S_POP_WRITE || state == S_POP_AFREE || state == S_DRAIN_WRITE);

    // Directory command gate
    wire dir_gate = (dir_busy || dir_valid) &&
                    (state == S_UNLINK || state == S_LINK || state == S_FIX || state == S_MOVE_DIR ||
                     state == S_POP_DIR || state == S_POP_EVAL || state == S_POP_DIRW);

    // SEQUENCER
    always @(posedge clk) begin
        mu_start     <= 1'b0;
        x_start      <= 1'b0;
        dir_valid    <= 1'b0;
        if (mu_start)
            lk_screen <= 1'b0;
        seal         <= 1'b0;
        stash_write  <= 1'b0;
        stash_remove <= 1'b0;
        stash_search <= 1'b0;
        free_event   <= 1'b0;

        if (frec_valid && frec_ready)
            frec_valid <= 1'b0;

        if (dir_valid)
            dir_busy <= 1'b1;
        else if (dir_done)
            dir_busy <= 1'b0;
        if (dir_valid && !pf_dir)
            pf_have <= 1'b0;
        if (pf_dir && dir_done) begin
            pf_dir  <= 1'b0;
            pf_have <= 1'b1;
            pf_slot <= cur_type != `OP_ADD && !move_level ? dir_head : dir_tail;
            pf_nb   <= dir_listed && !pf_unlink;
            x_start <= dir_listed && !pf_unlink;
        end
        if (mu_start && mu_write && mu_slot[0] == pf_slot)
            pf_nb <= 1'b0;

        if (state != S_IDLE && state != S_INIT && cnt_engine_busy != 32'hFFFF_FFFF)
            cnt_engine_busy <= cnt_engine_busy + 32'd1;
        if (held && stalled && cnt_stall_cycles != 32'hFFFF_FFFF)
            cnt_stall_cycles <= cnt_stall_cycles + 32'd1;
        if ({25'd0, stash_count} > cnt_stash_peak)
            cnt_stash_peak <= {25'd0, stash_count};
        if (req_fire)
            cnt_mem_ops <= cnt_mem_ops + {29'd0, 3'd0 + mem_req_mask[0] + mem_req_mask[1] +
                                                 mem_req_mask[2] + mem_req_mask[3]};
        if (rsp_take && mem_rsp_uncorrectable)
            cnt_uncorrectable <= cnt_uncorrectable + 32'd1;

        if (bnd_timer && flush_busy)
            deferred <= 1'b1;

        if (stalled) begin
            retry_timer <= retry_timer + 11'd1;
            if (free_event || retry_timer == RETRY_CYCLES[10:0] - 11'd1)
                retry_ok <= 1'b1;
        end
        if (free_event)
            drain_blocked <= 1'b0;

        if (!dir_gate && !mu_gate) case (state)
        S_INIT:
            if (init_active) begin
                if (mem_req_ready)
                    init_slot <= init_slot + 19'd1;
            end else if (dir_ready) begin
                state <= S_IDLE;
            end

        S_IDLE: begin
            if (seal_now) begin
                seal           <= 1'b1;
                seal_last_seq  <= last_seq;
                seal_flags     <= {cap_reached, deferred, pressure};
                seal_gap_count <= gap_count;
                seal_gap_first <= gap_first;
                seal_gap_lost  <= gap_lost;
                gap_count      <= 32'd0;
                gap_first      <= 64'd0;
                gap_lost       <= 64'd0;
                deferred       <= 1'b0;
                open_iv        <= ~open_iv;
                open_pending   <= 32'd0;
                if (pressure || cap_reached)
                    cnt_pressure <= cnt_pressure + 32'd1;
            end

            if (take_op) begin
                turn_pop <= 1'b1;
                if (held) begin
                    retry_ok  <= 1'b0;
                    cur_drain <= 1'b0;
                    state     <= S_HASH1;
                end else if (store_type) begin
                    held      <= 1'b1;
                    cur_drain <= 1'b0;
                    cur_type  <= op_type;
                    cur_side  <= op_side;
                    cur_id    <= op_id;
                    cur_price <= op_price;
                    cur_qty   <= op_qty;
                    cur_seq   <= op_seq;
                    state     <= S_HASH1;
                end else if (op_type == `OP_GAP) begin
                    if (gap_count == 32'd0)
                        gap_first <= op_seq;
                    if (gap_count != 32'hFFFF_FFFF)
                        gap_count <= gap_count + 32'd1;
                    gap_lost <= gap_lost + {32'd0, op_qty};
                    if (op_qty != 32'd0)
                        last_seq <= op_seq + {32'd0, op_qty} - 64'd1;
                end else begin
                    last_seq <= op_seq;
                end
            end else if (take_pop) begin
                turn_pop  <= 1'b0;
                pop_level <= frec_req_level;
                state     <= S_POP_DIR;
            end else if (take_drain) begin
                cur_drain   <= 1'b1;
                drain_index <= stash_first_index;
                state       <= S_DRAIN_ID;
            end
        end

        S_DRAIN_ID: begin
            cur_id <= stash_read_id;
            state  <= S_HASH1;
        end

        // LOOKUP
        S_HASH1: begin
            bid_ladder <= ladder(1'b0, cur_price, cfg_bid_base, cfg_ask_base);
            ask_ladder <= ladder(1'b1, cur_price, cfg_bid_base, cfg_ask_base);
            state      <= S_HASH2;
        end

        S_HASH2: begin
            pf_have <= 1'b0;
            pf_nb   <= 1'b0;
            if (!cur_drain && cur_type == `OP_ADD && !dir_busy && !dir_valid && !x_busy) begin
                dir_level      <= {cur_side, cur_side ? ask_ladder[11:0] : bid_ladder[11:0]};
                dir_parity     <= open_iv;
                dir_write_head <= 1'b0;
                dir_write_tail <= 1'b0;
                dir_set_bit    <= 1'b0;
                dir_clear_bit  <= 1'b0;
                dir_valid      <= 1'b1;
                pf_dir         <= 1'b1;
                pf_unlink      <= 1'b0;
                pf_level       <= {cur_side, cur_side ? ask_ladder[11:0] : bid_ladder[11:0]};
            end
            state <= S_LOOKUP;
        end

        S_LOOKUP: begin
            lk_rem     <= permuted[14:0];
            lk_ab1     <= permuted[31:15] ^ ANNEX_SALT;
            lk_ab2     <= permuted[31:15] ^ ANNEX_SALT ^ alt_mask(permuted[14:0]);
            an_done    <= 1'b0;
            an_found   <= 1'b0;
            walk_annex <= 1'b0;
            mu_slot[0] <= {permuted[31:15], 1'b0};
            mu_slot[1] <= {permuted[31:15], 1'b1};
            mu_slot[2] <= {permuted[31:15] ^ alt_mask(permuted[14:0]), 1'b0};
            mu_slot[3] <= {permuted[31:15] ^ alt_mask(permuted[14:0]), 1'b1};
            mu_need    <= 4'b1111;
            mu_full    <= 4'b0000;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            lk_screen  <= 1'b1;
            stash_search <= 1'b1;
            near_annex <= 1'b0;
            mem_ret    <= S_EVAL;
            state      <= S_MEMWAIT;
        end

        S_EVAL: if (!stash_busy) begin
            rec_found <= 1'b0;
            have_free <= 1'b0;
            for (way = 3; way >= 0; way = way - 1) begin
                if (lk_full[way] && order_hit[way]) begin
                    rec_found <= 1'b1;
                    rec_slot  <= mu_slot[way];
                    rec_data  <= rbuf[way];
                end
                if (empty[way]) begin
                    have_free      <= 1'b1;
                    free_slot      <= mu_slot[way];
                    free_alternate <= way[1];
                end
            end
            st_hit     <= stash_hit;
            st_index   <= stash_hit_index;
            st_data    <= stash_read_data;
            ord_vslot  <= mu_slot[victim];
            ord_vrem   <= rbuf[victim][127:113];
            ord_vclean <= is_clean(`SLOT_KS(rbuf[victim]));
            ord_vany   <= movable != 4'd0;
            state      <= cur_drain ? S_DECIDE : S_BASE;
        end

        // A delete or amend of an order that is not on an open list reads
        // the level it will join while the decision is made. An amend joins
        // the level of its new price whether or not it keeps its place. For
        // an order on an open list the level it leaves is read instead, and
        // its neighbours are not prefetched.
        S_BASE: begin
            if (pf_start) begin
                dir_level      <= pf_start_level;
                dir_parity     <= open_iv;
                dir_write_head <= 1'b0;
                dir_write_tail <= 1'b0;
                dir_set_bit    <= 1'b0;
                dir_clear_bit  <= 1'b0;
                dir_valid      <= 1'b1;
                pf_dir         <= 1'b1;
                pf_level       <= pf_start_level;
                pf_unlink      <= rec_open;
            end
            base_op    <= found_op;
            base_side  <= found_side;
            base_price <= found_price;
            base_qty   <= found_qty;
            base_stamp <= found_stamp;
            state      <= S_PREP;
        end

        S_PREP: begin
            base_index   <= rec_pending ? `SLOT_INDEX(rec_data) : base_ladder[11:0];
            base_outside <= base_ladder[12];
            base_live    <= base_op == O_CLEAN || base_op == O_ADD || base_op == O_REPLACE || base_op == O_REDUCE;
            keeps_place  <= cur_price == base_price && cur_qty <= base_qty;
            op_ladder    <= op_side_new ? ask_ladder : bid_ladder;
            first_clash  <= !(rec_clean || rec_open) && an_free_first == free_slot;
            last_clash   <= !(rec_clean || rec_open) && an_free_last == free_slot;
            state        <= S_ACHECK;
        end

        // ANNEX LOOKUP
        S_ACHECK:
            if (!an_done && (rec_pending && (`SLOT_INDEX(rec_data) == 12'd0 || `SLOT_INDEX(rec_data) == 12'd4095 ||
                                             `SLOT_QTY24(rec_data) == 24'hFF_FFFF) ||
                             (cur_type == `OP_ADD || cur_type == `OP_AMEND) &&
                                 (op_ladder[12] || cur_qty[31:24] != 8'd0) ||
                             (rec_clean || !rec_found && st_hit) && (base_outside || base_qty[31:24] != 8'd0)))
                state <= S_ALOOK;
            else
                state <= S_DECIDE;

        S_ALOOK: begin
            mu_slot[0] <= {lk_ab1, 1'b0};
            mu_slot[1] <= {lk_ab1, 1'b1};
            mu_slot[2] <= {lk_ab2, 1'b0};
            mu_slot[3] <= {lk_ab2, 1'b1};
            mu_need    <= 4'b1111;
            mu_full    <= 4'b0000;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            lk_screen  <= 1'b1;
            near_annex <= 1'b1;
            mem_ret    <= S_AEVAL;
            state      <= S_MEMWAIT;
        end

        S_AEVAL: begin
            an_done      <= 1'b1;
            an_found     <= 1'b0;
            an_have_free <= 1'b0;
            for (way = 3; way >= 0; way = way - 1) begin
                if (lk_full[way] && annex_hit[way] && !annex_hidden[way]) begin
                    an_found <= 1'b1;
                    an_slot  <= mu_slot[way];
                    an_data  <= rbuf[way];
                end
                if (empty[way]) begin
                    an_have_free       <= 1'b1;
                    an_free_first      <= mu_slot[way];
                    an_first_alternate <= way[1];
                end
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
            state      <= S_BASE;
        end

        // Registered decision
        S_DECIDE: begin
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
            state          <= S_COMMIT;
        end

        S_COMMIT:
            if (cur_drain) begin
                if (rec_found || !stash_hit) begin
                    stash_remove       <= rec_found;
                    stash_remove_index <= drain_index;
                    state              <= S_IDLE;
                end else if (have_free) begin
                    state <= S_DRAIN_WRITE;
                end else begin
                    state <= S_WALK_START;
                end
            end else if (dq_error) begin
                cnt_protocol_errors <= cnt_protocol_errors + 32'd1;
                state <= S_FINISH;
                act_live_up      <= 1'b0;
                act_live_down    <= 1'b0;
                act_pending_up   <= 1'b0;
                act_pending_down <= 1'b0;
                act_stash_remove <= 1'b0;
            end else if (!dec_in_place && !dq_free && !have_free) begin
                walk_annex <= 1'b0;
                state      <= S_WALK_START;
            end else if (an_create && !an_room) begin
                walk_annex <= 1'b1;
                state      <= S_WALK_START;
            end else begin
                if (dq_outside)
                    cnt_outside_ladder <= cnt_outside_ladder + 32'd1;
                act_an_hide   <= an_found && rec_sealed;
                act_an_write  <= an_create || an_open;
                act_an_free   <= an_open && !dq_needs_annex;
                act_an_create <= an_create;
                act_an_slot   <= !an_create ? an_slot : an_first_ok ? an_free_first : an_free_last;
                act_an_key    <= !an_create ? `SLOT_KEY(an_data) :
                                 {an_first_ok ? an_first_alternate : an_last_alternate, lk_rem};
                act_an_price  <= dq_an_price;
                act_an_qty    <= dq_qty;
                act_hide         <= rec_sealed;
                act_unlink       <= dq_unlink;
                act_free         <= dq_free;
                act_link         <= dq_link;
                act_new_slot     <= !dec_in_place;
                act_stash_remove <= !rec_found && st_hit;
                act_live_up      <= dq_live_up;
                act_live_down    <= dq_live_down;
                act_pending_up   <= dq_pending_up && !dq_free;
                act_pending_down <= dq_free;
                act_op           <= dq_op;
                act_side         <= dq_side;
                act_index        <= dq_index;
                act_qty          <= dq_qty[31:24] != 8'd0 ? 24'hFF_FFFF : dq_qty[23:0];
                act_stamp        <= dq_stamp;
                act_slot         <= dec_in_place ? rec_slot : free_slot;
                act_key          <= dec_in_place ? `SLOT_KEY(rec_data) : {free_alternate, lk_rem};
                new_next         <= `SLOT_NEXT(rec_data);
                new_prev         <= `SLOT_PREV(rec_data);
                state            <= rec_sealed ? S_HIDE : dq_unlink ? S_UNLINK :
                                    dq_link != LINK_NONE ? S_LINK : S_WRITE;
            end

        // APPLY
        S_HIDE:
            if (act_hide) begin
                mu_slot[0] <= rec_slot;
                mu_wdata   <= {K_HIDDEN, 1'b0, rec_op, rec_data[128:0]};
                mu_wmask   <= 4'b0001;
                mu_write   <= 1'b1;
                mu_start   <= 1'b1;
                state      <= after_hide;
            end else begin
                state <= after_hide;
            end

        S_UNLINK:
            if (act_unlink && pf_have && pf_level == {`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)}) begin
                state <= S_UNLINK_FIX;
            end else if (act_unlink) begin
                dir_level  <= {`SLOT_SIDE(rec_data), `SLOT_INDEX(rec_data)};
                dir_parity <= open_iv;
                dir_write_head <= 1'b0;
                dir_write_tail <= 1'b0;
                dir_set_bit    <= 1'b0;
                dir_clear_bit  <= 1'b0;
                dir_valid  <= 1'b1;
                dir_ret    <= S_UNLINK_FIX;
                state      <= S_DIRWAIT;
            end else begin
                state <= after_unlink;
            end

        S_UNLINK_FIX: begin
            dir_write_head <= dir_head == rec_slot && dir_tail != rec_slot;
            dir_write_tail <= dir_tail == rec_slot && dir_head != rec_slot;
            dir_clear_bit  <= dir_head == rec_slot && dir_tail == rec_slot;
            dir_set_bit    <= 1'b0;
            dir_head_value <= `SLOT_NEXT(rec_data);
            dir_tail_value <= `SLOT_PREV(rec_data);
            fx_dir         <= dir_head == rec_slot || dir_tail == rec_slot;
            fx_prev_todo   <= dir_head != rec_slot;
            fx_prev_slot   <= `SLOT_PREV(rec_data);
            fx_prev_value  <= `SLOT_NEXT(rec_data);
            fx_next_todo   <= dir_tail != rec_slot;
            fx_next_slot   <= `SLOT_NEXT(rec_data);
            fx_next_value  <= `SLOT_PREV(rec_data);
            fx_ret         <= after_unlink;
            state          <= S_FIX;
        end

        S_LINK:
            if (act_link != LINK_NONE && pf_have && pf_level == {act_side, act_index}) begin
                state <= S_LINK_FIX;
            end else if (act_link != LINK_NONE) begin
                dir_level  <= {act_side, act_index};
                dir_parity <= open_iv;
                dir_write_head <= 1'b0;
                dir_write_tail <= 1'b0;
                dir_set_bit    <= 1'b0;
                dir_clear_bit  <= 1'b0;
                dir_valid  <= 1'b1;
                dir_ret    <= S_LINK_FIX;
                state      <= S_DIRWAIT;
            end else begin
                state <= S_WRITE;
            end

        // The list end being passed is the only neighbour to patch.
        S_LINK_FIX: begin
            dir_head_value <= act_slot;
            dir_tail_value <= act_slot;
            dir_clear_bit  <= 1'b0;
            dir_valid      <= 1'b1;
            fx_prev_todo   <= 1'b0;
            fx_next_todo   <= 1'b0;
            new_next       <= act_slot;
            new_prev       <= act_slot;
            if (!dir_listed) begin
                dir_write_head <= 1'b1;
                dir_write_tail <= 1'b1;
                dir_set_bit    <= 1'b1;
            end else if (act_link == LINK_HEAD) begin
                dir_write_head <= 1'b1;
                dir_write_tail <= 1'b0;
                dir_set_bit    <= 1'b0;
                new_next       <= dir_head;
            end else begin
                dir_write_head <= 1'b0;
                dir_write_tail <= 1'b1;
                dir_set_bit    <= 1'b0;
                new_prev       <= dir_tail;
            end
            nb_slot     <= act_link == LINK_HEAD ? dir_head : dir_tail;
            nb_value    <= act_slot;
            nb_set_next <= act_link != LINK_HEAD;
            fx_ret      <= S_WRITE;
            state       <= dir_listed ? S_NB_RD : S_WRITE;
        end

        S_WRITE: begin
            mu_slot[0] <= act_slot;
            mu_write   <= 1'b1;
            mu_start   <= 1'b1;
            if (act_free) begin
                mu_wdata <= {6'd0, rec_data[128:0]};
                mu_wmask <= 4'b0001;
            end else begin
                mu_wdata <= new_record;
                mu_wmask <= act_new_slot ? 4'b1111 :
                            changed_words(rec_data[107:0], new_record[107:0]);
            end
            if (act_new_slot)
                cnt_occupancy <= cnt_occupancy + 32'd1;
            if (act_free) begin
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
            end
            mem_ret <= after_write;
            state   <= after_write == S_FINISH ? S_FINISH : S_MEMWAIT;
        end

        // ANNEX UPDATE
        S_AHIDE:
            if (act_an_hide) begin
                mu_slot[0] <= an_slot;
                mu_wdata   <= {K_ANNEX, 4'b1000, an_data[128:0]};
                mu_wmask   <= 4'b0001;
                mu_write   <= 1'b1;
                mu_start   <= 1'b1;
                mem_ret    <= act_an_write ? S_AWRITE : S_FINISH;
                state      <= S_MEMWAIT;
            end else begin
                state <= act_an_write ? S_AWRITE : S_FINISH;
            end

        S_AWRITE:
            if (act_an_write) begin
                mu_slot[0] <= act_an_slot;
                mu_write   <= 1'b1;
                mu_start   <= 1'b1;
                if (act_an_free) begin
                    mu_wdata      <= {6'd0, an_data[128:0]};
                    mu_wmask      <= 4'b0001;
                    cnt_occupancy <= cnt_occupancy - 32'd1;
                    free_event    <= 1'b1;
                end else begin
                    mu_wdata <= new_annex;
                    mu_wmask <= act_an_create ? 4'b1111 : changed_words(an_data[107:0], new_annex[107:0]);
                end
                if (act_an_create)
                    cnt_occupancy <= cnt_occupancy + 32'd1;
                mem_ret <= S_FINISH;
                state   <= S_MEMWAIT;
            end else begin
                state <= S_FINISH;
            end

        S_FINISH: begin
            if (act_stash_remove) begin
                stash_remove       <= 1'b1;
                stash_remove_index <= st_index;
            end
            if (act_live_up)
                cnt_live_orders <= cnt_live_orders + 32'd1;
            if (act_live_down)
                cnt_live_orders <= cnt_live_orders - 32'd1;
            if (act_pending_up)
                open_pending <= open_pending + 32'd1;
            if (act_pending_down)
                open_pending <= open_pending - 32'd1;
            last_seq <= cur_seq;
            held     <= 1'b0;
            stalled  <= 1'b0;
            retry_ok <= 1'b0;
            state    <= S_IDLE;
        end

        // LIST FIX-UP
        S_FIX: begin
            if (fx_dir)
                dir_valid <= 1'b1;
            nb_pair <= 1'b0;
            state   <= S_FIX_NB;
        end

        // Two neighbours are read in one batch, into rbuf[0] and rbuf[1].
        S_FIX_NB:
            if (fx_prev_todo && fx_next_todo && !nb_pair) begin
                mu_slot[0] <= fx_prev_slot;
                mu_slot[1] <= fx_next_slot;
                mu_need    <= 4'b0011;
                mu_full    <= 4'b0011;
                mu_write   <= 1'b0;
                mu_start   <= 1'b1;
                nb_pair    <= 1'b1;
                mem_ret    <= S_FIX_NB;
                state      <= S_MEMWAIT;
            end else if (fx_prev_todo) begin
                fx_prev_todo <= 1'b0;
                nb_slot      <= fx_prev_slot;
                nb_value     <= fx_prev_value;
                nb_set_next  <= 1'b1;
                nb_pref      <= 1'b0;
                nb_index     <= 1'b0;
                state        <= nb_pair ? S_NB_WR : S_NB_RD;
            end else if (fx_next_todo) begin
                fx_next_todo <= 1'b0;
                nb_slot      <= fx_next_slot;
                nb_value     <= fx_next_value;
                nb_set_next  <= 1'b0;
                nb_pref      <= 1'b0;
                nb_index     <= nb_pair;
                state        <= nb_pair ? S_NB_WR : S_NB_RD;
            end else begin
                state <= fx_ret;
            end

        S_NB_RD: if (pf_nb && nb_slot == pf_slot && (x_start || !x_got)) begin
            nb_pref <= 1'b0;
        end else if (pf_nb && !pf_bad && nb_slot == pf_slot) begin
            nb_pref <= 1'b1;
            state   <= S_NB_WR;
        end else begin
            nb_pref    <= 1'b0;
            nb_index   <= 1'b0;
            mu_slot[0] <= nb_slot;
            mu_need    <= 4'b0001;
            mu_full    <= 4'b0001;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            mem_ret    <= S_NB_WR;
            state      <= S_MEMWAIT;
        end

        // A neighbour that cannot be read is left alone, so its damage does
        // not spread into the list.
        S_NB_WR: begin
            if (!nb_bad && is_listed(`SLOT_KS(nb_data))) begin
                mu_slot[0] <= nb_slot;
                mu_wdata <= nb_set_next ? {nb_data[134:108], nb_value, nb_data[89:0]}
                                        : {nb_data[134:90], nb_value, nb_data[71:0]};
                mu_wmask <= 4'b0011;
                mu_write <= 1'b1;
                mu_start <= 1'b1;
            end
            state <= fx_prev_todo || fx_next_todo ? S_FIX_NB : fx_ret;
        end

        S_MEMWAIT:
            if (mu_done || mu_read_done) begin
                if (mu_screen)
                    lk_full <= mu_upgrade;
                state <= mem_ret;
            end

        S_DIRWAIT:
            if (dir_done)
                state <= dir_ret;

        // DISPLACEMENT
        // The walk reads ahead until it finds an empty slot, then moves the
        // entries back along the path from the far end, so every entry stays
        // reachable. The lookup is then repeated from scratch.
        S_WALK_START: begin
            path[0]     <= walk_annex ? anx_vslot : ord_vslot;
            walk_tip    <= walk_annex ? anx_vslot[17:1] : ord_vslot[17:1];
            path_valid  <= 32'd1;
            walk_rem    <= walk_annex ? anx_vrem : ord_vrem;
            walk_len    <= 5'd0;
            walk_filled <= 1'b0;
            clean_seen  <= walk_annex ? anx_vclean : ord_vclean;
            clean_step  <= 5'd0;
            state       <= (walk_annex ? anx_vany : ord_vany) ? S_WALK_READ : S_WALK_FAIL;
        end

        S_WALK_READ: begin
            walk_alt   <= walk_bucket;
            mu_slot[0] <= {walk_bucket, 1'b0};
            mu_slot[1] <= {walk_bucket, 1'b1};
            mu_need    <= 4'b0011;
            mu_full    <= 4'b0000;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            mem_ret    <= S_WALK_EVAL;
            state      <= S_MEMWAIT;
        end

        S_WALK_EVAL:
            if (empty0 || empty1) begin
                path[walk_len + 5'd1] <= {walk_alt, !empty0};
                move_step   <= walk_len;
                walk_filled <= 1'b1;
                state       <= S_MOVE_RD;
            end else if (walk_len == WALK_DEPTH[4:0] - 5'd1 || !(cand0 || cand1)) begin
                state <= S_WALK_FAIL;
            end else begin
                path[walk_len + 5'd1] <= {walk_alt, pick1};
                walk_tip <= walk_alt;
                path_valid[walk_len + 5'd1] <= 1'b1;
                walk_rem <= rbuf[{1'b0, pick1}][127:113];
                if (!clean_seen && is_clean(`SLOT_KS(rbuf[{1'b0, pick1}]))) begin
                    clean_seen <= 1'b1;
                    clean_step <= walk_len + 5'd1;
                end
                walk_len <= walk_len + 5'd1;
                state    <= S_WALK_READ;
            end

        S_WALK_FAIL:
            if (!cur_drain && clean_seen && !stash_full) begin
                state <= S_EVICT_RD;
            end else begin
                if (cur_drain) begin
                    drain_blocked <= 1'b1;
                end else begin
                    if (!stalled)
                        cnt_insert_stalls <= cnt_insert_stalls + 32'd1;
                    stalled     <= 1'b1;
                    retry_ok    <= 1'b0;
                    retry_timer <= 11'd0;
                end
                state <= S_IDLE;
            end

        S_EVICT_RD: begin
            mu_slot[0] <= path[clean_step];
            mu_need    <= 4'b0001;
            mu_full    <= 4'b0001;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            mem_ret    <= S_EVICT_ID1;
            state      <= S_MEMWAIT;
        end

        S_EVICT_ID1: begin
            move_data  <= rbuf[0];
            evict_bad  <= rbad[0];
            inverse_in <= slot_permuted(path[clean_step][17:1], `SLOT_KEY(rbuf[0]));
            state      <= S_EVICT_ID2;
        end

        S_EVICT_ID2:
            state <= S_EVICT_ID3;

        S_EVICT_ID3:
            state <= S_EVICT_PUT;

        S_EVICT_PUT: begin
            if (evict_bad || !is_clean(`SLOT_KS(move_data))) begin
                state <= S_WALK_FAIL;
                clean_seen <= 1'b0;
            end else begin
                stash_write      <= 1'b1;
                stash_write_id   <= inverse_out;
                stash_write_data <= move_data[132] ?
                    {`SLOT_SIDE(move_data),
                     level_price(`SLOT_SIDE(move_data), `SLOT_INDEX(move_data), cfg_bid_base, cfg_ask_base),
                     8'd0, `SLOT_QTY24(move_data), `SLOT_STAMP(move_data)} :
                    {`SLOT_SIDE(move_data), `SLOT_PRICE(move_data), `SLOT_QTY32(move_data), `SLOT_STAMP(move_data)};
                clear_slot       <= path[0];
                if (clean_step == 5'd0) begin
                    state <= S_WALK_CLEAR;
                end else begin
                    move_step <= clean_step - 5'd1;
                    state     <= S_MOVE_RD;
                end
            end
        end

        S_MOVE_RD: begin
            clear_slot <= path[0];
            mu_slot[0] <= path[move_step];
            mu_need    <= 4'b0001;
            mu_full    <= 4'b0001;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            mem_ret    <= S_MOVE_CHECK;
            state      <= S_MEMWAIT;
        end

        // The path was built from tags, so the entry read in full must still
        // belong in both buckets of its step before it is moved.
        S_MOVE_CHECK: begin
            move_ok <= !rbad[0] && `SLOT_KS(rbuf[0]) != 6'd0 && is_valid_code(`SLOT_KS(rbuf[0])) &&
                       (path[move_step][17:1] ^ alt_mask(rbuf[0][127:113])) == path[move_step + 5'd1][17:1];
            state   <= S_MOVE_WR;
        end

        // The entry changes bucket, so its bucket bit flips.
        // An entry that cannot be moved ends the walk. Everything moved so far
        // stays reachable, and the stale copy one step further on is cleared.
        S_MOVE_WR:
            if (!move_ok) begin
                if (walk_filled && move_step == walk_len) begin
                    state <= S_LOOKUP;
                end else begin
                    clear_slot <= path[move_step + 5'd1];
                    state      <= S_WALK_CLEAR;
                end
            end else begin
                move_data  <= rbuf[0];
                move_src   <= path[move_step];
                move_dst   <= path[move_step + 5'd1];
                mu_slot[0] <= path[move_step + 5'd1];
                mu_wdata   <= {rbuf[0][134:129], ~rbuf[0][128], rbuf[0][127:0]};
                mu_wmask   <= 4'b1111;
                mu_write   <= 1'b1;
                mu_start   <= 1'b1;
                mem_ret    <= is_listed(`SLOT_KS(rbuf[0])) ? S_MOVE_DIR : S_MOVE_NEXT;
                state      <= S_MEMWAIT;
                cnt_moves  <= cnt_moves + 32'd1;
            end

        S_MOVE_DIR: begin
            dir_level  <= {`SLOT_SIDE(move_data), `SLOT_INDEX(move_data)};
            dir_parity <= is_hidden(`SLOT_KS(move_data)) ? ~open_iv : move_data[132];
            dir_write_head <= 1'b0;
            dir_write_tail <= 1'b0;
            dir_set_bit    <= 1'b0;
            dir_clear_bit  <= 1'b0;
            dir_valid  <= 1'b1;
            dir_ret    <= S_MOVE_FIX;
            state      <= S_DIRWAIT;
        end

        S_MOVE_FIX: begin
            dir_write_head <= dir_listed && dir_head == move_src;
            dir_write_tail <= dir_listed && dir_tail == move_src;
            dir_head_value <= move_dst;
            dir_tail_value <= move_dst;
            fx_dir         <= dir_listed && (dir_head == move_src || dir_tail == move_src);
            fx_prev_todo   <= dir_listed && dir_head != move_src;
            fx_prev_slot   <= `SLOT_PREV(move_data);
            fx_prev_value  <= move_dst;
            fx_next_todo   <= dir_listed && dir_tail != move_src;
            fx_next_slot   <= `SLOT_NEXT(move_data);
            fx_next_value  <= move_dst;
            fx_ret         <= S_MOVE_NEXT;
            state          <= S_FIX;
        end

        S_MOVE_NEXT:
            if (move_step == 5'd0) begin
                state <= S_WALK_CLEAR;
            end else begin
                move_step <= move_step - 5'd1;
                state     <= S_MOVE_RD;
            end

        // The first slot of the path still holds a stale copy of the entry
        // that moved out of it, and is emptied before the lookup repeats.
        S_WALK_CLEAR: begin
            mu_slot[0] <= clear_slot;
            mu_wdata   <= {6'd0, move_data[128:0]};
            mu_wmask   <= 4'b0001;
            mu_write   <= 1'b1;
            mu_start   <= 1'b1;
            if (!walk_filled)
                cnt_occupancy <= cnt_occupancy - 32'd1;
            mem_ret    <= S_LOOKUP;
            state      <= S_MEMWAIT;
        end

        // FLUSH POP
        S_POP_DIR: begin
            dir_level  <= pop_level;
            dir_parity <= ~open_iv;
            dir_write_head <= 1'b0;
            dir_write_tail <= 1'b0;
            dir_set_bit    <= 1'b0;
            dir_clear_bit  <= 1'b0;
            dir_valid  <= 1'b1;
            dir_ret    <= S_POP_CHECK;
            state      <= S_DIRWAIT;
        end

        S_POP_CHECK:
            if (!dir_listed) begin
                frec_type        <= 3'd0;
                frec_level_empty <= 1'b1;
                state            <= S_POP_OUT;
            end else begin
                pop_slot   <= dir_head;
                pop_last   <= dir_head == dir_tail;
                mu_slot[0] <= dir_head;
                mu_need    <= 4'b0001;
            mu_full    <= 4'b0001;
                mu_write   <= 1'b0;
                mu_start   <= 1'b1;
                mem_ret    <= S_POP_EVAL;
                state      <= S_MEMWAIT;
            end

        // A record that cannot be trusted ends the level's list here.
        S_POP_EVAL:
            if (rbad[0] || !(is_hidden(`SLOT_KS(rbuf[0])) ||
                             is_order(`SLOT_KS(rbuf[0])) && rbuf[0][131:129] != O_CLEAN && rbuf[0][132] != open_iv)) begin
                frec_type        <= 3'd0;
                frec_level_empty <= 1'b1;
                dir_clear_bit    <= 1'b1;
                dir_write_head   <= 1'b0;
                dir_write_tail   <= 1'b0;
                dir_set_bit      <= 1'b0;
                dir_valid        <= 1'b1;
                dir_ret          <= S_POP_OUT;
                state            <= S_DIRWAIT;
            end else begin
                pop_data   <= rbuf[0];
                inverse_in <= slot_permuted(pop_slot[17:1], `SLOT_KEY(rbuf[0]));
                an_found   <= 1'b0;
                state      <= S_POP_ID1;
            end

        S_POP_ID1: begin
            lk_rem <= inverse_in[14:0];
            lk_ab1 <= inverse_in[31:15] ^ ANNEX_SALT;
            lk_ab2 <= inverse_in[31:15] ^ ANNEX_SALT ^ alt_mask(inverse_in[14:0]);
            state  <= S_POP_ID2;
        end

        // Only a record on an edge level or with a saturated quantity can
        // have an annex, and a delete never keeps one.
        S_POP_ID2:
            if (pop_data[131:129] != O_DELETE &&
                    (`SLOT_INDEX(pop_data) == 12'd0 || `SLOT_INDEX(pop_data) == 12'd4095 ||
                     `SLOT_QTY24(pop_data) == 24'hFF_FFFF))
                state <= S_POP_ALOOK;
            else
                state <= S_POP_PRICE;

        S_POP_ALOOK: begin
            mu_slot[0] <= {lk_ab1, 1'b0};
            mu_slot[1] <= {lk_ab1, 1'b1};
            mu_slot[2] <= {lk_ab2, 1'b0};
            mu_slot[3] <= {lk_ab2, 1'b1};
            mu_need    <= 4'b1111;
            mu_full    <= 4'b0000;
            mu_write   <= 1'b0;
            mu_start   <= 1'b1;
            lk_screen  <= 1'b1;
            near_annex <= 1'b1;
            mem_ret    <= S_POP_AEVAL;
            state      <= S_MEMWAIT;
        end

        S_POP_AEVAL: begin
            for (way = 3; way >= 0; way = way - 1)
                if (lk_full[way] && annex_hit[way] && annex_hidden[way] == is_hidden(`SLOT_KS(pop_data))) begin
                    an_found <= 1'b1;
                    an_slot  <= mu_slot[way];
                    an_data  <= rbuf[way];
                end
            state <= S_POP_PRICE;
        end

        S_POP_PRICE: begin
            pop_price <= an_found ? `SLOT_PRICE(an_data)
                                  : level_price(`SLOT_SIDE(pop_data), `SLOT_INDEX(pop_data), cfg_bid_base, cfg_ask_base);
            pop_qty   <= an_found ? `SLOT_QTY32(an_data) : {8'd0, `SLOT_QTY24(pop_data)};
            state     <= S_POP_WRITE;
        end

        S_POP_WRITE: begin
            frec_type    <= pop_data[131:129] - 3'd1;
            frec_side    <= `SLOT_SIDE(pop_data);
            frec_id      <= inverse_out;
            frec_price   <= pop_price;
            frec_qty     <= pop_qty;
            frec_stamp   <= `SLOT_STAMP(pop_data);
            frec_outside <= pop_ladder[12];
            mu_slot[0]   <= pop_slot;
            mu_write     <= 1'b1;
            mu_start     <= 1'b1;
            if (is_hidden(`SLOT_KS(pop_data)) || pop_data[131:129] == O_DELETE) begin
                mu_wdata      <= {6'd0, pop_data[128:0]};
                mu_wmask      <= 4'b0001;
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
            end else if (an_found || `SLOT_QTY24(pop_data) == 24'hFF_FFFF) begin
                mu_wdata <= clean_slot(`SLOT_KEY(pop_data), `SLOT_SIDE(pop_data), `SLOT_STAMP(pop_data),
                                       pop_price, pop_qty);
                mu_wmask <= 4'b0111;
            end else begin
                mu_wdata <= {K_ORDER, 1'b1, O_CLEAN, pop_data[128:0]};
                mu_wmask <= 4'b0001;
            end
            mem_ret <= S_POP_AFREE;
            state   <= an_found ? S_MEMWAIT : S_POP_DIRW;
        end

        S_POP_AFREE:
            if (an_found) begin
                an_found      <= 1'b0;
                mu_slot[0]    <= an_slot;
                mu_wdata      <= {6'd0, an_data[128:0]};
                mu_wmask      <= 4'b0001;
                mu_write      <= 1'b1;
                mu_start      <= 1'b1;
                cnt_occupancy <= cnt_occupancy - 32'd1;
                free_event    <= 1'b1;
                mem_ret       <= S_POP_DIRW;
                state         <= S_MEMWAIT;
            end else begin
                state <= S_POP_DIRW;
            end

        S_POP_DIRW: begin
            frec_level_empty <= pop_last;
            dir_clear_bit    <= pop_last;
            dir_write_head   <= !pop_last;
            dir_write_tail   <= 1'b0;
            dir_set_bit      <= 1'b0;
            dir_head_value   <= `SLOT_NEXT(pop_data);
            dir_valid        <= 1'b1;
            state            <= S_POP_OUT;
        end

        S_POP_OUT: begin
            frec_valid <= 1'b1;
            state      <= S_IDLE;
        end

        // STASH DRAIN
        S_DRAIN_WRITE: begin
            mu_slot[0] <= free_slot;
            mu_wdata   <= clean_slot({free_alternate, lk_rem}, st_data[104], st_data[39:0],
                                     st_data[103:72], st_data[71:40]);
            mu_wmask   <= 4'b1111;
            mu_write   <= 1'b1;
            mu_start   <= 1'b1;
            mem_ret    <= S_DRAIN_DONE;
            state      <= S_MEMWAIT;
        end

        S_DRAIN_DONE: begin
            stash_remove       <= 1'b1;
            stash_remove_index <= drain_index;
            cnt_occupancy      <= cnt_occupancy + 32'd1;
            state              <= S_IDLE;
        end

        default:
            state <= S_IDLE;
        endcase

        if (rst) begin
            state               <= S_INIT;
            init_slot           <= 19'd0;
            open_iv             <= 1'b0;
            open_pending        <= 32'd0;
            last_seq            <= 64'd0;
            gap_count           <= 32'd0;
            gap_first           <= 64'd0;
            gap_lost            <= 64'd0;
            deferred            <= 1'b0;
            held                <= 1'b0;
            stalled             <= 1'b0;
            retry_ok            <= 1'b0;
            drain_blocked       <= 1'b0;
            turn_pop            <= 1'b0;
            cur_drain           <= 1'b0;
            frec_valid          <= 1'b0;
            mu_start            <= 1'b0;
            x_start             <= 1'b0;
            lk_screen           <= 1'b0;
            dir_valid           <= 1'b0;
            seal                <= 1'b0;
            stash_write         <= 1'b0;
            stash_remove        <= 1'b0;
            stash_search        <= 1'b0;
            free_event          <= 1'b0;
            dir_busy            <= 1'b0;
            pf_dir              <= 1'b0;
            pf_have             <= 1'b0;
            pf_nb               <= 1'b0;
            cnt_protocol_errors <= 32'd0;
            cnt_live_orders     <= 32'd0;
            cnt_occupancy       <= 32'd0;
            cnt_stash_peak      <= 32'd0;
            cnt_moves           <= 32'd0;
            cnt_stall_cycles    <= 32'd0;
            cnt_outside_ladder  <= 32'd0;
            cnt_pressure        <= 32'd0;
            cnt_engine_busy     <= 32'd0;
            cnt_insert_stalls   <= 32'd0;
            cnt_mem_ops         <= 32'd0;
            cnt_uncorrectable   <= 32'd0;
        end
    end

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
