// Core and transmit PLLs, and one reset per clock domain.

module clocks #(
  parameter SRAM_CPHASE = 8,           // CLKOP_CPHASE + 4 VCO periods, 288 degrees
  parameter SRAM_FPHASE = 0
) (
  input        clk50,
  input        board_rst_n,
  input  [5:0] soft_reset,             // mgmt domain, [0] core, [1] tx, [5:2] rx0..rx3
  input  [3:0] rx_clk,
  input  [3:0] rx_present,             // mgmt domain

  output       clk_core,
  output       clk_sram,
  output       clk_tx,
  output       clk_tx90,
  output       core_locked,            // mgmt domain
  output       tx_locked,              // mgmt domain

  output       rst_mgmt,
  output       core_hold,              // mgmt domain, core reset requested
  output       rst_core,
  output       rst_tx,
  output [3:0] rst_rx
);

  // CORE PLL
  // 50 MHz / 5 * 9 = 90 MHz with VCO 450 MHz. CLKOS lags CLKOP by four VCO
  // periods (288 degrees), so the SRAM clock leads the core clock by 2.2 ns.
  // With the pad and board delays of the SRAM budget, read data is then
  // captured on the third core edge after the address leaves its pad
  // register. A simulation sees the same cycle only if it delays the SRAM
  // pins by 2 to 9 ns round trip.
  wire core_lock;

  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "90",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKFB_DIV        (9),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (SRAM_CPHASE),
    .CLKOS_FPHASE     (SRAM_FPHASE),
    .CLKOS2_ENABLE    ("DISABLED"),
    .CLKOS3_ENABLE    ("DISABLED")
  ) core_pll (
    .CLKI         (clk50),
    .CLKFB        (clk_core),
    .CLKOP        (clk_core),
    .CLKOS        (clk_sram),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .LOCK         (core_lock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // TRANSMIT PLL
  // 50 MHz / 2 * 5 = 125 MHz with VCO 500 MHz, CLKOS one VCO period (90 degrees) late.
  wire tx_lock;

  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (2),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("DISABLED"),
    .CLKOS3_ENABLE    ("DISABLED")
  ) tx_pll (
    .CLKI         (clk50),
    .CLKFB        (clk_tx),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .LOCK         (tx_lock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // MGMT RESET
  reg [1:0] mgmt_sync;

  always @(posedge clk50 or negedge board_rst_n)
    if (!board_rst_n)
      mgmt_sync <= 2'b11;
    else
      mgmt_sync <= {mgmt_sync[0], 1'b0};

  assign rst_mgmt = mgmt_sync[1];

  // LOCK SYNCHRONIZERS
  reg [1:0] core_lock_sync;
  reg [1:0] tx_lock_sync;

  always @(posedge clk50) begin
    core_lock_sync <= {core_lock_sync[0], core_lock};
    tx_lock_sync   <= {tx_lock_sync[0], tx_lock};
  end

  assign core_locked = core_lock_sync[1];
  assign tx_locked   = tx_lock_sync[1];

  // RESET REQUESTS
  // Each request is a flop in the mgmt domain, so the asynchronous assertion
  // below is glitch free.
  reg [5:0] hold;

  always @(posedge clk50)
    if (rst_mgmt)
      hold <= 6'h3f;
    else
      hold <= soft_reset | {~rx_present, ~tx_locked, ~core_locked};

  assign core_hold = hold[0];

  // DOMAIN RESET SYNCHRONIZERS
  // Three flops: the first two form the synchronizer and drive nothing else,
  // and the third alone drives the domain's reset net, so that net's loads
  // do not pull on the second flop (design review S22).
  wire [5:0] domain_clk = {rx_clk, clk_tx, clk_core};
  wire [5:0] domain_rst;

  genvar d;
  generate
    for (d = 0; d < 6; d = d + 1) begin : domain
      reg [2:0] sync;

      always @(posedge domain_clk[d] or posedge hold[d])
        if (hold[d])
          sync <= 3'b111;
        else
          sync <= {sync[1:0], 1'b0};

      assign domain_rst[d] = sync[2];
    end
  endgenerate

  assign rst_core = domain_rst[0];
  assign rst_tx   = domain_rst[1];
  assign rst_rx   = domain_rst[5:2];

endmodule
