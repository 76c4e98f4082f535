// Management side of the four PHYs on one partition's MDIO bus.

`timescale 1ns / 1ps

module phy_mdio #(
    parameter STARTUP_NS = 1000000       // reset release to the first answered frame
) (
    input  wire       mdc,
    input  wire       mdio,             // line as seen on the board
    output reg        drive,            // PHY drives the line
    output reg        data,
    input  wire [3:0] rst_n,            // rx A, rx B, tx A, tx B
    input  wire [3:0] link,             // set by the testbench, 1 link up
    output wire       int_n             // wired-AND of the four interrupts
);
    // REGISTERS
    // Register 1 is computed. Its link bit latches low, as clause 22 asks,
    // so a drop between two reads is seen at the next one. A PHY's interrupt
    // is set by any link change and cleared when its register 1 is read,
    // which stands in for the vendor interrupt register of a real part.
    // A nonzero register 18 (interrupt enable) makes the PHY behave like such
    // a part instead: the interrupt then stays asserted until register 19
    // (interrupt status, bit 10 link changed) is read.
    // After its reset is released a PHY answers no frame for STARTUP_NS, as a
    // part that is still starting up, and the pull-up holds the line high.
    localparam [4:0] R_STATUS = 5'd1, R_INT_ENABLE = 5'd18, R_INT_STATUS = 5'd19;

    reg [15:0] regs [0:3][0:31];
    reg  [3:0] latched_low;
    reg  [3:0] interrupt;
    reg  [3:0] changed;                 // register 19 bit 10
    reg  [3:0] link_q;
    reg  [3:0] rst_q;
    reg [63:0] ready_at [0:3];
    integer    reads [0:3];
    integer    writes [0:3];
    integer    p, r;

    initial begin
        for (p = 0; p < 4; p = p + 1) begin
            for (r = 0; r < 32; r = r + 1) regs[p][r] = 16'h0000;
            reads[p] = 0;
            writes[p] = 0;
            ready_at[p] = 64'd0;
        end
        latched_low = 4'h0;
        interrupt = 4'h0;
        changed = 4'h0;
        link_q = 4'h0;
        rst_q = 4'h0;
        drive = 1'b0;
        data = 1'b1;
    end

    assign int_n = ~|interrupt;

    function [15:0] status(input integer phy);
        status = {5'b01111, 5'd0, 1'b1, 2'b00, link[phy] && !latched_low[phy], 2'b01};
    endfunction

    // Link changes from the testbench
    always @(link or rst_n) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (!rst_n[p]) begin
                latched_low[p] = 1'b0;
                interrupt[p] = 1'b0;
                changed[p] = 1'b0;
                for (r = 0; r < 32; r = r + 1) regs[p][r] = 16'h0000;
                regs[p][0] = 16'h1140;
                regs[p][2] = 16'h0141;
                regs[p][3] = 16'h0DD0 | p;
            end else begin
                if (!rst_q[p])
                    ready_at[p] = $time + STARTUP_NS;
                if (link[p] != link_q[p]) begin
                    if (!link[p]) latched_low[p] = 1'b1;
                    interrupt[p] = 1'b1;
                    changed[p] = 1'b1;
                end
            end
        end
        link_q = link;
        rst_q = rst_n;
    end

    // MDC TIMING
    // Clause 22 asks for 160 ns high and low and a 400 ns period. The
    // testbench clock is exact, so each phase is scaled as a 50 MHz
    // oscillator 50 ppm fast would make it. A board reset cuts a phase short
    // while it holds every PHY of the bus in reset, so a phase that saw all
    // four resets is not checked.
    localparam real FAST = 1.0 - 50e-6;

    real rise_at = -1.0;
    real fall_at = 0.0;
    real held_at = -1.0;                // last time all four PHYs went into reset

    always @(rst_n)
        if (rst_n == 4'h0) held_at = $realtime;

    always @(negedge mdc)
        fall_at = $realtime;

    always @(posedge mdc) begin
        if (rise_at >= 0.0 && held_at < rise_at && rst_n != 4'h0) begin
            if ((fall_at - rise_at) * FAST < 160.0)
                $error("phy_mdio: MDC high %0.3f ns at +50 ppm, below 160 ns", (fall_at - rise_at) * FAST);
            if (($realtime - fall_at) * FAST < 160.0)
                $error("phy_mdio: MDC low %0.3f ns at +50 ppm, below 160 ns", ($realtime - fall_at) * FAST);
            if (($realtime - rise_at) * FAST < 400.0)
                $error("phy_mdio: MDC period %0.3f ns at +50 ppm, below 400 ns", ($realtime - rise_at) * FAST);
        end
        rise_at = $realtime;
    end

    // FRAME RECEIVE
    // Bits are taken on the rising edge of MDC. A read's turnaround zero and
    // data are driven from the falling edge, half a period before the master
    // samples them.
    localparam S_PREAMBLE = 0, S_HEADER = 1, S_TURN = 2, S_WRITE = 3, S_READ = 4;

    integer    state = S_PREAMBLE;
    integer    ones = 0;
    integer    count = 0;
    reg [13:0] header;
    reg [15:0] word;
    reg  [4:0] phy_address;
    reg  [4:0] register_address;
    integer    target;

    always @(posedge mdc) begin
        case (state)
            S_PREAMBLE: begin
                if (mdio === 1'b1) begin
                    ones = ones + 1;
                end else if (ones >= 32) begin
                    state = S_HEADER;
                    header = 14'd0;
                    count = 1;
                end else begin
                    ones = 0;
                end
            end
            S_HEADER: begin
                header = {header[12:0], mdio === 1'b1};
                count = count + 1;
                if (count == 14) begin
                    phy_address = header[9:5];
                    register_address = header[4:0];
                    target = phy_address < 4 && rst_n[phy_address[1:0]] &&
                             $time >= ready_at[phy_address[1:0]] ? phy_address : -1;
                    if (header[13:10] == 4'b0110) begin
                        state = S_READ;
                        count = 0;
                        if (target >= 0) begin
                            reads[target] = reads[target] + 1;
                            case (register_address)
                                R_STATUS: begin
                                    word = status(target);
                                    latched_low[target] = 1'b0;
                                    if (regs[target][R_INT_ENABLE] == 16'h0000) interrupt[target] = 1'b0;
                                end
                                R_INT_STATUS: begin
                                    word = {5'd0, changed[target], 10'd0};
                                    changed[target] = 1'b0;
                                    interrupt[target] = 1'b0;
                                end
                                default: word = regs[target][register_address];
                            endcase
                        end
                    end else if (header[13:10] == 4'b0101) begin
                        state = S_TURN;
                        count = 0;
                    end else begin
                        state = S_PREAMBLE;
                        ones = 0;
                    end
                end
            end
            S_TURN: begin
                count = count + 1;
                if (count == 2) begin
                    state = S_WRITE;
                    count = 0;
                end
            end
            S_WRITE: begin
                word = {word[14:0], mdio === 1'b1};
                count = count + 1;
                if (count == 16) begin
                    if (target >= 0 && register_address != R_STATUS && register_address != R_INT_STATUS) begin
                        regs[target][register_address] = word;
                        writes[target] = writes[target] + 1;
                    end
                    state = S_PREAMBLE;
                    ones = 0;
                end
            end
            default: begin
                // turnaround high and low, then 16 data bits
                count = count + 1;
                if (count == 18) begin
                    state = S_PREAMBLE;
                    ones = 0;
                end
            end
        endcase
    end

    always @(negedge mdc) begin
        if (state == S_READ && target >= 0 && count >= 1 && count < 18) begin
            drive <= 1'b1;
            data <= count == 1 ? 1'b0 : word[17 - count];
        end else begin
            drive <= 1'b0;
            data <= 1'b1;
        end
    end
endmodule
