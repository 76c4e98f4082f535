// Conflation publisher for two exchange partitions on one LFE5U-85F.

`include "mbo_defs.vh"

// The testbench cannot set a parameter below its own top, so a build of the
// upgrade image for simulation defines UPGRADE_IMAGE instead.
`ifndef UPGRADE_IMAGE
`define UPGRADE_IMAGE 0
`endif

module mbo_top #(
  parameter        SNAPSHOT = `UPGRADE_IMAGE,  // 0 shipping (golden) image, 1 upgrade image
  parameter [31:0] VERSION  = 32'h0001_0000,
  parameter [31:0] IMAGE_ID = SNAPSHOT ? 32'h4D42_4F32 : 32'h4D42_4F31    // "MBO2", "MBO1"
) (
  input         clk50,
  input         board_rst_n,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq_n,

  input         p0_rxa_rxc,
  input   [3:0] p0_rxa_rxd,
  input         p0_rxa_rx_ctl,
  input         p0_rxb_rxc,
  input   [3:0] p0_rxb_rxd,
  input         p0_rxb_rx_ctl,
  output        p0_txa_txc,
  output  [3:0] p0_txa_txd,
  output        p0_txa_tx_ctl,
  output        p0_txb_txc,
  output  [3:0] p0_txb_txd,
  output        p0_txb_tx_ctl,
  output        p0_mdc,
  inout         p0_mdio,
  output  [3:0] p0_phy_rst_n,
  input         p0_phy_int_n,

  input         p1_rxa_rxc,
  input   [3:0] p1_rxa_rxd,
  input         p1_rxa_rx_ctl,
  input         p1_rxb_rxc,
  input   [3:0] p1_rxb_rxd,
  input         p1_rxb_rx_ctl,
  output        p1_txa_txc,
  output  [3:0] p1_txa_txd,
  output        p1_txa_tx_ctl,
  output        p1_txb_txc,
  output  [3:0] p1_txb_txd,
  output        p1_txb_tx_ctl,
  output        p1_mdc,
  inout         p1_mdio,
  output  [3:0] p1_phy_rst_n,
  input         p1_phy_int_n,

  output        s0_clk,
  output [19:0] s0_addr,
  inout  [35:0] s0_dq,
  output        s0_ce_n,
  output        s0_we_n,
  output        s0_adv_ld_n,
  output  [3:0] s0_bw_n,

  output        s1_clk,
  output [19:0] s1_addr,
  inout  [35:0] s1_dq,
  output        s1_ce_n,
  output        s1_we_n,
  output        s1_adv_ld_n,
  output  [3:0] s1_bw_n
);

  localparam FIELD_BITS  = 437;         // settings of both images, as config_fields splits them
  localparam CONFIG_BITS = SNAPSHOT ? FIELD_BITS + 48 : FIELD_BITS;
  localparam SRAM_RD_LAT = 4;          // controller address out to read data in, through the pad flops
  localparam STAT_BITS   = 32 * `N_COUNTERS;

  // CLOCKS AND RESETS
  wire       clk_core;
  wire       clk_sram;
  wire       clk_tx;
  wire       clk_tx90;
  wire       core_locked;
  wire       tx_locked;
  wire       rst_mgmt;
  wire       core_hold;
  wire       rst_core;
  wire       rst_tx;
  wire [3:0] rst_rx;
  wire [5:0] soft_reset;
  wire [3:0] rx_present;

  // Line n is p0 A, p0 B, p1 A, p1 B
  wire [3:0] rx_clk = {p1_rxb_rxc, p1_rxa_rxc, p0_rxb_rxc, p0_rxa_rxc};

  clocks clocks (
    .clk50       (clk50),
    .board_rst_n (board_rst_n),
    .soft_reset  (soft_reset),
    .rx_clk      (rx_clk),
    .rx_present  (rx_present),
    .clk_core    (clk_core),
    .clk_sram    (clk_sram),
    .clk_tx      (clk_tx),
    .clk_tx90    (clk_tx90),
    .core_locked (core_locked),
    .tx_locked   (tx_locked),
    .rst_mgmt    (rst_mgmt),
    .core_hold   (core_hold),
    .rst_core    (rst_core),
    .rst_tx      (rst_tx),
    .rst_rx      (rst_rx)
  );

  // RX CLOCK SUPERVISION
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : rx_clock
      clk_present monitor (
        .mon_clk (rx_clk[n]),
        .clk     (clk50),
        .rst     (rst_mgmt),
        .present (rx_present[n])
      );
    end
  endgenerate

  wire [3:0] rx_up;
  wire [3:0] rx_frame_good;            // rx domains, for link supervision

  mac_sync #(.WIDTH(4)) rx_up_sync (
    .clk (clk_core),
    .in  (~rst_rx),
    .out (rx_up)
  );

  // MANAGEMENT
  wire [1:0]             mdc;
  wire [1:0]             mdio_oe;
  wire                   mdio_out;
  wire [CONFIG_BITS-1:0] config_word [0:1];
  wire [1:0]             config_loaded;
  wire [STAT_BITS-1:0]   stat [0:1];

  mgmt #(
    .VERSION     (VERSION),
    .IMAGE_ID    (IMAGE_ID),
    .SNAPSHOT    (SNAPSHOT),
    .CONFIG_BITS (CONFIG_BITS)
  ) management (
    .clk              (clk50),
    .rst              (rst_mgmt),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq_n            (irq_n),
    .mdc              (mdc),
    .mdio_oe          (mdio_oe),
    .mdio_out         (mdio_out),
    .mdio_in          ({p1_mdio, p0_mdio}),
    .p0_phy_rst_n     (p0_phy_rst_n),
    .p1_phy_rst_n     (p1_phy_rst_n),
    .phy_int_n        ({p1_phy_int_n, p0_phy_int_n}),
    .soft_reset       (soft_reset),
    .core_locked      (core_locked),
    .tx_locked        (tx_locked),
    .rx_present       (rx_present),
    .rx_clk           (rx_clk),
    .rx_frame_good    (rx_frame_good),
    .core_hold        (core_hold),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .p0_config        (config_word[0]),
    .p1_config        (config_word[1]),
    .p0_config_loaded (config_loaded[0]),
    .p1_config_loaded (config_loaded[1]),
    .p0_stat          (stat[0]),
    .p1_stat          (stat[1])
  );

  assign p0_mdc  = mdc[0];
  assign p1_mdc  = mdc[1];
  assign p0_mdio = mdio_oe[0] ? mdio_out : 1'bz;
  assign p1_mdio = mdio_oe[1] ? mdio_out : 1'bz;

  // PARTITION PINS
  wire [15:0] rxd    = {p1_rxb_rxd, p1_rxa_rxd, p0_rxb_rxd, p0_rxa_rxd};
  wire  [3:0] rx_ctl = {p1_rxb_rx_ctl, p1_rxa_rx_ctl, p0_rxb_rx_ctl, p0_rxa_rx_ctl};
  wire  [3:0] txc;                     // p0 A, p0 B, p1 A, p1 B
  wire [15:0] txd;
  wire  [3:0] tx_ctl;

  assign {p1_txb_txc, p1_txa_txc, p0_txb_txc, p0_txa_txc}             = txc;
  assign {p1_txb_txd, p1_txa_txd, p0_txb_txd, p0_txa_txd}             = txd;
  assign {p1_txb_tx_ctl, p1_txa_tx_ctl, p0_txb_tx_ctl, p0_txa_tx_ctl} = tx_ctl;

  // Controller side of the two SRAM buses
  wire [39:0] ctrl_addr;
  wire  [1:0] ctrl_ce_n;
  wire  [1:0] ctrl_we_n;
  wire  [1:0] ctrl_adv_ld_n;
  wire  [7:0] ctrl_bw_n;
  wire [71:0] ctrl_dq_o;
  wire  [1:0] ctrl_dq_oe;
  wire [71:0] ctrl_dq_i;

  // PARTITIONS
  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : part

      // Receive lines A (2p) and B (2p+1)
      wire [31:0] line_data [0:1];
      wire  [1:0] line_bytes [0:1];
      wire  [1:0] line_last;
      wire  [1:0] line_valid;
      wire  [1:0] line_ready;
      wire [31:0] line_frames [0:1];
      wire [31:0] line_errors [0:1];
      wire [31:0] line_overflows [0:1];

      genvar l;
      for (l = 0; l < 2; l = l + 1) begin : line
        wire       frame_start;
        wire       byte_valid;
        wire [7:0] byte_data;
        wire       frame_end;
        wire       frame_ok;

        rgmii_rx receiver (
          .clk          (rx_clk[2*p+l]),
          .rst          (rst_rx[2*p+l]),
          .rgmii_rxd    (rxd[4*(2*p+l) +: 4]),
          .rgmii_rx_ctl (rx_ctl[2*p+l]),
          .frame_start  (frame_start),
          .data_valid   (byte_valid),
          .data         (byte_data),
          .frame_end    (frame_end),
          .frame_ok     (frame_ok)
        );

        assign rx_frame_good[2*p+l] = frame_end && frame_ok;

        rx_frame_fifo fifo (
          .rx_clk        (rx_clk[2*p+l]),
          .rx_rst        (rst_rx[2*p+l]),
          .rx_start      (frame_start),
          .rx_valid      (byte_valid),
          .rx_data       (byte_data),
          .rx_end        (frame_end),
          .rx_ok         (frame_ok),
          .clk           (clk_core),
          .rst           (rst_core),
          .data          (line_data[l]),
          .bytes         (line_bytes[l]),
          .last          (line_last[l]),
          .valid         (line_valid[l]),
          .ready         (line_ready[l]),
          .cnt_frames    (line_frames[l]),
          .cnt_errors    (line_errors[l]),
          .cnt_overflows (line_overflows[l])
        );
      end

      // Held in reset until the first copy of its settings has arrived
      reg partition_rst;

      always @(posedge clk_core)
        partition_rst <= rst_core || !config_loaded[p];

      wire        cfg_enable;
      wire [15:0] cfg_partition_id;
      wire [31:0] cfg_interval_cycles;
      wire [31:0] cfg_gap_timeout;
      wire  [8:0] cfg_max_msgs;
      wire [31:0] cfg_bid_base;
      wire [31:0] cfg_ask_base;
      wire [31:0] cfg_in_group_a;
      wire [31:0] cfg_in_group_b;
      wire [15:0] cfg_in_udp_port;
      wire [31:0] cfg_out_group;
      wire [15:0] cfg_out_udp_port;
      wire [31:0] cfg_out_src_ip;
      wire [47:0] cfg_out_src_mac;
      wire [31:0] cfg_heartbeat_cycles;
      wire [17:0] cfg_occ_threshold;
      wire  [6:0] cfg_stash_threshold;
      wire [17:0] cfg_pending_cap;
      wire [31:0] cfg_snap_group;
      wire [15:0] cfg_snap_udp_port;

      config_fields #(.CONFIG_BITS(FIELD_BITS)) fields (
        .config_word      (config_word[p][CONFIG_BITS-1 -: FIELD_BITS]),
        .enable           (cfg_enable),
        .partition_id     (cfg_partition_id),
        .interval_cycles  (cfg_interval_cycles),
        .gap_timeout      (cfg_gap_timeout),
        .max_msgs         (cfg_max_msgs),
        .bid_base         (cfg_bid_base),
        .ask_base         (cfg_ask_base),
        .in_group_a       (cfg_in_group_a),
        .in_group_b       (cfg_in_group_b),
        .in_udp_port      (cfg_in_udp_port),
        .out_group        (cfg_out_group),
        .out_udp_port     (cfg_out_udp_port),
        .out_src_ip       (cfg_out_src_ip),
        .out_src_mac      (cfg_out_src_mac),
        .heartbeat_cycles (cfg_heartbeat_cycles),
        .occ_threshold    (cfg_occ_threshold),
        .stash_threshold  (cfg_stash_threshold),
        .pending_cap      (cfg_pending_cap)
      );

      if (SNAPSHOT) begin : snapshot_settings
        assign {cfg_snap_group, cfg_snap_udp_port} = config_word[p][47:0];
      end else begin : no_snapshot_settings
        assign {cfg_snap_group, cfg_snap_udp_port} = 48'd0;
      end

      wire [31:0]          tx_data;
      wire  [1:0]          tx_bytes;
      wire                 tx_last;
      wire                 tx_valid;
      wire                 tx_ready;
      wire [19:0]          addr;
      wire                 ce_n;
      wire                 we_n;
      wire                 adv_ld_n;
      wire  [3:0]          bw_n;
      wire [35:0]          dq_o;
      wire                 dq_oe;
      wire [35:0]          dq_i;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [STAT_BITS-1:0] partition_stat;   // words 0 to 5 are zero
      /* verilator lint_on UNUSEDSIGNAL */

      partition #(
        .P        (p),
        .RD_LAT   (SRAM_RD_LAT),
        .SNAPSHOT (SNAPSHOT)
      ) pipeline (
        .clk                  (clk_core),
        .rst                  (partition_rst),
        .rxa_data             (line_data[0]),
        .rxa_bytes            (line_bytes[0]),
        .rxa_last             (line_last[0]),
        .rxa_valid            (line_valid[0]),
        .rxa_ready            (line_ready[0]),
        .rxb_data             (line_data[1]),
        .rxb_bytes            (line_bytes[1]),
        .rxb_last             (line_last[1]),
        .rxb_valid            (line_valid[1]),
        .rxb_ready            (line_ready[1]),
        .rxa_up               (rx_up[2*p]),
        .rxb_up               (rx_up[2*p+1]),
        .tx_data              (tx_data),
        .tx_bytes             (tx_bytes),
        .tx_last              (tx_last),
        .tx_valid             (tx_valid),
        .tx_ready             (tx_ready),
        .sram_addr            (addr),
        .sram_ce_n            (ce_n),
        .sram_we_n            (we_n),
        .sram_adv_ld_n        (adv_ld_n),
        .sram_bw_n            (bw_n),
        .sram_dq_o            (dq_o),
        .sram_dq_oe           (dq_oe),
        .sram_dq_i            (dq_i),
        .cfg_enable           (cfg_enable),
        .cfg_partition_id     (cfg_partition_id),
        .cfg_interval_cycles  (cfg_interval_cycles),
        .cfg_gap_timeout      (cfg_gap_timeout),
        .cfg_max_msgs         (cfg_max_msgs),
        .cfg_bid_base         (cfg_bid_base),
        .cfg_ask_base         (cfg_ask_base),
        .cfg_in_group_a       (cfg_in_group_a),
        .cfg_in_group_b       (cfg_in_group_b),
        .cfg_in_udp_port      (cfg_in_udp_port),
        .cfg_out_group        (cfg_out_group),
        .cfg_out_udp_port     (cfg_out_udp_port),
        .cfg_out_src_ip       (cfg_out_src_ip),
        .cfg_out_src_mac      (cfg_out_src_mac),
        .cfg_heartbeat_cycles (cfg_heartbeat_cycles),
        .cfg_occ_threshold    (cfg_occ_threshold),
        .cfg_stash_threshold  (cfg_stash_threshold),
        .cfg_pending_cap      (cfg_pending_cap),
        .cfg_snap_group       (cfg_snap_group),
        .cfg_snap_udp_port    (cfg_snap_udp_port),
        .stat                 (partition_stat)
      );

      // Words 0 to 5 of the counter block belong to the receive FIFOs
      assign stat[p] = {partition_stat[STAT_BITS-1:32*6],
                        line_overflows[1], line_overflows[0],
                        line_errors[1], line_errors[0],
                        line_frames[1], line_frames[0]};

      // Transmit, A and B from one buffer
      wire [31:0] fifo_data;
      wire  [1:0] fifo_bytes;
      wire        fifo_last;
      wire        fifo_valid;
      wire        fifo_ready;

      // A disabled partition also clears its TX FIFO, so that a frame cut
      // by the disable is never sent after the next enable. The FIFO's reset
      // flip-flop must not have run_rst's input, or synthesis merges the two
      // and routes the engine's reset across the die to the FIFO. It is held
      // one cycle longer instead, while the packetizer sends nothing.
      reg tx_fifo_rst_early, tx_fifo_rst;

      always @(posedge clk_core) begin
        tx_fifo_rst_early <= partition_rst || !cfg_enable;
        tx_fifo_rst       <= partition_rst || !cfg_enable || tx_fifo_rst_early;
      end

      // Copy of the tx reset, set asynchronously so that a lost TX clock
      // still asserts it. The hop from the synchronizer then ends on a flop
      // instead of the FIFO's logic, and the release comes one cycle later.
      // Synthesis merges the two partitions' copies into one flop.
      reg tx_rst;

      always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx)
          tx_rst <= 1'b1;
        else
          tx_rst <= 1'b0;

      tx_frame_fifo tx_fifo (
        .clk      (clk_core),
        .rst      (tx_fifo_rst),
        .data     (tx_data),
        .bytes    (tx_bytes),
        .last     (tx_last),
        .valid    (tx_valid),
        .ready    (tx_ready),
        .tx_clk   (clk_tx),
        .tx_rst   (tx_rst),
        .tx_data  (fifo_data),
        .tx_bytes (fifo_bytes),
        .tx_last  (fifo_last),
        .tx_valid (fifo_valid),
        .tx_ready (fifo_ready)
      );

      rgmii_tx transmitter (
        .clk      (clk_tx),
        .clk90    (clk_tx90),
        .rst      (tx_rst),
        .data     (fifo_data),
        .bytes    (fifo_bytes),
        .last     (fifo_last),
        .valid    (fifo_valid),
        .ready    (fifo_ready),
        .a_txc    (txc[2*p]),
        .a_txd    (txd[8*p +: 4]),
        .a_tx_ctl (tx_ctl[2*p]),
        .b_txc    (txc[2*p+1]),
        .b_txd    (txd[8*p+4 +: 4]),
        .b_tx_ctl (tx_ctl[2*p+1])
      );

      assign ctrl_addr[20*p +: 20] = addr;
      assign ctrl_ce_n[p]          = ce_n;
      assign ctrl_we_n[p]          = we_n;
      assign ctrl_adv_ld_n[p]      = adv_ld_n;
      assign ctrl_bw_n[4*p +: 4]   = bw_n;
      assign ctrl_dq_o[36*p +: 36] = dq_o;
      assign ctrl_dq_oe[p]         = dq_oe;
      assign dq_i                  = ctrl_dq_i[36*p +: 36];
    end
  endgenerate

  // SRAM BUSES
  sram_phy sram0 (
    .clk          (clk_core),
    .clk_shifted  (clk_sram),
    .rst          (rst_core),
    .addr         (ctrl_addr[19:0]),
    .ce_n         (ctrl_ce_n[0]),
    .we_n         (ctrl_we_n[0]),
    .adv_ld_n     (ctrl_adv_ld_n[0]),
    .bw_n         (ctrl_bw_n[3:0]),
    .dq_o         (ctrl_dq_o[35:0]),
    .dq_oe        (ctrl_dq_oe[0]),
    .dq_i         (ctrl_dq_i[35:0]),
    .pad_clk      (s0_clk),
    .pad_addr     (s0_addr),
    .pad_ce_n     (s0_ce_n),
    .pad_we_n     (s0_we_n),
    .pad_adv_ld_n (s0_adv_ld_n),
    .pad_bw_n     (s0_bw_n),
    .pad_dq       (s0_dq)
  );

  sram_phy sram1 (
    .clk          (clk_core),
    .clk_shifted  (clk_sram),
    .rst          (rst_core),
    .addr         (ctrl_addr[39:20]),
    .ce_n         (ctrl_ce_n[1]),
    .we_n         (ctrl_we_n[1]),
    .adv_ld_n     (ctrl_adv_ld_n[1]),
    .bw_n         (ctrl_bw_n[7:4]),
    .dq_o         (ctrl_dq_o[71:36]),
    .dq_oe        (ctrl_dq_oe[1]),
    .dq_i         (ctrl_dq_i[71:36]),
    .pad_clk      (s1_clk),
    .pad_addr     (s1_addr),
    .pad_ce_n     (s1_ce_n),
    .pad_we_n     (s1_we_n),
    .pad_adv_ld_n (s1_adv_ld_n),
    .pad_bw_n     (s1_bw_n),
    .pad_dq       (s1_dq)
  );

endmodule
