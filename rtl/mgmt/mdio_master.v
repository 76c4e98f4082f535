// Clause 22 MDIO master for the two PHY management buses.

module mdio_master #(
  parameter HALF_PERIOD = 11           // clk cycles per MDC phase, 2.27 MHz from 50 MHz
) (
  input             clk,
  input             rst,

  input             start,
  input             bus,               // 0 partition 0 PHYs, 1 partition 1 PHYs
  input             read,
  input       [4:0] phy_address,
  input       [4:0] register_address,
  input      [15:0] write_data,
  output            busy,
  output reg [15:0] read_data,
  output reg        answered,          // a PHY drove the second turnaround bit low

  output reg  [1:0] mdc,
  output reg  [1:0] mdio_oe,
  output reg        mdio_out,
  input       [1:0] mdio_in
);

  // Preamble, start, opcode, PHY, register, turnaround and data
  localparam FRAME_BITS = 64;
  localparam READ_DRIVEN_BITS = 46;    // a read releases the line from the turnaround on

  reg        active;
  reg        bus_q;
  reg        read_q;
  reg [63:0] frame;
  reg  [6:0] bits_left;
  reg  [4:0] phase;
  reg  [1:0] mdio_sync0;
  reg  [1:0] mdio_sync1;

  always @(posedge clk) begin
    mdio_sync0 <= {mdio_sync0[0], mdio_in[0]};
    mdio_sync1 <= {mdio_sync1[0], mdio_in[1]};
  end

  wire mdio_sample = bus_q ? mdio_sync1[1] : mdio_sync0[1];

  // FRAME SEQUENCER
  assign busy = active;

  always @(posedge clk)
    if (rst) begin
      active    <= 1'b0;
      read_data <= 16'h0000;
      answered  <= 1'b0;
      mdc       <= 2'b00;
      mdio_oe   <= 2'b00;
      mdio_out  <= 1'b1;
    end else if (!active) begin
      if (start) begin
        active    <= 1'b1;
        bus_q     <= bus;
        read_q    <= read;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                      read ? 2'b11 : 2'b10, read ? 16'h0000 : write_data};
        bits_left <= FRAME_BITS;
        phase     <= 5'd0;
      end
    end else begin
      phase <= (phase == 2 * HALF_PERIOD - 1) ? 5'd0 : phase + 5'd1;

      // Bit starts, MDC low
      if (phase == 5'd0) begin
        mdc      <= 2'b00;
        mdio_out <= frame[63];
        if (!read_q || bits_left > FRAME_BITS - READ_DRIVEN_BITS)
          mdio_oe <= bus_q ? 2'b10 : 2'b01;
        else
          mdio_oe <= 2'b00;
      end

      // Rising edge, the PHY samples and a read takes its data bit
      if (phase == HALF_PERIOD) begin
        mdc <= bus_q ? 2'b10 : 2'b01;
        if (read_q && bits_left == 7'd17)
          answered <= !mdio_sample;
        if (read_q && bits_left <= 7'd16)
          read_data <= {read_data[14:0], mdio_sample};
      end

      if (phase == 2 * HALF_PERIOD - 1) begin
        frame     <= {frame[62:0], 1'b0};
        bits_left <= bits_left - 7'd1;
        if (bits_left == 7'd1) begin
          active  <= 1'b0;
          mdc     <= 2'b00;
          mdio_oe <= 2'b00;
        end
      end
    end

endmodule
