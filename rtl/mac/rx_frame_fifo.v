// Receive frame FIFO from an RX clock domain into the core domain.
module rx_frame_fifo #(
    parameter ADDR_BITS = 12        // 4,096 words of 32 bits
) (
    // RX DOMAIN
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rx_start,
    input  wire        rx_valid,
    input  wire [7:0]  rx_data,
    input  wire        rx_end,
    input  wire        rx_ok,

    // CORE DOMAIN
    input  wire        clk,
    input  wire        rst,
    output wire [31:0] data,
    output wire [1:0]  bytes,
    output wire        last,
    output wire        valid,
    input  wire        ready,
    output reg  [31:0] cnt_frames,
    output reg  [31:0] cnt_errors,
    output reg  [31:0] cnt_overflows
);

    localparam P = ADDR_BITS + 1;

    function [P-1:0] bin2gray(input [P-1:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // Each bit is its own XOR reduction. Written as a running XOR it was
    // mapped as a 12-LUT chain that missed the RX clock in the device.
    function [P-1:0] gray2bin(input [P-1:0] g);
        integer k;
        for (k = 0; k < P; k = k + 1)
            gray2bin[k] = ^(g >> k);
    endfunction

    function [P/2-1:0] low_bin(input [P/2-1:0] g, input high_parity);
        integer k;
        for (k = 0; k < P / 2; k = k + 1)
            low_bin[k] = (^(g >> k)) ^ high_parity;
    endfunction

    function [3:0] gray2bin4(input [3:0] g);
        gray2bin4 = {g[3], g[3] ^ g[2], g[3] ^ g[2] ^ g[1], g[3] ^ g[2] ^ g[1] ^ g[0]};
    endfunction

    function [31:0] saturate(input [31:0] count, input [3:0] delta);
        reg [32:0] sum;
        begin
            sum = {1'b0, count} + {29'd0, delta};
            saturate = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        end
    endfunction

    // FRAME MEMORY
    // Each word holds {last, bytes[1:0], data[31:0]}.
    reg [34:0] memory [0:(1<<ADDR_BITS)-1];
    reg        ram_write;
    reg [ADDR_BITS-1:0] ram_write_addr;
    reg [34:0] ram_write_data;
    wire       ram_read;
    reg [34:0] ram_q;

    always @(posedge rx_clk)
        if (ram_write)
            memory[ram_write_addr] <= ram_write_data;

    // RX SIDE CROSSINGS
    reg  clear_req;
    wire clear_req_rx;
    reg  [P-1:0] rd_gray;
    wire [P-1:0] rd_gray_rx;

    mac_sync         sync_clear_req (.clk(rx_clk), .in(clear_req), .out(clear_req_rx));
    mac_sync #(.WIDTH(P)) sync_rd   (.clk(rx_clk), .in(rd_gray),   .out(rd_gray_rx));

    // The read pointer lags here by two cycles, which only makes the room look smaller.
    localparam [P-1:0] ROOM_LIMIT = (1 << ADDR_BITS) - 1;
    localparam         H = P / 2;       // low bits converted in the second stage
    reg  [P-1:H] rd_high_rx;            // converted high bits
    reg  [H-1:0] rd_low_gray_rx;
    reg  [P-1:0] rd_ptr_rx;
    reg          room;                  // two words free at least

    // RX SIDE WRITER
    // Pointers and gray counts are zeroed only while the core side requests
    // it, never by rx_rst, because the core may be sampling them.
    reg          clear_ack;
    reg          need_clear;
    reg  [P-1:0] wr_ptr;
    reg  [P-1:0] frame_base;        // first word of the open frame
    reg  [P-1:0] frame_count;
    reg  [P-1:0] frame_gray;
    reg  [3:0]   error_count;
    reg  [3:0]   error_gray;
    reg  [3:0]   overflow_count;
    reg  [3:0]   overflow_gray;
    reg          open;
    reg          in_frame;
    reg          overflow;
    reg  [1:0]   lane;
    reg  [31:0]  word;
    reg  [31:0]  hold_word;
    reg          hold_valid;

    wire         want_clear = rx_rst | need_clear;
    wire         accepting  = !need_clear && !clear_ack;
    wire [31:0]  next_word  = lane == 2'd0 ? {rx_data, 24'd0} :
                              lane == 2'd1 ? {word[31:24], rx_data, 16'd0} :
                              lane == 2'd2 ? {word[31:16], rx_data, 8'd0} :
                                             {word[31:8], rx_data};

    // The conversion takes two stages. In one, synthesis shared the
    // reductions into a nine-LUT chain that missed the RX clock in the device.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [P-1:0] rd_bin_rx = gray2bin(rd_gray_rx);     // high bits used
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge rx_clk) begin
        rd_high_rx     <= rd_bin_rx[P-1:H];
        rd_low_gray_rx <= rd_gray_rx[H-1:0];
        rd_ptr_rx      <= {rd_high_rx, low_bin(rd_low_gray_rx, rd_high_rx[H])};
        room           <= wr_ptr - rd_ptr_rx < ROOM_LIMIT;
    end

    // SIMULATION ONLY: CONVERSION CHECK
