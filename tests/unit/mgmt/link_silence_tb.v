// Testbench of the silence limit of link supervision at random phases of the microsecond tick.

`timescale 1ns / 1ps

module link_silence_tb;

  localparam LINE = 4;                 // partition 1 rx A
  localparam RX   = 2;                 // its RX clock and frame input

  // CLOCKS AND RESET
  reg clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst = 1'b1;

  always #10.0 clk = !clk;
  always #4.0 rx_clk = !rx_clk;

  // DUT
  reg         write = 1'b0;
  reg   [7:0] address = 8'd0;
  reg  [23:0] write_data = 24'd0;
  reg   [3:0] rx_frame_good = 4'd0;
  wire        poll_request;
  wire  [2:0] poll_phy;
  reg         poll_start = 1'b0;
  reg         poll_done = 1'b0;
  wire [31:0] link_status;
  wire [15:0] link_events;
  wire [15:0] link_irq_enable;
  wire [23:0] silence_us;
  wire [23:0] poll_us;
  wire [255:0] link_counts;
  wire        irq;

  link_supervisor dut (
    .clk             (clk),
    .rst             (rst),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .rx_clk          ({4{rx_clk}}),
    .rx_frame_good   (rx_frame_good),
    .rx_present      (4'hF),
    .phy_reset       (8'h00),
    .phy_int         (2'b00),
    .poll_request    (poll_request),
    .poll_phy        (poll_phy),
    .poll_start      (poll_start),
    .poll_done       (poll_done),
    .poll_answered   (1'b1),
    .poll_link       (1'b1),
    .link_status     (link_status),
    .link_events     (link_events),
    .link_irq_enable (link_irq_enable),
    .silence_us      (silence_us),
    .poll_us         (poll_us),
    .link_counts     (link_counts),
    .irq             (irq)
  );

  // PHY READS
  // Every PHY answers with its link up a few cycles after the read starts.
  reg [2:0] read_left = 3'd0;

  always @(posedge clk) begin
    poll_start <= 1'b0;
    poll_done  <= 1'b0;
    if (read_left != 3'd0) begin
      read_left <= read_left - 3'd1;
      poll_done <= read_left == 3'd1;
    end else if (poll_request && !poll_start) begin
      poll_start <= 1'b1;
      read_left  <= 3'd4;
    end
  end

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [1023:0] name, input [31:0] got, input [31:0] expected);
    begin
      if (got === expected) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: got %0d, expected %0d", name, got, expected);
      end
    end
  endtask

  task register_write(input [7:0] where, input [23:0] value);
    begin
      @(posedge clk);
      #1 write = 1'b1;
      address = where;
      write_data = value;
      @(posedge clk);
      #1 write = 1'b0;
    end
  endtask

  // One good frame ends on the RX clock edge at which the pulse is seen.
  realtime frame_end;

  task good_frame;
    begin
      @(posedge rx_clk);
      #1 rx_frame_good[RX] = 1'b1;
      @(posedge rx_clk);
      frame_end = $realtime;
      #1 rx_frame_good[RX] = 1'b0;
    end
  endtask

  // FALL OF THE FRAME BIT
  // The fall of link_status[16 + LINE] is timed from the end of the frame.
  realtime frame_fall;
  reg      frame_bit_was = 1'b0;

  always @(posedge clk) begin
    if (frame_bit_was && !link_status[16 + LINE])
      frame_fall = $realtime;
    frame_bit_was <= link_status[16 + LINE];
  end

  // Silence after a frame at a random phase, timed to the fall of the frame
  // bit and of irq. Both must fall between the limit and 1 us after it, with
  // seven management cycles for the crossing and the registers behind it.
  integer   trial;
  integer   limit;
  integer   early;
  integer   late;
  integer   downs;
  realtime  delay;
  realtime  irq_delay;
  realtime  lowest;
  realtime  highest;
  reg [1023:0] label;

  task silence_trials(input integer limit_us, input integer count);
    begin
      register_write(8'h34, limit_us);
      early = 0;
      late = 0;
      lowest = 1.0e12;
      highest = 0.0;
      for (trial = 0; trial < count; trial = trial + 1) begin
        #($urandom % 1000);
        good_frame;
        #(100.0 + ($urandom % 600));
        register_write(8'h2C, 24'h00FFFF);
        wait (!irq);
        good_frame;
        frame_fall = 0.0;
        while (!irq && $realtime - frame_end < 1000.0 * (limit_us + 3))
          #2;
        irq_delay = $realtime - frame_end;
        #100;
        delay = frame_fall - frame_end;
        if (delay < lowest) lowest = delay;
        if (delay > highest) highest = delay;
        if (delay < 1000.0 * limit_us || irq_delay < 1000.0 * limit_us)
          early = early + 1;
        if (delay > 1000.0 * (limit_us + 1) + 140.0 || irq_delay > 1000.0 * (limit_us + 1) + 140.0)
          late = late + 1;
      end
      $display("limit %0d us: frame bit fell %0.1f to %0.1f ns after the frame", limit_us, lowest, highest);
      $sformat(label, "line down before %0d us", limit_us);
      check(label, early, 0);
      $sformat(label, "line down later than %0d us", limit_us + 1);
      check(label, late, 0);
    end
  endtask

  // Frames spaced just under the limit at random phases must keep the line up.
  task spacing_under_limit(input integer limit_us, input integer count);
    begin
      register_write(8'h34, limit_us);
      good_frame;
      #200;
      register_write(8'h2C, 24'h00FFFF);
      good_frame;
      for (trial = 0; trial < count; trial = trial + 1) begin
        #(1000.0 * limit_us - 60.0 - ($urandom % 8) * 8.0);
        good_frame;
      end
      #200;
      $sformat(label, "line kept up by frames under %0d us apart", limit_us);
      check(label, link_events[LINE], 1'b0);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // No frame yet, so the line is down even at the longest limit
    register_write(8'h34, 24'hFF_FFFF);
    #3000;
    check("no good frame seen at the longest limit", link_status[16 + LINE], 1'b0);

    register_write(8'h30, 24'h1 << LINE);
    silence_trials(100, 24);
    silence_trials(1, 24);
    silence_trials(3, 24);
    spacing_under_limit(100, 12);
    spacing_under_limit(2, 40);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
