// Testbench of the management block over its SPI port.

`timescale 1ns / 1ps

module mgmt_tb;

  parameter  SNAPSHOT    = 0;          // 1 for the upgrade image's register block
  localparam FIELD_BITS  = 437;
  localparam CONFIG_BITS = SNAPSHOT ? FIELD_BITS + 48 : FIELD_BITS;
  localparam REGISTERS   = SNAPSHOT ? 21 : 19;
  localparam SCK_HALF    = 100.0;      // 5 MHz

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg clk_core = 1'b0;
  reg rst = 1'b1;
  reg rst_core = 1'b1;
  reg core_hold = 1'b1;

  always #10.0 clk = !clk;
  always #5.5556 clk_core = !clk_core;

  // DUT
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire  [1:0] mdc;
  wire  [1:0] mdio_oe;
  wire        mdio_out;
  wire  [3:0] p0_phy_rst_n;
  wire  [3:0] p1_phy_rst_n;
  reg   [1:0] phy_int_n = 2'b11;
  wire  [5:0] soft_reset;
  reg         core_locked = 1'b1;
  reg         tx_locked = 1'b1;
  reg   [3:0] rx_present = 4'hF;
  wire [CONFIG_BITS-1:0] p0_config;
  wire [CONFIG_BITS-1:0] p1_config;
  wire        p0_config_loaded;
  wire        p1_config_loaded;
  reg [1023:0] p0_stat;
  reg [1023:0] p1_stat;

  // MDIO lines with the board's pull-ups
  wire [1:0] mdio_line;
  reg  [1:0] phy_drive = 2'b00;
  reg        phy_bit = 1'b1;

  assign mdio_line[0] = mdio_oe[0] ? mdio_out : (phy_drive[0] ? phy_bit : 1'bz);
  assign mdio_line[1] = mdio_oe[1] ? mdio_out : (phy_drive[1] ? phy_bit : 1'bz);
  pullup (mdio_line[0]);
  pullup (mdio_line[1]);

  mgmt #(.SNAPSHOT(SNAPSHOT)) dut (
    .clk              (clk),
    .rst              (rst),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq_n            (irq_n),
    .mdc              (mdc),
    .mdio_oe          (mdio_oe),
    .mdio_out         (mdio_out),
    .mdio_in          (mdio_line),
    .p0_phy_rst_n     (p0_phy_rst_n),
    .p1_phy_rst_n     (p1_phy_rst_n),
    .phy_int_n        (phy_int_n),
    .soft_reset       (soft_reset),
    .core_locked      (core_locked),
    .tx_locked        (tx_locked),
    .rx_present       (rx_present),
    .core_hold        (core_hold),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .p0_config        (p0_config),
    .p1_config        (p1_config),
    .p0_config_loaded (p0_config_loaded),
    .p1_config_loaded (p1_config_loaded),
    .p0_stat          (p0_stat),
    .p1_stat          (p1_stat)
  );

  // CORE-SIDE FIELDS
  // The named outputs of config_fields, compared field by field with the registers
  wire        f_enable [0:1];
  wire [15:0] f_partition_id [0:1];
  wire [31:0] f_interval_cycles [0:1];
  wire [31:0] f_gap_timeout [0:1];
  wire  [8:0] f_max_msgs [0:1];
  wire [31:0] f_bid_base [0:1];
  wire [31:0] f_ask_base [0:1];
  wire [31:0] f_in_group_a [0:1];
  wire [31:0] f_in_group_b [0:1];
  wire [15:0] f_in_udp_port [0:1];
  wire [31:0] f_out_group [0:1];
  wire [15:0] f_out_udp_port [0:1];
  wire [31:0] f_out_src_ip [0:1];
  wire [47:0] f_out_src_mac [0:1];
  wire [31:0] f_heartbeat_cycles [0:1];
  wire [17:0] f_occ_threshold [0:1];
  wire  [6:0] f_stash_threshold [0:1];
  wire [17:0] f_pending_cap [0:1];
  wire [31:0] f_snap_group [0:1];
  wire [15:0] f_snap_udp_port [0:1];

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : fields
      wire [CONFIG_BITS-1:0] copy = g == 0 ? p0_config : p1_config;

      config_fields split (
        .config_word      (copy[CONFIG_BITS-1 -: FIELD_BITS]),
        .enable           (f_enable[g]),
        .partition_id     (f_partition_id[g]),
        .interval_cycles  (f_interval_cycles[g]),
        .gap_timeout      (f_gap_timeout[g]),
        .max_msgs         (f_max_msgs[g]),
        .bid_base         (f_bid_base[g]),
        .ask_base         (f_ask_base[g]),
        .in_group_a       (f_in_group_a[g]),
        .in_group_b       (f_in_group_b[g]),
        .in_udp_port      (f_in_udp_port[g]),
        .out_group        (f_out_group[g]),
        .out_udp_port     (f_out_udp_port[g]),
        .out_src_ip       (f_out_src_ip[g]),
        .out_src_mac      (f_out_src_mac[g]),
        .heartbeat_cycles (f_heartbeat_cycles[g]),
        .occ_threshold    (f_occ_threshold[g]),
        .stash_threshold  (f_stash_threshold[g]),
        .pending_cap      (f_pending_cap[g])
      );

      if (SNAPSHOT) begin : snapshot
        assign {f_snap_group[g], f_snap_udp_port[g]} = copy[47:0];
      end else begin : shipping
        assign {f_snap_group[g], f_snap_udp_port[g]} = 48'd0;
      end
    end
  endgenerate

  function [31:0] field_word(input integer partition, input integer index);
    case (index)
      0:  field_word = f_enable[partition];
      1:  field_word = f_partition_id[partition];
      2:  field_word = f_interval_cycles[partition];
      3:  field_word = f_gap_timeout[partition];
      4:  field_word = f_max_msgs[partition];
      5:  field_word = f_bid_base[partition];
      6:  field_word = f_ask_base[partition];
      7:  field_word = f_in_group_a[partition];
      8:  field_word = f_in_group_b[partition];
      9:  field_word = f_in_udp_port[partition];
      10: field_word = f_out_group[partition];
      11: field_word = f_out_udp_port[partition];
      12: field_word = f_out_src_ip[partition];
      13: field_word = f_out_src_mac[partition][47:32];
      14: field_word = f_out_src_mac[partition][31:0];
      15: field_word = f_heartbeat_cycles[partition];
      16: field_word = f_occ_threshold[partition];
      17: field_word = f_stash_threshold[partition];
      18: field_word = f_pending_cap[partition];
      19: field_word = f_snap_group[partition];
      default: field_word = f_snap_udp_port[partition];
    endcase
  endfunction

  // COUNTERS
  // Word i of partition p holds {p, i} above a pattern, except word 13 of
  // partition 0, which counts core cycles.
  reg [31:0] live_counter = 32'd0;
  integer w;

  always @(posedge clk_core)
    live_counter <= live_counter + 32'd1;

  always @(*) begin
    for (w = 0; w < 32; w = w + 1) begin
      p0_stat[32*w +: 32] = {1'b0, w[4:0], 26'h2A5_A5A5 ^ w[25:0]};
      p1_stat[32*w +: 32] = {1'b1, w[4:0], 26'h15A_5A5A ^ w[25:0]};
    end
    p0_stat[32*13 +: 32] = live_counter;
  end

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [1023:0] name, input [31:0] got, input [31:0] expected);
    if (got === expected) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %0s: got %h, expected %h", name, got, expected);
    end
  endtask

  // SPI MASTER
  task spi_byte(input [7:0] out_byte, output [7:0] in_byte);
    integer b;
    begin
      for (b = 7; b >= 0; b = b - 1) begin
        spi_mosi = out_byte[b];
        #(SCK_HALF);
        spi_sck = 1'b1;
        in_byte[b] = spi_miso;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
  endtask

  task spi_write(input [15:0] address, input [31:0] data);
    reg [7:0] ignored;
    begin
      spi_cs_n = 1'b0;
      #(SCK_HALF);
      spi_byte(8'h02, ignored);
      spi_byte(address[15:8], ignored);
      spi_byte(address[7:0], ignored);
      spi_byte(data[31:24], ignored);
      spi_byte(data[23:16], ignored);
      spi_byte(data[15:8], ignored);
      spi_byte(data[7:0], ignored);
      #(SCK_HALF);
      spi_cs_n = 1'b1;
      #(2 * SCK_HALF);
    end
  endtask

  task spi_read(input [15:0] address, output [31:0] data);
    reg [7:0] ignored;
    begin
      spi_cs_n = 1'b0;
      #(SCK_HALF);
      spi_byte(8'h03, ignored);
      spi_byte(address[15:8], ignored);
      spi_byte(address[7:0], ignored);
      spi_byte(8'h00, ignored);
      spi_byte(8'h00, data[31:24]);
      spi_byte(8'h00, data[23:16]);
      spi_byte(8'h00, data[15:8]);
      spi_byte(8'h00, data[7:0]);
      #(SCK_HALF);
      spi_cs_n = 1'b1;
      #(2 * SCK_HALF);
    end
  endtask

  task expect_register(input [1023:0] name, input [15:0] address, input [31:0] expected);
    reg [31:0] value;
    begin
      spi_read(address, value);
      check(name, value, expected);
    end
  endtask

  // EXPECTED REGISTER VALUES
  function [31:0] mask_of(input integer index);
    case (index)
      0:       mask_of = 32'h1;
      1, 9, 11, 13, 20:
               mask_of = 32'hFFFF;
      4:       mask_of = 32'h1FF;
      16, 18:  mask_of = 32'h3FFFF;
      17:      mask_of = 32'h7F;
      default: mask_of = 32'hFFFF_FFFF;
    endcase
  endfunction

  function [31:0] reset_of(input integer partition, input integer index);
    case (index)
      0:  reset_of = 1;
      1:  reset_of = partition;
      2:  reset_of = 900_000;
      3:  reset_of = 9_000;
      4:  reset_of = 45;
      5:  reset_of = 100_000;
      6:  reset_of = 96_000;
      7:  reset_of = 32'hEF01_0000 + partition;
      8:  reset_of = 32'hEF02_0000 + partition;
      9:  reset_of = 30_000 + partition;
      10: reset_of = 32'hEF03_0000 + partition;
      11: reset_of = 31_000 + partition;
      12: reset_of = 32'h0A00_000A + partition;
      13: reset_of = 32'h0000_02AA;
      14: reset_of = 32'hBB00_0000 + partition;
      15: reset_of = 90_000_000;
      16: reset_of = 216_900;
      17: reset_of = 48;
      18: reset_of = 16_384;
      19: reset_of = 32'hEF04_0000 + partition;
      default: reset_of = 32_000 + partition;
    endcase
  endfunction

  function [31:0] pattern_of(input integer partition, input integer index);
    pattern_of = 32'h9E37_79B9 * (index + 1) ^ (partition ? 32'h5555_0000 : 32'h0000_AAAA);
  endfunction

  function [15:0] block_of(input integer partition);
    block_of = partition ? 16'h0200 : 16'h0100;
  endfunction

  reg [1023:0] label;
  integer p, r;

  task check_all_settings(input [1023:0] what, input use_pattern);
    begin
      for (p = 0; p < 2; p = p + 1)
        for (r = 0; r < REGISTERS; r = r + 1) begin
          $sformat(label, "%0s p%0d reg %02h", what, p, 4 * r);
          expect_register(label, block_of(p) + 4 * r,
                          use_pattern ? pattern_of(p, r) & mask_of(r) : reset_of(p, r));
        end
    end
  endtask

  task check_core_settings(input [1023:0] what, input use_pattern);
    begin
      for (p = 0; p < 2; p = p + 1)
        for (r = 0; r < REGISTERS; r = r + 1) begin
          $sformat(label, "%0s core copy p%0d reg %02h", what, p, 4 * r);
          check(label, field_word(p, r), use_pattern ? pattern_of(p, r) & mask_of(r) : reset_of(p, r));
        end
    end
  endtask

  task wait_loaded;
    begin
      fork : wait_for_copy
        begin
          wait (p0_config_loaded === 1'b1 && p1_config_loaded === 1'b1);
          repeat (4) @(posedge clk_core);
          disable wait_for_copy;
        end
        begin
          #20000;
          check("settings copy reaches the core domain", 0, 1);
          disable wait_for_copy;
        end
      join
    end
  endtask

  task release_core;
    begin
      @(posedge clk);
      core_hold = 1'b0;
      repeat (2) @(posedge clk_core);
      #1 rst_core = 1'b0;
    end
  endtask

  task hold_core;
    begin
      @(posedge clk);
      #1 core_hold = 1'b1;
      rst_core = 1'b1;
    end
  endtask

  // MDIO PHY MODEL
  // Records the 64 bits seen at the rising edges of the selected bus and, for
  // a read, drives the turnaround zero and the data after the edges.
  integer    mdio_edges = 0;
  reg [63:0] mdio_seen;
  reg [15:0] phy_data = 16'hC3A5;
  reg        phy_bus = 1'b0;

  reg        phy_read = 1'b0;

  // Edges of the other bus belong to supervision reads
  always @(posedge mdc[0] or posedge mdc[1]) if (mdc[phy_bus]) begin
    mdio_seen  = {mdio_seen[62:0], mdio_line[phy_bus]};
    mdio_edges = mdio_edges + 1;
    if (phy_read) begin
      if (mdio_edges == 47) begin
        phy_drive[phy_bus] <= #100 1'b1;
        phy_bit            <= #100 1'b0;
      end else if (mdio_edges >= 48 && mdio_edges < 64) begin
        phy_bit <= #100 phy_data[63 - mdio_edges];
      end else if (mdio_edges == 64) begin
        phy_drive <= #100 2'b00;
      end
    end
  end

  task mdio_transaction(input bus, input read, input [4:0] phy, input [4:0] register_address,
                        input [15:0] data);
    reg [31:0] status;
    integer polls;
    begin
      phy_bus    = bus;
      phy_read   = read;
      mdio_edges = 0;
      spi_write(16'h0024, {3'd0, bus, read, 1'b0, phy, register_address, data});
      status = 32'h8000_0000;
      polls  = 0;
      while (status[31] && polls < 100) begin
        spi_read(16'h0024, status);
        polls = polls + 1;
      end
      check("mdio transaction completes", status[31], 0);
      check("mdio 64 clock edges", mdio_edges, 64);
      check("mdio preamble", mdio_seen[63:32], 32'hFFFF_FFFF);
      check("mdio start and opcode", mdio_seen[31:28], read ? 4'b0110 : 4'b0101);
      check("mdio phy address", mdio_seen[27:23], phy);
      check("mdio register address", mdio_seen[22:18], register_address);
      if (read) begin
        check("mdio read turnaround", mdio_seen[17:16], 2'b10);
        check("mdio read data", status[15:0], phy_data);
      end else begin
        check("mdio write turnaround", mdio_seen[17:16], 2'b10);
        check("mdio write data", mdio_seen[15:0], data);
      end
    end
  endtask

  // MDC TIMING
  // The bench clock is exact, so each phase is scaled as a 50 MHz oscillator
  // 50 ppm fast would make it before it is held to clause 22. A phase that
  // the mgmt reset cuts short is not checked.
  localparam real FAST = 1.0 - 50e-6;

  real    reset_at = 0.0;
  integer mdc_phases = 0;
  integer mdc_short = 0;

  always @(rst)
    if (rst) reset_at = $realtime;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : mdc_timing
      real rise_at = -1.0;
      real fall_at = 0.0;

      always @(negedge mdc[m])
        fall_at = $realtime;

      always @(posedge mdc[m]) begin
        if (rise_at > reset_at && !rst) begin
          mdc_phases = mdc_phases + 1;
          if ((fall_at - rise_at) * FAST < 160.0 || ($realtime - fall_at) * FAST < 160.0 ||
              ($realtime - rise_at) * FAST < 400.0) begin
            if (mdc_short < 3)
              $display("FAIL mdc bus %0d at %0.1f ns: high %0.3f, low %0.3f, period %0.3f ns at +50 ppm",
                       m, $realtime, (fall_at - rise_at) * FAST, ($realtime - fall_at) * FAST,
                       ($realtime - rise_at) * FAST);
            mdc_short = mdc_short + 1;
          end
        end
        rise_at = $realtime;
      end
    end
  endgenerate

  // SUPERVISION READ ORDER
  // Every read that supervision starts is counted. While rounds fall due
  // faster than they end, each PHY must be read once in every eight reads.
  // Once an interrupt edge has asked for a partition's PHYs (int_round), each
  // of them must be read by the eighth read that starts after it.
  integer poll_reads = 0;
  integer read_at [0:7];                // count at the PHY's last read
  integer asked_at [0:7];               // count when the interrupt asked
  reg     [7:0] asked = 8'h00;
  reg     every_eight = 1'b0;
  integer round_faults = 0;
  integer interrupt_faults = 0;
  integer k;

  task order_fault(input integer phy, input [1023:0] rule, input integer count);
    if (count < 3)
      $display("FAIL read order at %0.1f ns: PHY %0d not read %0s, read %0d is PHY %0d",
               $realtime, phy, rule, poll_reads, dut.poll_phy);
  endtask

  always @(posedge clk)
    if (!rst) begin
      if (dut.poll_start) begin
        poll_reads = poll_reads + 1;
        for (k = 0; k < 8; k = k + 1)
          if (k == dut.poll_phy) begin
            read_at[k] = poll_reads;
            asked[k]   = 1'b0;
          end else begin
            if (every_eight && poll_reads - read_at[k] >= 8) begin
              order_fault(k, "in eight reads", round_faults);
              round_faults = round_faults + 1;
              read_at[k]   = poll_reads;
            end
            if (asked[k] && poll_reads - asked_at[k] >= 8) begin
              order_fault(k, "by the eighth read after its interrupt", interrupt_faults);
              interrupt_faults = interrupt_faults + 1;
              asked[k]         = 1'b0;
            end
          end
      end

      // A read that starts in the same cycle was chosen before the request
      for (k = 0; k < 8; k = k + 1)
        if (dut.supervisor.int_round[k]) begin
          asked[k]    = 1'b1;
          asked_at[k] = poll_reads;
        end
    end

  task interrupt_edge(input partition);
    begin
      phy_int_n[partition] = 1'b0;
      #1000;
      phy_int_n[partition] = 1'b1;
    end
  endtask

  // Settings copies started, either partition
  integer copies = 0;

  always @(posedge clk)
    if (dut.settings_changed != 2'b00)
      copies = copies + 1;

  // SEQUENCE
  reg [31:0] value;
  reg [31:0] earlier;
  integer i;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("mgmt_tb.vcd");
      $dumpvars(0, mgmt_tb);
    end

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    check("phy resets held during mgmt reset", {p1_phy_rst_n, p0_phy_rst_n}, 8'h00);

    // Access in the first cycle after the mgmt reset ends
    expect_register("VERSION right after reset", 16'h0000, 32'h0001_0000);

    release_core;
    wait_loaded;

    // RESET VALUES
    expect_register("IMAGE_ID", 16'h0004, 32'h4D42_4F31);
    expect_register("SCRATCH reset", 16'h0008, 32'h0);
    expect_register("RESET reset", 16'h0010, 32'h0);
    expect_register("STATUS", 16'h0014, 32'h3F);
    expect_register("PHY_RESET reset", 16'h0018, 32'h0);
    expect_register("IRQ_ENABLE reset", 16'h0020, 32'h0);
    expect_register("MDIO idle", 16'h0024, 32'h0);
    expect_register("unmapped global", 16'h000C, 32'h0);
    expect_register("unmapped partition offset", SNAPSHOT ? 16'h0154 : 16'h014C, 32'h0);
    expect_register("unmapped partition offset, partition 1", SNAPSHOT ? 16'h0254 : 16'h0250, 32'h0);
    expect_register("unmapped block", 16'h0300, 32'h0);
    expect_register("unaligned global", 16'h0005, 32'h0);
    expect_register("unaligned setting", 16'h0109, 32'h0);
    expect_register("unaligned counter", 16'h0181, 32'h0);
    check_all_settings("reset value", 1'b0);
    check_core_settings("reset value", 1'b0);
    check("phy resets released", {p1_phy_rst_n, p0_phy_rst_n}, 8'hFF);
    check("irq_n idle", irq_n, 1'b1);

    // WRITES
    spi_write(16'h0000, 32'h1234_5678);
    spi_write(16'h0004, 32'h1234_5678);
    spi_write(16'h0014, 32'h1234_5678);
    expect_register("VERSION is read-only", 16'h0000, 32'h0001_0000);
    expect_register("IMAGE_ID is read-only", 16'h0004, 32'h4D42_4F31);
    expect_register("STATUS is read-only", 16'h0014, 32'h3F);
    spi_write(16'h0008, 32'hDEAD_BEEF);
    expect_register("SCRATCH", 16'h0008, 32'hDEAD_BEEF);
    spi_write(16'h0008, 32'h0123_4567);
    expect_register("SCRATCH again", 16'h0008, 32'h0123_4567);
    spi_write(16'h0009, 32'hFFFF_FFFF);
    spi_write(16'h010A, 32'hFFFF_FFFF);
    expect_register("unaligned write ignored", 16'h0008, 32'h0123_4567);
    expect_register("unaligned setting write ignored", 16'h0108, 32'd900_000);

    for (p = 0; p < 2; p = p + 1)
      for (r = 0; r < REGISTERS; r = r + 1)
        spi_write(block_of(p) + 4 * r, pattern_of(p, r));
    check_all_settings("written", 1'b1);
    check_core_settings("written", 1'b1);

    // The shipping image has no snapshot registers, so a write there neither
    // reads back nor starts a copy into the core domain.
    if (!SNAPSHOT) begin
      i = copies;
      spi_write(16'h014C, 32'hEFC8_1105);
      spi_write(16'h0250, 32'd40017);
      expect_register("SNAP_GROUP absent", 16'h014C, 32'h0);
      expect_register("SNAP_UDP_PORT absent", 16'h0250, 32'h0);
      check("no copy for an absent register", copies - i, 0);
      check_core_settings("after absent writes", 1'b1);
    end

    // COUNTERS
    for (p = 0; p < 2; p = p + 1)
      for (i = 0; i < 32; i = i + 1)
        if (!(p == 0 && i == 13)) begin
          $sformat(label, "counter p%0d word %0d", p, i);
          expect_register(label, block_of(p) + 16'h80 + 4 * i,
                          p ? {1'b1, i[4:0], 26'h15A_5A5A ^ i[25:0]} : {1'b0, i[4:0], 26'h2A5_A5A5 ^ i[25:0]});
        end
    earlier = live_counter;
    spi_read(16'h0100 + 16'h80 + 4 * 13, value);
    check("live counter not older than the read", value >= earlier, 1);
    check("live counter not newer than the read", value <= live_counter, 1);

    // SOFT RESETS
    for (i = 0; i < 6; i = i + 1) begin
      spi_write(16'h0010, 32'h1 << i);
      $sformat(label, "soft reset bit %0d", i);
      check(label, soft_reset, 6'h1 << i);
      expect_register(label, 16'h0010, 32'h1 << i);
    end
    spi_write(16'h0010, 32'hFFFF_FFFF);
    check("soft reset all", soft_reset, 6'h3F);
    spi_write(16'h0010, 32'h0);
    check("soft reset released", soft_reset, 6'h00);

    // CORE RESET
    // Counters read zero while the core is held, and the settings are copied
    // again once it comes out of reset.
    hold_core;
    expect_register("counter during core reset", 16'h0180, 32'h0);
    check("copy flag cleared by core reset", p0_config_loaded, 1'b0);
    spi_write(16'h0108, 32'd123_456);
    release_core;
    expect_register("counter right after core reset", 16'h0284, {1'b1, 5'd1, 26'h15A_5A5A ^ 26'd1});
    wait_loaded;
    check("setting written during core reset", f_interval_cycles[0], 32'd123_456);
    check("other settings kept over core reset", f_bid_base[1], pattern_of(1, 5));

    // Core reset in the middle of a counter read
    fork
      spi_read(16'h0190, value);
      begin
        #(48 * SCK_HALF + 100);
        hold_core;
        #3000;
        release_core;
      end
    join
    check("counter read cut by core reset", value == 32'h0 || value == {1'b0, 5'd4, 26'h2A5_A5A5 ^ 26'd4}, 1);
    wait_loaded;
    expect_register("counter after the cut read", 16'h0190, {1'b0, 5'd4, 26'h2A5_A5A5 ^ 26'd4});

    // PHY RESETS AND INTERRUPT
    spi_write(16'h0018, 32'hA5);
    check("phy resets", {p1_phy_rst_n, p0_phy_rst_n}, 8'h5A);
    spi_write(16'h0018, 32'h0);
    spi_write(16'h001C, 32'hFF);
    expect_register("IRQ_STATUS clear", 16'h001C, 32'h0);
    phy_int_n = 2'b01;
    #200;
    expect_register("IRQ_STATUS phy interrupt", 16'h001C, 32'h2);
    check("irq_n masked", irq_n, 1'b1);
    spi_write(16'h0020, 32'h02);
    check("irq_n asserted", irq_n, 1'b0);
    phy_int_n = 2'b11;
    #200;
    check("irq_n released", irq_n, 1'b1);
    rx_present[2] = 1'b0;
    #100;
    rx_present[2] = 1'b1;
    core_locked = 1'b0;
    #100;
    core_locked = 1'b1;
    expect_register("IRQ_STATUS sticky losses", 16'h001C, 32'h50);
    spi_write(16'h001C, 32'h10);
    expect_register("IRQ_STATUS after clear", 16'h001C, 32'h40);
    spi_write(16'h0020, 32'h40);
    check("irq_n on lock loss", irq_n, 1'b0);
    spi_write(16'h001C, 32'h40);
    check("irq_n cleared", irq_n, 1'b1);

    // MDIO
    // The interrupt above started a supervision round of four reads
    #120000;
    mdio_transaction(1'b0, 1'b0, 5'h03, 5'h1B, 16'hBEEF);
    mdio_transaction(1'b1, 1'b1, 5'h11, 5'h02, 16'h0000);
    mdio_transaction(1'b0, 1'b1, 5'h1F, 5'h1F, 16'h0000);
    check("mdc idle low", mdc, 2'b00);

    // POLLING BELOW A ROUND
    // A period of 200 us is shorter than a round of eight reads, so a round
    // falls due while the last one runs. Then the rounds stop, and partition
    // 0 asks for a read every two reads while partition 1 waits.
    phy_read = 1'b0;
    for (k = 0; k < 8; k = k + 1)
      read_at[k] = poll_reads;
    i = poll_reads;
    every_eight = 1'b1;
    spi_write(16'h0038, 32'd200);
    #1200000;
    every_eight = 1'b0;
    spi_write(16'h0038, 32'd0);
    $display("%0d supervision reads at a 200 us period", poll_reads - i);
    check("supervision reads at a 200 us period", poll_reads - i >= 40, 1);
    check("every PHY read once in eight reads", round_faults, 0);
    #250000;

    i = poll_reads;
    interrupt_edge(1'b1);
    repeat (10) begin
      interrupt_edge(1'b0);
      #55000;
    end
    #300000;
    $display("%0d supervision reads after interrupts", poll_reads - i);
    check("supervision reads after interrupts", poll_reads - i >= 20, 1);
    check("every PHY read by the eighth read after its interrupt", interrupt_faults, 0);
    check("every PHY read after its interrupt", asked, 8'h00);
    check("mdc idle after the interrupt reads", mdc, 2'b00);

    // MGMT RESET IN MID-FRAME
    fork
      spi_write(16'h0008, 32'hFFFF_FFFF);
      begin
        #(40 * 2 * SCK_HALF);
        @(posedge clk);
        #1 rst = 1'b1;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
      end
    join
    expect_register("SCRATCH after mgmt reset", 16'h0008, 32'h0);
    check_all_settings("after mgmt reset", 1'b0);
    #5000;
    check_core_settings("after mgmt reset", 1'b0);

    $display("%0d MDC phases measured", mdc_phases);
    check("mdc phases measured", mdc_phases >= 3 * 64, 1);
    check("mdc high 160 ns, low 160 ns, period 400 ns at +50 ppm", mdc_short, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
