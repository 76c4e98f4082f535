// Samples one core-domain counter for the register file by handshake.

module counter_crossing #(
  parameter COUNTERS = 32
) (
  input                        mgmt_clk,
  input                        mgmt_rst,
  input                        core_hold,    // mgmt domain, core is being reset
  input                        start,
  input                        partition,
  input                  [4:0] index,
  output reg                   done,
  output reg            [31:0] value,

  input                        core_clk,
  input                        core_rst,
  input  [32*COUNTERS-1:0]     stat0,
  input  [32*COUNTERS-1:0]     stat1
);

  // MGMT SIDE
  localparam IDLE = 2'd0, WAIT_ACK = 2'd1, WAIT_RELEASE = 2'd2;

  reg  [1:0] state;
  reg        request;
  reg        queued;
  reg        queued_partition;
  reg  [4:0] queued_index;
  reg        select_partition;
  reg  [4:0] select_index;
  reg  [1:0] ack_sync;
  reg        acknowledge;
  reg [31:0] sample;

  always @(posedge mgmt_clk) begin
    done <= 1'b0;

    if (mgmt_rst) begin
      state    <= IDLE;
      request  <= 1'b0;
      queued   <= 1'b0;
      ack_sync <= 2'b00;
    end else begin
      ack_sync <= {ack_sync[0], acknowledge};

      case (state)
        IDLE:
          if (start || queued) begin
            select_partition <= start ? partition : queued_partition;
            select_index     <= start ? index : queued_index;
            request          <= 1'b1;
            queued           <= 1'b0;
            state            <= WAIT_ACK;
          end

        // A core held in reset never answers, so the read returns zero.
        WAIT_ACK:
          if (ack_sync[1] || core_hold) begin
            value   <= ack_sync[1] ? sample : 32'd0;
            done    <= 1'b1;
            request <= 1'b0;
            state   <= WAIT_RELEASE;
          end

        default:
          if (!ack_sync[1])
            state <= IDLE;
      endcase

      if (start && state != IDLE) begin
        queued           <= 1'b1;
        queued_partition <= partition;
        queued_index     <= index;
      end
    end
  end

  // CORE SIDE
  reg              [1:0] req_sync;
  reg              [1:0] step;
  reg   [2*COUNTERS-1:0] pick;         // one-hot, partition 1 above partition 0
  reg             [31:0] picked;
  integer                i;

  always @(posedge core_clk)
    if (core_rst) begin
      req_sync    <= 2'b00;
      step        <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      req_sync <= {req_sync[0], request};

      if (req_sync[1] && !acknowledge) begin
        step <= step + 2'd1;
        if (step == 2'd2)
          acknowledge <= 1'b1;
      end else if (!req_sync[1]) begin
        step        <= 2'd0;
        acknowledge <= 1'b0;
      end
    end

  // The selection is a registered one-hot AND-OR, which packs two counters
  // into each LUT where a multiplexer tree would take one.
  always @(*) begin
    picked = 32'd0;
    for (i = 0; i < COUNTERS; i = i + 1)
      picked = picked | (stat0[32*i +: 32] & {32{pick[i]}})
                      | (stat1[32*i +: 32] & {32{pick[COUNTERS + i]}});
  end

  always @(posedge core_clk) begin
    if (step == 2'd0)
      pick <= {{(2*COUNTERS-1){1'b0}}, 1'b1} << {select_partition, select_index};
    if (step == 2'd1)
      sample <= picked;
  end

endmodule
