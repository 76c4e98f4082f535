// Two-flop synchronizer for level signals and gray-coded counts.
module mac_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;

    always @(posedge clk) begin
        meta   <= in;
        stable <= meta;
    end

    assign out = stable;

endmodule
