// RGMII transmitter at 1 Gb/s driving the A and B ports of one partition.
module rgmii_tx #(
    parameter MIN_BYTES = 60,       // frame without FCS, shorter ones are padded
    parameter GAP_BYTES = 12
) (
    input  wire        clk,         // 125 MHz
    input  wire        clk90,       // same clock shifted by 90 degrees
    input  wire        rst,
    input  wire [31:0] data,
    input  wire [1:0]  bytes,
    input  wire        last,
    input  wire        valid,
    output wire        ready,
    output wire        a_txc,
    output wire [3:0]  a_txd,
    output wire        a_tx_ctl,
    output wire        b_txc,
    output wire [3:0]  b_txd,
    output wire        b_tx_ctl
);

    // CRC-32, REFLECTED
    function [31:0] crc_byte(input [31:0] crc, input [7:0] d);
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte[0] ^ d[k]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // FRAME SEQUENCER
    localparam S_GAP      = 3'd0;
    localparam S_IDLE     = 3'd1;
    localparam S_PREAMBLE = 3'd2;
    localparam S_DATA     = 3'd3;
    localparam S_PAD      = 3'd4;
    localparam S_FCS      = 3'd5;

    localparam [13:0] PAD_LAST = MIN_BYTES - 1;

    reg [2:0]  state;
    reg [3:0]  step;                // preamble, FCS and gap byte count
    reg [13:0] count;               // frame bytes sent, padding included
    reg [31:0] word;
    reg [1:0]  word_end;            // lane of the word's final byte
    reg        word_last;
    reg [1:0]  lane;
    reg [31:0] crc;
    reg [7:0]  out_byte;
    reg        out_en;

    wire [7:0] lane_byte = word[31 - 8*lane -: 8];
    wire       take_first = state == S_PREAMBLE && step == 4'd7;
    wire       take_next  = state == S_DATA && lane == word_end && !word_last;

    assign ready = take_first || take_next;

    always @(posedge clk) begin
        if (rst) begin
            state    <= S_GAP;
            step     <= 4'd0;
            out_en   <= 1'b0;
            out_byte <= 8'h00;
        end else begin
            case (state)
                // the idle cycle after the gap makes it up to GAP_BYTES
                S_GAP: begin
                    out_en <= 1'b0;
                    step   <= step + 4'd1;
                    if (step == GAP_BYTES - 2)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    out_en <= 1'b0;
                    step   <= 4'd0;
                    if (valid)
                        state <= S_PREAMBLE;
                end

                S_PREAMBLE: begin
                    out_en   <= 1'b1;
                    out_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
                    step     <= step + 4'd1;
                    crc      <= 32'hFFFFFFFF;
                    count    <= 14'd0;
                    lane     <= 2'd0;
                    if (take_first) begin
                        state     <= S_DATA;
                        word      <= data;
                        word_end  <= last ? bytes - 2'd1 : 2'd3;
                        word_last <= last;
                    end
                end

                S_DATA: begin
                    out_byte <= lane_byte;
                    crc      <= crc_byte(crc, lane_byte);
                    count    <= count + 14'd1;
                    lane     <= lane + 2'd1;
                    if (lane == word_end) begin
                        lane <= 2'd0;
                        if (word_last) begin
                            step  <= 4'd0;
                            state <= count < PAD_LAST ? S_PAD : S_FCS;
                        end else begin
                            word      <= data;
                            word_end  <= last ? bytes - 2'd1 : 2'd3;
                            word_last <= last;
                        end
                    end
                end

                S_PAD: begin
                    out_byte <= 8'h00;
                    crc      <= crc_byte(crc, 8'h00);
                    count    <= count + 14'd1;
                    if (count == PAD_LAST)
                        state <= S_FCS;
                end

                default: begin
                    // FCS goes out low byte first, complemented
                    out_byte <= ~crc[7:0];
                    crc      <= {8'h00, crc[31:8]};
                    step     <= step + 4'd1;
                    if (step == 4'd3) begin
                        step  <= 4'd0;
                        state <= S_GAP;
                    end
                end
            endcase
        end
    end

    // DDR OUTPUT CELLS
    // Both ports take the same registers, so the A and B copies leave in the same cycle.
    wire [4:0] d0 = {out_en, out_byte[3:0]};
    wire [4:0] d1 = {out_en, out_byte[7:4]};
    wire [4:0] a_pins;
    wire [4:0] b_pins;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : ddr
            ODDRX1F oddr_a (.SCLK(clk), .RST(1'b0), .D0(d0[i]), .D1(d1[i]), .Q(a_pins[i]));
            ODDRX1F oddr_b (.SCLK(clk), .RST(1'b0), .D0(d0[i]), .D1(d1[i]), .Q(b_pins[i]));
        end
    endgenerate

    ODDRX1F clock_a (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(a_txc));
    ODDRX1F clock_b (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(b_txc));

    assign a_txd    = a_pins[3:0];
    assign a_tx_ctl = a_pins[4];
    assign b_txd    = b_pins[3:0];
    assign b_tx_ctl = b_pins[4];

endmodule
