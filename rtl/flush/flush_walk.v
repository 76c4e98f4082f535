// Interval timer and the walk that turns a sealed interval into conflated messages.

`include "mbo_defs.vh"

module flush_walk (
    input  wire         clk,
    input  wire         rst,

    output reg          bnd_timer,
    input  wire         seal,
    input  wire [63:0]  seal_last_seq,
    input  wire [2:0]   seal_flags,
    input  wire [31:0]  seal_gap_count,
    input  wire [63:0]  seal_gap_first,
    input  wire [63:0]  seal_gap_lost,
    output wire         flush_busy,

    output wire         ffs_req,
    output reg          ffs_side,
    input  wire         ffs_valid,
    input  wire         ffs_found,
    input  wire [11:0]  ffs_index,

    output wire         frec_req_valid,
    input  wire         frec_req_ready,
    output reg  [12:0]  frec_req_level,
    input  wire         frec_valid,
    output wire         frec_ready,
    input  wire [2:0]   frec_type,
    input  wire         frec_side,
    input  wire [31:0]  frec_id,
    input  wire [31:0]  frec_price,
    input  wire [31:0]  frec_qty,
    input  wire [39:0]  frec_stamp,
    input  wire         frec_outside,
    input  wire         frec_level_empty,

    output wire         msg_valid,
    input  wire         msg_ready,
    input  wire         msg_room,
    output reg  [255:0] msg_data,
    output wire         msg_interval_end,

    input  wire [31:0]  cfg_interval_cycles,

    output reg  [31:0]  cnt_intervals,
    output reg  [31:0]  cnt_deferred,
    output reg  [31:0]  cnt_slip_cycles,
    output reg  [31:0]  cnt_conflated_msgs
);

    localparam S_IDLE      = 3'd0;
    localparam S_RESET_MSG = 3'd1;
    localparam S_GAP_MSG   = 3'd2;
    localparam S_FFS_REQ   = 3'd3;
    localparam S_FFS_WAIT  = 3'd4;
    localparam S_POP_REQ   = 3'd5;
    localparam S_POP_WAIT  = 3'd6;
    localparam S_END_MSG   = 3'd7;

    localparam [2:0] FR_NONE = 3'd7;        // answer to a pop that carries no record

    reg  [2:0]  state;
    reg         busy;
    reg         book_reset_due;     // first interval after reset
    reg  [31:0] interval;
    reg  [31:0] interval_msgs;
    reg  [31:0] elapsed;

    reg  [63:0] last_seq;
    reg  [2:0]  flags;
    reg  [31:0] gap_count;
    reg  [63:0] gap_first;
    reg  [63:0] gap_lost;

    wire seal_taken = seal & ~busy & (state == S_IDLE);
    wire msg_fire   = msg_valid & msg_ready;

    // Only record types 1 to 4 are published. Any other answer to a pop is
    // taken without a message, so an undefined type never leaves.
    wire frec_publish = frec_type >= `FR_ADD && frec_type <= `FR_DELETE;

    // The engine must not seal while the publisher is in reset, so busy is
    // set by the reset and falls in the first cycle after it. The flag leaves
    // from its flip-flop, because the reset that drives it is a shared copy
    // placed at the TX FIFO.
    assign flush_busy = busy;

    // INTERVAL TIMER
    always @(posedge clk) begin
        if (rst) begin
            elapsed   <= 32'd0;
            bnd_timer <= 1'b0;
        end else if (seal) begin
            elapsed   <= 32'd1;
            bnd_timer <= 1'b0;
        end else begin
            if (elapsed != 32'hFFFF_FFFF)
                elapsed <= elapsed + 32'd1;
            if (elapsed + 32'd1 >= cfg_interval_cycles)
                bnd_timer <= 1'b1;
        end
    end

    // WALK
    // A pop is asked for only when the packetizer can take its record, so
    // execute never decides a record that then waits for the output.
    assign ffs_req          = (state == S_FFS_REQ) & ~rst;
    assign frec_req_valid   = (state == S_POP_REQ) & msg_room & ~rst;
    assign frec_ready       = (state == S_POP_WAIT) & (msg_ready | ~frec_publish) & ~rst;
    assign msg_interval_end = (state == S_END_MSG);
    assign msg_valid        = (state == S_RESET_MSG) | (state == S_GAP_MSG) | (state == S_END_MSG) |
                              ((state == S_POP_WAIT) & frec_valid & frec_publish);

    always @(posedge clk) begin
        if (rst) begin
            state          <= S_IDLE;
            busy           <= 1'b1;
            book_reset_due <= 1'b1;
            interval       <= 32'd0;
            interval_msgs  <= 32'd0;
            ffs_side       <= 1'b0;
            frec_req_level <= 13'd0;
            last_seq       <= 64'd0;
            flags          <= 3'd0;
            gap_count      <= 32'd0;
            gap_first      <= 64'd0;
            gap_lost       <= 64'd0;
        end else begin
            if (msg_fire)
                interval_msgs <= interval_msgs + 32'd1;

            case (state)
            S_IDLE:
                if (!seal_taken)
                    busy <= 1'b0;
                else begin
                    busy          <= 1'b1;
                    last_seq      <= seal_last_seq;
                    flags         <= seal_flags;
                    gap_count     <= seal_gap_count;
                    gap_first     <= seal_gap_first;
                    gap_lost      <= seal_gap_lost;
                    interval_msgs <= 32'd0;
                    ffs_side      <= 1'b0;
                    if (book_reset_due)
                        state <= S_RESET_MSG;
                    else if (seal_gap_count != 32'd0)
                        state <= S_GAP_MSG;
                    else
                        state <= S_FFS_REQ;
                end

            S_RESET_MSG:
                if (msg_fire) begin
                    book_reset_due <= 1'b0;
                    state <= (gap_count != 32'd0) ? S_GAP_MSG : S_FFS_REQ;
                end

            S_GAP_MSG:
                if (msg_fire)
                    state <= S_FFS_REQ;

            S_FFS_REQ:
                state <= S_FFS_WAIT;

            S_FFS_WAIT:
                if (ffs_valid) begin
                    if (ffs_found) begin
                        frec_req_level <= {ffs_side, ffs_index};
                        state <= S_POP_REQ;
                    end else if (!ffs_side) begin
                        ffs_side <= 1'b1;
                        state <= S_FFS_REQ;
                    end else begin
                        state <= S_END_MSG;
                    end
                end

            S_POP_REQ:
                if (frec_req_valid && frec_req_ready)
                    state <= S_POP_WAIT;

            S_POP_WAIT:
                if (frec_valid && frec_ready)
                    state <= frec_level_empty ? S_FFS_REQ : S_POP_REQ;

            S_END_MSG:
                if (msg_fire) begin
                    busy     <= 1'b0;
                    interval <= interval + 32'd1;
                    state    <= S_IDLE;
                end

            default:
                state <= S_IDLE;
            endcase
        end
    end

    // ENCODER
    // Record types 1 to 4 map onto conflated types 0x11 to 0x14.
    always @(*) begin
        case (state)
        S_RESET_MSG:
            msg_data = {`CT_STATUS, `ST_BOOK_RESET, 240'd0};
        S_GAP_MSG:
            msg_data = {`CT_STATUS, `ST_GAP, 16'd0, gap_count, gap_first, gap_lost, 64'd0};
        S_END_MSG:
            msg_data = {`CT_INTERVAL, 5'd0, flags, 16'd0, interval, interval_msgs, 32'd0,
                        last_seq, 64'd0};
        default:
            if (frec_type == `FR_DELETE)
                msg_data = {`CT_DELETE, 24'd0, frec_id, 192'd0};
            else
                msg_data = {5'b00010, frec_type, 7'd0, frec_side, 7'd0, frec_outside, 8'd0,
                            frec_id, frec_price, frec_qty, 24'd0, frec_stamp, 64'd0};
        endcase
    end

    // SIMULATION ONLY: POPPED RECORDS
    // A Verilator run stops at $error, so a top-level case fails on the first
    // record that is not taken in the cycle it arrives. The checks start after
    // the first reset, because before it the registers hold the simulator's
    // random initial values.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst && state == S_POP_WAIT && frec_valid && frec_publish && !msg_ready)
            $error("flush_walk: a popped record waits for the packetizer");

    // A record of a type outside 1 to 4 is refused above, and must never come
    always @(posedge clk)
        if (reset_seen && !rst && state == S_POP_WAIT && frec_valid && !frec_publish && frec_type != FR_NONE)
            $error("flush_walk: a popped record has type %0d, which has no conflated message", frec_type);
`endif

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            cnt_intervals      <= 32'd0;
            cnt_deferred       <= 32'd0;
            cnt_slip_cycles    <= 32'd0;
            cnt_conflated_msgs <= 32'd0;
        end else begin
            if (msg_fire && cnt_conflated_msgs != 32'hFFFF_FFFF)
                cnt_conflated_msgs <= cnt_conflated_msgs + 32'd1;
            if (msg_fire && msg_interval_end && cnt_intervals != 32'hFFFF_FFFF)
                cnt_intervals <= cnt_intervals + 32'd1;
            if (seal_taken && seal_flags[1] && cnt_deferred != 32'hFFFF_FFFF)
                cnt_deferred <= cnt_deferred + 32'd1;
            if (bnd_timer && !seal && cnt_slip_cycles != 32'hFFFF_FFFF)
                cnt_slip_cycles <= cnt_slip_cycles + 32'd1;
        end
    end

endmodule
