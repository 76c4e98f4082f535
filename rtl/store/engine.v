// Coalescing engine and hashed order store of one partition.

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
    output wire         seal,
    output wire [63:0]  seal_last_seq,
    output wire [2:0]   seal_flags,
    output wire [31:0]  seal_gap_count,
    output wire [63:0]  seal_gap_first,
    output wire [63:0]  seal_gap_lost,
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
    output wire         frec_valid,
    input  wire         frec_ready,
    output wire [2:0]   frec_type,
    output wire         frec_side,
    output wire [31:0]  frec_id,
    output wire [31:0]  frec_price,
    output wire [31:0]  frec_qty,
    output wire [39:0]  frec_stamp,
    output wire         frec_outside,
    output wire         frec_level_empty,

    // SRAM CONTROLLER
    output reg          req_valid,
    input  wire         req_ready,
    output reg  [1:0]   req_kind,
    output reg  [17:0]  req_slot,
    output reg  [3:0]   req_mask,
    output reg  [134:0] req_data,
    output reg  [35:0]  req_word0,
    output reg          req_link,
    output reg  [17:0]  req_old,
    output reg  [17:0]  req_new,
    output reg  [5:0]   req_tag,
    input  wire         rsp_valid,
    input  wire [5:0]   rsp_tag,
    input  wire [134:0] rsp_data,
    input  wire [35:0]  rsp_word0,
    input  wire         rsp_corrected,
    input  wire         rsp_uncorrectable,
    output wire         ecc_used_corrected,
    output wire         ecc_used_fatal,

    // SNAPSHOT CYCLER
    output wire         mv_valid,
    output wire [31:0]  mv_id,
    output wire [18:0]  mv_from,
    output wire [18:0]  mv_to,
    input  wire [5:0]   stash_rd_index,
    input  wire [31:0]  stash_rd_key,
    output wire         stash_rd_valid,
    output wire         stash_rd_match,
    output wire [31:0]  stash_rd_id,
    output wire [104:0] stash_rd_data,

    // CONFIGURATION
    input  wire [31:0]  cfg_bid_base,
    input  wire [31:0]  cfg_ask_base,
    input  wire [17:0]  cfg_occ_threshold,
    input  wire [6:0]   cfg_stash_threshold,
    input  wire [17:0]  cfg_pending_cap,

    // COUNTERS
    output wire [31:0]  cnt_protocol_errors,
    output wire [31:0]  cnt_live_orders,
    output wire [31:0]  cnt_occupancy,
    output wire [31:0]  cnt_stash_count,
    output wire [31:0]  cnt_stash_peak,
    output wire [31:0]  cnt_moves,
    output wire [31:0]  cnt_stall_cycles,
    output wire [31:0]  cnt_outside_ladder,
    output wire [31:0]  cnt_pressure,
    output wire [31:0]  cnt_engine_busy,
    output wire [31:0]  cnt_insert_stalls,
    output reg  [31:0]  cnt_mem_ops,
    output reg  [31:0]  cnt_uncorrectable
);

    localparam [1:0] RQ_READ = 2'd0, RQ_PATCH = 2'd2;

    // RESPONSE REGISTER
    // The controller's response is registered at the engine's port, so that
    // the tag decode, the stale and near tests and the write-back selects
    // start at flip-flops beside the engine instead of at the controller's
    // decoder, which the placer keeps near the SRAM pads. It adds a cycle to
    // every read. The stale tests do not depend on when a response arrives:
    // a lookahead entry or pop read stays started, and marked by any write
    // offered, until it retires, and execute uses a batch only when all of
    // its responses are in.
    reg          rq_valid;
    reg  [5:0]   rq_tag;
    reg  [134:0] rq_data;
    reg  [35:0]  rq_word0;
    reg          rq_corrected, rq_uncorrectable;
    reg  [7:0]   rq_own;                    // execute's batch reads by index, one-hot
    reg  [3:0]   rq_comp;                   // execute's completion reads by way, one-hot

    always @(posedge clk) begin
        rq_valid         <= rsp_valid && !rst;
        rq_own           <= rsp_valid && !rst && rsp_tag[2:0] == 3'd7 ? 8'd1 << rsp_tag[5:3] : 8'd0;
        rq_comp          <= rsp_valid && !rst && rsp_tag[2:0] == 3'd6 && rsp_tag[5] ? 4'd1 << rsp_tag[4:3] : 4'd0;
        rq_tag           <= rsp_tag;
        rq_data          <= rsp_data;
        rq_word0         <= rsp_word0;
        rq_corrected     <= rsp_corrected;
        rq_uncorrectable <= rsp_uncorrectable;
    end

    // DISPATCH TO WINDOW
    wire         ex_ready, open_iv, drain_blocked;
    wire         drain_failed, slot_freed, retry_expired, stash_drainable;
    wire [5:0]   drain_failed_index;
    wire         space_wait, head_stalled, aside_valid, aside_taken;
    wire [31:0]  aside_id, aside_hash;
    wire         d_valid, d_follower, d_annex, d_st_valid, d_st_search;
    wire [1:0]   d_kind;
    wire [2:0]   d_type;
    wire         d_side;
    wire [31:0]  d_id, d_price, d_qty, d_hash;
    wire [63:0]  d_seq;
    wire [5:0]   d_st_gen;
    wire         d_pop_valid;
    wire [12:0]  d_pop_level;
    wire         d_search_start;
    wire [31:0]  d_search_id;
    wire [2:0]   d_search_entry;
    wire         win_room, win_room_pair, win_drain, win_pop_busy;
    wire [2:0]   win_tail;
    wire [7:0]   win_id_valid;
    wire [255:0] win_ids;

    // WINDOW TO EXECUTE
    wire         head_valid, head_fresh, head_redo, head_go, head_retire;
    wire [1:0]   head_kind;
    wire [2:0]   head_type;
    wire         head_side;
    wire [31:0]  head_id, head_price, head_qty;
    wire [63:0]  head_seq;
    wire [16:0]  head_bucket;
    wire [14:0]  head_rem;
    wire [3:0]   head_have;
    wire [143:0] head_tags;
    wire [1:0]   head_comp_valid, head_comp_corrected, head_comp_bad;
    wire [3:0]   head_comp_way;
    wire [269:0] head_comp_data;
    wire         head_many, head_st_valid, head_st_hit;
    wire [5:0]   head_st_gen, head_st_index;
    wire         pop_ready, pop_stale, pop_corrected, pop_bad, pop_retire;
    wire [12:0]  pop_level;
    wire [17:0]  pop_slot;
    wire [134:0] pop_data;

    // REQUESTERS
    wire         la_req_valid, la_req_ready;
    wire [17:0]  la_req_slot;
    wire [3:0]   la_req_mask;
    wire [35:0]  la_req_word0;
    wire [5:0]   la_req_tag;
    wire         ex_req_valid, ex_req_ready;
    wire [1:0]   ex_req_kind;
    wire [17:0]  ex_req_slot;
    wire [3:0]   ex_req_mask;
    wire [134:0] ex_req_data;
    wire         ex_req_link;
    wire [17:0]  ex_req_old, ex_req_new;
    wire [5:0]   ex_req_tag;
    wire [35:0]  ex_req_word0;

    // DIRECTORY
    wire         dir_ready;
    wire         dir_rd_valid, dir_rd_parity, dir_rd_done, dir_rd_listed;
    wire [12:0]  dir_rd_level;
    wire [17:0]  dir_rd_head, dir_rd_tail;
    wire         dir_wr_valid, dir_wr_head, dir_wr_tail, dir_wr_set, dir_wr_clear, dir_wr_parity, dir_wr_ready;
    wire         dir_wr_ready_next;
    wire [12:0]  dir_wr_level;
    wire [17:0]  dir_wr_head_value, dir_wr_tail_value;
    wire         pop_dir_valid, pop_dir_parity, pop_dir_done, pop_dir_listed;
    wire [12:0]  pop_dir_level;
    wire [17:0]  pop_dir_head, pop_dir_tail;
    wire         pop_listed;
    wire [17:0]  pop_head, pop_tail;

    // STASH
    wire         ex_st_req;
    wire [31:0]  ex_st_req_id;
    wire [5:0]   stash_read_index;
    wire [104:0] stash_read_data;
    wire [31:0]  stash_first_id;
    wire         stash_write, stash_remove, stash_full;
    wire [31:0]  stash_write_id;
    wire [104:0] stash_write_data;
    wire [5:0]   stash_write_index, stash_remove_index;
    wire [6:0]   stash_count;
    wire         search_busy, search_hit;
    wire [5:0]   search_index;
    reg          search_active, search_owner, search_start;
    reg  [31:0]  search_key;
    reg  [2:0]   search_entry;
    reg          ex_st_done, la_st_done;
    reg  [5:0]   stash_gen;
    reg          stash_settling, stash_settling2;
    wire         search_free   = !search_active && !ex_st_req;
    wire         stash_change  = stash_write || stash_remove || drain_failed || slot_freed || retry_expired;
    wire         stash_settled = !stash_change && !stash_settling && !stash_settling2;

    // PORT HAND-OFF
    // The port holds two requests (the register the controller reads and a
    // skid register behind it), so a requester may enter whenever the skid
    // register is empty, and the controller's ready reaches no requester.
    reg          skid_valid;
    reg          skid_copy;                 // execute's own copy of skid_valid
    wire         out_free  = !skid_valid;
    wire         ex_post_offer;
    wire [16:0]  ex_post_bucket;
    wire         post_seen = ex_post_offer && ex_req_ready;

    dispatch u_dispatch (
        .clk            (clk),
        .rst            (rst),
        .go             (ex_ready),
        .cfg_bid_base   (cfg_bid_base),
        .cfg_ask_base   (cfg_ask_base),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_type        (op_type),
        .op_side        (op_side),
        .op_id          (op_id),
        .op_price       (op_price),
        .op_qty         (op_qty),
        .op_seq         (op_seq),
        .frec_req_valid (frec_req_valid),
        .frec_req_ready (frec_req_ready),
        .frec_req_level (frec_req_level),
        .frec_pending   (frec_valid),
        .stash_count    (stash_count),
        .stash_first_id (stash_first_id),
        .stash_settled  (stash_settled),
        .drain_blocked  (drain_blocked),
        .stash_drainable (stash_drainable),
        .stash_gen      (stash_gen),
        .search_free    (search_free),
        .search_start   (d_search_start),
        .search_id      (d_search_id),
        .search_entry   (d_search_entry),
        .win_room       (win_room),
        .win_room_pair  (win_room_pair),
        .win_tail       (win_tail),
        .win_id_valid   (win_id_valid),
        .win_ids        (win_ids),
        .win_drain      (win_drain),
        .win_pop_busy   (win_pop_busy),
        .out_valid      (d_valid),
        .out_kind       (d_kind),
        .out_type       (d_type),
        .out_side       (d_side),
        .out_id         (d_id),
        .out_price      (d_price),
        .out_qty        (d_qty),
        .out_seq        (d_seq),
        .out_hash       (d_hash),
        .out_follower   (d_follower),
        .out_annex      (d_annex),
        .out_st_valid   (d_st_valid),
        .out_st_search  (d_st_search),
        .out_st_gen     (d_st_gen),
        .pop_valid      (d_pop_valid),
        .pop_level      (d_pop_level),
        .space_wait     (space_wait),
        .head_stalled   (head_stalled),
        .aside_valid    (aside_valid),
        .aside_id       (aside_id),
        .aside_hash     (aside_hash),
        .aside_taken    (aside_taken)
    );

    lookahead u_lookahead (
        .clk                 (clk),
        .rst                 (rst),
        .in_valid            (d_valid),
        .in_kind             (d_kind),
        .in_type             (d_type),
        .in_side             (d_side),
        .in_id               (d_id),
        .in_price            (d_price),
        .in_qty              (d_qty),
        .in_seq              (d_seq),
        .in_hash             (d_hash),
        .in_follower         (d_follower),
        .in_annex            (d_annex),
        .in_st_valid         (d_st_valid),
        .in_st_search        (d_st_search),
        .in_st_gen           (d_st_gen),
        .room                (win_room),
        .room_pair           (win_room_pair),
        .tail_index          (win_tail),
        .id_valid            (win_id_valid),
        .ids                 (win_ids),
        .drain_present       (win_drain),
        .pop_in_valid        (d_pop_valid),
        .pop_in_level        (d_pop_level),
        .pop_busy            (win_pop_busy),
        .st_done             (la_st_done),
        .st_entry            (search_entry),
        .st_hit              (search_hit),
        .st_index            (search_index),
        .dir_rd_valid        (pop_dir_valid),
        .dir_rd_level        (pop_dir_level),
        .dir_rd_parity       (pop_dir_parity),
        .dir_rd_done         (pop_dir_done),
        .dir_rd_head         (pop_dir_head),
        .dir_rd_tail         (pop_dir_tail),
        .dir_rd_listed       (pop_dir_listed),
        .dir_wr_valid        (dir_wr_valid),
        .dir_wr_key          ({dir_wr_parity, dir_wr_level}),
        .dir_wr_head         (dir_wr_head),
        .dir_wr_tail         (dir_wr_tail),
        .dir_wr_set          (dir_wr_set),
        .dir_wr_clear        (dir_wr_clear),
        .dir_wr_head_value   (dir_wr_head_value),
        .dir_wr_tail_value   (dir_wr_tail_value),
        .open_iv             (open_iv),
        .post_valid          (post_seen),
        .post_bucket         (ex_post_bucket),
        .req_valid           (la_req_valid),
        .req_ready           (la_req_ready),
        .req_slot            (la_req_slot),
        .req_mask            (la_req_mask),
        .req_word0           (la_req_word0),
        .req_tag             (la_req_tag),
        .rsp_valid           (rq_valid),
        .rsp_tag             (rq_tag),
        .rsp_entry_ahead     (rsp_tag[5:3]),
        .rsp_alt_ahead       (rsp_tag[1]),
        .rsp_tag_ahead       (rsp_word0[26:5]),
        .rsp_data            (rq_data),
        .rsp_word0           (rq_word0),
        .rsp_corrected       (rq_corrected),
        .rsp_uncorrectable   (rq_uncorrectable),
        .head_valid          (head_valid),
        .head_fresh          (head_fresh),
        .head_redo           (head_redo),
        .head_go             (head_go),
        .head_kind           (head_kind),
        .head_type           (head_type),
        .head_side           (head_side),
        .head_id             (head_id),
        .head_price          (head_price),
        .head_qty            (head_qty),
        .head_seq            (head_seq),
        .head_bucket         (head_bucket),
        .head_rem            (head_rem),
        .head_have           (head_have),
        .head_tags           (head_tags),
        .head_comp_valid     (head_comp_valid),
        .head_comp_way       (head_comp_way),
        .head_comp_data      (head_comp_data),
        .head_comp_corrected (head_comp_corrected),
        .head_comp_bad       (head_comp_bad),
        .head_many           (head_many),
        .head_st_valid       (head_st_valid),
        .head_st_gen         (head_st_gen),
        .head_st_hit         (head_st_hit),
        .head_st_index       (head_st_index),
        .head_retire         (head_retire),
        .pop_ready           (pop_ready),
        .pop_stale           (pop_stale),
        .pop_level           (pop_level),
        .pop_head            (pop_head),
        .pop_tail            (pop_tail),
        .pop_listed          (pop_listed),
        .pop_slot            (pop_slot),
        .pop_data            (pop_data),
        .pop_corrected       (pop_corrected),
        .pop_bad             (pop_bad),
        .pop_retire          (pop_retire)
    );

    execute #(
        .WALK_DEPTH   (WALK_DEPTH),
        .RETRY_CYCLES (RETRY_CYCLES)
    ) u_execute (
        .clk                 (clk),
        .rst                 (rst),
        .ready               (ex_ready),
        .open_iv             (open_iv),
        .head_valid          (head_valid),
        .head_fresh          (head_fresh),
        .head_redo           (head_redo),
        .head_go             (head_go),
        .head_kind           (head_kind),
        .head_type           (head_type),
        .head_side           (head_side),
        .head_id             (head_id),
        .head_price          (head_price),
        .head_qty            (head_qty),
        .head_seq            (head_seq),
        .head_bucket         (head_bucket),
        .head_rem            (head_rem),
        .head_have           (head_have),
        .head_tags           (head_tags),
        .head_comp_valid     (head_comp_valid),
        .head_comp_way       (head_comp_way),
        .head_comp_data      (head_comp_data),
        .head_comp_corrected (head_comp_corrected),
        .head_comp_bad       (head_comp_bad),
        .head_many           (head_many),
        .head_st_valid       (head_st_valid),
        .head_st_gen         (head_st_gen),
        .head_st_hit         (head_st_hit),
        .head_st_index       (head_st_index),
        .head_retire         (head_retire),
        .pop_ready           (pop_ready),
        .pop_stale           (pop_stale),
        .pop_level           (pop_level),
        .pop_head            (pop_head),
        .pop_tail            (pop_tail),
        .pop_listed          (pop_listed),
        .pop_slot            (pop_slot),
        .pop_data            (pop_data),
        .pop_corrected       (pop_corrected),
        .pop_bad             (pop_bad),
        .pop_retire          (pop_retire),
        .req_valid           (ex_req_valid),
        .req_ready           (ex_req_ready),
        .req_kind            (ex_req_kind),
        .req_slot            (ex_req_slot),
        .req_mask            (ex_req_mask),
        .req_data            (ex_req_data),
        .req_link            (ex_req_link),
        .req_old             (ex_req_old),
        .req_new             (ex_req_new),
        .req_tag             (ex_req_tag),
        .req_word0           (ex_req_word0),
        .post_offer          (ex_post_offer),
        .post_offer_bucket   (ex_post_bucket),
        .rsp_valid           (rq_valid),
        .rsp_tag             (rq_tag),
        .rsp_own             (rq_own),
        .rsp_comp            (rq_comp),
        .rsp_data            (rq_data),
        .rsp_word0           (rq_word0),
        .rsp_corrected       (rq_corrected),
        .rsp_uncorrectable   (rq_uncorrectable),
        .ecc_used_corrected  (ecc_used_corrected),
        .ecc_used_fatal      (ecc_used_fatal),
        .dir_ready           (dir_ready),
        .dir_rd_valid        (dir_rd_valid),
        .dir_rd_level        (dir_rd_level),
        .dir_rd_parity       (dir_rd_parity),
        .dir_rd_done         (dir_rd_done),
        .dir_rd_head         (dir_rd_head),
        .dir_rd_tail         (dir_rd_tail),
        .dir_rd_listed       (dir_rd_listed),
        .dir_wr_valid        (dir_wr_valid),
        .dir_wr_head         (dir_wr_head),
        .dir_wr_tail         (dir_wr_tail),
        .dir_wr_set          (dir_wr_set),
        .dir_wr_clear        (dir_wr_clear),
        .dir_wr_level        (dir_wr_level),
        .dir_wr_parity       (dir_wr_parity),
        .dir_wr_head_value   (dir_wr_head_value),
        .dir_wr_tail_value   (dir_wr_tail_value),
        .dir_wr_ready        (dir_wr_ready),
        .dir_wr_ready_next   (dir_wr_ready_next),
        .st_req              (ex_st_req),
        .st_req_id           (ex_st_req_id),
        .st_done             (ex_st_done),
        .st_hit              (search_hit),
        .st_hit_index        (search_index),
        .stash_read_index    (stash_read_index),
        .stash_read_data     (stash_read_data),
        .stash_write         (stash_write),
        .stash_write_id      (stash_write_id),
        .stash_write_data    (stash_write_data),
        .stash_write_index   (stash_write_index),
        .stash_remove        (stash_remove),
        .stash_remove_index  (stash_remove_index),
        .stash_full          (stash_full),
        .stash_count         (stash_count),
        .stash_gen           (stash_gen),
        .drain_blocked       (drain_blocked),
        .drain_failed        (drain_failed),
        .drain_failed_index  (drain_failed_index),
        .slot_freed          (slot_freed),
        .retry_expired       (retry_expired),
        .space_wait          (space_wait),
        .head_stalled        (head_stalled),
        .aside_valid         (aside_valid),
        .aside_id            (aside_id),
        .aside_hash          (aside_hash),
        .aside_taken         (aside_taken),
        .bnd_timer           (bnd_timer),
        .seal                (seal),
        .seal_last_seq       (seal_last_seq),
        .seal_flags          (seal_flags),
        .seal_gap_count      (seal_gap_count),
        .seal_gap_first      (seal_gap_first),
        .seal_gap_lost       (seal_gap_lost),
        .flush_busy          (flush_busy),
        .frec_valid          (frec_valid),
        .frec_ready          (frec_ready),
        .frec_type           (frec_type),
        .frec_side           (frec_side),
        .frec_id             (frec_id),
        .frec_price          (frec_price),
        .frec_qty            (frec_qty),
        .frec_stamp          (frec_stamp),
        .frec_outside        (frec_outside),
        .frec_level_empty    (frec_level_empty),
        .mv_valid            (mv_valid),
        .mv_id               (mv_id),
        .mv_from             (mv_from),
        .mv_to               (mv_to),
        .cfg_bid_base        (cfg_bid_base),
        .cfg_ask_base        (cfg_ask_base),
        .cfg_occ_threshold   (cfg_occ_threshold),
        .cfg_stash_threshold (cfg_stash_threshold),
        .cfg_pending_cap     (cfg_pending_cap),
        .cnt_protocol_errors (cnt_protocol_errors),
        .cnt_live_orders     (cnt_live_orders),
        .cnt_occupancy       (cnt_occupancy),
        .cnt_stash_peak      (cnt_stash_peak),
        .cnt_moves           (cnt_moves),
        .cnt_stall_cycles    (cnt_stall_cycles),
        .cnt_outside_ladder  (cnt_outside_ladder),
        .cnt_pressure        (cnt_pressure),
        .cnt_engine_busy     (cnt_engine_busy),
        .cnt_insert_stalls   (cnt_insert_stalls)
    );

    level_dir u_dir (
        .clk            (clk),
        .rst            (rst),
        .ready          (dir_ready),
        .rd_valid       (dir_rd_valid),
        .rd_level       (dir_rd_level),
        .rd_parity      (dir_rd_parity),
        .rd_done        (dir_rd_done),
        .rd_head        (dir_rd_head),
        .rd_tail        (dir_rd_tail),
        .rd_listed      (dir_rd_listed),
        .wr_valid       (dir_wr_valid),
        .wr_head        (dir_wr_head),
        .wr_tail        (dir_wr_tail),
        .wr_set         (dir_wr_set),
        .wr_clear       (dir_wr_clear),
        .wr_level       (dir_wr_level),
        .wr_parity      (dir_wr_parity),
        .wr_head_value  (dir_wr_head_value),
        .wr_tail_value  (dir_wr_tail_value),
        .wr_ready       (dir_wr_ready),
        .wr_ready_next  (dir_wr_ready_next),
        .rd2_valid      (pop_dir_valid),
        .rd2_level      (pop_dir_level),
        .rd2_parity     (pop_dir_parity),
        .rd2_done       (pop_dir_done),
        .rd2_head       (pop_dir_head),
        .rd2_tail       (pop_dir_tail),
        .rd2_listed     (pop_dir_listed),
        .sealed_parity  (~open_iv),
        .ffs_req        (ffs_req),
        .ffs_side       (ffs_side),
        .ffs_valid      (ffs_valid),
        .ffs_found      (ffs_found),
        .ffs_index      (ffs_index)
    );

    // STASH SEARCH
    // One search runs at a time. Execute's own search goes first, and
    // dispatch starts one only when the unit is free.
    always @(posedge clk) begin
        search_start <= 1'b0;
        ex_st_done   <= 1'b0;
        la_st_done   <= 1'b0;
        if (search_active && !search_start && !search_busy) begin
            search_active <= 1'b0;
            ex_st_done    <= search_owner;
            la_st_done    <= !search_owner;
        end else if (!search_active && ex_st_req && !ex_st_done) begin
            search_active <= 1'b1;
            search_owner  <= 1'b1;
            search_start  <= 1'b1;
            search_key    <= ex_st_req_id;
        end else if (!search_active && d_search_start) begin
            search_active <= 1'b1;
            search_owner  <= 1'b0;
            search_start  <= 1'b1;
            search_key    <= d_search_id;
            search_entry  <= d_search_entry;
        end
        stash_settling  <= stash_change;
        stash_settling2 <= stash_settling;
        if (stash_write || stash_remove)
            stash_gen <= stash_gen + 6'd1;
        if (rst) begin
            search_active <= 1'b0;
            search_start  <= 1'b0;
            ex_st_done    <= 1'b0;
            la_st_done    <= 1'b0;
            stash_gen     <= 6'd0;
        end
    end

    stash u_stash (
        .clk          (clk),
        .rst          (rst),
        .search_start (search_start),
        .search_id    (search_key),
        .search_busy  (search_busy),
        .search_hit   (search_hit),
        .search_index (search_index),
        .read_index   (stash_read_index),
        .read_data    (stash_read_data),
        .first_id     (stash_first_id),
        .snap_index   (stash_rd_index),
        .snap_key     (stash_rd_key),
        .snap_valid   (stash_rd_valid),
        .snap_match   (stash_rd_match),
        .snap_id      (stash_rd_id),
        .snap_data    (stash_rd_data),
        .write_en     (stash_write),
        .write_id     (stash_write_id),
        .write_data   (stash_write_data),
        .remove_en    (stash_remove),
        .remove_index (stash_remove_index),
        .free_index   (stash_write_index),
        .fail_en      (drain_failed),
        .fail_index   (drain_failed_index),
        .fail_clear   (slot_freed),
        .fail_renew   (retry_expired),
        .drainable    (stash_drainable),
        .full         (stash_full),
        .count        (stash_count)
    );

    assign cnt_stash_count = {25'd0, stash_count};

    // SRAM PORT
    // Execute's requests go before lookahead's, into a two-entry queue: the
    // register that the controller reads (req_*) and a skid register
    // (sk_*) that takes a request while the controller holds the first. The
    // controller accepts them in the order in which they were posted. Every
    // write or patch that enters is compared with the window, at entry.
    // Execute's ready comes from a copy of the skid flag that feeds back on
    // itself, so synthesis keeps it apart and it can be placed beside
    // execute's sequencer, whose every gated register waits on it.
    assign ex_req_ready = !skid_copy;
    assign la_req_ready = out_free && !ex_req_valid;

    wire         port_push = out_free && (ex_req_valid || la_req_valid);
    wire         port_pop  = req_valid && req_ready;
    wire [1:0]   in_kind   = ex_req_valid ? ex_req_kind  : RQ_READ;
    wire [17:0]  in_slot   = ex_req_valid ? ex_req_slot  : la_req_slot;
    wire [3:0]   in_mask   = ex_req_valid ? ex_req_mask  : la_req_mask;
    wire [35:0]  in_word0  = ex_req_valid ? ex_req_word0 : la_req_word0;
    wire [5:0]   in_tag    = ex_req_valid ? ex_req_tag   : la_req_tag;

    reg  [1:0]   sk_kind;
    reg  [17:0]  sk_slot;
    reg  [3:0]   sk_mask;
    reg  [134:0] sk_data;
    reg  [35:0]  sk_word0;
    reg          sk_link;
    reg  [17:0]  sk_old, sk_new;
    reg  [5:0]   sk_tag;

    // The head loads when it is empty or the controller takes it: from the
    // skid register when that holds a request, else from the requester.
    wire         head_load = !req_valid || req_ready;

    always @(posedge clk) begin
        if (rst) begin
            req_valid  <= 1'b0;
            skid_valid <= 1'b0;
            skid_copy  <= 1'b0;
        end else begin
            if (head_load)
                req_valid <= skid_valid || port_push;
            if (skid_valid)
                skid_valid <= !port_pop;
            else
                skid_valid <= port_push && req_valid && !req_ready;
            if (skid_copy)
                skid_copy <= !port_pop;
            else
                skid_copy <= port_push && req_valid && !req_ready;
        end

        if (head_load) begin
            if (skid_valid) begin
                req_kind  <= sk_kind;
                req_slot  <= sk_slot;
                req_mask  <= sk_mask;
                req_data  <= sk_data;
                req_word0 <= sk_word0;
                req_link  <= sk_link;
                req_old   <= sk_old;
                req_new   <= sk_new;
                req_tag   <= sk_tag;
            end else begin
                req_kind  <= in_kind;
                req_slot  <= in_slot;
                req_mask  <= in_mask;
                req_data  <= ex_req_data;
                req_word0 <= in_word0;
                req_link  <= ex_req_link;
                req_old   <= ex_req_old;
                req_new   <= ex_req_new;
                req_tag   <= in_tag;
            end
        end

        if (!skid_valid) begin
            sk_kind  <= in_kind;
            sk_slot  <= in_slot;
            sk_mask  <= in_mask;
            sk_data  <= ex_req_data;
            sk_word0 <= in_word0;
            sk_link  <= ex_req_link;
            sk_old   <= ex_req_old;
            sk_new   <= ex_req_new;
            sk_tag   <= in_tag;
        end
    end

    // PORT COUNTERS
    // Words asked for, a patch counted as its read and its two writes.
    wire [2:0] mask_words = {2'd0, req_mask[0]} + {2'd0, req_mask[1]} + {2'd0, req_mask[2]} + {2'd0, req_mask[3]};

    always @(posedge clk)
        if (rst) begin
            cnt_mem_ops       <= 32'd0;
            cnt_uncorrectable <= 32'd0;
        end else begin
            if (req_valid && req_ready)
                cnt_mem_ops <= cnt_mem_ops + (req_kind == RQ_PATCH ? 32'd3 : {29'd0, mask_words});
            if (rsp_valid && rsp_uncorrectable)
                cnt_uncorrectable <= cnt_uncorrectable + 32'd1;
        end

    // SIMULATION ONLY: WRITE OFFER CHECK
    // The stale test takes execute's writes from their own outputs, which
    // must name exactly the writes and patches that enter the port.
