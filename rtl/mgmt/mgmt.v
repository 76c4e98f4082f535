// Management block: SPI register port, settings, counters, MDIO, PHY resets and interrupt.

module mgmt #(
  parameter [31:0] VERSION  = 32'h0001_0000,
  parameter [31:0] IMAGE_ID = 32'h4D42_4F31,   // "MBO1"
  parameter        SNAPSHOT = 0,                // 1 adds SNAP_GROUP and SNAP_UDP_PORT
  parameter        CONFIG_BITS = SNAPSHOT ? 485 : 437
) (
  input                    clk,
  input                    rst,

  input                    spi_sck,
  input                    spi_cs_n,
  input                    spi_mosi,
  output                   spi_miso,
  output reg               irq_n,

  output             [1:0] mdc,
  output             [1:0] mdio_oe,
  output                   mdio_out,
  input              [1:0] mdio_in,
  output             [3:0] p0_phy_rst_n,
  output             [3:0] p1_phy_rst_n,
  input              [1:0] phy_int_n,

  output reg         [5:0] soft_reset,
  input                    core_locked,
  input                    tx_locked,
  input              [3:0] rx_present,
  input              [3:0] rx_clk,
  input              [3:0] rx_frame_good,  // rx domains, one pulse per good frame
  input                    core_hold,

  input                    clk_core,
  input                    rst_core,
  output [CONFIG_BITS-1:0] p0_config,
  output [CONFIG_BITS-1:0] p1_config,
  output                   p0_config_loaded,
  output                   p1_config_loaded,
  input         [32*32-1:0] p0_stat,
  input         [32*32-1:0] p1_stat
);

  localparam PARTITION_REGISTERS = SNAPSHOT ? 21 : 19;

  // Register widths, indexed by offset / 4 in a partition block
  function [31:0] field_mask(input integer index);
    case (index)
      0:       field_mask = 32'h0000_0001;
      1, 9, 11, 13, 20:
               field_mask = 32'h0000_FFFF;
      4:       field_mask = 32'h0000_01FF;
      16, 18:  field_mask = 32'h0003_FFFF;
      17:      field_mask = 32'h0000_007F;
      default: field_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  function [31:0] reset_value(input integer partition, input integer index);
    case (index)
      0:       reset_value = 32'd1;
      1:       reset_value = partition;
      2:       reset_value = 32'd900_000;
      3:       reset_value = 32'd9_000;
      4:       reset_value = 32'd45;
      5:       reset_value = 32'd100_000;
      6:       reset_value = 32'd96_000;
      7:       reset_value = 32'hEF01_0000 + partition;      // 239.1.0.p
      8:       reset_value = 32'hEF02_0000 + partition;      // 239.2.0.p
      9:       reset_value = 32'd30_000 + partition;
      10:      reset_value = 32'hEF03_0000 + partition;      // 239.3.0.p
      11:      reset_value = 32'd31_000 + partition;
      12:      reset_value = 32'h0A00_000A + partition;      // 10.0.0.10+p
      13:      reset_value = 32'h0000_02AA;
      14:      reset_value = 32'hBB00_0000 + partition;
      15:      reset_value = 32'd90_000_000;
      16:      reset_value = 32'd216_900;
      17:      reset_value = 32'd48;
      18:      reset_value = 32'd16_384;
      19:      reset_value = 32'hEF04_0000 + partition;      // 239.4.0.p
      default: reset_value = 32'd32_000 + partition;
    endcase
  endfunction

  // SPI PORT
  wire        bus_write;
  wire        bus_read;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  reg         bus_rvalid;
  reg  [31:0] bus_rdata;

  spi_target spi (
    .clk        (clk),
    .rst        (rst),
    .sck        (spi_sck),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .bus_write  (bus_write),
    .bus_read   (bus_read),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rvalid (bus_rvalid),
    .bus_rdata  (bus_rdata)
  );

  // ADDRESS DECODE
  wire       partition_block = ((bus_addr[15:8] == 8'h01) || (bus_addr[15:8] == 8'h02)) && bus_addr[1:0] == 2'd0;
  wire       partition_sel   = bus_addr[9];
  wire [5:0] register_index  = bus_addr[7:2];
  wire       config_hit      = partition_block && !bus_addr[7] && register_index < PARTITION_REGISTERS;
  wire       counter_hit     = partition_block && bus_addr[7];

  // PARTITION SETTINGS
  localparam BLOCK_BITS = 32 * PARTITION_REGISTERS;

  wire [2*BLOCK_BITS-1:0] settings;
  reg               [1:0] settings_changed;

  genvar p, r;
  generate
    for (p = 0; p < 2; p = p + 1) begin : partition
      for (r = 0; r < PARTITION_REGISTERS; r = r + 1) begin : register
        localparam [31:0] MASK  = field_mask(r);
        localparam [31:0] RESET = reset_value(p, r);
        reg [31:0] value;

        always @(posedge clk)
          if (rst)
            value <= RESET;
          else if (bus_write && config_hit && partition_sel == p && register_index == r)
            value <= bus_wdata & MASK;

        assign settings[BLOCK_BITS*p + 32*r +: 32] = value;
      end
    end
  endgenerate

  always @(posedge clk)
    if (rst)
      settings_changed <= 2'b00;
    else
      settings_changed <= {bus_write && config_hit && partition_sel,
                           bus_write && config_hit && !partition_sel};

  // Packed in the field order of config_fields. Bits above each register's
  // width are always zero and are left out. The snapshot settings of the
  // upgrade image follow as the lowest 48 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function [436:0] pack(input [BLOCK_BITS-1:0] words);
    pack = {words[0],            words[32*1 +: 16],  words[32*2 +: 32],  words[32*3 +: 32],
            words[32*4 +: 9],    words[32*5 +: 32],  words[32*6 +: 32],  words[32*7 +: 32],
            words[32*8 +: 32],   words[32*9 +: 16],  words[32*10 +: 32], words[32*11 +: 16],
            words[32*12 +: 32],  words[32*13 +: 16], words[32*14 +: 32], words[32*15 +: 32],
            words[32*16 +: 18],  words[32*17 +: 7],  words[32*18 +: 18]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire [CONFIG_BITS-1:0] packed_settings [0:1];

  generate
    for (p = 0; p < 2; p = p + 1) begin : packing
      /* verilator lint_off UNUSEDSIGNAL */
      wire [BLOCK_BITS-1:0] words = settings[BLOCK_BITS*p +: BLOCK_BITS];
      /* verilator lint_on UNUSEDSIGNAL */

      if (SNAPSHOT) begin : upgrade
        assign packed_settings[p] = {pack(words), words[32*19 +: 32], words[32*20 +: 16]};
      end else begin : shipping
        assign packed_settings[p] = pack(words);
      end
    end
  endgenerate

  // GLOBAL REGISTERS
  reg  [31:0] scratch;
  reg   [7:0] phy_reset;
  reg   [7:2] irq_sticky;                // rx clock lost [5:2], core lock lost, tx lock lost
  reg   [8:0] irq_enable;
  reg   [1:0] phy_int_sync0;
  reg   [1:0] phy_int_sync1;
  wire  [1:0] phy_int = {!phy_int_sync1[1], !phy_int_sync0[1]};
  wire        link_irq;
  wire  [8:0] irq_status = {link_irq, irq_sticky, phy_int};

  wire       global_write = bus_write && bus_addr[15:8] == 8'h00;
  wire [7:2] sticky_clear = (global_write && bus_addr[7:0] == 8'h1C) ? bus_wdata[7:2] : 6'd0;

  always @(posedge clk) begin
    phy_int_sync0 <= {phy_int_sync0[0], phy_int_n[0]};
    phy_int_sync1 <= {phy_int_sync1[0], phy_int_n[1]};
  end

  always @(posedge clk)
    if (rst) begin
      scratch    <= 32'd0;
      soft_reset <= 6'd0;
      phy_reset  <= 8'd0;
      irq_sticky <= 6'd0;
      irq_enable <= 9'd0;
    end else begin
      if (global_write) begin
        case (bus_addr[7:0])
          8'h08: scratch    <= bus_wdata;
          8'h10: soft_reset <= bus_wdata[5:0];
          8'h18: phy_reset  <= bus_wdata[7:0];
          8'h20: irq_enable <= bus_wdata[8:0];
          default: ;
        endcase
      end

      // A loss that persists sets its bit again right after a clear
      irq_sticky <= (irq_sticky & ~sticky_clear) | {~tx_locked, ~core_locked, ~rx_present};
    end

  // PHY RESETS AND INTERRUPT
  reg [7:0] phy_reset_q;

  always @(posedge clk)
    if (rst) begin
      phy_reset_q <= 8'hFF;
      irq_n       <= 1'b1;
    end else begin
      phy_reset_q <= phy_reset;
      irq_n       <= !(|(irq_status & irq_enable));
    end

  assign p0_phy_rst_n = ~phy_reset_q[3:0];
  assign p1_phy_rst_n = ~phy_reset_q[7:4];

  // MDIO
  // Software transactions and the supervision polls share the master. A
  // software write waits for a running poll to end and then goes first.
  wire        mdio_busy;
  wire [15:0] mdio_read_data;
  wire        mdio_answered;
  reg         mdio_busy_q;
  reg         mdio_start;
  reg         mdio_bus;
  reg         mdio_read;
  reg   [4:0] mdio_phy;
  reg   [4:0] mdio_register;
  reg  [15:0] mdio_write_data;
  reg         software_pending;
  reg         software_active;
  reg         software_bus;
  reg         software_read;
  reg   [4:0] software_phy;
  reg   [4:0] software_register;
  reg  [15:0] software_data;
  reg  [15:0] software_read_data;
  reg         poll_active;
  wire        poll_request;
  wire  [2:0] poll_phy;

  wire software_busy = software_pending || software_active;
  wire mdio_done     = mdio_busy_q && !mdio_busy;
  wire mdio_free     = !mdio_busy && !mdio_start && !software_active && !poll_active;
  wire poll_start    = mdio_free && !software_pending && poll_request;

  always @(posedge clk)
    if (rst) begin
      mdio_busy_q        <= 1'b0;
      mdio_start         <= 1'b0;
      software_pending   <= 1'b0;
      software_active    <= 1'b0;
      software_read_data <= 16'h0000;
      poll_active        <= 1'b0;
    end else begin
      mdio_busy_q <= mdio_busy;
      mdio_start  <= 1'b0;

      if (global_write && bus_addr[7:0] == 8'h24 && !software_busy) begin
        software_pending  <= 1'b1;
        software_bus      <= bus_wdata[28];
        software_read     <= bus_wdata[27];
        software_phy      <= bus_wdata[25:21];
        software_register <= bus_wdata[20:16];
        software_data     <= bus_wdata[15:0];
      end

      if (mdio_done) begin
        software_active <= 1'b0;
        poll_active     <= 1'b0;
        if (software_active && software_read)
          software_read_data <= mdio_read_data;
      end

      if (mdio_free && software_pending) begin
        software_pending <= 1'b0;
        software_active  <= 1'b1;
        mdio_start       <= 1'b1;
        mdio_bus         <= software_bus;
        mdio_read        <= software_read;
        mdio_phy         <= software_phy;
        mdio_register    <= software_register;
        mdio_write_data  <= software_data;
      end else if (poll_start) begin
        poll_active     <= 1'b1;
        mdio_start      <= 1'b1;
        mdio_bus        <= poll_phy[2];
        mdio_read       <= 1'b1;
        mdio_phy        <= {3'd0, poll_phy[1:0]};
        mdio_register   <= 5'd1;
        mdio_write_data <= 16'h0000;
      end
    end

  mdio_master mdio (
    .clk              (clk),
    .rst              (rst),
    .start            (mdio_start),
    .bus              (mdio_bus),
    .read             (mdio_read),
    .phy_address      (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .answered         (mdio_answered),
    .mdc              (mdc),
    .mdio_oe          (mdio_oe),
    .mdio_out         (mdio_out),
    .mdio_in          (mdio_in)
  );

  // LINK SUPERVISION
  wire  [31:0] link_status;
  wire  [15:0] link_events;
  wire  [15:0] link_irq_enable;
  wire  [23:0] silence_us;
  wire  [23:0] poll_us;
  wire [255:0] link_counts;

  link_supervisor supervisor (
    .clk             (clk),
    .rst             (rst),
    .write           (global_write),
    .address         (bus_addr[7:0]),
    .write_data      (bus_wdata[23:0]),
    .rx_clk          (rx_clk),
    .rx_frame_good   (rx_frame_good),
    .rx_present      (rx_present),
    .phy_reset       (phy_reset_q),
    .phy_int         (phy_int),
    .poll_request    (poll_request),
    .poll_phy        (poll_phy),
    .poll_start      (poll_start),
    .poll_done       (mdio_done && poll_active),
    .poll_answered   (mdio_answered),
    .poll_link       (mdio_read_data[2]),
    .link_status     (link_status),
    .link_events     (link_events),
    .link_irq_enable (link_irq_enable),
    .silence_us      (silence_us),
    .poll_us         (poll_us),
    .link_counts     (link_counts),
    .irq             (link_irq)
  );

  // COUNTERS
  wire        counter_done;
  wire [31:0] counter_value;

  counter_crossing counters (
    .mgmt_clk  (clk),
    .mgmt_rst  (rst),
    .core_hold (core_hold),
    .start     (bus_read && counter_hit),
    .partition (partition_sel),
    .index     (bus_addr[6:2]),
    .done      (counter_done),
    .value     (counter_value),
    .core_clk  (clk_core),
    .core_rst  (rst_core),
    .stat0     (p0_stat),
    .stat1     (p1_stat)
  );

  // READ DATA
  // The address is decoded to one-hot a cycle ahead, so that the selection
  // is an AND-OR that packs two registers into each LUT.
  localparam GLOBAL_WORDS = 24;        // 0x0000 to 0x005C
  localparam READ_WORDS   = GLOBAL_WORDS + 2 * PARTITION_REGISTERS;

  wire [32*READ_WORDS-1:0] read_words = {
    settings,
    link_counts,
    32'd0,
    {8'd0, poll_us},
    {8'd0, silence_us},
    {16'd0, link_irq_enable},
    {16'd0, link_events},
    link_status,
    {software_busy, 15'd0, software_read_data},
    {23'd0, irq_enable},
    {23'd0, irq_status},
    {24'd0, phy_reset},
    {26'd0, rx_present, tx_locked, core_locked},
    {26'd0, soft_reset},
    32'd0,
    scratch,
    IMAGE_ID,
    VERSION
  };

  wire [READ_WORDS-1:0] read_pick;
  wire            [6:0] setting_index = {partition_sel, register_index};
  reg                   read_pending;
  reg            [31:0] read_value;
  integer               w;

  genvar v;
  generate
    for (v = 0; v < READ_WORDS; v = v + 1) begin : read_source
      reg pick;

      if (v < GLOBAL_WORDS) begin : global_word
        localparam [4:0] INDEX = v;

        always @(posedge clk)
          pick <= bus_addr[15:7] == 9'd0 && bus_addr[6:2] == INDEX && bus_addr[1:0] == 2'd0;
      end else begin : setting_word
        localparam [6:0] INDEX = (v - GLOBAL_WORDS) / PARTITION_REGISTERS * 64
                               + (v - GLOBAL_WORDS) % PARTITION_REGISTERS;

        always @(posedge clk)
          pick <= config_hit && setting_index == INDEX;
      end

      assign read_pick[v] = pick;
    end
  endgenerate

  always @(*) begin
    read_value = 32'd0;
    for (w = 0; w < READ_WORDS; w = w + 1)
      read_value = read_value | (read_words[32*w +: 32] & {32{read_pick[w]}});
  end

  always @(posedge clk)
    if (rst) begin
      read_pending <= 1'b0;
      bus_rvalid   <= 1'b0;
    end else begin
      read_pending <= bus_read && !counter_hit;
      bus_rvalid   <= read_pending || counter_done;
      bus_rdata    <= counter_done ? counter_value : read_value;
    end

  // SETTINGS INTO THE CORE DOMAIN
  config_crossing #(.WIDTH(CONFIG_BITS)) p0_crossing (
    .src_clk     (clk),
    .src_rst     (rst),
    .src_data    (packed_settings[0]),
    .src_changed (settings_changed[0]),
    .dst_hold    (core_hold),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_data    (p0_config),
    .dst_loaded  (p0_config_loaded)
  );

  config_crossing #(.WIDTH(CONFIG_BITS)) p1_crossing (
    .src_clk     (clk),
    .src_rst     (rst),
    .src_data    (packed_settings[1]),
    .src_changed (settings_changed[1]),
    .dst_hold    (core_hold),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_data    (p1_config),
    .dst_loaded  (p1_config_loaded)
  );

endmodule
