// Behavioural simulation models of the ECP5 primitives used by the design.

`timescale 1ns / 1ps

// DDR INPUT

// Q0 carries the bit taken at a rising edge of SCLK and Q1 the bit taken at
// the falling edge after it. Both appear together at the next rising edge.
// The registers start at 0 as after configuration.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output reg Q0,
    output reg Q1
);
    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;
endmodule

// DDR OUTPUT

// Both bits are registered on the rising edge. D0 is driven while SCLK is
// high and D1 while it is low. The registers start at 0 as after
// configuration.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    reg bit0 = 1'b0;
    reg bit1 = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            bit0 <= 1'b0;
            bit1 <= 1'b0;
        end else begin
            bit0 <= D0;
            bit1 <= D1;
        end

    assign Q = SCLK ? bit0 : bit1;
endmodule

// IO BUFFERS AND CLOCK BUFFER

module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module IB (
    input  I,
    output O
);
    assign O = I;
endmodule

module OB (
    input  I,
    output O
);
    assign O = I;
endmodule

module OBZ (
    input  I,
    input  T,
    output O
);
    assign O = T ? 1'bz : I;
endmodule

module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);
    assign CLKO = CLKI & CE;
endmodule

// INPUT DELAY

// One DEL_VALUE step is taken as 25 ps.
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);
    assign #(DEL_VALUE * 0.025) Z = A;
endmodule

// PLL

// The PLL runs on a 1 ps time unit and reads $time only, because Verilator
// was seen to round $realtime to whole units of the module inside a process.

`timescale 1ps / 1ps

// One output of the PLL model. Edge times are computed from the lock anchor
// rather than accumulated, so 1 ps rounding never builds up into drift.
module ecp5_sim_pll_output (
    input             run,
    input      [63:0] anchor_fs,
    input      [63:0] phase_fs,
    input      [63:0] period_num,   // period in fs is period_num / period_den
    input      [63:0] period_den,
    output reg        clk
);
    reg [63:0] half_count;
    reg [63:0] target_fs;
    reg [63:0] now_fs;

    initial clk = 1'b0;

    always begin
        clk = 1'b0;
        half_count = 0;
        wait (run);
        while (run) begin
            target_fs = anchor_fs + phase_fs + (half_count * period_num) / (2 * period_den);
            now_fs = $time * 1000;
            if (target_fs > now_fs)
                #((target_fs - now_fs + 500) / 1000);
            if (run)
                clk = ~half_count[0];
            half_count = half_count + 1;
        end
    end
endmodule