`ifndef SYNTHESIS
    reg [P-1:0] sim_gray_1, sim_gray_2;
    reg [1:0]   sim_age;
    initial sim_age = 2'd0;

    always @(posedge rx_clk) begin
        sim_gray_1 <= rd_gray_rx;
        sim_gray_2 <= sim_gray_1;
        if (sim_age != 2'd3)
            sim_age <= sim_age + 2'd1;
        else if (rd_ptr_rx != gray2bin(sim_gray_2))
            $error("rx_frame_fifo: two-stage read pointer differs from its conversion");
    end
`endif

    always @(posedge rx_clk) begin
        ram_write <= 1'b0;

        if (clear_req_rx) begin
            wr_ptr         <= {P{1'b0}};
            frame_base     <= {P{1'b0}};
            frame_count    <= {P{1'b0}};
            frame_gray     <= {P{1'b0}};
            error_count    <= 4'd0;
            error_gray     <= 4'd0;
            overflow_count <= 4'd0;
            overflow_gray  <= 4'd0;
            open           <= 1'b0;
            in_frame       <= 1'b0;
            hold_valid     <= 1'b0;
            clear_ack      <= 1'b1;
            need_clear     <= rx_rst;
        end else if (rx_rst) begin
            open       <= 1'b0;
            in_frame   <= 1'b0;
            hold_valid <= 1'b0;
            clear_ack  <= 1'b0;
            need_clear <= 1'b1;
        end else begin
            clear_ack     <= 1'b0;
            frame_gray    <= bin2gray(frame_count);
            error_gray    <= error_count ^ (error_count >> 1);
            overflow_gray <= overflow_count ^ (overflow_count >> 1);

            // frame start
            if (rx_start) begin
                open       <= accepting;
                in_frame   <= 1'b1;
                overflow   <= 1'b0;
                lane       <= 2'd0;
                hold_valid <= 1'b0;
                wr_ptr     <= frame_base;
            end

            // byte packing, a full word is held until the next byte shows it is not the last
            if (rx_valid && open) begin
                word <= next_word;
                lane <= lane + 2'd1;
                if (lane == 2'd0 && hold_valid) begin
                    hold_valid <= 1'b0;
                    if (!room || overflow) begin
                        overflow <= 1'b1;
                    end else begin
                        ram_write      <= 1'b1;
                        ram_write_addr <= wr_ptr[ADDR_BITS-1:0];
                        ram_write_data <= {1'b0, 2'd0, hold_word};
                        wr_ptr         <= wr_ptr + 1'b1;
                    end
                end
                if (lane == 2'd3) begin
                    hold_word  <= next_word;
                    hold_valid <= 1'b1;
                end
            end

            // frame end, commit or rewind
            if (rx_end) begin
                open     <= 1'b0;
                in_frame <= 1'b0;
                if (open && rx_ok && !overflow && room) begin
                    ram_write      <= 1'b1;
                    ram_write_addr <= wr_ptr[ADDR_BITS-1:0];
                    ram_write_data <= {1'b1, lane, hold_valid ? hold_word : word};
                    wr_ptr         <= wr_ptr + 1'b1;
                    frame_base     <= wr_ptr + 1'b1;
                    frame_count    <= frame_count + 1'b1;
                end else begin
                    wr_ptr <= frame_base;
                    if ((open || (!in_frame && accepting)) && !rx_ok)
                        error_count <= error_count + 4'd1;
                    else if (open)
                        overflow_count <= overflow_count + 4'd1;
                end
            end
        end
    end

    // CORE SIDE CROSSINGS
    wire         want_clear_core;
    wire         clear_ack_core;
    wire [P-1:0] frame_gray_core;
    wire [3:0]   error_gray_core;
    wire [3:0]   overflow_gray_core;

    mac_sync              sync_want  (.clk(clk), .in(want_clear), .out(want_clear_core));
    mac_sync              sync_ack   (.clk(clk), .in(clear_ack),  .out(clear_ack_core));
    mac_sync #(.WIDTH(P)) sync_frame (.clk(clk), .in(frame_gray), .out(frame_gray_core));
    mac_sync #(.WIDTH(4)) sync_error (.clk(clk), .in(error_gray), .out(error_gray_core));
    mac_sync #(.WIDTH(4)) sync_ovf   (.clk(clk), .in(overflow_gray), .out(overflow_gray_core));

    wire [3:0]   error_total   = gray2bin4(error_gray_core);
    wire [3:0]   overflow_total = gray2bin4(overflow_gray_core);

    // CORE SIDE CLEAR HANDSHAKE
    localparam C_WAIT    = 3'd0;    // request low until the old acknowledge is gone
    localparam C_REQUEST = 3'd1;
    localparam C_HOLD    = 3'd2;    // pointers zeroed, RX side still in reset
    localparam C_RELEASE = 3'd3;
    localparam C_RUN     = 3'd4;

    reg [2:0]   state;
    reg [1:0]   hold_count;
    reg [P-1:0] rd_ptr;
    reg [P-1:0] frames_fetched;
    reg [3:0]   error_seen;
    reg [3:0]   overflow_seen;
    reg         out_frame;          // a frame is partly delivered

    // PREFETCH BUFFER
    reg [34:0] entry0;
    reg [34:0] entry1;
    reg [1:0]  entries;
    reg        in_flight;

    // Reads are issued every other cycle at most, so the last flag of the
    // previous read is known before the next one. That is 180 MB/s, well
    // above the line rate, and keeps the decision on registers.
    reg  [P-1:0] frames_ready;
    reg          have_frame;        // a committed frame is not yet fully read
    wire         returned_last = in_flight && ram_q[34];

    always @(posedge clk) begin
        frames_ready <= gray2bin(frame_gray_core);
        have_frame   <= frames_ready != frames_fetched &&
                        !(returned_last && frames_ready == frames_fetched + 1'b1);
    end

    assign ram_read = state == C_RUN && !in_flight && entries != 2'd2 && have_frame;

    assign valid = !rst && entries != 2'd0 && state == C_RUN && (out_frame || !want_clear_core);
    assign data  = entry0[31:0];
    assign bytes = entry0[33:32];
    assign last  = entry0[34];

    wire pop = valid && ready;

    always @(posedge clk)
        if (ram_read)
            ram_q <= memory[rd_ptr[ADDR_BITS-1:0]];

    always @(posedge clk) begin
        if (rst) begin
            state         <= C_WAIT;
            clear_req     <= 1'b0;
            entries       <= 2'd0;
            in_flight     <= 1'b0;
            out_frame     <= 1'b0;
            cnt_frames    <= 32'd0;
            cnt_errors    <= 32'd0;
            cnt_overflows <= 32'd0;
        end else begin
            // buffer, pop first then push the word read last cycle
            in_flight <= ram_read;
            case ({pop, in_flight})
                2'b10: begin
                    entry0  <= entry1;
                    entries <= entries - 2'd1;
                end
                2'b01: begin
                    if (entries == 2'd0)
                        entry0 <= ram_q;
                    else
                        entry1 <= ram_q;
                    entries <= entries + 2'd1;
                end
                2'b11: begin
                    if (entries == 2'd1)
                        entry0 <= ram_q;
                    else begin
                        entry0 <= entry1;
                        entry1 <= ram_q;
                    end
                end
                default: ;
            endcase
            if (ram_read)
                rd_ptr <= rd_ptr + 1'b1;
            rd_gray <= bin2gray(rd_ptr);
            if (returned_last)
                frames_fetched <= frames_fetched + 1'b1;

            if (pop) begin
                out_frame <= !last;
                if (last && cnt_frames != 32'hFFFFFFFF)
                    cnt_frames <= cnt_frames + 32'd1;
            end

            // counters from the RX side
            if (state == C_RELEASE || state == C_RUN) begin
                error_seen    <= error_total;
                overflow_seen <= overflow_total;
                cnt_errors    <= saturate(cnt_errors, error_total - error_seen);
                cnt_overflows <= saturate(cnt_overflows, overflow_total - overflow_seen);
            end

            // clear handshake
            case (state)
                C_WAIT:
                    if (!clear_ack_core) begin
                        state     <= C_REQUEST;
                        clear_req <= 1'b1;
                    end
                C_REQUEST:
                    if (clear_ack_core) begin
                        state          <= C_HOLD;
                        hold_count     <= 2'd0;
                        rd_ptr         <= {P{1'b0}};
                        rd_gray        <= {P{1'b0}};
                        frames_fetched <= {P{1'b0}};
                        error_seen     <= 4'd0;
                        overflow_seen  <= 4'd0;
                        entries        <= 2'd0;
                        in_flight      <= 1'b0;
                    end
                // The zeroed counts must reach the other side before it may run.
                C_HOLD: begin
                    if (hold_count != 2'd3)
                        hold_count <= hold_count + 2'd1;
                    else if (!want_clear_core) begin
                        state     <= C_RELEASE;
                        clear_req <= 1'b0;
                    end
                end
                C_RELEASE:
                    if (!clear_ack_core)
                        state <= C_RUN;
                default:
                    if (want_clear_core && !out_frame)
                        state <= C_WAIT;
            endcase
        end
    end

endmodule
