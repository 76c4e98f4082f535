// Store-and-forward transmit FIFO from the core domain into the TX domain.
module tx_frame_fifo #(
    parameter ADDR_BITS = 13        // 8,192 words of 32 bits
) (
    // CORE DOMAIN
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] data,
    input  wire [1:0]  bytes,
    input  wire        last,
    input  wire        valid,
    output wire        ready,

    // TX DOMAIN
    input  wire        tx_clk,
    input  wire        tx_rst,
    output wire [31:0] tx_data,
    output wire [1:0]  tx_bytes,
    output wire        tx_last,
    output wire        tx_valid,
    input  wire        tx_ready
);

    localparam P = ADDR_BITS + 1;

    function [P-1:0] bin2gray(input [P-1:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // Each bit is its own XOR reduction. Written as a running XOR it was
    // mapped as a chain of LUTs, which in the RX FIFO missed its clock.
    function [P-1:0] gray2bin(input [P-1:0] g);
        integer k;
        for (k = 0; k < P; k = k + 1)
            gray2bin[k] = ^(g >> k);
    endfunction

    // FRAME MEMORY
    // Words are {last, bytes[1:0], data[31:0]}. The memory is cut into 2-bit
    // slices so that every block RAM holds the full depth and its slow output
    // needs no depth multiplexer before the register behind it.
    reg  [P-1:0] wr_ptr;
    wire         ram_write;
    reg  [P-1:0] rd_ptr;
    wire         ram_read;
    wire [34:0]  write_word = {last, bytes, data};
    wire [34:0]  ram_q;
    reg  [34:0]  read_word;

    genvar s;
    generate
        for (s = 0; s < 18; s = s + 1) begin : slice
            localparam W = s == 17 ? 1 : 2;
            reg [W-1:0] memory [0:(1<<ADDR_BITS)-1];
            reg [W-1:0] q;

            always @(posedge clk)
                if (ram_write)
                    memory[wr_ptr[ADDR_BITS-1:0]] <= write_word[2*s +: W];

            always @(posedge tx_clk)
                if (ram_read)
                    q <= memory[rd_ptr[ADDR_BITS-1:0]];

            assign ram_q[2*s +: W] = q;
        end
    endgenerate

    always @(posedge tx_clk)
        read_word <= ram_q;

    // CORE SIDE CROSSINGS
    reg          clear_req;
    reg          clear_ack;
    reg          need_clear;
    reg  [P-1:0] frame_gray;
    reg  [P-1:0] rd_gray;
    wire         want_clear = tx_rst | need_clear;
    wire         want_clear_core;
    wire         clear_ack_core;
    wire [P-1:0] rd_gray_core;

    mac_sync              sync_want (.clk(clk), .in(want_clear), .out(want_clear_core));
    mac_sync              sync_ack  (.clk(clk), .in(clear_ack),  .out(clear_ack_core));
    mac_sync #(.WIDTH(P)) sync_rd   (.clk(clk), .in(rd_gray),    .out(rd_gray_core));

    // The read pointer lags here by a cycle, which only makes the room look smaller.
    localparam [P-1:0] ROOM_LIMIT = (1 << ADDR_BITS) - 1;
    reg  [P-1:0] rd_ptr_core;
    reg          room;              // two words free at least

    always @(posedge clk) begin
        rd_ptr_core <= gray2bin(rd_gray_core);
        room        <= wr_ptr - rd_ptr_core < ROOM_LIMIT;
    end

    // CORE SIDE WRITER
    localparam C_WAIT    = 3'd0;    // request low until the old acknowledge is gone
    localparam C_REQUEST = 3'd1;
    localparam C_HOLD    = 3'd2;    // pointers zeroed, TX side still in reset
    localparam C_RELEASE = 3'd3;
    localparam C_RUN     = 3'd4;

    reg [2:0]   state;
    reg [1:0]   hold_count;
    reg [P-1:0] frame_count;
    reg         in_frame;
    reg         discard;            // rest of a frame cut off by a clear

    assign ready     = !rst && state == C_RUN && !want_clear_core && (discard || room);
    assign ram_write = valid && ready && !discard;

    always @(posedge clk) begin
        if (rst) begin
            state     <= C_WAIT;
            clear_req <= 1'b0;
            in_frame  <= 1'b0;
            discard   <= 1'b0;
        end else begin
            if (valid && ready) begin
                if (discard) begin
                    discard <= !last;
                end else begin
                    wr_ptr   <= wr_ptr + 1'b1;
                    in_frame <= !last;
                    if (last)
                        frame_count <= frame_count + 1'b1;
                end
            end
            frame_gray <= bin2gray(frame_count);

            case (state)
                C_WAIT:
                    if (!clear_ack_core) begin
                        state     <= C_REQUEST;
                        clear_req <= 1'b1;
                    end
                C_REQUEST:
                    if (clear_ack_core) begin
                        state       <= C_HOLD;
                        hold_count  <= 2'd0;
                        wr_ptr      <= {P{1'b0}};
                        frame_count <= {P{1'b0}};
                        frame_gray  <= {P{1'b0}};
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
                    if (want_clear_core) begin
                        state    <= C_WAIT;
                        in_frame <= 1'b0;
                        discard  <= in_frame;
                    end
            endcase
        end
    end

    // TX SIDE CROSSINGS
    wire         clear_req_tx;
    wire [P-1:0] frame_gray_tx;

    mac_sync              sync_req   (.clk(tx_clk), .in(clear_req),  .out(clear_req_tx));
    mac_sync #(.WIDTH(P)) sync_frame (.clk(tx_clk), .in(frame_gray), .out(frame_gray_tx));


    // TX SIDE READER
    // A frame already started is read to its end before the clear is
    // acknowledged, so the line never sees a frame cut by a core reset.
    reg  [P-1:0] frames_fetched;
    reg          out_frame;
    reg  [34:0]  entry0;
    reg  [34:0]  entry1;
    reg  [1:0]   entries;
    reg          read_sent;         // block RAM output this cycle
    reg          in_flight;         // read_word valid this cycle

    wire         running = !need_clear && !clear_req_tx && !clear_ack;

    // A read is issued every third cycle at most, so the last flag of the
    // previous read is known before the next one. That is 167 MB/s, above
    // the line rate, and keeps the decision on registers.
    reg  [P-1:0] frames_ready;
    reg          have_frame;        // a committed frame is not yet fully read
    wire         returned_last = in_flight && read_word[34];

    always @(posedge tx_clk) begin
        frames_ready <= gray2bin(frame_gray_tx);
        have_frame   <= frames_ready != frames_fetched &&
                        !(returned_last && frames_ready == frames_fetched + 1'b1);
    end

    assign ram_read = (running || out_frame) && !read_sent && !in_flight && entries != 2'd2 &&
                      have_frame;

    assign tx_valid = !tx_rst && entries != 2'd0 && (running || out_frame);
    assign tx_data  = entry0[31:0];
    assign tx_bytes = entry0[33:32];
    assign tx_last  = entry0[34];

    wire pop = tx_valid && tx_ready;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            need_clear <= 1'b1;
            clear_ack  <= 1'b0;
            out_frame  <= 1'b0;
            entries    <= 2'd0;
            read_sent  <= 1'b0;
            in_flight  <= 1'b0;
        end else begin
            read_sent <= ram_read;
            in_flight <= read_sent;
            case ({pop, in_flight})
                2'b10: begin
                    entry0  <= entry1;
                    entries <= entries - 2'd1;
                end
                2'b01: begin
                    if (entries == 2'd0)
                        entry0 <= read_word;
                    else
                        entry1 <= read_word;
                    entries <= entries + 2'd1;
                end
                2'b11: begin
                    if (entries == 2'd1)
                        entry0 <= read_word;
                    else begin
                        entry0 <= entry1;
                        entry1 <= read_word;
                    end
                end
                default: ;
            endcase
            if (ram_read)
                rd_ptr <= rd_ptr + 1'b1;
            rd_gray <= bin2gray(rd_ptr);
            if (returned_last)
                frames_fetched <= frames_fetched + 1'b1;
            if (pop)
                out_frame <= !tx_last;
        end

        // clear handshake, served in reset too
        if (clear_req_tx && !out_frame) begin
            rd_ptr         <= {P{1'b0}};
            rd_gray        <= {P{1'b0}};
            frames_fetched <= {P{1'b0}};
            entries        <= 2'd0;
            read_sent      <= 1'b0;
            in_flight      <= 1'b0;
            clear_ack      <= 1'b1;
            need_clear     <= tx_rst;
        end else if (!clear_req_tx) begin
            clear_ack <= 1'b0;
        end
    end

endmodule