`ifndef SYNTHESIS
    reg check_armed;                    // registers start random, so the check waits for a reset
    initial check_armed = 1'b0;

    always @(posedge clk)
        if (rst)
            check_armed <= 1'b1;

    always @(posedge clk)
        if (!rst && check_armed && (ex_post_offer != (ex_req_valid && ex_req_kind != RQ_READ) ||
                     ex_post_offer && ex_post_bucket != ex_req_slot[17:1]))
            $error("engine: execute's write offer does not match its request");

    always @(posedge clk)
        if (!rst && check_armed && skid_copy != skid_valid)
            $error("engine: execute's copy of the skid flag differs from the flag");

    // The stash's first ID follows its untried entries two cycles late, and
    // a read in a cycle with a stash write may meet that write, which the
    // block RAM leaves undefined (id_ram has no collision bypass). So the
    // dispatcher must not take it within two cycles of a change to the
    // entries, and no write may follow a write at once.
    reg [1:0] sim_stash_changed;
    reg       sim_stash_written;

    always @(posedge clk) begin
        sim_stash_changed <= {sim_stash_changed[0], stash_change};
        sim_stash_written <= stash_write;
        if (!rst && check_armed && (sim_stash_changed != 2'b00 && (u_dispatch.take_drain || u_dispatch.take_aside) ||
                                    sim_stash_written && stash_write))
            $error("engine: the stash's first ID is taken within two cycles of a change, or a write follows a write");
    end
`endif

endmodule
