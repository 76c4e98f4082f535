// Copies a block of quasi-static settings into another clock domain by handshake.

module config_crossing #(
  parameter WIDTH = 32
) (
  input                  src_clk,
  input                  src_rst,
  input      [WIDTH-1:0] src_data,
  input                  src_changed,  // src_data took a new value
  input                  dst_hold,     // src domain, destination is being reset

  input                  dst_clk,
  input                  dst_rst,
  output reg [WIDTH-1:0] dst_data,
  output reg             dst_loaded
);

  // SOURCE SIDE
  // The shadow only reloads once the destination has dropped its
  // acknowledge, so it is stable whenever the destination samples it.
  reg [WIDTH-1:0] shadow;
  reg             pending;
  reg             request;
  reg       [1:0] ack_sync;
  reg             acknowledge;

  always @(posedge src_clk)
    if (src_rst) begin
      pending  <= 1'b1;
      request  <= 1'b0;
      ack_sync <= 2'b00;
    end else begin
      ack_sync <= {ack_sync[0], acknowledge};

      if (!request && !ack_sync[1] && pending) begin
        shadow  <= src_data;
        request <= 1'b1;
        pending <= src_changed || dst_hold;
      end else begin
        if (request && ack_sync[1])
          request <= 1'b0;
        if (src_changed || dst_hold)
          pending <= 1'b1;
      end
    end

  // DESTINATION SIDE
  reg [1:0] req_sync;

  always @(posedge dst_clk)
    if (dst_rst) begin
      req_sync    <= 2'b00;
      acknowledge <= 1'b0;
      dst_loaded  <= 1'b0;
    end else begin
      req_sync <= {req_sync[0], request};
      if (req_sync[1] && !acknowledge) begin
        acknowledge <= 1'b1;
        dst_loaded  <= 1'b1;
      end else if (!req_sync[1]) begin
        acknowledge <= 1'b0;
      end
    end

  always @(posedge dst_clk)
    if (!dst_rst && req_sync[1] && !acknowledge)
      dst_data <= shadow;

endmodule
