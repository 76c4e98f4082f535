// Testbench top with the design, its two ZBT SRAMs behind board delays and the board pull-ups.

module tb_top (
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
    input  wire        p1_rxa_rxc,
    input  wire  [3:0] p1_rxa_rxd,
    input  wire        p1_rxa_rx_ctl,
    input  wire        p1_rxb_rxc,
    input  wire  [3:0] p1_rxb_rxd,
    input  wire        p1_rxb_rx_ctl,

    output wire        p0_txa_txc,
    output wire  [3:0] p0_txa_txd,
    output wire        p0_txa_tx_ctl,
    output wire        p0_txb_txc,
    output wire  [3:0] p0_txb_txd,
    output wire        p0_txb_tx_ctl,
    output wire        p1_txa_txc,
    output wire  [3:0] p1_txa_txd,
    output wire        p1_txa_tx_ctl,
    output wire        p1_txb_txc,
    output wire  [3:0] p1_txb_txd,
    output wire        p1_txb_tx_ctl,

    output wire        p0_mdc,
    output wire        p0_mdio,
    output wire  [3:0] p0_phy_rst_n,
    input  wire        p0_phy_int_n,
    output wire        p1_mdc,
    output wire        p1_mdio,
    output wire  [3:0] p1_phy_rst_n,
    input  wire        p1_phy_int_n,

    // SRAM control pins, observed for the unknown-value check
    output wire        s0_ce_n,
    output wire        s0_we_n,
    output wire        s0_adv_ld_n,
    output wire        s1_ce_n,
    output wire        s1_we_n,
    output wire        s1_adv_ld_n,

    // Error injection and model status
    input  wire        flip_strobe,
    input  wire        flip_sram,
    input  wire [19:0] flip_word,
    input  wire  [5:0] flip_bit,
    output wire [31:0] sram0_errors,
    output wire [31:0] sram1_errors,
    output wire [31:0] sram0_poisoned,
    output wire [31:0] sram1_poisoned
);
    // BOARD NETS
    wire        irq_line, mdio0_line, mdio1_line;
    wire        s0_clk, s1_clk;
    wire [19:0] s0_addr, s1_addr;
    wire [35:0] s0_dq, s1_dq;
    wire  [3:0] s0_bw_n, s1_bw_n;

    pullup (irq_line);
    pullup (mdio0_line);
    pullup (mdio1_line);

    assign irq_n = irq_line;
    assign p0_mdio = mdio0_line;
    assign p1_mdio = mdio1_line;

    // DESIGN
    mbo_top dut (
        .clk50(clk50), .board_rst_n(board_rst_n),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_line),
        .p0_rxa_rxc(p0_rxa_rxc), .p0_rxa_rxd(p0_rxa_rxd), .p0_rxa_rx_ctl(p0_rxa_rx_ctl),
        .p0_rxb_rxc(p0_rxb_rxc), .p0_rxb_rxd(p0_rxb_rxd), .p0_rxb_rx_ctl(p0_rxb_rx_ctl),
        .p0_txa_txc(p0_txa_txc), .p0_txa_txd(p0_txa_txd), .p0_txa_tx_ctl(p0_txa_tx_ctl),
        .p0_txb_txc(p0_txb_txc), .p0_txb_txd(p0_txb_txd), .p0_txb_tx_ctl(p0_txb_tx_ctl),
        .p0_mdc(p0_mdc), .p0_mdio(mdio0_line), .p0_phy_rst_n(p0_phy_rst_n),
        .p0_phy_int_n(p0_phy_int_n),
        .p1_rxa_rxc(p1_rxa_rxc), .p1_rxa_rxd(p1_rxa_rxd), .p1_rxa_rx_ctl(p1_rxa_rx_ctl),
        .p1_rxb_rxc(p1_rxb_rxc), .p1_rxb_rxd(p1_rxb_rxd), .p1_rxb_rx_ctl(p1_rxb_rx_ctl),
        .p1_txa_txc(p1_txa_txc), .p1_txa_txd(p1_txa_txd), .p1_txa_tx_ctl(p1_txa_tx_ctl),
        .p1_txb_txc(p1_txb_txc), .p1_txb_txd(p1_txb_txd), .p1_txb_tx_ctl(p1_txb_tx_ctl),
        .p1_mdc(p1_mdc), .p1_mdio(mdio1_line), .p1_phy_rst_n(p1_phy_rst_n),
        .p1_phy_int_n(p1_phy_int_n),
        .s0_clk(s0_clk), .s0_addr(s0_addr), .s0_dq(s0_dq), .s0_ce_n(s0_ce_n),
        .s0_we_n(s0_we_n), .s0_adv_ld_n(s0_adv_ld_n), .s0_bw_n(s0_bw_n),
        .s1_clk(s1_clk), .s1_addr(s1_addr), .s1_dq(s1_dq), .s1_ce_n(s1_ce_n),
        .s1_we_n(s1_we_n), .s1_adv_ld_n(s1_adv_ld_n), .s1_bw_n(s1_bw_n)
    );

    // SRAMS
    wire [31:0] contention0, contention1;

    board_sram board0 (.fpga_clk(s0_clk), .fpga_addr(s0_addr), .fpga_dq(s0_dq),
                       .fpga_ce_n(s0_ce_n), .fpga_we_n(s0_we_n), .fpga_adv_ld_n(s0_adv_ld_n),
                       .fpga_bw_n(s0_bw_n), .contention(contention0));
    board_sram board1 (.fpga_clk(s1_clk), .fpga_addr(s1_addr), .fpga_dq(s1_dq),
                       .fpga_ce_n(s1_ce_n), .fpga_we_n(s1_we_n), .fpga_adv_ld_n(s1_adv_ld_n),
                       .fpga_bw_n(s1_bw_n), .contention(contention1));

    assign sram0_errors = board0.sram.errors + contention0;
    assign sram1_errors = board1.sram.errors + contention1;
    assign sram0_poisoned = board0.sram.poisoned;
    assign sram1_poisoned = board1.sram.poisoned;

    // ERROR INJECTION
    always @(posedge flip_strobe)
        if (flip_sram)
            board1.sram.flip_bit(flip_word, flip_bit);
        else
            board0.sram.flip_bit(flip_word, flip_bit);
endmodule
