// Puts snapshot frames on a partition's output in the line time that the conflated feed leaves free.

module frame_select #(
    parameter BYPASS_BITS = 9
) (
    input  wire        clk,
    input  wire        rst,

    // CONFLATED FRAMES
    input  wire [31:0] conf_data,
    input  wire [1:0]  conf_bytes,
    input  wire        conf_last,
    input  wire        conf_valid,
    output wire        conf_ready,

    // SNAPSHOT FRAMES
    input  wire [31:0] snap_data,
    input  wire [1:0]  snap_bytes,
    input  wire        snap_last,
    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire        snap_frame_ready,

    // TX FIFO
    output wire [31:0] tx_data,
    output wire [1:0]  tx_bytes,
    output wire        tx_last,
    output wire        tx_valid,
    input  wire        tx_ready
);

    localparam [BYPASS_BITS:0] BYPASS_DEPTH = 1 << BYPASS_BITS;
    localparam [23:0] CREDIT_ADD   = 24'd25;        // line bytes per 18 core cycles
    localparam [23:0] FRAME_EXTRA  = 24'd432;       // 18 x (8 preamble + 4 FCS + 12 gap)

    // BYPASS FIFO
    // Conflated words that arrive while a snapshot frame is being copied
    // wait here, so the packetizer never waits for a snapshot frame. A
    // snapshot frame is at most 375 words, well inside the depth.
    reg  [34:0]          by_mem [0:(1<<BYPASS_BITS)-1];
    reg  [BYPASS_BITS:0] by_wr;
    reg  [BYPASS_BITS:0] by_rd;
    reg  [34:0]          by_q;
    reg                  by_in_flight;
    reg  [34:0]          by_out [0:3];
    reg  [1:0]           by_out_wr;
    reg  [1:0]           by_out_rd;
    reg  [2:0]           by_out_count;

    // The bypass's words (stored, read out and buffered) are counted in a
    // register of their own, and its empty flag is a flip-flop, so that the
    // choice of path does not wait for a pointer compare.
    reg                  snap_active;
    reg  [BYPASS_BITS:0] by_words;
    reg                  by_empty;
    wire by_stored = by_wr != by_rd;
    wire by_full   = (by_wr - by_rd) == BYPASS_DEPTH;
    wire direct    = !snap_active && by_empty;

    wire by_push   = conf_valid && !direct && !by_full;
    wire by_valid  = by_out_count != 3'd0;
    wire by_pop    = !snap_active && !direct && by_valid && tx_ready;
    wire by_issue  = by_stored && ({1'b0, by_out_count} + {3'd0, by_in_flight}) < 4'd4;

    always @(posedge clk)
        if (by_push)
            by_mem[by_wr[BYPASS_BITS-1:0]] <= {conf_last, conf_bytes, conf_data};

    always @(posedge clk)
        by_q <= by_mem[by_rd[BYPASS_BITS-1:0]];

    always @(posedge clk) begin
        if (rst) begin
            by_wr        <= 0;
            by_rd        <= 0;
            by_in_flight <= 1'b0;
            by_out_wr    <= 2'd0;
            by_out_rd    <= 2'd0;
            by_out_count <= 3'd0;
        end else begin
            if (by_push)
                by_wr <= by_wr + 1'b1;
            by_in_flight <= by_issue;
            if (by_issue)
                by_rd <= by_rd + 1'b1;
            if (by_in_flight) begin
                by_out[by_out_wr] <= by_q;
                by_out_wr <= by_out_wr + 2'd1;
            end
            if (by_pop)
                by_out_rd <= by_out_rd + 2'd1;
            by_out_count <= by_out_count + {2'd0, by_in_flight} - {2'd0, by_pop};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            by_words <= 0;
            by_empty <= 1'b1;
        end else begin
            by_words <= by_words + {{BYPASS_BITS{1'b0}}, by_push} - {{BYPASS_BITS{1'b0}}, by_pop};
            by_empty <= by_push ? 1'b0 :
                        by_pop  ? by_words == {{BYPASS_BITS{1'b0}}, 1'b1} : by_empty;
        end
    end

    wire [34:0] by_head = by_out[by_out_rd];

    // OUTPUT MUX
    assign conf_ready = direct ? tx_ready : !by_full && !rst;
    assign snap_ready = snap_active && tx_ready;

    assign tx_valid = snap_active ? snap_valid :
                      direct      ? conf_valid : by_valid;
    assign tx_data  = snap_active ? snap_data :
                      direct      ? conf_data : by_head[31:0];
    assign tx_bytes = snap_active ? snap_bytes :
                      direct      ? conf_bytes : by_head[33:32];
    assign tx_last  = snap_active ? snap_last :
                      direct      ? conf_last : by_head[34];

    wire tx_fire = tx_valid && tx_ready;

    // LINE MODEL
    // The line drains 25 bytes every 18 core cycles, because both clocks
    // come from one oscillator. Backlog is kept in 1/18 byte. A word is
    // counted a cycle after it is sent, from registered copies, and the
    // snapshot start below also waits for that cycle.
    reg  [23:0] backlog;
    reg         tx_open;
    reg         fired;
    reg  [2:0]  fired_bytes;
    reg         fired_first;                    // the word opens a frame
    wire [23:0] word_cost  = {16'd0, fired_bytes, 4'd0} + {20'd0, fired_bytes, 1'b0};
    wire [23:0] drained    = backlog > CREDIT_ADD ? backlog - CREDIT_ADD : 24'd0;

    always @(posedge clk) begin
        fired_bytes <= (tx_last && tx_bytes != 2'd0) ? {1'b0, tx_bytes} : 3'd4;
        fired_first <= !tx_open;
        if (rst) begin
            backlog <= 24'd0;
            tx_open <= 1'b0;
            fired   <= 1'b0;
        end else begin
            fired   <= tx_fire;
            backlog <= drained + (fired ? word_cost + (fired_first ? FRAME_EXTRA : 24'd0) : 24'd0);
            if (tx_fire)
                tx_open <= !tx_last;
        end
    end

    // FRAME CHOICE
    // A snapshot frame starts at a frame boundary when no conflated word is
    // waiting and the line has gone idle, so a conflated frame waits at most
    // one snapshot frame.
    reg conf_open;

    always @(posedge clk) begin
        if (rst) begin
            conf_open   <= 1'b0;
            snap_active <= 1'b0;
        end else begin
            if (tx_fire && !snap_active)
                conf_open <= !tx_last;
            if (snap_active && tx_fire && tx_last)
                snap_active <= 1'b0;
            else if (!snap_active && !conf_open && direct && !conf_valid && snap_frame_ready &&
                     !fired && backlog == 24'd0)
                snap_active <= 1'b1;
        end
    end

    // SIMULATION ONLY: BYPASS COUNT
    // The kept count and empty flag must follow the pointers and buffers
    // they replace. The check starts after the first reset, because the
    // registers start random.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst &&
            (by_words != (by_wr - by_rd) + {{BYPASS_BITS{1'b0}}, by_in_flight} + {{(BYPASS_BITS-2){1'b0}}, by_out_count} ||
             by_empty != (by_words == 0)))
            $error("frame_select: bypass count or empty flag differs from the pointers");
`endif

endmodule
