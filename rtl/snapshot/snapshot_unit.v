// Snapshot group of one partition: cycler, framer and the output's frame selector.

module snapshot_unit #(
    parameter QUEUE_BITS = 11
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [31:0]  cfg_bid_base,
    input  wire [31:0]  cfg_ask_base,
    input  wire [15:0]  cfg_partition_id,
    input  wire [8:0]   cfg_max_msgs,
    input  wire [31:0]  cfg_snap_group,
    input  wire [15:0]  cfg_snap_udp_port,
    input  wire [31:0]  cfg_out_src_ip,
    input  wire [47:0]  cfg_out_src_mac,

    input  wire         conf_numbered,          // the publisher gave out a conflated sequence number
    input  wire         seal,
    input  wire         flush_busy,

    // SRAM SNAPSHOT PORT
    output wire         snp_req_valid,
    input  wire         snp_req_ready,
    output wire [17:0]  snp_req_slot,
    output wire [3:0]   snp_req_mask,
    output wire [35:0]  snp_req_word0,
    output wire [3:0]   snp_req_tag,
    input  wire         snp_rsp_valid,
    input  wire [3:0]   snp_rsp_tag,
    input  wire [134:0] snp_rsp_data,
    input  wire [35:0]  snp_rsp_word0,
    input  wire         snp_rsp_uncorrectable,
    input  wire         wr_seen,
    input  wire [17:0]  wr_seen_slot,

    // ENGINE
    input  wire         mv_valid,
    input  wire [31:0]  mv_id,
    input  wire [18:0]  mv_from,
    input  wire [18:0]  mv_to,
    output wire [5:0]   stash_rd_index,
    output wire [31:0]  stash_rd_key,
    input  wire         stash_rd_valid,
    input  wire         stash_rd_match,
    input  wire [31:0]  stash_rd_id,
    input  wire [104:0] stash_rd_data,

    // CONFLATED FRAMES IN, OUTPUT FRAMES OUT
    input  wire [31:0]  conf_data,
    input  wire [1:0]   conf_bytes,
    input  wire         conf_last,
    input  wire         conf_valid,
    output wire         conf_ready,
    output wire [31:0]  tx_data,
    output wire [1:0]   tx_bytes,
    output wire         tx_last,
    output wire         tx_valid,
    input  wire         tx_ready,

    output wire [31:0]  cnt_cycles,
    output wire [31:0]  cnt_restarts,
    output wire [31:0]  cnt_queued
);

    // CONFLATED SEQUENCE NUMBER
    reg [63:0] conf_seq;

    always @(posedge clk)
        if (rst)
            conf_seq <= 64'd0;
        else if (conf_numbered)
            conf_seq <= conf_seq + 64'd1;

    // CYCLER
    wire         msg_valid, msg_ready, msg_cycle_start, msg_cycle_end;
    wire [255:0] msg_data;
    wire [31:0]  msg_cycle;

    snapshot_cycler #(
        .QUEUE_BITS (QUEUE_BITS)
    ) u_cycler (
        .clk                   (clk),
        .rst                   (rst),
        .cfg_bid_base          (cfg_bid_base),
        .cfg_ask_base          (cfg_ask_base),
        .conf_seq              (conf_seq),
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
        .msg_valid             (msg_valid),
        .msg_ready             (msg_ready),
        .msg_data              (msg_data),
        .msg_cycle_start       (msg_cycle_start),
        .msg_cycle_end         (msg_cycle_end),
        .msg_cycle             (msg_cycle),
        .cnt_cycles            (cnt_cycles),
        .cnt_restarts          (cnt_restarts),
        .cnt_queued            (cnt_queued)
    );

    // FRAMER
    wire [31:0] snap_data;
    wire [1:0]  snap_bytes;
    wire        snap_last, snap_valid, snap_ready, snap_frame_ready;

    snapshot_framer u_framer (
        .clk               (clk),
        .rst               (rst),
        .msg_valid         (msg_valid),
        .msg_ready         (msg_ready),
        .msg_data          (msg_data),
        .msg_cycle_start   (msg_cycle_start),
        .msg_cycle_end     (msg_cycle_end),
        .msg_cycle         (msg_cycle),
        .cfg_partition_id  (cfg_partition_id),
        .cfg_max_msgs      (cfg_max_msgs),
        .cfg_snap_group    (cfg_snap_group),
        .cfg_snap_udp_port (cfg_snap_udp_port),
        .cfg_out_src_ip    (cfg_out_src_ip),
        .cfg_out_src_mac   (cfg_out_src_mac),
        .out_data          (snap_data),
        .out_bytes         (snap_bytes),
        .out_last          (snap_last),
        .out_valid         (snap_valid),
        .out_ready         (snap_ready),
        .out_frame_ready   (snap_frame_ready)
    );

    // FRAME SELECTOR
    frame_select u_select (
        .clk              (clk),
        .rst              (rst),
        .conf_data        (conf_data),
        .conf_bytes       (conf_bytes),
        .conf_last        (conf_last),
        .conf_valid       (conf_valid),
        .conf_ready       (conf_ready),
        .snap_data        (snap_data),
        .snap_bytes       (snap_bytes),
        .snap_last        (snap_last),
        .snap_valid       (snap_valid),
        .snap_ready       (snap_ready),
        .snap_frame_ready (snap_frame_ready),
        .tx_data          (tx_data),
        .tx_bytes         (tx_bytes),
        .tx_last          (tx_last),
        .tx_valid         (tx_valid),
        .tx_ready         (tx_ready)
    );

endmodule
