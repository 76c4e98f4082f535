// Stub of the top level for testbench self-tests, with the ports of the real design.

`ifndef TB_STUB_CORRUPT_FRAME
`define TB_STUB_CORRUPT_FRAME -1
`endif

module mbo_top #(
    parameter integer CORRUPT_FRAME  = `TB_STUB_CORRUPT_FRAME,
    parameter integer CORRUPT_OFFSET = 20
) (
    input  wire        clk50,
    input  wire        board_rst_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,

    input  wire        p0_rxa_rxc,
    input  wire  [3:0] p0_rxa_rxd,
    input  wire        p0_rxa_rx_ctl,
    input  wire        p0_rxb_rxc,
    input  wire  [3:0] p0_rxb_rxd,
    input  wire        p0_rxb_rx_ctl,
    output wire        p0_txa_txc,
    output wire  [3:0] p0_txa_txd,
    output wire        p0_txa_tx_ctl,
    output wire        p0_txb_txc,
    output wire  [3:0] p0_txb_txd,
    output wire        p0_txb_tx_ctl,
    output wire        p0_mdc,
    inout  wire        p0_mdio,
    output wire  [3:0] p0_phy_rst_n,
    input  wire        p0_phy_int_n,

    input  wire        p1_rxa_rxc,
    input  wire  [3:0] p1_rxa_rxd,
    input  wire        p1_rxa_rx_ctl,
    input  wire        p1_rxb_rxc,
    input  wire  [3:0] p1_rxb_rxd,
    input  wire        p1_rxb_rx_ctl,
    output wire        p1_txa_txc,
    output wire  [3:0] p1_txa_txd,
    output wire        p1_txa_tx_ctl,
    output wire        p1_txb_txc,
    output wire  [3:0] p1_txb_txd,
    output wire        p1_txb_tx_ctl,
    output wire        p1_mdc,
    inout  wire        p1_mdio,
    output wire  [3:0] p1_phy_rst_n,
    input  wire        p1_phy_int_n,

    output wire        s0_clk,
    output wire [19:0] s0_addr,
    inout  wire [35:0] s0_dq,
    output wire        s0_ce_n,
    output wire        s0_we_n,
    output wire        s0_adv_ld_n,
    output wire  [3:0] s0_bw_n,

    output wire        s1_clk,
    output wire [19:0] s1_addr,
    inout  wire [35:0] s1_dq,
    output wire        s1_ce_n,
    output wire        s1_we_n,
    output wire        s1_adv_ld_n,
    output wire  [3:0] s1_bw_n
);
    // CLOCKS
    wire core_clk, core_lock;
    wire tx_clk, tx_clk90, tx_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(9), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(clk50), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // CLKOS lags CLKOP by one VCO period, a quarter of the 125 MHz cycle
    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .FEEDBK_PATH("CLKOP")
    ) tx_pll (
        .CLKI(clk50), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(tx_clk90), .CLKOS2(), .CLKOS3(),
        .LOCK(tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // RESETS
    wire [5:0] soft_reset;
    reg  [1:0] mgmt_rst_sync;
    wire       mgmt_rst = mgmt_rst_sync[1];

    always @(posedge clk50 or negedge board_rst_n)
        if (!board_rst_n)
            mgmt_rst_sync <= 2'b11;
        else
            mgmt_rst_sync <= {mgmt_rst_sync[0], 1'b0};

    wire       core_rst_async = mgmt_rst || !core_lock || soft_reset[0];
    wire       tx_rst_async   = mgmt_rst || !tx_lock || soft_reset[1];
    reg  [1:0] core_rst_sync;
    reg  [1:0] tx_rst_sync;
    wire       core_rst = core_rst_sync[1];
    wire       tx_rst = tx_rst_sync[1];

    always @(posedge core_clk or posedge core_rst_async)
        if (core_rst_async)
            core_rst_sync <= 2'b11;
        else
            core_rst_sync <= {core_rst_sync[0], 1'b0};

    always @(posedge tx_clk or posedge tx_rst_async)
        if (tx_rst_async)
            tx_rst_sync <= 2'b11;
        else
            tx_rst_sync <= {tx_rst_sync[0], 1'b0};

    wire [3:0] rxc = {p1_rxb_rxc, p1_rxa_rxc, p0_rxb_rxc, p0_rxa_rxc};
    wire [3:0] rx_rst;
    wire [3:0] rx_toggle;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : rx_domain
            wire      rst_async = mgmt_rst || soft_reset[2 + g];
            reg [1:0] rst_sync;
            reg       toggle;

            always @(posedge rxc[g] or posedge rst_async)
                if (rst_async)
                    rst_sync <= 2'b11;
                else
                    rst_sync <= {rst_sync[0], 1'b0};

            always @(posedge rxc[g] or posedge rst_async)
                if (rst_async)
                    toggle <= 1'b0;
                else
                    toggle <= ~toggle;

            assign rx_rst[g] = rst_sync[1];
            assign rx_toggle[g] = toggle;
        end
    endgenerate

    // RX CLOCK PRESENCE
    reg [3:0] present;
    reg [2:0] toggle_sync [0:3];
    reg [5:0] quiet [0:3];
    integer   i;

    always @(posedge clk50 or posedge mgmt_rst)
        if (mgmt_rst) begin
            present <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                toggle_sync[i] <= 3'd0;
                quiet[i] <= 6'd63;
            end
        end else
            for (i = 0; i < 4; i = i + 1) begin
                toggle_sync[i] <= {toggle_sync[i][1:0], rx_toggle[i]};
                if (toggle_sync[i][2] != toggle_sync[i][1])
                    quiet[i] <= 6'd0;
                else if (quiet[i] != 6'd63)
                    quiet[i] <= quiet[i] + 6'd1;
                present[i] <= quiet[i] < 6'd32;
            end

    // PARTITIONS
    wire [31:0] rx_frames [0:1];
    wire [31:0] rx_errors [0:1];
    wire [31:0] tx_frames [0:1];
    wire  [1:0] p0_txc, p0_tx_ctl, p1_txc, p1_tx_ctl;
    wire  [7:0] p0_txd, p1_txd;

    // A reset of either side empties the whole loopback buffer, so both
    // sides of a partition are reset together.
    stub_loopback #(.CORRUPT_FRAME(CORRUPT_FRAME), .CORRUPT_OFFSET(CORRUPT_OFFSET)) partition0 (
        .rxc(p0_rxa_rxc), .rx_rst(rx_rst[0] || tx_rst), .rxd(p0_rxa_rxd), .rx_ctl(p0_rxa_rx_ctl),
        .tx_clk(tx_clk), .tx_clk90(tx_clk90), .tx_rst(tx_rst || rx_rst[0]),
        .txc(p0_txc), .txd(p0_txd), .tx_ctl(p0_tx_ctl),
        .rx_frames(rx_frames[0]), .rx_errors(rx_errors[0]), .tx_frames(tx_frames[0]));

    stub_loopback partition1 (
        .rxc(p1_rxa_rxc), .rx_rst(rx_rst[2] || tx_rst), .rxd(p1_rxa_rxd), .rx_ctl(p1_rxa_rx_ctl),
        .tx_clk(tx_clk), .tx_clk90(tx_clk90), .tx_rst(tx_rst || rx_rst[2]),
        .txc(p1_txc), .txd(p1_txd), .tx_ctl(p1_tx_ctl),
        .rx_frames(rx_frames[1]), .rx_errors(rx_errors[1]), .tx_frames(tx_frames[1]));

    assign {p0_txb_txc, p0_txa_txc} = p0_txc;
    assign {p0_txb_tx_ctl, p0_txa_tx_ctl} = p0_tx_ctl;
    assign {p0_txb_txd, p0_txa_txd} = p0_txd;
    assign {p1_txb_txc, p1_txa_txc} = p1_txc;
    assign {p1_txb_tx_ctl, p1_txa_tx_ctl} = p1_tx_ctl;
    assign {p1_txb_txd, p1_txa_txd} = p1_txd;

    // SRAM TRAFFIC
    wire [31:0] sram_mismatches [0:1];

    stub_sram_exercise sram0 (
        .clk(core_clk), .rst(core_rst), .s_clk(s0_clk), .s_addr(s0_addr), .s_dq(s0_dq),
        .s_ce_n(s0_ce_n), .s_we_n(s0_we_n), .s_adv_ld_n(s0_adv_ld_n), .s_bw_n(s0_bw_n),
        .mismatches(sram_mismatches[0]));

    stub_sram_exercise sram1 (
        .clk(core_clk), .rst(core_rst), .s_clk(s1_clk), .s_addr(s1_addr), .s_dq(s1_dq),
        .s_ce_n(s1_ce_n), .s_we_n(s1_we_n), .s_adv_ld_n(s1_adv_ld_n), .s_bw_n(s1_bw_n),
        .mismatches(sram_mismatches[1]));

    // MANAGEMENT
    stub_spi_regs registers (
        .clk(clk50), .rst(mgmt_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .status({present, tx_lock, core_lock}), .soft_reset(soft_reset),
        .p0_rx_frames(rx_frames[0]), .p0_rx_errors(rx_errors[0]),
        .p0_tx_frames(tx_frames[0]), .p0_ecc_corrected(sram_mismatches[0]),
        .p1_rx_frames(rx_frames[1]), .p1_rx_errors(rx_errors[1]),
        .p1_tx_frames(tx_frames[1]), .p1_ecc_corrected(sram_mismatches[1]));

    // PHY SIDEBAND
    assign irq_n = 1'bz;
    assign p0_mdc = 1'b0;
    assign p1_mdc = 1'b0;
    assign p0_mdio = 1'bz;
    assign p1_mdio = 1'bz;
    assign p0_phy_rst_n = {4{!mgmt_rst}};
    assign p1_phy_rst_n = {4{!mgmt_rst}};
endmodule
