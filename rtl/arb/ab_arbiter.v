// A/B line arbiter by sequence number, feeding engine operations through a block RAM FIFO.

`include "mbo_defs.vh"

module ab_arbiter (
    input  wire        clk,
    input  wire        rst,
    input  wire        fifo_rst,        // core side of both RX FIFOs in reset

    // LINE A
    input  wire [31:0] rxa_data,
    input  wire [1:0]  rxa_bytes,
    input  wire        rxa_last,
    input  wire        rxa_valid,
    output wire        rxa_ready,
    input  wire        rxa_up,

    // LINE B
    input  wire [31:0] rxb_data,
    input  wire [1:0]  rxb_bytes,
    input  wire        rxb_last,
    input  wire        rxb_valid,
    output wire        rxb_ready,
    input  wire        rxb_up,

    // ENGINE OPERATIONS
    output wire        op_valid,
    input  wire        op_ready,
    output wire [2:0]  op_type,
    output wire        op_side,
    output wire [31:0] op_id,
    output wire [31:0] op_price,
    output wire [31:0] op_qty,
    output wire [63:0] op_seq,

    // CONFIGURATION
    input  wire [15:0] cfg_partition_id,
    input  wire [31:0] cfg_in_group_a,
    input  wire [31:0] cfg_in_group_b,
    input  wire [15:0] cfg_in_udp_port,
    input  wire [31:0] cfg_gap_timeout,

    // COUNTERS
    output reg  [31:0] cnt_filtered,
    output reg  [31:0] cnt_duplicates,
    output reg  [31:0] cnt_gaps,
    output reg  [31:0] cnt_msgs_lost,
    output reg  [31:0] cnt_msgs_in,
    output reg  [31:0] cnt_unsupported
);

    function automatic [31:0] saturating_add(input [31:0] count, input [31:0] amount);
        reg [32:0] sum;
        begin
            sum = {1'b0, count} + {1'b0, amount};
            saturating_add = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    function automatic [31:0] saturate_64(input [63:0] value);
        saturate_64 = (value[63:32] != 32'd0) ? 32'hFFFF_FFFF : value[31:0];
    endfunction

    // OPERATION FIFO
    reg          fifo_write;
    reg  [163:0] fifo_entry;
    wire         room;

    ab_fifo #(
        .WIDTH       (164),
        .DEPTH_LOG2  (10),
        .ROOM_MARGIN (4)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (fifo_write),
        .in_data   (fifo_entry),
        .in_room   (room),
        .out_valid (op_valid),
        .out_ready (op_ready),
        .out_data  ({op_type, op_side, op_id, op_price, op_qty, op_seq})
    );

    // LINE PARSERS
    wire        a_head_valid, b_head_valid;
    wire [63:0] a_first, b_first;
    wire [63:0] a_last, b_last;
    wire [15:0] a_count, b_count;
    wire        a_heartbeat, b_heartbeat;
    reg         a_drop, b_drop;
    reg         a_take, b_take;
    wire        a_msg_valid, b_msg_valid;
    wire [7:0]  a_msg_type, b_msg_type;
    wire        a_msg_side, b_msg_side;
    wire [31:0] a_msg_id, b_msg_id;
    wire [31:0] a_msg_price, b_msg_price;
    wire [31:0] a_msg_qty, b_msg_qty;
    wire        a_body_done, b_body_done;
    wire        a_filtered, b_filtered;
    wire        a_idle, b_idle;

    ab_line u_line_a (
        .clk              (clk),
        .rst              (rst),
        .fifo_rst         (fifo_rst),
        .rx_data          (rxa_data),
        .rx_bytes         (rxa_bytes),
        .rx_last          (rxa_last),
        .rx_valid         (rxa_valid),
        .rx_ready         (rxa_ready),
        .cfg_group        (cfg_in_group_a),
        .cfg_udp_port     (cfg_in_udp_port),
        .cfg_partition_id (cfg_partition_id),
        .head_valid       (a_head_valid),
        .head_first       (a_first),
        .head_last        (a_last),
        .head_count       (a_count),
        .head_heartbeat   (a_heartbeat),
        .head_drop        (a_drop),
        .head_take        (a_take),
        .msg_room         (room),
        .msg_valid        (a_msg_valid),
        .msg_type         (a_msg_type),
        .msg_side         (a_msg_side),
        .msg_id           (a_msg_id),
        .msg_price        (a_msg_price),
        .msg_qty          (a_msg_qty),
        .body_done        (a_body_done),
        .filtered         (a_filtered),
        .idle             (a_idle)
    );

    ab_line u_line_b (
        .clk              (clk),
        .rst              (rst),
        .fifo_rst         (fifo_rst),
        .rx_data          (rxb_data),
        .rx_bytes         (rxb_bytes),
        .rx_last          (rxb_last),
        .rx_valid         (rxb_valid),
        .rx_ready         (rxb_ready),
        .cfg_group        (cfg_in_group_b),
        .cfg_udp_port     (cfg_in_udp_port),
        .cfg_partition_id (cfg_partition_id),
        .head_valid       (b_head_valid),
        .head_first       (b_first),
        .head_last        (b_last),
        .head_count       (b_count),
        .head_heartbeat   (b_heartbeat),
        .head_drop        (b_drop),
        .head_take        (b_take),
        .msg_room         (room),
        .msg_valid        (b_msg_valid),
        .msg_type         (b_msg_type),
        .msg_side         (b_msg_side),
        .msg_id           (b_msg_id),
        .msg_price        (b_msg_price),
        .msg_qty          (b_msg_qty),
        .body_done        (b_body_done),
        .filtered         (b_filtered),
        .idle             (b_idle)
    );

    // SEQUENCE STATE
    localparam S_EVAL    = 2'd0;
    localparam S_DECIDE  = 2'd1;
    localparam S_CONSUME = 2'd2;

    reg [1:0]  state;
    reg [63:0] next_seq;
    reg        next_known;
    reg        waiting;
    reg [31:0] wait_cycles;
    reg        take_b;                  // line being consumed
    reg [63:0] msg_seq;
    reg [15:0] msg_behind;              // next_seq - msg_seq, below a packet's count
    reg        msg_current;             // msg_seq == next_seq
    reg [31:0] duplicates_added;        // added to the counter a cycle later

    // HEAD COMPARISONS
    // Registered in S_EVAL and used in S_DECIDE. A head that appears in
    // between is left for the next round.
    reg        a_seen, b_seen;
    reg        a_at_or_below, b_at_or_below;   // first <= next
    reg        a_passed, b_passed;             // last < next
    reg        a_before_b;                     // a first <= b first
    reg [31:0] a_gap, b_gap;
    reg [15:0] a_behind, b_behind;             // next - first of a covering head
    reg        timed_out;                      // wait_cycles >= timeout in S_DECIDE

    always @(posedge clk) begin
        if (state == S_EVAL) begin
            a_seen        <= a_head_valid;
            b_seen        <= b_head_valid;
            a_at_or_below <= a_first <= next_seq;
            b_at_or_below <= b_first <= next_seq;
            a_passed      <= a_last < next_seq;
            b_passed      <= b_last < next_seq;
            a_before_b    <= a_first <= b_first;
            a_gap         <= saturate_64(a_first - next_seq);
            b_gap         <= saturate_64(b_first - next_seq);
            a_behind      <= next_seq[15:0] - a_first[15:0];
            b_behind      <= next_seq[15:0] - b_first[15:0];
            timed_out     <= {1'b0, wait_cycles} + 33'd1 >= {1'b0, cfg_gap_timeout};
        end
    end

    wire a_live  = a_seen && a_head_valid;
    wire b_live  = b_seen && b_head_valid;
    wire a_stale = a_live && (a_heartbeat ? a_at_or_below : a_passed);
    wire b_stale = b_live && (b_heartbeat ? b_at_or_below : b_passed);
    wire a_cover = a_live && !a_heartbeat && a_at_or_below && !a_passed;
    wire b_cover = b_live && !b_heartbeat && b_at_or_below && !b_passed;
    wire a_ahead = a_live && !a_at_or_below;
    wire b_ahead = b_live && !b_at_or_below;
    wire gap_to_a = a_ahead && (!b_ahead || a_before_b);

    // Lines deliver in order, so once each line holds a packet or is down,
    // nothing that arrives later can fill a hole or lower the start number.
    // A line that is down still delivers the rest of a frame that it has
    // started, so it counts only once its parser is between frames.
    wire settled = (a_live || (!rxa_up && a_idle)) && (b_live || (!rxb_up && b_idle));

    // MESSAGES OF THE CONSUMED PACKET
    wire        msg_valid = take_b ? b_msg_valid : a_msg_valid;
    wire [7:0]  msg_type  = take_b ? b_msg_type : a_msg_type;
    wire        msg_side  = take_b ? b_msg_side : a_msg_side;
    wire [31:0] msg_id    = take_b ? b_msg_id : a_msg_id;
    wire [31:0] msg_price = take_b ? b_msg_price : a_msg_price;
    wire [31:0] msg_qty   = take_b ? b_msg_qty : a_msg_qty;
    wire        body_done = take_b ? b_body_done : a_body_done;

    reg [2:0] msg_op;

    always @* begin
        case (msg_type)
            `MT_ADD:    msg_op = `OP_ADD;
            `MT_DELETE: msg_op = `OP_DELETE;
            `MT_AMEND:  msg_op = `OP_AMEND;
            default:    msg_op = `OP_OTHER;
        endcase
    end

    // ARBITRATION
    always @(posedge clk) begin
        a_drop     <= 1'b0;
        b_drop     <= 1'b0;
        a_take     <= 1'b0;
        b_take     <= 1'b0;
        fifo_write <= 1'b0;

        duplicates_added <= 32'd0;

        if (rst) begin
            state       <= S_EVAL;
            next_seq    <= 64'd0;
            next_known  <= 1'b0;
            waiting     <= 1'b0;
            wait_cycles <= 32'd0;
            take_b      <= 1'b0;
            cnt_filtered    <= 32'd0;
            cnt_duplicates  <= 32'd0;
            cnt_gaps        <= 32'd0;
            cnt_msgs_lost   <= 32'd0;
            cnt_msgs_in     <= 32'd0;
            cnt_unsupported <= 32'd0;
        end else begin
            if (waiting)
                wait_cycles <= wait_cycles + 32'd1;

            cnt_duplicates <= saturating_add(cnt_duplicates, duplicates_added);

            cnt_filtered <= saturating_add(cnt_filtered, {31'd0, a_filtered} + {31'd0, b_filtered});

            case (state)
            S_EVAL: state <= S_DECIDE;

            // A gap's entry is loaded in every decide cycle and written
            // only on a gap, as a message's is in S_CONSUME. Loaded under the
            // gap decision, its constant fields took a synchronous reset
            // decoded from the line parsers and the FIFO's room, the core's
            // worst path on two shipping seeds of record pnr-35.
            S_DECIDE: begin
                state      <= S_EVAL;
                fifo_entry <= {`OP_GAP, 1'b0, 32'd0, 32'd0, gap_to_a ? a_gap : b_gap, next_seq};
                if (!next_known) begin
                    // start-up wait
                    if (a_live || b_live) begin
                        if (!waiting) begin
                            waiting     <= 1'b1;
                            wait_cycles <= 32'd0;
                        end
                        if (settled || (waiting && timed_out)) begin
                            next_known <= 1'b1;
                            next_seq   <= (a_live && (!b_live || a_before_b)) ? a_first : b_first;
                            waiting    <= 1'b0;
                        end
                    end else begin
                        waiting <= 1'b0;
                    end
                end else if (a_stale || b_stale) begin
                    a_drop <= a_stale;
                    b_drop <= b_stale;
                    duplicates_added <= {16'd0, a_stale ? a_count : 16'd0} +
                                        {16'd0, b_stale ? b_count : 16'd0};
                end else if (a_cover || b_cover) begin
                    a_take  <= a_cover;
                    b_take  <= !a_cover;
                    take_b  <= !a_cover;
                    msg_seq <= a_cover ? a_first : b_first;
                    msg_behind  <= a_cover ? a_behind : b_behind;
                    msg_current <= a_cover ? a_behind == 16'd0 : b_behind == 16'd0;
                    waiting <= 1'b0;
                    state   <= S_CONSUME;
                end else if (a_ahead || b_ahead) begin
                    if (!waiting) begin
                        waiting     <= 1'b1;
                        wait_cycles <= 32'd0;
                    end
                    if ((settled || (waiting && timed_out)) && room) begin
                        fifo_write <= 1'b1;
                        next_seq   <= gap_to_a ? a_first : b_first;
                        waiting    <= 1'b0;
                        cnt_gaps      <= saturating_add(cnt_gaps, 32'd1);
                        cnt_msgs_lost <= saturating_add(cnt_msgs_lost, gap_to_a ? a_gap : b_gap);
                    end
                end else begin
                    waiting <= 1'b0;
                end
            end

            // The entry is loaded in every cycle and written only for a
            // message that is due, so the write decision reaches no data
            // enable. msg_current stands for msg_seq == next_seq.
            S_CONSUME: begin
                fifo_entry <= {msg_op, msg_side, msg_id, msg_price, msg_qty, msg_seq};
                if (msg_valid) begin
                    msg_seq <= msg_seq + 64'd1;
                    if (msg_current) begin
                        fifo_write <= 1'b1;
                        next_seq   <= next_seq + 64'd1;
                        cnt_msgs_in <= saturating_add(cnt_msgs_in, 32'd1);
                        if (msg_op == `OP_OTHER)
                            cnt_unsupported <= saturating_add(cnt_unsupported, 32'd1);
                    end else begin
                        msg_behind  <= msg_behind - 16'd1;
                        msg_current <= msg_behind == 16'd1;
                        duplicates_added <= 32'd1;
                    end
                end
                if (body_done)
                    state <= S_EVAL;
            end

            default: state <= S_EVAL;
            endcase
        end
    end

    // SIMULATION ONLY: REGISTERED COMPARE CHECKS
    // The registered timeout must equal the compare on the present count in
    // S_DECIDE, unless GAP_TIMEOUT_CYCLES changed in the cycle before, and
    // msg_current the sequence compare in S_CONSUME.
`ifndef SYNTHESIS
    reg        sim_reset_seen;
    reg [31:0] sim_timeout_last;
    initial sim_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            sim_reset_seen <= 1'b1;
        sim_timeout_last <= cfg_gap_timeout;
        if (!rst && sim_reset_seen && state == S_DECIDE && waiting && cfg_gap_timeout == sim_timeout_last &&
            timed_out != (wait_cycles >= cfg_gap_timeout))
            $error("ab_arbiter: registered gap timeout differs from the compare");
        if (!rst && sim_reset_seen && state == S_CONSUME && msg_current != (msg_seq == next_seq))
            $error("ab_arbiter: msg_current differs from the sequence compare");
    end
`endif

endmodule
