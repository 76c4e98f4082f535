// SPI target in mode 0, oversampled in the management clock domain.

module spi_target (
  input             clk,
  input             rst,

  input             sck,
  input             cs_n,
  input             mosi,
  output reg        miso,

  output reg        bus_write,
  output reg        bus_read,
  output reg [15:0] bus_addr,
  output reg [31:0] bus_wdata,
  input             bus_rvalid,
  input      [31:0] bus_rdata
);

  localparam CMD_WRITE = 8'h02;
  localparam CMD_READ  = 8'h03;

  // PIN SYNCHRONIZERS
  reg [2:0] sck_sync;
  reg [1:0] cs_n_sync;
  reg [1:0] mosi_sync;

  always @(posedge clk) begin
    sck_sync  <= {sck_sync[1:0], sck};
    cs_n_sync <= {cs_n_sync[0], cs_n};
    mosi_sync <= {mosi_sync[0], mosi};
  end

  wire sck_rise = sck_sync[1] && !sck_sync[2];
  wire sck_fall = !sck_sync[1] && sck_sync[2];
  wire selected = !cs_n_sync[1];
  wire mosi_bit = mosi_sync[1];

  // FRAME RECEIVE
  // After a reset, bits are taken only from the next frame on, because the
  // rest of a frame cut by the reset would be read as a command.
  reg        armed;
  reg  [6:0] bit_count;                // saturates at 127
  reg [30:0] shift_in;
  reg  [7:0] command;
  wire [31:0] shift_next = {shift_in, mosi_bit};

  always @(posedge clk) begin
    bus_write <= 1'b0;
    bus_read  <= 1'b0;

    if (rst) begin
      armed <= 1'b0;
    end else if (!selected) begin
      armed <= 1'b1;
    end

    if (rst || !selected || !armed) begin
      bit_count <= 7'd0;
      command   <= 8'h00;
    end else if (sck_rise) begin
      shift_in <= shift_next[30:0];
      if (bit_count != 7'd127)
        bit_count <= bit_count + 7'd1;

      case (bit_count)
        7'd7:  command <= shift_next[7:0];
        7'd23: begin
          bus_addr <= shift_next[15:0];
          bus_read <= (command == CMD_READ);
        end
        7'd55: begin
          bus_wdata <= shift_next;
          bus_write <= (command == CMD_WRITE);
        end
        default: ;
      endcase
    end
  end

  // READ DATA
  reg [31:0] read_data;

  always @(posedge clk)
    if (bus_rvalid)
      read_data <= bus_rdata;

  // MISO
  // The first data bit goes out on the falling edge that ends the turnaround
  // byte, and each later bit on the following falling edges.
  reg [31:0] shift_out;

  always @(posedge clk)
    if (rst || !selected) begin
      miso <= 1'b0;
    end else if (sck_fall) begin
      if (bit_count == 7'd32 && command == CMD_READ) begin
        miso      <= read_data[31];
        shift_out <= {read_data[30:0], 1'b0};
      end else if (bit_count > 7'd32 && bit_count < 7'd64 && command == CMD_READ) begin
        miso      <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end else begin
        miso <= 1'b0;
      end
    end

endmodule
