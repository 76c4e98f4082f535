// Header parser and message splitter for one input line of the A/B arbiter.

module ab_line (
    input  wire        clk,
    input  wire        rst,
    input  wire        fifo_rst,        // RX FIFO's core side in reset

    // RX FRAME STREAM
    input  wire [31:0] rx_data,
    input  wire [1:0]  rx_bytes,
    input  wire        rx_last,
    input  wire        rx_valid,
    output wire        rx_ready,

    // CONFIGURATION
    input  wire [31:0] cfg_group,
    input  wire [15:0] cfg_udp_port,
    input  wire [15:0] cfg_partition_id,

    // PARKED PACKET
    output reg         head_valid,
    output reg  [63:0] head_first,
    output reg  [63:0] head_last,      // first + count - 1
    output reg  [15:0] head_count,
    output reg         head_heartbeat,
    input  wire        head_drop,
    input  wire        head_take,

    // MESSAGES OF A TAKEN PACKET
    input  wire        msg_room,
    output reg         msg_valid,
    output reg  [7:0]  msg_type,
    output reg         msg_side,
    output reg  [31:0] msg_id,
    output reg  [31:0] msg_price,
    output reg  [31:0] msg_qty,
    output reg         body_done,
    output reg         filtered,
    output wire        idle             // no frame under way or parked
);

    localparam S_HEADER = 3'd0;
    localparam S_SUM    = 3'd1;
    localparam S_PARK   = 3'd2;
    localparam S_BODY   = 3'd3;
    localparam S_DROP   = 3'd4;

    reg [2:0]  state;
    reg [3:0]  word_index;
    reg        header_ok;
    reg [15:0] group_high;
    reg [15:0] udp_length;
    reg        length_ok;
    reg [7:0]  carry_type;              // type and side of the next message
    reg        carry_side;
    reg [2:0]  phase;
    reg [15:0] remaining;
    reg [31:0] id_work;
    reg [31:0] price_work;
    reg [31:0] qty_work;

    // A frame partly read when rst came is skipped to its end after the
    // reset, unless the RX FIFO was emptied meanwhile (fifo_rst). A P_CTRL
    // disable keeps the FIFO. fifo_rst must end before rst does, as the
    // partition's registered run_rst makes it.
    /* verilator lint_off PROCASSINIT */
    reg        mid_frame = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign rx_ready = !rst &&
                      (state == S_HEADER || state == S_DROP || (state == S_BODY && msg_room));

    // An offered word is taken in this cycle and starts a frame. This counts
    // in the cycle in which up falls, because up and the FIFO's clear request
    // leave the RX domain through separate synchronizers.
    assign idle = state == S_HEADER && word_index == 4'd0 && !rx_valid;

    wire accept = rx_valid && rx_ready;

    // UDP length that the message count implies
    wire [15:0] messages_sized = (head_count == 16'd0) ? 16'd1 : head_count;
    wire [21:0] expected_length = {1'b0, messages_sized, 5'd0} + 22'd24;

    // A message is whole once the first half of its closing word has arrived.
    wire closing_whole = !rx_last || rx_bytes == 2'd0 || rx_bytes >= 2'd2;

    always @(posedge clk) begin
        msg_valid <= 1'b0;
        body_done <= 1'b0;
        filtered  <= 1'b0;

        if (fifo_rst)
            mid_frame <= 1'b0;
        else if (accept)
            mid_frame <= !rx_last;

        if (rst) begin
            state      <= mid_frame ? S_DROP : S_HEADER;
            word_index <= 4'd0;
            header_ok  <= 1'b1;
            head_valid <= 1'b0;
        end else begin
            case (state)

            // HEADER CHECKS
            S_HEADER: if (accept) begin
                word_index <= word_index + 4'd1;
                case (word_index)
                    4'd3:  header_ok <= header_ok && rx_data[31:16] == 16'h0800 &&
                                        rx_data[15:8] == 8'h45;
                    4'd5:  header_ok <= header_ok && rx_data[7:0] == 8'd17;
                    4'd7:  group_high <= rx_data[15:0];
                    4'd8:  header_ok <= header_ok && {group_high, rx_data[31:16]} == cfg_group;
                    4'd9: begin
                        header_ok  <= header_ok && rx_data[31:16] == cfg_udp_port;
                        udp_length <= rx_data[15:0];
                    end
                    4'd10: header_ok <= header_ok && rx_data[15:0] == cfg_partition_id;
                    4'd11: begin
                        head_count        <= rx_data[31:16];
                        head_first[63:48] <= rx_data[15:0];
                    end
                    4'd12: begin
                        head_first[47:16] <= rx_data;
                        length_ok <= expected_length == {6'd0, udp_length};
                    end
                    4'd13: head_first[15:0] <= rx_data[31:16];
                    default: ;
                endcase

                if (word_index == 4'd14) begin
                    carry_type <= rx_data[15:8];
                    carry_side <= rx_data[0];
                    word_index <= 4'd0;
                    header_ok  <= 1'b1;
                    if (rx_last) begin
                        filtered <= 1'b1;
                    end else if (header_ok && length_ok) begin
                        state <= S_SUM;
                    end else begin
                        filtered <= 1'b1;
                        state    <= S_DROP;
                    end
                end else if (rx_last) begin
                    filtered   <= 1'b1;
                    word_index <= 4'd0;
                    header_ok  <= 1'b1;
                end
            end

            S_SUM: begin
                head_last      <= head_first + {48'd0, head_count} - 64'd1;
                head_heartbeat <= head_count == 16'd0;
                head_valid     <= 1'b1;
                state      <= S_PARK;
            end

            // WAIT FOR THE ARBITER
            S_PARK: begin
                if (head_drop) begin
                    head_valid <= 1'b0;
                    state      <= S_DROP;
                end else if (head_take) begin
                    head_valid <= 1'b0;
                    remaining  <= head_count;
                    phase      <= 3'd1;
                    state      <= S_BODY;
                end
            end

            // MESSAGE SPLITTING
            S_BODY: if (accept) begin
                phase <= phase + 3'd1;
                case (phase)
                    3'd1: id_work[31:16] <= rx_data[15:0];
                    3'd2: begin
                        id_work[15:0]     <= rx_data[31:16];
                        price_work[31:16] <= rx_data[15:0];
                    end
                    3'd3: begin
                        price_work[15:0] <= rx_data[31:16];
                        qty_work[31:16]  <= rx_data[15:0];
                    end
                    3'd4: qty_work[15:0] <= rx_data[31:16];
                    default: ;
                endcase

                if (phase == 3'd0 && closing_whole) begin
                    msg_valid <= 1'b1;
                    msg_type  <= carry_type;
                    msg_side  <= carry_side;
                    msg_id    <= id_work;
                    msg_price <= price_work;
                    msg_qty   <= qty_work;
                    carry_type <= rx_data[15:8];
                    carry_side <= rx_data[0];
                    remaining <= remaining - 16'd1;
                end

                if (phase == 3'd0 && closing_whole && remaining == 16'd1) begin
                    body_done <= 1'b1;
                    state     <= rx_last ? S_HEADER : S_DROP;
                end else if (rx_last) begin
                    body_done <= 1'b1;
                    filtered  <= 1'b1;
                    state     <= S_HEADER;
                end
            end

            S_DROP: if (accept && rx_last) begin
                state <= S_HEADER;
            end

            default: state <= S_HEADER;

            endcase
        end
    end

endmodule
