// Snapshot cycler: walks the order store and republishes every clean order.

`include "mbo_defs.vh"

module snapshot_cycler #(
    parameter QUEUE_BITS = 11
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [31:0]  cfg_bid_base,
    input  wire [31:0]  cfg_ask_base,
    input  wire [63:0]  conf_seq,               // last conflated sequence number given out
    input  wire         seal,
    input  wire         flush_busy,

    // SRAM SNAPSHOT PORT
    output reg          snp_req_valid,
    input  wire         snp_req_ready,
    output reg  [17:0]  snp_req_slot,
    output reg  [3:0]   snp_req_mask,
    output reg  [35:0]  snp_req_word0,
    output reg  [3:0]   snp_req_tag,
    input  wire         snp_rsp_valid,
    input  wire [3:0]   snp_rsp_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [134:0] snp_rsp_data,           // w1[3:0] of a wide order is zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [35:0]  snp_rsp_word0,
    input  wire         snp_rsp_uncorrectable,
    input  wire         wr_seen,
    input  wire [17:0]  wr_seen_slot,

    // MOVES OF CLEAN ORDERS
    input  wire         mv_valid,
    input  wire [31:0]  mv_id,
    input  wire [18:0]  mv_from,
    input  wire [18:0]  mv_to,

    // STASH
    output reg  [5:0]   stash_rd_index,
    output wire [31:0]  stash_rd_key,       // the queued order's ID, for stash_rd_match
    input  wire         stash_rd_valid,
    input  wire         stash_rd_match,     // the entry read is valid and holds stash_rd_key
    input  wire [31:0]  stash_rd_id,
    input  wire [104:0] stash_rd_data,

    // MESSAGES
    output wire         msg_valid,
    input  wire         msg_ready,
    output reg  [255:0] msg_data,
    output wire         msg_cycle_start,
    output wire         msg_cycle_end,
    output reg  [31:0]  msg_cycle,

    output reg  [31:0]  cnt_cycles,
    output reg  [31:0]  cnt_restarts,
    output reg  [31:0]  cnt_queued
);

    localparam [QUEUE_BITS:0] QUEUE_DEPTH = 1 << QUEUE_BITS;
    localparam [7:0] SN_ORDER = 8'h17;
    localparam [7:0] SN_START = 8'h18;
    localparam [7:0] SN_END   = 8'h19;
    localparam [3:0] TAG_FULL   = 4'b1000;     // tags 0 to 7 name a window entry
    localparam [3:0] TAG_LOOKUP = 4'b1001;

    // HELPERS
    `include "alt_mask.vh"

    // One flipped bit turns a clean code into a code one bit away. Bit 3
    // only tells compact from wide and is left out.
    function near_clean;
        input [4:0] kind_op;
        reg   [4:0] diff;
        begin
            diff = kind_op ^ 5'b01001;
            near_clean = (diff & (diff - 5'd1)) == 5'd0;
        end
    endfunction

    function near_key;
        input [15:0] key;
        input [15:0] wanted;
        reg   [15:0] diff;
        begin
            diff = key ^ wanted;
            near_key = (diff & (diff - 16'd1)) == 16'd0;
        end
    endfunction

    function outside_ladder;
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
            outside_ladder = diff > 33'd4095;
        end
    endfunction

    // STATES
    localparam [4:0]
        S_START      = 5'd0,
        S_WALK       = 5'd1,
        S_FULL_WAIT  = 5'd2,
        S_UNHASH     = 5'd3,
        S_STASH      = 5'd4,
        S_STASH_READ = 5'd5,
        S_STASH_NEXT = 5'd6,
        S_DRAIN      = 5'd7,
        S_SETTLE     = 5'd8,
        S_END        = 5'd9,
        S_EMIT       = 5'd10,
        S_Q_READ     = 5'd11,
        S_Q_HASH     = 5'd12,
        S_Q_LOOKUP   = 5'd13,
        S_Q_TAG      = 5'd14,
        S_Q_FULL     = 5'd15,
        S_Q_NEXT     = 5'd16,
        S_Q_SCAN     = 5'd17,
        S_BOOT       = 5'd18;

    // A return state is S_WALK, S_STASH, S_STASH_NEXT or S_DRAIN (checked
    // below in simulation), so this passes every one on unchanged.
    function [4:0] back_to;
        input [4:0] code;
        begin
            case (code)
            S_STASH:      back_to = S_STASH;
            S_STASH_NEXT: back_to = S_STASH_NEXT;
            S_DRAIN:      back_to = S_DRAIN;
            default:      back_to = S_WALK;
            endcase
        end
    endfunction

    // The sequencer is written so that synthesis finds it as a state
    // machine and encodes it one-hot: every state it enters is a constant,
    // and the return states below are picked by a compare (record ooc-15).
    (* fsm_encoding = "one-hot" *)
    reg  [4:0]  state;
    reg  [4:0]  resume;                 // walk state to return to after a queued order
    reg  [4:0]  after_emit;
    reg  [1:0]  wait_count;
    reg         seal_passed;
    reg         emit_head;              // the message is the head entry's

    // SLOT WINDOW
    // Tag reads run up to eight slots ahead of the cursor, which is the
    // oldest slot not yet finished. Each entry watches for writes to its
    // slot from the cycle its tag read is taken, and a written entry is read
    // again when it reaches the cursor.
    reg  [17:0] win_slot  [0:7];
    reg  [35:0] win_word0 [0:7];
    reg  [7:0]  win_busy;               // tag read out
    reg  [7:0]  win_dirty;
    reg  [7:0]  win_near;               // the entry's tag is one bit or less from a clean order's
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  count;
    reg  [17:0] next_slot;
    reg         slots_issued;           // every slot of the walk has been given a tag read
    reg         full_out;               // completion read out for the head entry

    wire        head_back  = count != 4'd0 && !win_busy[head];
    wire        head_near  = win_near[head];

    // CURSOR
    // A position is a slot number, or 2^18 + i for stash entry i, which is
    // the encoding of the move ports. The registered position lines up with
    // the registered move event below.
    reg  [5:0]  stash_cursor;
    reg         in_stash;
    reg         walking;
    reg  [18:0] cursor_pos;

    // Once the last slot has been issued, next_slot has wrapped to 0 and the
    // cursor stands at the first stash entry until the stash walk begins.
    always @(posedge clk)
        cursor_pos <= in_stash      ? {1'b1, 12'd0, stash_cursor} :
                      count != 4'd0 ? {1'b0, win_slot[head]} :
                      slots_issued  ? {1'b1, 18'd0} : {1'b0, next_slot};

    // MOVE QUEUE
    // A move into or out of the position at the cursor counts as crossing
    // it, because the read there may miss the order on either side.
    reg         mv_seen;
    reg  [31:0] mv_seen_id;
    reg  [18:0] mv_seen_from;
    reg  [18:0] mv_seen_to;
    reg         mv_walking;

    always @(posedge clk) begin
        mv_seen      <= mv_valid && !rst;
        mv_seen_id   <= mv_id;
        mv_seen_from <= mv_from[18] ? {1'b1, 12'd0, mv_from[5:0]} : mv_from;
        mv_seen_to   <= mv_to[18] ? {1'b1, 12'd0, mv_to[5:0]} : mv_to;
        mv_walking   <= walking;
    end

    wire crossing = mv_seen && mv_walking && mv_seen_from >= cursor_pos && mv_seen_to <= cursor_pos;

    reg  [31:0]         queue_mem [0:(1<<QUEUE_BITS)-1];
    reg  [QUEUE_BITS:0] queue_wr;
    reg  [QUEUE_BITS:0] queue_rd;
    reg  [31:0]         queue_q;
    reg                 overflow;
    wire                queue_full  = (queue_wr - queue_rd) == QUEUE_DEPTH;

    // The empty test is registered, so that the walk's issue decision reads
    // a register, not the pointer compare (record pnr-26). It equals
    // queue_wr == queue_rd in every cycle. A push leaves the queue not
    // empty, and a pop alone empties it when it holds one entry. The pop
    // is S_Q_READ, which the sequencer enters only from a queue that is not
    // empty, so a push with a pop leaves it not empty as well.
    reg                 queue_empty;
    wire                queue_push   = crossing && !queue_full;
    wire                queue_lost   = crossing && queue_full;
    wire                queue_pop    = state == S_Q_READ;
    wire                queue_single = queue_wr == queue_rd + 1'b1;

    always @(posedge clk)
        if (queue_push)
            queue_mem[queue_wr[QUEUE_BITS-1:0]] <= mv_seen_id;

    always @(posedge clk)
        queue_q <= queue_mem[queue_rd[QUEUE_BITS-1:0]];

    // REQUEST PORT STATE
    // The walk stops issuing while a queued order waits or the queue has
    // overflowed, and the queue's lookups and a restart start only when no
    // read is out.
    wire req_free = !snp_req_valid || snp_req_ready;
    wire quiet    = win_busy == 8'd0 && !full_out && !snp_req_valid;
    wire pause    = !queue_empty || overflow;

    // A full queue has lost a moved order, so the cycle is given up and a
    // new one starts. The restart is registered, because it resets most of
    // the sequencer (record pnr-22). In the cycle between the test and the
    // restart the sequencer issues no read: a paused walk that has gone
    // quiet holds, and S_STASH and S_DRAIN issue none.
    wire restart_now = overflow && ((state == S_WALK && quiet) || state == S_STASH || state == S_DRAIN);
    reg  restart;

    always @(posedge clk)
        restart <= !rst && !restart && restart_now;

    always @(posedge clk) begin
        if (rst || restart) begin
            queue_wr    <= 0;
            queue_rd    <= 0;
            queue_empty <= 1'b1;
            overflow    <= 1'b0;
        end else begin
            if (queue_push)
                queue_wr <= queue_wr + 1'b1;
            if (queue_pop)
                queue_rd <= queue_rd + 1'b1;
            if (queue_push)
                queue_empty <= 1'b0;
            else if (queue_pop)
                queue_empty <= queue_single;
            if (queue_lost)
                overflow <= 1'b1;
        end
    end

    always @(posedge clk)
        if (rst)
            cnt_queued <= 32'd0;
        else if (crossing && cnt_queued != 32'hFFFF_FFFF)
            cnt_queued <= cnt_queued + 32'd1;

    // HASHING
    reg  [31:0] hash_in;
    reg  [31:0] unhash_in;
    wire [31:0] hash_out;
    wire [31:0] unhash_out;

    feistel #(.INVERSE(0)) u_hash (
        .clk      (clk),
        .in_word  (hash_in),
        .out_word (hash_out)
    );

    feistel #(.INVERSE(1)) u_unhash (
        .clk      (clk),
        .in_word  (unhash_in),
        .out_word (unhash_out)
    );

    // QUEUED ORDER
    reg  [31:0] q_id;
    reg  [16:0] q_bucket1;
    reg  [16:0] q_bucket2;
    reg  [14:0] q_rem;
    reg  [1:0]  q_way;                  // {alternate bucket, way}
    reg         q_dirty;
    reg         scan_live;
    reg  [5:0]  scan_shown;

    // The stash compares the entry it reads with the queued ID, which holds
    // from S_Q_READ to the end of the scan, so that the scan's decision does
    // not wait for a 32-bit compare after the long route from the stash.
    assign stash_rd_key = q_id;
    wire [1:0]  q_next_way = q_way + 2'd1;
    wire [15:0] q_key      = {q_way[1], q_rem};
    wire        hit_queued = wr_seen && (wr_seen_slot[17:1] == q_bucket1 || wr_seen_slot[17:1] == q_bucket2);

    always @(posedge clk)
        if (state == S_Q_LOOKUP)
            q_dirty <= 1'b0;
        else if (hit_queued)
            q_dirty <= 1'b1;

    // RESPONSES
    wire [4:0]  rsp_tag_ks  = {snp_rsp_word0[26:25], snp_rsp_word0[23:21]};
    wire [15:0] rsp_tag_key = snp_rsp_word0[20:5];
    wire        rsp_clean   = snp_rsp_data[134:133] == `KIND_ORDER && snp_rsp_data[131:129] == `SOP_CLEAN &&
                              !snp_rsp_uncorrectable;
    wire        rsp_window  = snp_rsp_valid && !snp_rsp_tag[3];
    wire        rsp_full    = snp_rsp_valid && snp_rsp_tag == TAG_FULL;

    // ORDER FIELDS
    reg         o_side;
    reg         o_compact;
    reg  [11:0] o_index;
    reg  [31:0] o_price;
    reg  [31:0] o_qty;
    reg  [39:0] o_stamp;
    reg  [31:0] o_id;
    reg  [63:0] o_tag;
    reg  [31:0] sent;

    wire [31:0] o_level_price = o_side ? cfg_ask_base + {20'd0, o_index} : cfg_bid_base - {20'd0, o_index};
    wire        o_outside     = !o_compact && outside_ladder(o_side, o_price, cfg_bid_base, cfg_ask_base);

    // MESSAGE OUT
    assign msg_valid       = state == S_EMIT || state == S_START || state == S_END;
    assign msg_cycle_start = state == S_START;
    assign msg_cycle_end   = state == S_END;

    always @* begin
        msg_data = 256'd0;
        case (state)
        S_START: begin
            msg_data[255:248] = SN_START;
            msg_data[223:192] = msg_cycle;
            msg_data[127:64]  = conf_seq;
        end
        S_END: begin
            msg_data[255:248] = SN_END;
            msg_data[223:192] = msg_cycle;
            msg_data[191:160] = sent;
            msg_data[127:64]  = conf_seq;
        end
        default: begin
            msg_data[255:248] = SN_ORDER;
            msg_data[240]     = o_side;
            msg_data[232]     = o_outside;
            msg_data[223:192] = o_id;
            msg_data[191:160] = o_compact ? o_level_price : o_price;
            msg_data[159:128] = o_qty;
            msg_data[103:64]  = o_stamp;
            msg_data[63:0]    = o_tag;
        end
        endcase
    end

    // WINDOW ISSUE
    // The head's completion goes first, then a second tag read of a written
    // head, then the next slot, which may go out while the head's order is
    // being sent. Nothing new goes out once a paused walk has gone quiet.
    wire walk_on     = state == S_WALK || state == S_FULL_WAIT || state == S_UNHASH ||
                       (state == S_EMIT && emit_head);
    wire hold        = pause && quiet;
    wire want_full   = state == S_WALK && !hold && head_back && !win_dirty[head] && head_near &&
                       !full_out;
    wire want_reread = state == S_WALK && !hold && head_back && win_dirty[head];
    wire want_next   = walk_on && !pause && !slots_issued && count != 4'd8;
    wire issue_full   = req_free && want_full;
    wire issue_reread = req_free && !want_full && want_reread;
    wire issue_next   = req_free && !want_full && !want_reread && want_next;

    integer e;

    // The write compares do not wait for the issue decision, which only
    // picks among them.
    wire       hit_next = wr_seen && wr_seen_slot == next_slot;
    reg  [7:0] hit_win;

    integer h;

    always @* begin
        for (h = 0; h < 8; h = h + 1)
            hit_win[h] = wr_seen && wr_seen_slot == win_slot[h];
    end

    always @(posedge clk) begin
        for (e = 0; e < 8; e = e + 1) begin
            if (issue_next && tail == e[2:0])
                win_dirty[e] <= hit_next;
            else if (issue_reread && head == e[2:0])
                win_dirty[e] <= hit_win[e];
            else if (hit_win[e])
                win_dirty[e] <= 1'b1;
        end
        // The clean test of a returned tag is kept beside it, so that the
        // walk's decision does not read the tag store.
        if (rsp_window) begin
            win_word0[snp_rsp_tag[2:0]] <= snp_rsp_word0;
            win_near[snp_rsp_tag[2:0]]  <= near_clean(rsp_tag_ks);
        end
        if (issue_next)
            win_slot[tail] <= next_slot;
    end

    // ORDER FIELD LOADS
    // The fields are loaded from every response, stash entry and unhashed
    // ID that may become a message, whatever the sequencer then decides, so
    // that their enables are the state and the response alone. They are
    // read only in S_EMIT, and each load below comes before the sequencer
    // can enter it from that state.
    wire load_rsp   = (state == S_FULL_WAIT && rsp_full) || (state == S_Q_FULL && snp_rsp_valid);
    wire load_stash = (state == S_STASH_READ && wait_count != 2'd0 && stash_rd_valid) ||
                      (state == S_Q_SCAN && scan_live && stash_rd_match);

    always @(posedge clk) begin
        if (load_rsp) begin
            o_side    <= snp_rsp_data[112];
            o_compact <= snp_rsp_data[132];
            o_index   <= snp_rsp_data[71:60];
            o_price   <= snp_rsp_data[107:76];
            o_qty     <= snp_rsp_data[132] ? {8'd0, snp_rsp_data[59:36]} : snp_rsp_data[67:36];
            o_stamp   <= {snp_rsp_data[111:108], snp_rsp_data[35:0]};
            o_tag     <= conf_seq;
        end else if (load_stash) begin
            o_side    <= stash_rd_data[104];
            o_compact <= 1'b0;
            o_price   <= stash_rd_data[103:72];
            o_qty     <= stash_rd_data[71:40];
            o_stamp   <= stash_rd_data[39:0];
            o_tag     <= conf_seq;
        end
        if (state == S_FULL_WAIT && rsp_full)
            unhash_in <= {snp_rsp_data[128] ? win_slot[head][17:1] ^ alt_mask(snp_rsp_data[127:113])
                                            : win_slot[head][17:1],
                          snp_rsp_data[127:113]};
        if (state == S_UNHASH && wait_count == 2'd2)
            o_id <= unhash_out;
        else if (state == S_STASH_READ)
            o_id <= stash_rd_id;
        else if (state == S_Q_FULL || state == S_Q_SCAN)
            o_id <= q_id;
    end

    // STASH READ INDEX
    // Set outside the reset and restart branches, so that neither is in
    // front of the stash's read. It is read only in S_STASH_READ and
    // S_Q_SCAN, which are entered only from S_STASH and S_Q_NEXT.
    always @(posedge clk)
        case (state)
        S_STASH:  stash_rd_index <= stash_cursor;
        S_Q_NEXT: stash_rd_index <= 6'd0;
        S_Q_SCAN:
            if (stash_rd_index != 6'd63)
                stash_rd_index <= stash_rd_index + 6'd1;
        default:  ;
        endcase

    // SEQUENCER
    always @(posedge clk) begin
        if (rst) begin
            state         <= S_BOOT;
            resume        <= S_WALK;
            after_emit    <= S_WALK;
            seal_passed   <= 1'b0;
            emit_head     <= 1'b0;
            stash_cursor  <= 6'd0;
            in_stash      <= 1'b0;
            walking       <= 1'b0;
            snp_req_valid <= 1'b0;
            win_busy      <= 8'd0;
            head          <= 3'd0;
            tail          <= 3'd0;
            count         <= 4'd0;
            next_slot     <= 18'd0;
            slots_issued  <= 1'b0;
            full_out      <= 1'b0;
            msg_cycle     <= 32'd0;
            sent          <= 32'd0;
            cnt_cycles    <= 32'd0;
            cnt_restarts  <= 32'd0;
        end else if (restart) begin
            state     <= S_START;
            in_stash  <= 1'b0;
            walking   <= 1'b0;
            count     <= 4'd0;
            head      <= 3'd0;
            tail      <= 3'd0;
            msg_cycle <= msg_cycle + 32'd1;
            if (cnt_restarts != 32'hFFFF_FFFF)
                cnt_restarts <= cnt_restarts + 32'd1;
        end else begin

            // REQUEST REGISTER
            if (snp_req_valid && snp_req_ready)
                snp_req_valid <= 1'b0;
            if (issue_full) begin
                snp_req_valid <= 1'b1;
                snp_req_slot  <= win_slot[head];
                snp_req_mask  <= 4'b1110;
                snp_req_word0 <= win_word0[head];
                snp_req_tag   <= TAG_FULL;
                full_out      <= 1'b1;
            end else if (issue_reread) begin
                snp_req_valid  <= 1'b1;
                snp_req_slot   <= win_slot[head];
                snp_req_mask   <= 4'b0001;
                snp_req_tag    <= {1'b0, head};
                win_busy[head] <= 1'b1;
            end else if (issue_next) begin
                snp_req_valid  <= 1'b1;
                snp_req_slot   <= next_slot;
                snp_req_mask   <= 4'b0001;
                snp_req_tag    <= {1'b0, tail};
                win_busy[tail] <= 1'b1;
                tail           <= tail + 3'd1;
                count          <= count + 4'd1;
                next_slot      <= next_slot + 18'd1;
                slots_issued   <= next_slot == 18'h3FFFF;
            end
            if (rsp_window)
                win_busy[snp_rsp_tag[2:0]] <= 1'b0;

            case (state)

            // After a reset the SRAM still holds the entries of the last run
            // until the engine has cleared the table. The engine seals only
            // after the clear, so the first cycle waits for the first seal.
            S_BOOT:
                if (seal)
                    state <= S_START;

            // CYCLE MARKERS
            S_START:
                if (msg_ready) begin
                    next_slot    <= 18'd0;
                    slots_issued <= 1'b0;
                    stash_cursor <= 6'd0;
                    in_stash     <= 1'b0;
                    sent         <= 32'd0;
                    walking      <= 1'b1;
                    state        <= S_WALK;
                end

            S_END:
                if (msg_ready) begin
                    msg_cycle <= msg_cycle + 32'd1;
                    if (cnt_cycles != 32'hFFFF_FFFF)
                        cnt_cycles <= cnt_cycles + 32'd1;
                    state <= S_START;
                end

            // SLOTS
            // A head entry that is clean by its tag waits for its completion,
            // and any other entry whose tag was not written is finished.
            S_WALK:
                if (!queue_empty && !overflow && quiet) begin
                    resume <= S_WALK;
                    state  <= S_Q_READ;
                end else if (issue_full) begin
                    state <= S_FULL_WAIT;
                end else if (head_back && !win_dirty[head] && !head_near) begin
                    head  <= head + 3'd1;
                    count <= count - 4'd1 + {3'd0, issue_next};
                end else if (count == 4'd0 && slots_issued && !issue_next) begin
                    in_stash <= 1'b1;
                    state    <= S_STASH;
                end

            S_FULL_WAIT:
                if (rsp_full) begin
                    full_out <= 1'b0;
                    if (win_dirty[head] || hit_win[head]) begin
                        state <= S_WALK;
                    end else if (rsp_clean) begin
                        wait_count <= 2'd0;
                        state      <= S_UNHASH;
                    end else begin
                        head  <= head + 3'd1;
                        count <= count - 4'd1 + {3'd0, issue_next};
                        state <= S_WALK;
                    end
                end

            // The inverse permutation takes two cycles after its input
            // register. The head entry is finished once its message is out.
            S_UNHASH: begin
                wait_count <= wait_count + 2'd1;
                if (wait_count == 2'd2) begin
                    after_emit <= S_WALK;
                    emit_head  <= 1'b1;
                    state      <= S_EMIT;
                end
            end

            S_EMIT:
                if (msg_ready) begin
                    sent  <= sent + 32'd1;
                    state     <= back_to(after_emit);
                    emit_head <= 1'b0;
                    if (emit_head) begin
                        head  <= head + 3'd1;
                        count <= count - 4'd1 + {3'd0, issue_next};
                    end
                end

            // STASH
            // The read port answers in the cycle after the index is set.
            S_STASH:
                if (!queue_empty && !overflow) begin
                    resume <= S_STASH;
                    state  <= S_Q_READ;
                end else begin
                    wait_count <= 2'd0;
                    state      <= S_STASH_READ;
                end

            S_STASH_READ:
                if (wait_count == 2'd0) begin
                    wait_count <= 2'd1;
                end else if (stash_rd_valid) begin
                    after_emit <= S_STASH_NEXT;
                    state      <= S_EMIT;
                end else begin
                    state <= S_STASH_NEXT;
                end

            S_STASH_NEXT:
                if (stash_cursor == 6'd63) begin
                    walking <= 1'b0;
                    state   <= S_DRAIN;
                end else begin
                    stash_cursor <= stash_cursor + 6'd1;
                    state        <= S_STASH;
                end

            // The last moves of the walk reach the queue a cycle after the
            // walk ends, so the end waits for them.
            S_DRAIN:
                if (!queue_empty && !overflow) begin
                    resume <= S_DRAIN;
                    state  <= S_Q_READ;
                end else if (!mv_walking && !mv_seen && !overflow) begin
                    in_stash    <= 1'b0;
                    seal_passed <= 1'b0;
                    state       <= S_SETTLE;
                end

            // An order that was pending or hidden when the cursor passed it
            // is published by a flush. The cycle end waits until the interval
            // open now has been sealed and flushed, so that every such order
            // has a message below the cycle end's tag.
            S_SETTLE: begin
                if (seal)
                    seal_passed <= 1'b1;
                if (seal_passed && !flush_busy)
                    state <= S_END;
            end

            // QUEUED ORDER
            // The order is looked up by ID in its four slots and then in the
            // stash, and sent with its state at that time. A write to either
            // bucket during the lookup starts it again.
            S_Q_READ: begin
                hash_in    <= queue_q;
                q_id       <= queue_q;
                wait_count <= 2'd0;
                state      <= S_Q_HASH;
            end

            S_Q_HASH: begin
                wait_count <= wait_count + 2'd1;
                if (wait_count == 2'd2) begin
                    q_bucket1 <= hash_out[31:15];
                    q_bucket2 <= hash_out[31:15] ^ alt_mask(hash_out[14:0]);
                    q_rem     <= hash_out[14:0];
                    state     <= S_Q_LOOKUP;
                end
            end

            S_Q_LOOKUP: begin
                q_way         <= 2'd0;
                snp_req_valid <= 1'b1;
                snp_req_slot  <= {q_bucket1, 1'b0};
                snp_req_mask  <= 4'b0001;
                snp_req_tag   <= TAG_LOOKUP;
                state         <= S_Q_TAG;
            end

            // The tag word is loaded from every response, whatever the key
            // compare decides, so that its enable does not wait for the
            // compare. Only a 1110 read uses it, and no request is out here.
            S_Q_TAG:
                if (snp_rsp_valid) begin
                    snp_req_word0 <= snp_rsp_word0;
                    if (near_clean(rsp_tag_ks) && near_key(rsp_tag_key, q_key)) begin
                        snp_req_valid <= 1'b1;
                        snp_req_slot  <= {q_way[1] ? q_bucket2 : q_bucket1, q_way[0]};
                        snp_req_mask  <= 4'b1110;
                        snp_req_tag   <= TAG_FULL;
                        state         <= S_Q_FULL;
                    end else begin
                        state <= S_Q_NEXT;
                    end
                end

            S_Q_FULL:
                if (snp_rsp_valid) begin
                    if (q_dirty || hit_queued) begin
                        state <= S_Q_LOOKUP;
                    end else if (rsp_clean && snp_rsp_data[128:113] == q_key) begin
                        after_emit <= resume;
                        state      <= S_EMIT;
                    end else begin
                        state <= S_Q_NEXT;
                    end
                end

            S_Q_NEXT:
                if (q_way == 2'd3) begin
                    scan_live <= 1'b0;
                    state     <= S_Q_SCAN;
                end else begin
                    q_way         <= q_next_way;
                    snp_req_valid <= 1'b1;
                    snp_req_slot  <= {q_next_way[1] ? q_bucket2 : q_bucket1, q_next_way[0]};
                    snp_req_mask  <= 4'b0001;
                    snp_req_tag   <= TAG_LOOKUP;
                    state         <= S_Q_TAG;
                end

            // One stash entry per cycle, each answered a cycle later.
            S_Q_SCAN: begin
                scan_live  <= 1'b1;
                scan_shown <= stash_rd_index;
                if (scan_live && stash_rd_match) begin
                    if (q_dirty || hit_queued) begin
                        state <= S_Q_LOOKUP;
                    end else begin
                        after_emit <= resume;
                        state      <= S_EMIT;
                    end
                end else if (scan_live && scan_shown == 6'd63) begin
                    state <= (q_dirty || hit_queued) ? S_Q_LOOKUP : back_to(resume);
                end
            end

            default:
                state <= S_BOOT;
            endcase
        end
    end

    // SIMULATION ONLY: KEPT CLEAN TEST
    // The kept clean test of a returned head entry must equal the test of
    // its stored tag. The check starts after the first reset, because the
    // registers start random.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst && head_back &&
            head_near != near_clean({win_word0[head][26:25], win_word0[head][23:21]}))
            $error("snapshot_cycler: kept clean test differs from the head entry's tag");

    // The stash's match is the compare of the entry read with the queued ID.
    always @(posedge clk)
        if (reset_seen && !rst && state == S_Q_SCAN && scan_live &&
            stash_rd_match != (stash_rd_valid && stash_rd_id == q_id))
            $error("snapshot_cycler: stash_rd_match differs from the compare of the entry read with q_id");

    // The return states are the four that back_to passes on unchanged.
    always @(posedge clk)
        if (reset_seen && !rst && (back_to(resume) != resume || back_to(after_emit) != after_emit))
            $error("snapshot_cycler: a return state outside S_WALK, S_STASH, S_STASH_NEXT and S_DRAIN");

    // The registered empty test equals the pointer compare.
    always @(posedge clk)
        if (reset_seen && !rst && queue_empty != (queue_wr == queue_rd))
            $error("snapshot_cycler: queue_empty differs from queue_wr == queue_rd");

    // S_Q_TAG loads the request's tag word from every response, which is
    // safe only while no request waits for the controller.
    always @(posedge clk)
        if (reset_seen && !rst && !restart && state == S_Q_TAG && snp_rsp_valid && snp_req_valid)
            $error("snapshot_cycler: S_Q_TAG loaded the tag word under a waiting request");

    // The empty test's update relies on no pop from an empty queue.
    always @(posedge clk)
        if (reset_seen && !rst && !restart && queue_pop && queue_wr == queue_rd)
            $error("snapshot_cycler: S_Q_READ popped an empty move queue");

    // The cycle between a restart's test and the restart issues no read: a
    // request that is valid at the restart was valid and not taken before.
    reg sim_req_free;

    always @(posedge clk)
        sim_req_free <= req_free;

    always @(posedge clk)
        if (reset_seen && !rst && restart && snp_req_valid && sim_req_free)
            $error("snapshot_cycler: a read was issued between the restart test and the restart");
`endif

endmodule
