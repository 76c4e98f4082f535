// Link supervision of the eight lines: RX clock, frame arrival and PHY link, with events and counts.

module link_supervisor #(
  parameter CYCLES_PER_US = 50
) (
  input              clk,
  input              rst,

  input              write,
  input        [7:0] address,
  input       [23:0] write_data,

  input        [3:0] rx_clk,
  input        [3:0] rx_frame_good,      // rx domains, one pulse per good frame
  input        [3:0] rx_present,
  input        [7:0] phy_reset,          // pin level, 1 holds the PHY in reset
  input        [1:0] phy_int,            // synchronized, per partition

  output reg         poll_request,
  output reg   [2:0] poll_phy,           // {partition, PHY address}
  input              poll_start,
  input              poll_done,
  input              poll_answered,
  input              poll_link,

  output reg  [31:0] link_status,
  output reg  [15:0] link_events,        // [7:0] down, [15:8] up
  output reg  [15:0] link_irq_enable,
  output reg  [23:0] silence_us,
  output reg  [23:0] poll_us,
  output     [255:0] link_counts,
  output reg         irq
);

  // Line l is {partition, PHY address}: rx A, rx B, tx A, tx B
  localparam [23:0] SILENCE_RESET = 24'd2_500_000;
  localparam [23:0] POLL_RESET    = 24'd10_000;
  localparam [23:0] QUIET_MAX     = 24'hFF_FFFF;
  localparam [24:0] QUIET_FULL    = 25'h100_0000;  // above every limit

  // MICROSECOND TICK
  reg [5:0] prescale;
  reg       tick;

  always @(posedge clk)
    if (rst) begin
      prescale <= 6'd0;
      tick     <= 1'b0;
    end else begin
      tick     <= prescale == CYCLES_PER_US - 1;
      prescale <= (prescale == CYCLES_PER_US - 1) ? 6'd0 : prescale + 6'd1;
    end

  // REGISTERS
  wire [15:0] event_clear = (write && address == 8'h2C) ? write_data[15:0] : 16'd0;

  always @(posedge clk)
    if (rst) begin
      link_irq_enable <= 16'd0;
      silence_us      <= SILENCE_RESET;
      poll_us         <= POLL_RESET;
    end else if (write) begin
      case (address)
        8'h30: link_irq_enable <= write_data[15:0];
        8'h34: silence_us      <= write_data[23:0];
        8'h38: poll_us         <= write_data[23:0];
        default: ;
      endcase
    end

  // FRAME ARRIVAL
  // The toggles are left without a reset, because an RX reset would flip
  // them and look like a frame. Their power-up value is 0.
  wire [3:0] frames_ok;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : rx_line
      /* verilator lint_off PROCASSINIT */
      reg toggle = 1'b0;
      /* verilator lint_on PROCASSINIT */

      always @(posedge rx_clk[n])
        if (rx_frame_good[n])
          toggle <= !toggle;

      (* async_reg = "true" *) reg [1:0] toggle_sync;
      reg        toggle_seen;
      reg [24:0] quiet;                  // microseconds since the last good frame
      reg        ok;

      always @(posedge clk) begin
        toggle_sync <= {toggle_sync[0], toggle};
        toggle_seen <= toggle_sync[1];
      end

      always @(posedge clk)
        if (rst) begin
          quiet <= QUIET_FULL;
          ok    <= 1'b0;
        end else begin
          if (toggle_seen != toggle_sync[1])
            quiet <= 25'd0;
          else if (tick && quiet != QUIET_FULL)
            quiet <= quiet + 25'd1;

          // The tick runs free, so the first count comes up to 1 us early.
          // The line stays up through count LINK_SILENCE_US and goes down at
          // the next, between the limit and 1 us after it.
          ok <= silence_us == 24'd0 || quiet <= {1'b0, silence_us};
        end

      assign frames_ok[n] = ok;
    end
  endgenerate

  // PHY POLLING
  // Every PHY is read once per round. A PHY interrupt asks for a round of
  // its partition's four PHYs. A PHY held in reset is reported down without
  // a read. The next PHY is the first pending one after the last one taken
  // (poll_phy, 7 after reset), so neither a round that falls due during
  // another nor an interrupt can hold back the PHYs late in the order.
  localparam P_IDLE = 2'd0, P_REQUEST = 2'd1, P_WAIT = 2'd2;

  reg  [1:0] poll_state;
  reg  [7:0] pending;
  reg [23:0] poll_timer;
  reg  [1:0] phy_int_q;
  reg  [7:0] phy_link;
  reg  [7:0] phy_answered;

  function [2:0] first_after(input [7:0] bits, input [2:0] last);
    integer   step;
    reg [2:0] phy;
    begin
      first_after = last;
      for (step = 8; step >= 1; step = step - 1) begin
        phy = last + step[2:0];
        if (bits[phy])
          first_after = phy;
      end
    end
  endfunction

  wire       round_due = poll_us != 24'd0 && tick && poll_timer >= poll_us - 24'd1;
  wire [7:0] int_round = {{4{phy_int[1] && !phy_int_q[1]}}, {4{phy_int[0] && !phy_int_q[0]}}};
  wire [2:0] next_phy  = first_after(pending, poll_phy);

  always @(posedge clk)
    if (rst) begin
      poll_state   <= P_IDLE;
      poll_request <= 1'b0;
      poll_phy     <= 3'd7;
      pending      <= 8'hFF;
      poll_timer   <= 24'd0;
      phy_int_q    <= 2'b00;
      phy_link     <= 8'd0;
      phy_answered <= 8'd0;
    end else begin
      phy_int_q <= phy_int;

      if (round_due)
        poll_timer <= 24'd0;
      else if (tick && poll_timer != QUIET_MAX)
        poll_timer <= poll_timer + 24'd1;

      case (poll_state)
        P_IDLE:
          if (pending != 8'd0) begin
            poll_phy <= next_phy;
            if (phy_reset[next_phy]) begin
              pending[next_phy] <= 1'b0;
            end else begin
              poll_request <= 1'b1;
              poll_state   <= P_REQUEST;
            end
          end

        // The request is cleared when the read starts, so a request that
        // comes during the read is kept for another one.
        P_REQUEST:
          if (poll_start) begin
            poll_request      <= 1'b0;
            pending[poll_phy] <= 1'b0;
            poll_state        <= P_WAIT;
          end

        default:
          if (poll_done)
            poll_state <= P_IDLE;
      endcase

      if (round_due)
        pending <= 8'hFF;
      else if (int_round != 8'd0)
        pending <= pending | int_round;

      phy_link     <= phy_link & ~phy_reset;
      phy_answered <= phy_answered & ~phy_reset;
      if (poll_state == P_WAIT && poll_done && !phy_reset[poll_phy]) begin
        phy_link[poll_phy]     <= poll_answered && poll_link;
        phy_answered[poll_phy] <= poll_answered;
      end
    end

  // LINE STATE AND EVENTS
  wire [7:0] rx_line_ok = {2'b11, frames_ok[3] && rx_present[3], frames_ok[2] && rx_present[2],
                           2'b11, frames_ok[1] && rx_present[1], frames_ok[0] && rx_present[0]};
  wire [7:0] frames_line = {2'b00, frames_ok[3:2], 2'b00, frames_ok[1:0]};

  reg  [7:0] line_up;
  reg  [7:0] line_was;
  wire [7:0] went_down = line_was & ~line_up;
  wire [7:0] went_up   = ~line_was & line_up;

  always @(posedge clk)
    if (rst) begin
      line_up     <= 8'd0;
      line_was    <= 8'd0;
      link_events <= 16'd0;
      link_status <= 32'd0;
      irq         <= 1'b0;
    end else begin
      line_up     <= phy_link & rx_line_ok;
      line_was    <= line_up;
      link_events <= (link_events & ~event_clear) | {went_up, went_down};
      link_status <= {~phy_answered, frames_line, phy_link, line_up};
      irq         <= |(link_events & link_irq_enable);
    end

  // EVENT COUNTS
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : line
      reg [15:0] downs;
      reg [15:0] ups;

      always @(posedge clk)
        if (rst) begin
          downs <= 16'd0;
          ups   <= 16'd0;
        end else begin
          if (went_down[l] && downs != 16'hFFFF)
            downs <= downs + 16'd1;
          if (went_up[l] && ups != 16'hFFFF)
            ups <= ups + 16'd1;
        end

      assign link_counts[32*l +: 32] = {ups, downs};
    end
  endgenerate

endmodule
