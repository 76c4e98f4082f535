// One partition pipeline: arbiter, engine and store, SRAM controller, publisher.

`include "mbo_defs.vh"

module partition #(
    parameter P        = 0,
    parameter RD_LAT   = 4,
    parameter SNAPSHOT = 0              // 1 adds the snapshot cycler of the upgrade image
) (
    input  wire          clk,
    input  wire          rst,

    input  wire [31:0]   rxa_data,
    input  wire [1:0]    rxa_bytes,
    input  wire          rxa_last,
    input  wire          rxa_valid,
    output wire          rxa_ready,
    input  wire [31:0]   rxb_data,
    input  wire [1:0]    rxb_bytes,
    input  wire          rxb_last,
    input  wire          rxb_valid,
    output wire          rxb_ready,
    input  wire          rxa_up,
    input  wire          rxb_up,

    output wire [31:0]   tx_data,
    output wire [1:0]    tx_bytes,
    output wire          tx_last,
    output wire          tx_valid,
    input  wire          tx_ready,

    output wire [19:0]   sram_addr,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire          sram_adv_ld_n,
    output wire [3:0]    sram_bw_n,
    output wire [35:0]   sram_dq_o,
    output wire          sram_dq_oe,
    input  wire [35:0]   sram_dq_i,

    input  wire          cfg_enable,
    input  wire [15:0]   cfg_partition_id,
    input  wire [31:0]   cfg_interval_cycles,
    input  wire [31:0]   cfg_gap_timeout,
    input  wire [8:0]    cfg_max_msgs,
    input  wire [31:0]   cfg_bid_base,
    input  wire [31:0]   cfg_ask_base,
    input  wire [31:0]   cfg_in_group_a,
    input  wire [31:0]   cfg_in_group_b,
    input  wire [15:0]   cfg_in_udp_port,
    input  wire [31:0]   cfg_out_group,
    input  wire [15:0]   cfg_out_udp_port,
    input  wire [31:0]   cfg_out_src_ip,
    input  wire [47:0]   cfg_out_src_mac,
    input  wire [31:0]   cfg_heartbeat_cycles,
    input  wire [17:0]   cfg_occ_threshold,
    input  wire [6:0]    cfg_stash_threshold,
    input  wire [17:0]   cfg_pending_cap,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   cfg_snap_group,       // upgrade image only
    input  wire [15:0]   cfg_snap_udp_port,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [32*`N_COUNTERS-1:0] stat
);

    // PARTITION RESET
    // A disabled partition is held in reset, so its ports accept nothing.
    reg run_rst;
    always @(posedge clk)
        run_rst <= rst | ~cfg_enable;

    // The SRAM controller takes its reset from a flip-flop of its own, one
    // cycle after run_rst, which the placer puts beside it. A copy with the
    // same input would be merged with run_rst by synthesis. run_rst also goes
    // to the controller as rst_next, which clears its ready and response-valid
    // flip-flops a cycle ahead, so none of its outputs to the engine has a
    // reset term after a flip-flop. The extra
    // cycle: at reset release the requesters wait one cycle for ready; at
    // reset entry the controller may accept one request more, which the table
    // clear after every partition reset overwrites.
    reg ctrl_rst;
    always @(posedge clk)
        ctrl_rst <= run_rst;

    // LADDER BASES
    // The bases are taken while the partition is held in reset, so a write
    // to BID_BASE or ASK_BASE takes effect at the next enable.
    reg [31:0] bid_base, ask_base;

    always @(posedge clk)
        if (run_rst) begin
            bid_base <= cfg_bid_base;
            ask_base <= cfg_ask_base;
        end

    // ARBITER TO ENGINE
    wire          op_valid, op_ready, op_side;
    wire [2:0]    op_type;
    wire [31:0]   op_id, op_price, op_qty;
    wire [63:0]   op_seq;

    // ENGINE TO PUBLISHER
    wire          bnd_timer, seal, flush_busy;
    wire [63:0]   seal_last_seq, seal_gap_first, seal_gap_lost;
    wire [2:0]    seal_flags;
    wire [31:0]   seal_gap_count;
    wire          ffs_req, ffs_side, ffs_valid, ffs_found;
    wire [11:0]   ffs_index;
    wire          frec_req_valid, frec_req_ready;
    wire [12:0]   frec_req_level;
    wire          frec_valid, frec_ready;
    wire [2:0]    frec_type;
    wire          frec_side, frec_outside, frec_level_empty;
    wire [31:0]   frec_id, frec_price, frec_qty;
    wire [39:0]   frec_stamp;

    // ENGINE TO SRAM CONTROLLER
    wire          mem_req_valid, mem_req_ready, mem_req_link;
    wire [1:0]    mem_req_kind;
    wire [17:0]   mem_req_slot, mem_req_old, mem_req_new;
    wire [3:0]    mem_req_mask;
    wire [5:0]    mem_req_tag, mem_rsp_tag;
    wire [134:0]  mem_req_data, mem_rsp_data;
    wire [35:0]   mem_req_word0, mem_rsp_word0;
    wire          mem_rsp_valid, mem_rsp_corrected, mem_rsp_uncorrectable;
    wire          ecc_used_corrected, ecc_used_fatal;

    // PUBLISHER TO OUTPUT
    wire [31:0]   pub_tx_data;
    wire [1:0]    pub_tx_bytes;
    wire          pub_tx_last, pub_tx_valid, pub_tx_ready;

    // SNAPSHOT CYCLER TO SRAM CONTROLLER AND ENGINE
    // The shipping image leaves these unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire          conf_numbered;
    wire          snp_req_valid, snp_req_ready, snp_rsp_valid, snp_rsp_uncorrectable;
    wire [17:0]   snp_req_slot;
    wire [3:0]    snp_req_mask, snp_req_tag, snp_rsp_tag;
    wire [35:0]   snp_req_word0, snp_rsp_word0;
    wire [134:0]  snp_rsp_data;
    wire          wr_seen;
    wire [17:0]   wr_seen_slot;
    wire          mv_valid, stash_rd_valid, stash_rd_match;
    wire [31:0]   mv_id, stash_rd_id, stash_rd_key;
    wire [18:0]   mv_from, mv_to;
    wire [5:0]    stash_rd_index;
    wire [104:0]  stash_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // COUNTERS
    wire [31:0] cnt_filtered, cnt_duplicates, cnt_gaps, cnt_msgs_lost, cnt_msgs_in, cnt_unsupported;
    wire [31:0] cnt_protocol_errors, cnt_live_orders, cnt_occupancy, cnt_stash_count, cnt_stash_peak;
    wire [31:0] cnt_moves, cnt_stall_cycles, cnt_outside_ladder, cnt_pressure, cnt_engine_busy;
    wire [31:0] cnt_insert_stalls;
    wire [31:0] cnt_ecc_corrected, cnt_ecc_fatal, cnt_sram_busy;
    wire [31:0] cnt_intervals, cnt_deferred, cnt_slip_cycles, cnt_conflated_msgs, cnt_frames_out;
    reg  [31:0] cnt_core_cycles;

    // The RX FIFOs' core sides are emptied by the core reset, which rst
    // follows, but not by a disable, so the arbiter is told the two apart.
    ab_arbiter u_arbiter (
        .clk              (clk),
        .rst              (run_rst),
        .fifo_rst         (rst),
        .rxa_data         (rxa_data),
        .rxa_bytes        (rxa_bytes),
        .rxa_last         (rxa_last),
        .rxa_valid        (rxa_valid),
        .rxa_ready        (rxa_ready),
        .rxb_data         (rxb_data),
        .rxb_bytes        (rxb_bytes),
        .rxb_last         (rxb_last),
        .rxb_valid        (rxb_valid),
        .rxb_ready        (rxb_ready),
        .rxa_up           (rxa_up),
        .rxb_up           (rxb_up),
        .op_valid         (op_valid),
        .op_ready         (op_ready),
        .op_type          (op_type),
        .op_side          (op_side),
        .op_id            (op_id),
        .op_price         (op_price),
        .op_qty           (op_qty),
        .op_seq           (op_seq),
        .cfg_partition_id (cfg_partition_id),
        .cfg_in_group_a   (cfg_in_group_a),
        .cfg_in_group_b   (cfg_in_group_b),
        .cfg_in_udp_port  (cfg_in_udp_port),
        .cfg_gap_timeout  (cfg_gap_timeout),
        .cnt_filtered     (cnt_filtered),
        .cnt_duplicates   (cnt_duplicates),
        .cnt_gaps         (cnt_gaps),
        .cnt_msgs_lost    (cnt_msgs_lost),
        .cnt_msgs_in      (cnt_msgs_in),
        .cnt_unsupported  (cnt_unsupported)
    );

    engine u_engine (
        .clk                   (clk),
        .rst                   (run_rst),
        .op_valid              (op_valid),
        .op_ready              (op_ready),
        .op_type               (op_type),
        .op_side               (op_side),
        .op_id                 (op_id),
        .op_price              (op_price),
        .op_qty                (op_qty),
        .op_seq                (op_seq),
        .bnd_timer             (bnd_timer),
        .seal                  (seal),
        .seal_last_seq         (seal_last_seq),
        .seal_flags            (seal_flags),
        .seal_gap_count        (seal_gap_count),
        .seal_gap_first        (seal_gap_first),
        .seal_gap_lost         (seal_gap_lost),
        .flush_busy            (flush_busy),
        .ffs_req               (ffs_req),
        .ffs_side              (ffs_side),
        .ffs_valid             (ffs_valid),
        .ffs_found             (ffs_found),
        .ffs_index             (ffs_index),
        .frec_req_valid        (frec_req_valid),
        .frec_req_ready        (frec_req_ready),
        .frec_req_level        (frec_req_level),
        .frec_valid            (frec_valid),
        .frec_ready            (frec_ready),
        .frec_type             (frec_type),
        .frec_side             (frec_side),
        .frec_id               (frec_id),
        .frec_price            (frec_price),
        .frec_qty              (frec_qty),
        .frec_stamp            (frec_stamp),
        .frec_outside          (frec_outside),
        .frec_level_empty      (frec_level_empty),
        .req_valid             (mem_req_valid),
        .req_ready             (mem_req_ready),
        .req_kind              (mem_req_kind),
        .req_slot              (mem_req_slot),
        .req_mask              (mem_req_mask),
        .req_data              (mem_req_data),
        .req_word0             (mem_req_word0),
        .req_link              (mem_req_link),
        .req_old               (mem_req_old),
        .req_new               (mem_req_new),
        .req_tag               (mem_req_tag),
        .rsp_valid             (mem_rsp_valid),
        .rsp_tag               (mem_rsp_tag),
        .rsp_data              (mem_rsp_data),
        .rsp_word0             (mem_rsp_word0),
        .rsp_corrected         (mem_rsp_corrected),
        .rsp_uncorrectable     (mem_rsp_uncorrectable),
        .ecc_used_corrected    (ecc_used_corrected),
        .ecc_used_fatal        (ecc_used_fatal),
        .mv_valid              (mv_valid),
        .mv_id                 (mv_id),
        .mv_from               (mv_from),
        .mv_to                 (mv_to),
        .stash_rd_index        (stash_rd_index),
        .stash_rd_key          (stash_rd_key),
        .stash_rd_valid        (stash_rd_valid),
        .stash_rd_match        (stash_rd_match),
        .stash_rd_id           (stash_rd_id),
        .stash_rd_data         (stash_rd_data),
        .cfg_bid_base          (bid_base),
        .cfg_ask_base          (ask_base),
        .cfg_occ_threshold     (cfg_occ_threshold),
        .cfg_stash_threshold   (cfg_stash_threshold),
        .cfg_pending_cap       (cfg_pending_cap),
        .cnt_protocol_errors   (cnt_protocol_errors),
        .cnt_live_orders       (cnt_live_orders),
        .cnt_occupancy         (cnt_occupancy),
        .cnt_stash_count       (cnt_stash_count),
        .cnt_stash_peak        (cnt_stash_peak),
        .cnt_moves             (cnt_moves),
        .cnt_stall_cycles      (cnt_stall_cycles),
        .cnt_outside_ladder    (cnt_outside_ladder),
        .cnt_pressure          (cnt_pressure),
        .cnt_engine_busy       (cnt_engine_busy),
        .cnt_insert_stalls     (cnt_insert_stalls),
        .cnt_mem_ops           (),
        .cnt_uncorrectable     ()
    );

    sram_ctrl #(
        .RD_LAT (RD_LAT),
        .WR_LAT (2)
    ) u_sram (
        .clk                   (clk),
        .rst                   (ctrl_rst),
        .rst_next              (run_rst),
        .req_valid             (mem_req_valid),
        .req_ready             (mem_req_ready),
        .req_kind              (mem_req_kind),
        .req_slot              (mem_req_slot),
        .req_mask              (mem_req_mask),
        .req_data              (mem_req_data),
        .req_word0             (mem_req_word0),
        .req_link              (mem_req_link),
        .req_old               (mem_req_old),
        .req_new               (mem_req_new),
        .req_tag               (mem_req_tag),
        .rsp_valid             (mem_rsp_valid),
        .rsp_tag               (mem_rsp_tag),
        .rsp_data              (mem_rsp_data),
        .rsp_word0             (mem_rsp_word0),
        .rsp_corrected         (mem_rsp_corrected),
        .rsp_uncorrectable     (mem_rsp_uncorrectable),
        .ecc_used_corrected    (ecc_used_corrected),
        .ecc_used_fatal        (ecc_used_fatal),
        .wr_seen               (wr_seen),
        .wr_seen_slot          (wr_seen_slot),
        .snp_req_valid         (snp_req_valid),
        .snp_req_ready         (snp_req_ready),
        .snp_req_slot          (snp_req_slot),
        .snp_req_mask          (snp_req_mask),
        .snp_req_word0         (snp_req_word0),
        .snp_req_tag           (snp_req_tag),
        .snp_rsp_valid         (snp_rsp_valid),
        .snp_rsp_data          (snp_rsp_data),
        .snp_rsp_word0         (snp_rsp_word0),
        .snp_rsp_tag           (snp_rsp_tag),
        .snp_rsp_corrected     (),
        .snp_rsp_uncorrectable (snp_rsp_uncorrectable),
        .pad_addr              (sram_addr),
        .pad_ce_n              (sram_ce_n),
        .pad_we_n              (sram_we_n),
        .pad_adv_ld_n          (sram_adv_ld_n),
        .pad_bw_n              (sram_bw_n),
        .pad_dq_o              (sram_dq_o),
        .pad_dq_oe             (sram_dq_oe),
        .pad_dq_i              (sram_dq_i),
        .cnt_ecc_corrected     (cnt_ecc_corrected),
        .cnt_ecc_fatal         (cnt_ecc_fatal),
        .cnt_sram_busy         (cnt_sram_busy),
        .occupancy_pending     (),
        .occupancy_busy        ()
    );

    publisher u_publisher (
        .clk                  (clk),
        .rst                  (run_rst),
        .bnd_timer            (bnd_timer),
        .seal                 (seal),
        .seal_last_seq        (seal_last_seq),
        .seal_flags           (seal_flags),
        .seal_gap_count       (seal_gap_count),
        .seal_gap_first       (seal_gap_first),
        .seal_gap_lost        (seal_gap_lost),
        .flush_busy           (flush_busy),
        .ffs_req              (ffs_req),
        .ffs_side             (ffs_side),
        .ffs_valid            (ffs_valid),
        .ffs_found            (ffs_found),
        .ffs_index            (ffs_index),
        .frec_req_valid       (frec_req_valid),
        .frec_req_ready       (frec_req_ready),
        .frec_req_level       (frec_req_level),
        .frec_valid           (frec_valid),
        .frec_ready           (frec_ready),
        .frec_type            (frec_type),
        .frec_side            (frec_side),
        .frec_id              (frec_id),
        .frec_price           (frec_price),
        .frec_qty             (frec_qty),
        .frec_stamp           (frec_stamp),
        .frec_outside         (frec_outside),
        .frec_level_empty     (frec_level_empty),
        .tx_data              (pub_tx_data),
        .tx_bytes             (pub_tx_bytes),
        .tx_last              (pub_tx_last),
        .tx_valid             (pub_tx_valid),
        .tx_ready             (pub_tx_ready),
        .cfg_partition_id     (cfg_partition_id),
        .cfg_interval_cycles  (cfg_interval_cycles),
        .cfg_max_msgs         (cfg_max_msgs),
        .cfg_out_group        (cfg_out_group),
        .cfg_out_udp_port     (cfg_out_udp_port),
        .cfg_out_src_ip       (cfg_out_src_ip),
        .cfg_out_src_mac      (cfg_out_src_mac),
        .cfg_heartbeat_cycles (cfg_heartbeat_cycles),
        .cnt_intervals        (cnt_intervals),
        .cnt_deferred         (cnt_deferred),
        .cnt_slip_cycles      (cnt_slip_cycles),
        .cnt_conflated_msgs   (cnt_conflated_msgs),
        .cnt_frames_out       (cnt_frames_out),
        .msg_numbered         (conf_numbered)
    );

    // SNAPSHOT GROUP
    generate
        if (SNAPSHOT) begin : snapshot
            snapshot_unit u_snapshot (
                .clk                   (clk),
                .rst                   (run_rst),
                .cfg_bid_base          (bid_base),
                .cfg_ask_base          (ask_base),
                .cfg_partition_id      (cfg_partition_id),
                .cfg_max_msgs          (cfg_max_msgs),
                .cfg_snap_group        (cfg_snap_group),
                .cfg_snap_udp_port     (cfg_snap_udp_port),
                .cfg_out_src_ip        (cfg_out_src_ip),
                .cfg_out_src_mac       (cfg_out_src_mac),
                .conf_numbered         (conf_numbered),
                .seal                  (seal),
                .flush_busy            (flush_busy),
                .snp_req_valid         (snp_req_valid),
                .snp_req_ready         (snp_req_ready),
                .snp_req_slot          (snp_req_slot),
                .snp_req_mask          (snp_req_mask),
                .snp_req_word0         (snp_req_word0),
                .snp_req_tag           (snp_req_tag),
                .snp_rsp_valid         (snp_rsp_valid),
                .snp_rsp_tag           (snp_rsp_tag),
                .snp_rsp_data          (snp_rsp_data),
                .snp_rsp_word0         (snp_rsp_word0),
                .snp_rsp_uncorrectable (snp_rsp_uncorrectable),
                .wr_seen               (wr_seen),
                .wr_seen_slot          (wr_seen_slot),
                .mv_valid              (mv_valid),
                .mv_id                 (mv_id),
                .mv_from               (mv_from),
                .mv_to                 (mv_to),
                .stash_rd_index        (stash_rd_index),
                .stash_rd_key          (stash_rd_key),
                .stash_rd_valid        (stash_rd_valid),
                .stash_rd_match        (stash_rd_match),
                .stash_rd_id           (stash_rd_id),
                .stash_rd_data         (stash_rd_data),
                .conf_data             (pub_tx_data),
                .conf_bytes            (pub_tx_bytes),
                .conf_last             (pub_tx_last),
                .conf_valid            (pub_tx_valid),
                .conf_ready            (pub_tx_ready),
                .tx_data               (tx_data),
                .tx_bytes              (tx_bytes),
                .tx_last               (tx_last),
                .tx_valid              (tx_valid),
                .tx_ready              (tx_ready),
                .cnt_cycles            (),
                .cnt_restarts          (),
                .cnt_queued            ()
            );
        end else begin : shipping
            assign tx_data        = pub_tx_data;
            assign tx_bytes       = pub_tx_bytes;
            assign tx_last        = pub_tx_last;
            assign tx_valid       = pub_tx_valid;
            assign pub_tx_ready   = tx_ready;
            assign snp_req_valid  = 1'b0;
            assign snp_req_slot   = 18'd0;
            assign snp_req_mask   = 4'd0;
            assign snp_req_word0  = 36'd0;
            assign snp_req_tag    = 4'd0;
            assign stash_rd_index = 6'd0;
            assign stash_rd_key   = 32'd0;
        end
    endgenerate

    // CORE CYCLE COUNTER
    always @(posedge clk)
        if (run_rst)
            cnt_core_cycles <= 32'd0;
        else
            cnt_core_cycles <= cnt_core_cycles + 32'd1;

    // COUNTER WORDS
    // Words 0 to 5 belong to the RX FIFOs and are filled in at the top level.
    assign stat[32*`CNT_RXA_FRAMES      +: 32] = 32'd0;
    assign stat[32*`CNT_RXB_FRAMES      +: 32] = 32'd0;
    assign stat[32*`CNT_RXA_ERRORS      +: 32] = 32'd0;
    assign stat[32*`CNT_RXB_ERRORS      +: 32] = 32'd0;
    assign stat[32*`CNT_RXA_OVERFLOWS   +: 32] = 32'd0;
    assign stat[32*`CNT_RXB_OVERFLOWS   +: 32] = 32'd0;
    assign stat[32*`CNT_FILTERED        +: 32] = cnt_filtered;
    assign stat[32*`CNT_DUPLICATES      +: 32] = cnt_duplicates;
    assign stat[32*`CNT_GAPS            +: 32] = cnt_gaps;
    assign stat[32*`CNT_MSGS_LOST       +: 32] = cnt_msgs_lost;
    assign stat[32*`CNT_MSGS_IN         +: 32] = cnt_msgs_in;
    assign stat[32*`CNT_PROTOCOL_ERRORS +: 32] = cnt_protocol_errors;
    assign stat[32*`CNT_UNSUPPORTED     +: 32] = cnt_unsupported;
    assign stat[32*`CNT_LIVE_ORDERS     +: 32] = cnt_live_orders;
    assign stat[32*`CNT_OCCUPANCY       +: 32] = cnt_occupancy;
    assign stat[32*`CNT_STASH_COUNT     +: 32] = cnt_stash_count;
    assign stat[32*`CNT_STASH_PEAK      +: 32] = cnt_stash_peak;
    assign stat[32*`CNT_MOVES           +: 32] = cnt_moves;
    assign stat[32*`CNT_STALL_CYCLES    +: 32] = cnt_stall_cycles;
    assign stat[32*`CNT_ECC_CORRECTED   +: 32] = cnt_ecc_corrected;
    assign stat[32*`CNT_ECC_FATAL       +: 32] = cnt_ecc_fatal;
    assign stat[32*`CNT_OUTSIDE_LADDER  +: 32] = cnt_outside_ladder;
    assign stat[32*`CNT_INTERVALS       +: 32] = cnt_intervals;
    assign stat[32*`CNT_PRESSURE        +: 32] = cnt_pressure;
    assign stat[32*`CNT_DEFERRED        +: 32] = cnt_deferred;
    assign stat[32*`CNT_SLIP_CYCLES     +: 32] = cnt_slip_cycles;
    assign stat[32*`CNT_CONFLATED_MSGS  +: 32] = cnt_conflated_msgs;
    assign stat[32*`CNT_FRAMES_OUT      +: 32] = cnt_frames_out;
    assign stat[32*`CNT_SRAM_BUSY       +: 32] = cnt_sram_busy;
    assign stat[32*`CNT_CORE_CYCLES     +: 32] = cnt_core_cycles;
    assign stat[32*`CNT_ENGINE_BUSY     +: 32] = cnt_engine_busy;
    assign stat[32*`CNT_INSERT_STALLS   +: 32] = cnt_insert_stalls;

endmodule
