// Four-state smoke run: after reset no control output of the top may be unknown.

`timescale 1ns / 1ps

module smoke_tb;
    localparam real RESET_NS = 1000.0;

    reg clk50 = 1'b0;
    reg board_rst_n = 1'b0;
    reg spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    reg [3:0] rxc = 4'd0;

    wire spi_miso, irq_n;
    wire [3:0] txc, tx_ctl;
    wire [15:0] txd;
    wire [1:0] mdc, mdio;
    wire [7:0] phy_rst_n;
    wire [1:0] ce_n, we_n, adv_ld_n;
    wire [31:0] sram0_errors, sram1_errors;

    tb_top bench (
        .clk50(clk50), .board_rst_n(board_rst_n),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_n),
        .p0_rxa_rxc(rxc[0]), .p0_rxa_rxd(4'd0), .p0_rxa_rx_ctl(1'b0),
        .p0_rxb_rxc(rxc[1]), .p0_rxb_rxd(4'd0), .p0_rxb_rx_ctl(1'b0),
        .p1_rxa_rxc(rxc[2]), .p1_rxa_rxd(4'd0), .p1_rxa_rx_ctl(1'b0),
        .p1_rxb_rxc(rxc[3]), .p1_rxb_rxd(4'd0), .p1_rxb_rx_ctl(1'b0),
        .p0_txa_txc(txc[0]), .p0_txa_txd(txd[3:0]), .p0_txa_tx_ctl(tx_ctl[0]),
        .p0_txb_txc(txc[1]), .p0_txb_txd(txd[7:4]), .p0_txb_tx_ctl(tx_ctl[1]),
        .p1_txa_txc(txc[2]), .p1_txa_txd(txd[11:8]), .p1_txa_tx_ctl(tx_ctl[2]),
        .p1_txb_txc(txc[3]), .p1_txb_txd(txd[15:12]), .p1_txb_tx_ctl(tx_ctl[3]),
        .p0_mdc(mdc[0]), .p0_mdio(mdio[0]), .p0_phy_rst_n(phy_rst_n[3:0]), .p0_phy_int_n(1'b1),
        .p1_mdc(mdc[1]), .p1_mdio(mdio[1]), .p1_phy_rst_n(phy_rst_n[7:4]), .p1_phy_int_n(1'b1),
        .s0_ce_n(ce_n[0]), .s0_we_n(we_n[0]), .s0_adv_ld_n(adv_ld_n[0]),
        .s1_ce_n(ce_n[1]), .s1_we_n(we_n[1]), .s1_adv_ld_n(adv_ld_n[1]),
        .flip_strobe(1'b0), .flip_sram(1'b0), .flip_word(20'd0), .flip_bit(6'd0),
        .sram0_errors(sram0_errors), .sram1_errors(sram1_errors),
        .sram0_poisoned(), .sram1_poisoned()
    );

    // CLOCKS
    // The receive clocks are a little apart so that no two edges coincide.
    always #10 clk50 = ~clk50;
    always #4.000 rxc[0] = ~rxc[0];
    always #3.9996 rxc[1] = ~rxc[1];
    always #4.0004 rxc[2] = ~rxc[2];
    always #3.9992 rxc[3] = ~rxc[3];

    // UNKNOWN-VALUE WATCH
    wire [15:0] controls = {txc, tx_ctl, ce_n, we_n, adv_ld_n, spi_miso, irq_n, mdc};
    reg         watching = 1'b0;
    integer     unknowns = 0;
    integer     failures = 0;

    always @(controls or watching)
        if (watching && ^controls === 1'bx) begin
            unknowns = unknowns + 1;
            if (unknowns <= 10)
                $display("FAIL unknown control output at %0d ns: txc %b tx_ctl %b ce_n %b we_n %b adv_ld_n %b miso %b irq_n %b mdc %b",
                         $time, txc, tx_ctl, ce_n, we_n, adv_ld_n, spi_miso, irq_n, mdc);
        end

    // SPI READ
    reg [63:0] spi_frame;
    reg [31:0] spi_value;
    integer    bit_index;

    task spi_read(input [15:0] address, output [31:0] value);
        begin
            spi_frame = {8'h03, address, 40'd0};
            spi_cs_n = 1'b0;
            #100;
            for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = spi_frame[bit_index];
                #100 spi_sck = 1'b1;
                if (bit_index < 32)
                    value[bit_index] = spi_miso;
                #100 spi_sck = 1'b0;
            end
            #100 spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #400;
        end
    endtask

    reg [63:0] run_ns;

    initial begin
        if (!$value$plusargs("run_ns=%d", run_ns))
            run_ns = 60000;
        #(RESET_NS);
        board_rst_n = 1'b1;

        // Reset is taken as over once both PLLs lock and the register port answers
        #20000;
        watching = 1'b1;
        if (^controls === 1'bx) begin
            unknowns = unknowns + 1;
            $display("FAIL unknown control output when the watch starts");
        end
        spi_read(16'h0000, spi_value);
        if (spi_value !== 32'h0001_0000) begin
            $display("FAIL VERSION reads %h", spi_value);
            failures = failures + 1;
        end
        spi_read(16'h0014, spi_value);
        if (spi_value[1:0] !== 2'b11) begin
            $display("FAIL STATUS reads %h, PLLs not locked", spi_value);
            failures = failures + 1;
        end

        while ($time < run_ns)
            #1000;
        if (sram0_errors !== 0 || sram1_errors !== 0) begin
            $display("FAIL SRAM models reported %0d and %0d errors", sram0_errors, sram1_errors);
            failures = failures + 1;
        end
        if (unknowns == 0 && failures == 0)
            $display("PASS smoke_tb after %0d ns", run_ns);
        else
            $display("FAIL smoke_tb: %0d unknown outputs, %0d other failures", unknowns, failures);
        $finish;
    end
endmodule
