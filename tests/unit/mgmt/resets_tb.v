// Testbench of the clock and reset plan: PLL lock, soft resets and lost receive clocks.

`timescale 1ns / 1ps

module resets_tb;

  // CLOCKS
  reg clk50 = 1'b0;
  reg board_rst_n = 1'b0;
  reg [3:0] rx_run = 4'hF;
  reg [3:0] rx_clk = 4'h0;

  always #10.0 clk50 = !clk50;
  always #4.0 rx_clk[0] = rx_run[0] ? !rx_clk[0] : rx_clk[0];
  always #4.0002 rx_clk[1] = rx_run[1] ? !rx_clk[1] : rx_clk[1];
  always #3.9996 rx_clk[2] = rx_run[2] ? !rx_clk[2] : rx_clk[2];
  always #4.0004 rx_clk[3] = rx_run[3] ? !rx_clk[3] : rx_clk[3];

  // DUT
  reg  [5:0] soft_reset = 6'd0;
  wire [3:0] rx_present;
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

  clocks dut (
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

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : monitor
      clk_present presence (
        .mon_clk (rx_clk[g]),
        .clk     (clk50),
        .rst     (rst_mgmt),
        .present (rx_present[g])
      );
    end
  endgenerate

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [1023:0] name, input [31:0] got, input [31:0] expected);
    if (got === expected) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %0s: got %h, expected %h at %0t", name, got, expected, $time);
    end
  endtask

  wire [5:0] resets = {rst_rx, rst_tx, rst_core};

  // Clock periods, measured over 100 cycles
  task check_period(input [1023:0] name, input integer which, input real expected_ns);
    realtime start;
    begin
      case (which)
        0: begin @(posedge clk_core); start = $realtime; repeat (100) @(posedge clk_core); end
        1: begin @(posedge clk_tx);   start = $realtime; repeat (100) @(posedge clk_tx);   end
        2: begin @(posedge clk_sram); start = $realtime; repeat (100) @(posedge clk_sram); end
        default: begin @(posedge clk_tx90); start = $realtime; repeat (100) @(posedge clk_tx90); end
      endcase
      check(name, (($realtime - start) / 100.0 > expected_ns - 0.05) &&
                  (($realtime - start) / 100.0 < expected_ns + 0.05), 1);
    end
  endtask

  // Lag of one clock's rising edge after another's, in ns
  task check_lag(input [1023:0] name, input integer which, input real expected_ns);
    realtime reference;
    realtime lag;
    begin
      if (which == 0) begin
        @(posedge clk_core);
        reference = $realtime;
        @(posedge clk_sram);
      end else begin
        @(posedge clk_tx);
        reference = $realtime;
        @(posedge clk_tx90);
      end
      lag = $realtime - reference;
      check(name, lag > expected_ns - 0.6 && lag < expected_ns + 0.6, 1);
    end
  endtask

  // A reset that goes high at any time during the window counts as seen
  reg  [5:0] seen;
  always @(posedge resets[0] or posedge resets[1] or posedge resets[2] or
           posedge resets[3] or posedge resets[4] or posedge resets[5])
    seen = seen | resets;

  integer d;
  reg [1023:0] label;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("resets_tb.vcd");
      $dumpvars(0, resets_tb);
    end

    // BOARD RESET
    #1000;
    check("all domains in reset while the board reset is low", {rst_mgmt, resets}, 7'h7F);
    board_rst_n = 1'b1;
    #100;
    check("mgmt reset released", rst_mgmt, 1'b0);
    wait (core_locked && tx_locked);
    wait (resets == 6'd0);
    check("every domain released after lock and clock presence", resets, 6'd0);
    check("rx clocks present", rx_present, 4'hF);

    // CLOCKS
    check_period("core clock 90 MHz", 0, 11.111);
    check_period("tx clock 125 MHz", 1, 8.0);
    check_period("sram clock 90 MHz", 2, 11.111);
    check_period("tx90 clock 125 MHz", 3, 8.0);
    check_lag("sram clock lags core by 288 degrees", 0, 8.889);
    check_lag("tx90 clock lags tx by 90 degrees", 1, 2.0);

    // SOFT RESETS ALONE
    for (d = 0; d < 6; d = d + 1) begin
      seen = 6'd0;
      @(posedge clk50);
      soft_reset = 6'd1 << d;
      #500;
      $sformat(label, "soft reset %0d asserts its domain alone", d);
      check(label, {seen, resets}, {6'd1 << d, 6'd1 << d});
      soft_reset = 6'd0;
      #500;
      $sformat(label, "soft reset %0d released", d);
      check(label, resets, 6'd0);
    end

    // LOST RECEIVE CLOCK
    // Stopped high in mid-traffic, then restarted. The other domains stay up.
    for (d = 0; d < 4; d = d + 1) begin
      seen = 6'd0;
      @(posedge rx_clk[d]);
      rx_run[d] = 1'b0;
      #5000;
      $sformat(label, "rx %0d clock loss holds its domain alone", d);
      check(label, {seen, resets}, {6'd4 << d, 6'd4 << d});
      check("presence dropped", rx_present[d], 1'b0);
      rx_run[d] = 1'b1;
      #5000;
      $sformat(label, "rx %0d released after its clock returns", d);
      check(label, resets, 6'd0);
    end

    // BOARD RESET IN MID-RUN
    @(posedge clk50);
    #3 board_rst_n = 1'b0;
    #100;
    check("board reset asserts every domain", {rst_mgmt, resets}, 7'h7F);
    board_rst_n = 1'b1;
    #3000;
    check("every domain released again", {rst_mgmt, resets}, 7'h00);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
