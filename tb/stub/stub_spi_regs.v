// Stub SPI target and register file on the management clock.

module stub_spi_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    input  wire  [5:0] status,
    output reg   [5:0] soft_reset,
    input  wire [31:0] p0_rx_frames,
    input  wire [31:0] p0_rx_errors,
    input  wire [31:0] p0_tx_frames,
    input  wire [31:0] p0_ecc_corrected,
    input  wire [31:0] p1_rx_frames,
    input  wire [31:0] p1_rx_errors,
    input  wire [31:0] p1_tx_frames,
    input  wire [31:0] p1_ecc_corrected
);
    // PIN SYNCHRONIZERS
    reg [2:0] sck_sync;
    reg [1:0] cs_sync;
    reg [1:0] mosi_sync;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sck_sync <= 3'b000;
            cs_sync <= 2'b11;
            mosi_sync <= 2'b00;
        end else begin
            sck_sync <= {sck_sync[1:0], spi_sck};
            cs_sync <= {cs_sync[0], spi_cs_n};
            mosi_sync <= {mosi_sync[0], spi_mosi};
        end

    wire sck_rise = sck_sync[2:1] == 2'b01;
    wire sck_fall = sck_sync[2:1] == 2'b10;
    wire selected = !cs_sync[1];

    // REGISTERS
    reg [31:0] scratch;
    reg [31:0] partition_regs [0:37];    // two blocks of offsets 0x00 to 0x48

    function [31:0] partition_reset(input integer p, input integer index);
        case (index)
            0:  partition_reset = 32'd1;
            1:  partition_reset = p;
            2:  partition_reset = 32'd900000;
            3:  partition_reset = 32'd9000;
            4:  partition_reset = 32'd45;
            5:  partition_reset = 32'd100000;
            6:  partition_reset = 32'd96000;
            7:  partition_reset = {8'd239, 8'd1, 8'd0, 8'd0} + p;
            8:  partition_reset = {8'd239, 8'd2, 8'd0, 8'd0} + p;
            9:  partition_reset = 32'd30000 + p;
            10: partition_reset = {8'd239, 8'd3, 8'd0, 8'd0} + p;
            11: partition_reset = 32'd31000 + p;
            12: partition_reset = {8'd10, 8'd0, 8'd0, 8'd10} + p;
            13: partition_reset = 32'h0000_02AA;
            14: partition_reset = 32'hBB00_0000 + p;
            15: partition_reset = 32'd90000000;
            default: partition_reset = 32'd0;
        endcase
    endfunction

    function [31:0] read_register(input [15:0] address);
        reg [7:0] offset;
        begin
            offset = address[7:0];
            read_register = 32'd0;
            case (address)
                16'h0000: read_register = 32'h0001_0000;
                16'h0004: read_register = 32'h5354_5542;
                16'h0008: read_register = scratch;
                16'h0010: read_register = {26'd0, soft_reset};
                16'h0014: read_register = {26'd0, status};
                default:
                    if ((address[15:8] == 8'h01 || address[15:8] == 8'h02) && offset <= 8'h48)
                        read_register = partition_regs[(address[15:8] == 8'h02 ? 19 : 0) + offset[7:2]];
                    else if (address[15:8] == 8'h01)
                        case (offset)
                            8'h80: read_register = p0_rx_frames;
                            8'h88: read_register = p0_rx_errors;
                            8'hCC: read_register = p0_ecc_corrected;
                            8'hEC: read_register = p0_tx_frames;
                            default: read_register = 32'd0;
                        endcase
                    else if (address[15:8] == 8'h02)
                        case (offset)
                            8'h80: read_register = p1_rx_frames;
                            8'h88: read_register = p1_rx_errors;
                            8'hCC: read_register = p1_ecc_corrected;
                            8'hEC: read_register = p1_tx_frames;
                            default: read_register = 32'd0;
                        endcase
            endcase
        end
    endfunction

    // SPI FRAME
    reg  [5:0] bit_count;
    reg [63:0] shift_in;
    reg [31:0] read_data;
    integer    i;

    wire [63:0] frame_in = {shift_in[62:0], mosi_sync[1]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            bit_count <= 6'd0;
            shift_in <= 64'd0;
            read_data <= 32'd0;
            spi_miso <= 1'b0;
            scratch <= 32'd0;
            soft_reset <= 6'd0;
            for (i = 0; i < 19; i = i + 1) begin
                partition_regs[i] <= partition_reset(0, i);
                partition_regs[19 + i] <= partition_reset(1, i);
            end
        end else if (!selected) begin
            bit_count <= 6'd0;
            spi_miso <= 1'b0;
        end else begin
            if (sck_rise) begin
                shift_in <= frame_in;
                bit_count <= bit_count + 6'd1;

                // Read value is taken once the address is in
                if (bit_count == 6'd23)
                    read_data <= read_register(frame_in[15:0]);

                if (bit_count == 6'd55 && frame_in[55:48] == 8'h02)
                    case (frame_in[47:32])
                        16'h0008: scratch <= frame_in[31:0];
                        16'h0010: soft_reset <= frame_in[5:0];
                        default:
                            if ((frame_in[47:40] == 8'h01 || frame_in[47:40] == 8'h02) &&
                                frame_in[39:32] <= 8'h48)
                                partition_regs[(frame_in[47:40] == 8'h02 ? 19 : 0) +
                                               frame_in[39:34]] <= frame_in[31:0];
                    endcase
            end

            // Data bits go out after the falling edge that ends the turnaround byte
            if (sck_fall)
                spi_miso <= bit_count >= 6'd32 ? read_data[6'd63 - bit_count] : 1'b0;
        end
endmodule
