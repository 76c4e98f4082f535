// RGMII receiver at 1 Gb/s with preamble, length and FCS checks.
module rgmii_rx #(
    parameter MIN_BYTES = 60,       // frame without FCS
    parameter MAX_BYTES = 9018
) (
    input  wire       clk,          // RXC
    input  wire       rst,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg        frame_start,  // SFD seen
    output reg        data_valid,
    output reg  [7:0] data,         // FCS already stripped
    output reg        frame_end,
    output reg        frame_ok      // with frame_end
);

    // DDR INPUT CELLS
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rise;
    wire [4:0] fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : ddr
            IDDRX1F iddr (.D(pins[i]), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
        end
    endgenerate

    reg [7:0] in_byte;
    reg       in_dv;
    reg       in_er;

    always @(posedge clk) begin
        in_byte <= {fall[3:0], rise[3:0]};
        in_dv   <= rise[4];
        in_er   <= rise[4] ^ fall[4];
    end

    // CRC-32, REFLECTED
    function [31:0] crc_byte(input [31:0] crc, input [7:0] d);
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte[0] ^ d[k]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // FRAMING
    localparam S_WAIT_IDLE = 3'd0;
    localparam S_IDLE      = 3'd1;
    localparam S_PREAMBLE  = 3'd2;
    localparam S_DATA      = 3'd3;
    localparam S_DROP      = 3'd4;

    localparam [13:0] COUNT_MIN = MIN_BYTES + 4;
    localparam [13:0] COUNT_MAX = MAX_BYTES + 4;

    reg [2:0]  state;
    reg [31:0] crc;
    reg [31:0] delay;               // last four bytes, which hold the FCS at the end
    reg [13:0] count;               // bytes after the SFD, FCS included
    reg        error;

    always @(posedge clk) begin
        frame_start <= 1'b0;
        data_valid  <= 1'b0;
        frame_end   <= 1'b0;

        if (rst) begin
            state    <= S_WAIT_IDLE;
            frame_ok <= 1'b0;
        end else begin
            case (state)
                // a frame already under way when reset ends is skipped
                S_WAIT_IDLE:
                    if (!in_dv)
                        state <= S_IDLE;

                S_IDLE:
                    if (in_dv) begin
                        if (in_byte == 8'hD5)
                            state <= S_DATA;
                        else if (in_byte == 8'h55)
                            state <= S_PREAMBLE;
                        else
                            state <= S_DROP;
                        frame_start <= in_byte == 8'hD5;
                    end

                S_PREAMBLE:
                    if (!in_dv) begin
                        state     <= S_IDLE;
                        frame_end <= 1'b1;
                        frame_ok  <= 1'b0;
                    end else if (in_byte == 8'hD5) begin
                        state       <= S_DATA;
                        frame_start <= 1'b1;
                    end else if (in_byte != 8'h55) begin
                        state <= S_DROP;
                    end

                S_DATA:
                    if (in_dv) begin
                        crc   <= crc_byte(crc, in_byte);
                        delay <= {delay[23:0], in_byte};
                        if (count != 14'h3FFF)
                            count <= count + 14'd1;
                        if (in_er || count >= COUNT_MAX)
                            error <= 1'b1;
                        if (count >= 14'd4 && count < COUNT_MAX) begin
                            data_valid <= 1'b1;
                            data       <= delay[31:24];
                        end
                    end else begin
                        state     <= S_IDLE;
                        frame_end <= 1'b1;
                        frame_ok  <= !error && crc == 32'hDEBB20E3 &&
                                     count >= COUNT_MIN && count <= COUNT_MAX;
                    end

                default:
                    if (!in_dv) begin
                        state     <= S_IDLE;
                        frame_end <= 1'b1;
                        frame_ok  <= 1'b0;
                    end
            endcase

            if (state != S_DATA) begin
                crc   <= 32'hFFFFFFFF;
                count <= 14'd0;
                error <= 1'b0;
            end
        end
    end

endmodule
