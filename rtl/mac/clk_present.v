// Presence detector for a receive clock, seen from the management clock.
module clk_present #(
    parameter LOST_CYCLES = 100,    // 2 us at 50 MHz
    parameter LIVE_CYCLES = 100
) (
    input  wire mon_clk,
    input  wire clk,
    input  wire rst,
    output reg  present
);

    // MONITORED DOMAIN
    // The divider has no reset because the platform holds the monitored
    // domain in reset until this detector reports the clock present.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] divider = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge mon_clk)
        divider <= divider + 4'd1;

    // EDGE DETECTION
    wire level;
    reg  level_seen;
    reg  [7:0] quiet;               // cycles since the last edge
    reg  [7:0] live;                // cycles of steady edges

    mac_sync sync_level (.clk(clk), .in(divider[3]), .out(level));

    always @(posedge clk) begin
        if (rst) begin
            level_seen <= 1'b0;
            quiet      <= 8'd255;
            live       <= 8'd0;
            present    <= 1'b0;
        end else begin
            level_seen <= level;

            if (level != level_seen)
                quiet <= 8'd0;
            else if (quiet != 8'd255)
                quiet <= quiet + 8'd1;

            if (quiet >= 8'd16)
                live <= 8'd0;
            else if (live != 8'd255)
                live <= live + 8'd1;

            if (quiet >= LOST_CYCLES)
                present <= 1'b0;
            else if (live >= LIVE_CYCLES)
                present <= 1'b1;
        end
    end

endmodule
