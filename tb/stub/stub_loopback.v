// Stub partition that repeats the good frames of its input A on both outputs.

module stub_loopback #(
    parameter integer CORRUPT_FRAME  = -1,  // output frame whose byte is flipped, -1 for none
    parameter integer CORRUPT_OFFSET = 20   // byte after the SFD that is flipped
) (
    input  wire       rxc,
    input  wire       rx_rst,
    input  wire [3:0] rxd,
    input  wire       rx_ctl,
    input  wire       tx_clk,
    input  wire       tx_clk90,
    input  wire       tx_rst,
    output wire [1:0] txc,              // outputs A and B
    output wire [7:0] txd,              // {B, A}
    output wire [1:0] tx_ctl,
    output reg [31:0] rx_frames,
    output reg [31:0] rx_errors,
    output reg [31:0] tx_frames
);
    // CRC OF ONE BYTE
    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    function [14:0] gray(input [14:0] value);
        gray = value ^ (value >> 1);
    endfunction

    function [14:0] ungray(input [14:0] value);
        integer i;
        begin
            ungray[14] = value[14];
            for (i = 13; i >= 0; i = i - 1)
                ungray[i] = ungray[i + 1] ^ value[i];
        end
    endfunction

    // FRAME BUFFER
    reg  [8:0] buffer [0:16383];         // {last, byte}
    reg [14:0] read_ptr;

    // RGMII INPUT
    wire [4:0] rise_bits;
    wire [4:0] fall_bits;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : rx_ddr
            IDDRX1F rx_cell (.D(g < 4 ? rxd[g % 4] : rx_ctl), .SCLK(rxc), .RST(rx_rst),
                          .Q0(rise_bits[g]), .Q1(fall_bits[g]));
        end
    endgenerate

    wire [7:0] rx_byte  = {fall_bits[3:0], rise_bits[3:0]};
    wire       rx_dv    = rise_bits[4];
    wire       rx_error = rise_bits[4] ^ fall_bits[4];

    // RECEIVE
    localparam RX_IDLE = 2'd0, RX_PREAMBLE = 2'd1, RX_DATA = 2'd2, RX_DROP = 2'd3;

    reg  [1:0] rx_state;
    reg [31:0] rx_crc;
    reg [13:0] rx_count;
    reg [31:0] rx_delay;                 // last four bytes, held back until the frame ends
    reg [14:0] write_ptr;
    reg [14:0] commit_ptr;
    reg  [7:0] last_byte;
    reg        rx_bad;
    reg [14:0] commit_gray;
    reg [14:0] read_gray_meta, read_gray_sync;

    wire [14:0] read_ptr_rx = ungray(read_gray_sync);
    wire        buffer_full = (write_ptr ^ read_ptr_rx) == 15'h4000;

    always @(posedge rxc or posedge rx_rst)
        if (rx_rst) begin
            rx_state <= RX_IDLE;
            rx_crc <= 32'hFFFFFFFF;
            rx_count <= 14'd0;
            rx_delay <= 32'd0;
            write_ptr <= 15'd0;
            commit_ptr <= 15'd0;
            commit_gray <= 15'd0;
            last_byte <= 8'd0;
            rx_bad <= 1'b0;
            rx_frames <= 32'd0;
            rx_errors <= 32'd0;
            read_gray_meta <= 15'd0;
            read_gray_sync <= 15'd0;
        end else begin
            read_gray_meta <= gray(read_ptr);
            read_gray_sync <= read_gray_meta;
            commit_gray <= gray(commit_ptr);

            case (rx_state)
                RX_IDLE:
                    if (rx_dv)
                        rx_state <= rx_byte == 8'h55 ? RX_PREAMBLE : RX_DROP;
                RX_PREAMBLE:
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
                    else if (rx_byte == 8'hD5) begin
                        rx_state <= RX_DATA;
                        rx_crc <= 32'hFFFFFFFF;
                        rx_count <= 14'd0;
                        rx_bad <= 1'b0;
                    end else if (rx_byte != 8'h55)
                        rx_state <= RX_DROP;
                RX_DATA:
                    if (rx_dv) begin
                        rx_crc <= crc_byte(rx_crc, rx_byte);
                        rx_delay <= {rx_delay[23:0], rx_byte};
                        if (rx_count != 14'h3FFF)
                            rx_count <= rx_count + 14'd1;
                        if (rx_error || buffer_full || rx_count == 14'h3FFF)
                            rx_bad <= 1'b1;
                        if (rx_count >= 14'd4 && !buffer_full) begin
                            buffer[write_ptr[13:0]] <= {1'b0, rx_delay[31:24]};
                            last_byte <= rx_delay[31:24];
                            write_ptr <= write_ptr + 15'd1;
                        end
                    end else begin
                        // Frame end: mark the last byte before the FCS, or roll back
                        rx_state <= RX_IDLE;
                        if (!rx_bad && rx_crc == 32'hDEBB20E3 && rx_count >= 14'd64) begin
                            buffer[write_ptr[13:0] - 14'd1] <= {1'b1, last_byte};
                            commit_ptr <= write_ptr;
                            rx_frames <= rx_frames + 32'd1;
                        end else begin
                            write_ptr <= commit_ptr;
                            rx_errors <= rx_errors + 32'd1;
                        end
                    end
                RX_DROP:
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
            endcase
        end

    // TRANSMIT
    localparam TX_IDLE = 2'd0, TX_PREAMBLE = 2'd1, TX_DATA = 2'd2, TX_FCS = 2'd3;

    reg  [1:0] tx_state;
    reg [14:0] commit_gray_meta, commit_gray_sync;
    reg  [3:0] tx_step;
    reg [13:0] tx_offset;
    reg [31:0] tx_crc;
    reg  [7:0] out_byte;
    reg        out_enable;

    wire [14:0] commit_ptr_tx = ungray(commit_gray_sync);
    wire  [8:0] entry = buffer[read_ptr[13:0]];
    wire  [7:0] send_byte = (tx_frames == CORRUPT_FRAME && tx_offset == CORRUPT_OFFSET) ?
                            entry[7:0] ^ 8'h01 : entry[7:0];
    wire [31:0] fcs = ~tx_crc;

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) begin
            tx_state <= TX_IDLE;
            read_ptr <= 15'd0;
            commit_gray_meta <= 15'd0;
            commit_gray_sync <= 15'd0;
            tx_step <= 4'd0;
            tx_offset <= 14'd0;
            tx_crc <= 32'hFFFFFFFF;
            out_byte <= 8'd0;
            out_enable <= 1'b0;
            tx_frames <= 32'd0;
        end else begin
            commit_gray_meta <= commit_gray;
            commit_gray_sync <= commit_gray_meta;

            case (tx_state)
                TX_IDLE: begin
                    out_enable <= 1'b0;
                    out_byte <= 8'd0;
                    // Twelve idle bytes after every frame
                    if (tx_step != 4'd0)
                        tx_step <= tx_step - 4'd1;
                    else if (read_ptr != commit_ptr_tx) begin
                        tx_state <= TX_PREAMBLE;
                        tx_step <= 4'd0;
                    end
                end
                TX_PREAMBLE: begin
                    out_enable <= 1'b1;
                    out_byte <= tx_step == 4'd7 ? 8'hD5 : 8'h55;
                    tx_step <= tx_step + 4'd1;
                    if (tx_step == 4'd7) begin
                        tx_state <= TX_DATA;
                        tx_offset <= 14'd0;
                        tx_crc <= 32'hFFFFFFFF;
                    end
                end
                TX_DATA: begin
                    out_byte <= send_byte;
                    tx_crc <= crc_byte(tx_crc, send_byte);
                    tx_offset <= tx_offset + 14'd1;
                    read_ptr <= read_ptr + 15'd1;
                    if (entry[8]) begin
                        tx_state <= TX_FCS;
                        tx_step <= 4'd0;
                    end
                end
                TX_FCS: begin
                    out_byte <= fcs[8 * tx_step[1:0] +: 8];
                    tx_step <= tx_step + 4'd1;
                    if (tx_step == 4'd3) begin
                        tx_state <= TX_IDLE;
                        tx_step <= 4'd12;
                        tx_frames <= tx_frames + 32'd1;
                    end
                end
            endcase
        end

    // RGMII OUTPUTS
    generate
        for (g = 0; g < 2; g = g + 1) begin : tx_port
            ODDRX1F clock_cell (.SCLK(tx_clk90), .RST(tx_rst), .D0(1'b1), .D1(1'b0), .Q(txc[g]));
            ODDRX1F ctl_cell (.SCLK(tx_clk), .RST(tx_rst), .D0(out_enable), .D1(out_enable),
                              .Q(tx_ctl[g]));
            ODDRX1F data_cell0 (.SCLK(tx_clk), .RST(tx_rst), .D0(out_byte[0]), .D1(out_byte[4]),
                                .Q(txd[4 * g + 0]));
            ODDRX1F data_cell1 (.SCLK(tx_clk), .RST(tx_rst), .D0(out_byte[1]), .D1(out_byte[5]),
                                .Q(txd[4 * g + 1]));
            ODDRX1F data_cell2 (.SCLK(tx_clk), .RST(tx_rst), .D0(out_byte[2]), .D1(out_byte[6]),
                                .Q(txd[4 * g + 2]));
            ODDRX1F data_cell3 (.SCLK(tx_clk), .RST(tx_rst), .D0(out_byte[3]), .D1(out_byte[7]),
                                .Q(txd[4 * g + 3]));
        end
    endgenerate
endmodule
