// Four-round Feistel permutation of an order ID, or its inverse, in two pipeline stages.

module feistel #(
    parameter INVERSE = 0
) (
    input  wire        clk,
    input  wire [31:0] in_word,
    output reg  [31:0] out_word
);

    localparam [63:0] KEYS = {16'h91D7, 16'h5E1F, 16'hC96B, 16'h3A5C};

    function [15:0] round_fn;
        input [15:0] right;
        input [1:0]  round;
        reg   [15:0] y;
        begin
            y = right ^ KEYS[16 * round +: 16];
            round_fn = (y + {y[10:0], y[15:11]}) ^ {y[4:0], y[15:5]};
        end
    endfunction

    // Forward rounds run 0 to 3 on {L, R}. The inverse runs 3 to 0 and
    // recovers the left half from the right one.
    function [31:0] two_rounds;
        input [31:0] word;
        input [1:0]  first;
        reg   [15:0] left, right, next;
        integer i;
        begin
            left  = word[31:16];
            right = word[15:0];
            for (i = 0; i < 2; i = i + 1) begin
                if (INVERSE == 0) begin
                    next  = left ^ round_fn(right, first + i[1:0]);
                    left  = right;
                    right = next;
                end else begin
                    next  = right ^ round_fn(left, first - i[1:0]);
                    right = left;
                    left  = next;
                end
            end
            two_rounds = {left, right};
        end
    endfunction

    reg [31:0] half;

    always @(posedge clk) begin
        half     <= two_rounds(in_word, INVERSE ? 2'd3 : 2'd0);
        out_word <= two_rounds(half, INVERSE ? 2'd1 : 2'd2);
    end

endmodule