// The model measures the CLKI period over eight cycles and derives the VCO
// from the feedback divider and the output that FEEDBK_PATH names, as the
// ECP5 sysCLOCK PLL/DLL Design and Usage Guide describes. Phase is a delay of
// CPHASE + FPHASE/8 VCO periods, taken relative to the feedback output so
// that the feedback output lines up with CLKI. The outputs start halfway
// through LOCK_DELAY_PS of stable input and LOCK rises at its end. Both stop
// when CLKI stops or drifts by more than 0.1%, or RST is asserted.
// Dynamic phase stepping, standby and the ENCLKOx enables are not modelled.
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    localparam [63:0] LOCK_DELAY_PS = 5000000;

    // FEEDBACK SELECTION
    localparam integer FB_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
        CLKOP_DIV;
    localparam integer FB_EIGHTHS =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE * 8 + CLKOS_FPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE * 8 + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE * 8 + CLKOS3_FPHASE :
        CLKOP_CPHASE * 8 + CLKOP_FPHASE;
    localparam EXTERNAL_FB = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                              FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3");

    // INPUT MEASUREMENT
    reg [63:0] edge_ps [0:8];
    reg [63:0] eight_periods_ps;
    reg [63:0] period_fs;
    integer    edges_seen;
    integer    stable_edges;
    reg        input_ok;
    integer    i;

    initial begin
        edges_seen = 0;
        stable_edges = 0;
        period_fs = 0;
        input_ok = 1'b0;
    end

    always @(posedge CLKI) begin
        for (i = 8; i > 0; i = i - 1)
            edge_ps[i] = edge_ps[i - 1];
        edge_ps[0] = $time;
        if (edges_seen < 9)
            edges_seen = edges_seen + 1;
        if (edges_seen == 9) begin
            eight_periods_ps = edge_ps[0] - edge_ps[8];
            if (period_fs > 0 &&
                eight_periods_ps * 125 * 1000 > period_fs * 999 &&
                eight_periods_ps * 125 * 1000 < period_fs * 1001)
                stable_edges = stable_edges + 1;
            else
                stable_edges = 0;
            period_fs = eight_periods_ps * 125;
        end
    end

    // Input is lost after four periods without an edge
    always begin
        if (period_fs > 0)
            #(period_fs / 500);
        else
            #100000;
        input_ok = edges_seen == 9 && period_fs > 0 &&
                   ($time - edge_ps[0]) * 250 < period_fs;
    end

    // FEEDBACK PRESENCE
    integer fb_edges;
    initial fb_edges = 0;
    always @(posedge CLKFB)
        if (fb_edges < 16)
            fb_edges = fb_edges + 1;

    // LOCK
    reg        locked;
    reg        running;
    reg [63:0] anchor_fs;
    reg [63:0] input_period_fs;
    reg [63:0] stable_since_ps;

    initial begin
        locked = 1'b0;
        running = 1'b0;
        anchor_fs = 0;
        input_period_fs = 0;
    end

    always @(posedge CLKI or posedge RST or negedge input_ok)
        if (RST || !input_ok) begin
            locked <= 1'b0;
            running <= 1'b0;
            stable_since_ps = $time;
        end else if (!running) begin
            if (stable_edges > 0 && $time - stable_since_ps >= LOCK_DELAY_PS / 2) begin
                input_period_fs <= period_fs;
                anchor_fs <= $time * 1000;
                running <= 1'b1;
            end
        end else if (stable_edges == 0) begin
            locked <= 1'b0;
            running <= 1'b0;
            stable_since_ps = $time;
        end else if (!locked) begin
            if ($time - stable_since_ps >= LOCK_DELAY_PS &&
                (!EXTERNAL_FB || fb_edges >= 16))
                locked <= 1'b1;
        end

    // OUTPUT TIMING
    // VCO period in fs is input_period_fs * CLKI_DIV / (CLKFB_DIV * FB_DIV)
    wire [63:0] vco_den = CLKFB_DIV * FB_DIV;

    function [63:0] phase_of;
        input [63:0]  input_period;
        input integer eighths;
        input integer divider;
        reg [63:0] period_eighths;
        integer    relative;
        begin
            period_eighths = divider * 8;
            relative = eighths - FB_EIGHTHS;
            while (relative < 0)
                relative = relative + period_eighths;
            phase_of = (input_period * CLKI_DIV * relative) / (8 * CLKFB_DIV * FB_DIV);
        end
    endfunction

    wire clkop_raw, clkos_raw, clkos2_raw, clkos3_raw;

    ecp5_sim_pll_output out_op (
        .run(running && CLKOP_ENABLE == "ENABLED"), .anchor_fs(anchor_fs),
        .phase_fs(phase_of(input_period_fs, CLKOP_CPHASE * 8 + CLKOP_FPHASE, CLKOP_DIV)),
        .period_num(input_period_fs * CLKI_DIV * CLKOP_DIV), .period_den(vco_den),
        .clk(clkop_raw));
    ecp5_sim_pll_output out_os (
        .run(running && CLKOS_ENABLE == "ENABLED"), .anchor_fs(anchor_fs),
        .phase_fs(phase_of(input_period_fs, CLKOS_CPHASE * 8 + CLKOS_FPHASE, CLKOS_DIV)),
        .period_num(input_period_fs * CLKI_DIV * CLKOS_DIV), .period_den(vco_den),
        .clk(clkos_raw));
    ecp5_sim_pll_output out_os2 (
        .run(running && CLKOS2_ENABLE == "ENABLED"), .anchor_fs(anchor_fs),
        .phase_fs(phase_of(input_period_fs, CLKOS2_CPHASE * 8 + CLKOS2_FPHASE, CLKOS2_DIV)),
        .period_num(input_period_fs * CLKI_DIV * CLKOS2_DIV), .period_den(vco_den),
        .clk(clkos2_raw));
    ecp5_sim_pll_output out_os3 (
        .run(running && CLKOS3_ENABLE == "ENABLED"), .anchor_fs(anchor_fs),
        .phase_fs(phase_of(input_period_fs, CLKOS3_CPHASE * 8 + CLKOS3_FPHASE, CLKOS3_DIV)),
        .period_num(input_period_fs * CLKI_DIV * CLKOS3_DIV), .period_den(vco_den),
        .clk(clkos3_raw));

    assign CLKOP    = clkop_raw;
    assign CLKOS    = clkos_raw;
    assign CLKOS2   = clkos2_raw;
    assign CLKOS3   = clkos3_raw;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = (FEEDBK_PATH == "INT_OS")  ? clkos_raw  :
                      (FEEDBK_PATH == "INT_OS2") ? clkos2_raw :
                      (FEEDBK_PATH == "INT_OS3") ? clkos3_raw : clkop_raw;
endmodule

`timescale 1ns / 1ps
