// Self-checking test of the ECP5 primitive models.

`timescale 1ns / 1ps

module prims_tb;
    reg  clk50 = 1'b0;
    reg  pll_rst = 1'b0;
    wire core_clk, core_clk90, pll_lock;
    integer errors = 0;

    always #10 clk50 = ~clk50;

    // PLL UNDER TEST
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(9), .CLKOP_DIV(5), .CLKOS_DIV(5),
        .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2),
        .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clk50), .CLKFB(core_clk), .RST(pll_rst), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(core_clk90), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // DDR CELLS
    reg  ddr_clk = 1'b0;
    reg  d0 = 1'b0, d1 = 1'b0, din = 1'b0;
    wire ddr_out, q0, q1;

    ODDRX1F oddr (.SCLK(ddr_clk), .RST(1'b0), .D0(d0), .D1(d1), .Q(ddr_out));
    IDDRX1F iddr (.D(din), .SCLK(ddr_clk), .RST(1'b0), .Q0(q0), .Q1(q1));

    task check(input condition, input [8*48-1:0] what);
        if (!condition) begin
            $display("FAIL %0s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    real    first_rise, last_rise, rise90;
    integer rises;
    reg [1:0] sent [0:15];
    integer k;

    initial begin
        // LOCK AND FREQUENCY
        #1000;
        check(!pll_lock, "lock before 1 us");
        wait (pll_lock);
        check($realtime > 4000.0 && $realtime < 8000.0, "lock time");
        @(posedge core_clk);
        first_rise = $realtime;
        for (rises = 0; rises < 900; rises = rises + 1)
            @(posedge core_clk);
        last_rise = $realtime;
        check((last_rise - first_rise) > 9999.9 && (last_rise - first_rise) < 10000.1,
              "90 MHz over 900 cycles");

        // PHASE OF CLKOS
        @(posedge core_clk90);
        rise90 = $realtime;
        @(posedge core_clk);
        check($realtime - rise90 > 8.30 && $realtime - rise90 < 8.36, "CLKOS lags 90 degrees");

        // LOSS OF LOCK
        pll_rst = 1'b1;
        #100;
        check(!pll_lock, "lock drops on RST");
        pll_rst = 1'b0;
        wait (pll_lock);

        // DDR CELLS
        // Input bits change a quarter period before each clock edge.
        for (k = 0; k < 16; k = k + 1)
            sent[k] = $random;
        for (k = 0; k < 18; k = k + 1) begin
            if (k < 16) begin
                d0 = sent[k][0];
                d1 = sent[k][1];
                din = sent[k][0];
            end
            #2 ddr_clk = 1'b1;
            #1;
            if (k >= 1 && k < 17) begin
                check(ddr_out == sent[k][0], "ODDR high phase");
                check({q1, q0} == sent[k - 1], "IDDR pair");
            end
            #1;
            if (k < 16)
                din = sent[k][1];
            #2 ddr_clk = 1'b0;
            #1;
            if (k < 16)
                check(ddr_out == sent[k][1], "ODDR low phase");
            #1;
        end

        if (errors == 0)
            $display("PASS prims_tb");
        else
            $display("FAIL prims_tb errors=%0d", errors);
        $finish;
    end
endmodule
