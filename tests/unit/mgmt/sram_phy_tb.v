// Testbench of the SRAM pad cells and forwarded clock against the ZBT model, checking the read latency.

`timescale 1ns / 1ps

module sram_phy_tb #(
  parameter real OUT_DELAY  = 4.0,     // pad and board, FPGA to SRAM, clock and data alike
  parameter real BACK_DELAY = 1.0,     // board, SRAM to FPGA
  parameter real SRAM_TCO   = 3.2
);

  localparam RD_LAT = 4;
  localparam WR_LAT = 2;

  // CLOCKS AND RESETS
  reg clk50 = 1'b0;
  reg board_rst_n = 1'b0;

  always #10.0 clk50 = !clk50;

  wire       clk_core;
  wire       clk_sram;
  wire       rst_core;
  wire       unused_clk_tx;
  wire       unused_clk_tx90;
  wire       unused_core_locked;
  wire       unused_tx_locked;
  wire       unused_rst_mgmt;
  wire       unused_core_hold;
  wire       unused_rst_tx;
  wire [3:0] unused_rst_rx;

  clocks clocks (
    .clk50       (clk50),
    .board_rst_n (board_rst_n),
    .soft_reset  (6'd0),
    .rx_clk      (4'd0),
    .rx_present  (4'hF),
    .clk_core    (clk_core),
    .clk_sram    (clk_sram),
    .clk_tx      (unused_clk_tx),
    .clk_tx90    (unused_clk_tx90),
    .core_locked (unused_core_locked),
    .tx_locked   (unused_tx_locked),
    .rst_mgmt    (unused_rst_mgmt),
    .core_hold   (unused_core_hold),
    .rst_core    (rst_core),
    .rst_tx      (unused_rst_tx),
    .rst_rx      (unused_rst_rx)
  );

  // DUT
  reg  [19:0] addr = 20'd0;
  reg         ce_n = 1'b1;
  reg         we_n = 1'b1;
  reg  [35:0] dq_o = 36'd0;
  reg         dq_oe = 1'b0;
  wire [35:0] dq_i;
  wire        pad_clk;
  wire [19:0] pad_addr;
  wire        pad_ce_n;
  wire        pad_we_n;
  wire        pad_adv_ld_n;
  wire  [3:0] pad_bw_n;
  wire [35:0] pad_dq;

  // Byte writes stay enabled, because only the latency is under test here
  sram_phy dut (
    .clk          (clk_core),
    .clk_shifted  (clk_sram),
    .rst          (rst_core),
    .addr         (addr),
    .ce_n         (ce_n),
    .we_n         (we_n),
    .adv_ld_n     (1'b0),
    .bw_n         (4'h0),
    .dq_o         (dq_o),
    .dq_oe        (dq_oe),
    .dq_i         (dq_i),
    .pad_clk      (pad_clk),
    .pad_addr     (pad_addr),
    .pad_ce_n     (pad_ce_n),
    .pad_we_n     (pad_we_n),
    .pad_adv_ld_n (pad_adv_ld_n),
    .pad_bw_n     (pad_bw_n),
    .pad_dq       (pad_dq)
  );

  // BOARD
  // Transport delays, so that clock pulses shorter than the delay survive.
  reg        sram_clk;
  reg [19:0] sram_addr;
  reg        sram_ce_n;
  reg        sram_we_n;
  reg        sram_adv_ld_n;
  reg  [3:0] sram_bw_n;
  wire [35:0] sram_dq;

  always @(*) begin
    sram_clk      <= #(OUT_DELAY) pad_clk;
    sram_addr     <= #(OUT_DELAY) pad_addr;
    sram_ce_n     <= #(OUT_DELAY) pad_ce_n;
    sram_we_n     <= #(OUT_DELAY) pad_we_n;
    sram_adv_ld_n <= #(OUT_DELAY) pad_adv_ld_n;
    sram_bw_n     <= #(OUT_DELAY) pad_bw_n;
  end

  genvar g;
  generate
    for (g = 0; g < 36; g = g + 1) begin : wire_dq
      reg to_sram;
      reg to_fpga;

      always @(*) begin
        to_sram <= #(OUT_DELAY) (dut.lane[g].tristate_q ? 1'bz : dut.lane[g].out_q);
        to_fpga <= #(BACK_DELAY) (sram.drive ? sram_dq[g] : 1'bz);
      end

      assign sram_dq[g] = to_sram;
      assign pad_dq[g]  = to_fpga;
    end
  endgenerate

  zbt_sram #(
    .T_CO (SRAM_TCO),
    .T_OH (1.0)
  ) sram (
    .K        (sram_clk),
    .A        (sram_addr),
    .DQ       (sram_dq),
    .CE_N     (sram_ce_n),
    .WE_N     (sram_we_n),
    .ADV_LD_N (sram_adv_ld_n),
    .BW_N     (sram_bw_n)
  );

  // CONTROLLER MODEL
  // Writes 0 to 31, reads them back, then mixes writes and reads of other
  // addresses. Write data follows its address by WR_LAT cycles, and read
  // data is expected on dq_i in the cycle after RD_LAT edges.
  function [35:0] pattern(input [19:0] address);
    pattern = {address[15:0], 4'h5, ~address[15:0]};
  endfunction

  integer    cycle = 0;
  reg [35:0] write_data [1:WR_LAT];
  reg        write_valid [1:WR_LAT];
  reg        read_valid [1:RD_LAT+1];
  reg [19:0] read_addr [1:RD_LAT+1];
  reg  [1:0] command;                  // 0 idle, 1 write, 2 read
  reg [19:0] address;
  integer    k;
  integer    checks = 0;
  integer    errors = 0;

  initial
    for (k = 1; k <= RD_LAT + 1; k = k + 1) begin
      read_valid[k] = 1'b0;
      if (k <= WR_LAT)
        write_valid[k] = 1'b0;
    end

  always @(posedge clk_core)
    if (!rst_core) begin
      cycle <= cycle + 1;

      // Read issued RD_LAT + 1 edges ago
      if (read_valid[RD_LAT + 1]) begin
        checks = checks + 1;
        if (dq_i !== pattern(read_addr[RD_LAT + 1])) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("FAIL read of %h: got %h, expected %h at %0t",
                     read_addr[RD_LAT + 1], dq_i, pattern(read_addr[RD_LAT + 1]), $time);
        end
      end

      if (cycle < 32) begin
        command = 2'd1;
        address = cycle;
      end else if (cycle < 64) begin
        command = 2'd2;
        address = cycle - 32;
      end else if (cycle < 160) begin
        // Reads stay three cycles away from a write of the same address,
        // which the controller would forward instead.
        command = (cycle % 3 == 0) ? 2'd1 : 2'd2;
        address = (cycle % 3 == 0) ? 20'h100 + cycle : 20'h100 + cycle - 3 - cycle % 3;
      end else begin
        command = 2'd0;
        address = 20'd0;
      end

      ce_n <= (command == 2'd0);
      we_n <= (command != 2'd1);
      addr <= address;

      write_data[1]  <= pattern(address);
      write_valid[1] <= (command == 2'd1);
      for (k = 2; k <= WR_LAT; k = k + 1) begin
        write_data[k]  <= write_data[k-1];
        write_valid[k] <= write_valid[k-1];
      end
      dq_o  <= write_data[WR_LAT];
      dq_oe <= write_valid[WR_LAT];

      read_valid[1] <= (command == 2'd2) && (cycle < 64 || address >= 20'h100 + 64);
      read_addr[1]  <= address;
      for (k = 2; k <= RD_LAT + 1; k = k + 1) begin
        read_valid[k] <= read_valid[k-1];
        read_addr[k]  <= read_addr[k-1];
      end
    end

  // SEQUENCE
  initial begin
    #200 board_rst_n = 1'b1;
    wait (cycle == 200);
    if (checks < 90) begin
      errors = errors + 1;
      $display("FAIL only %0d reads checked", checks);
    end
    if (sram.errors != 0) begin
      errors = errors + 1;
      $display("FAIL the SRAM model reported %0d protocol errors", sram.errors);
    end
    $display("out %0.1f ns, back %0.1f ns, tCO %0.1f ns: %0d reads checked", OUT_DELAY, BACK_DELAY, SRAM_TCO, checks);
    $display("%0d passed, %0d failed", checks + 2 - errors, errors);
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
