// Packs conflated messages into paced UDP frames and inserts heartbeats.

`include "mbo_defs.vh"

module feed_packetizer (
    input  wire         clk,
    input  wire         rst,

    input  wire         msg_valid,
    output wire         msg_ready,
    output reg          msg_room,           // msg_ready is certain to hold next cycle
    input  wire [255:0] msg_data,
    input  wire         msg_interval_end,

    output wire [31:0]  tx_data,
    output wire [1:0]   tx_bytes,
    output wire         tx_last,
    output wire         tx_valid,
    input  wire         tx_ready,

    input  wire [15:0]  cfg_partition_id,
    input  wire [8:0]   cfg_max_msgs,
    input  wire [31:0]  cfg_out_group,
    input  wire [15:0]  cfg_out_udp_port,
    input  wire [31:0]  cfg_out_src_ip,
    input  wire [47:0]  cfg_out_src_mac,
    input  wire [31:0]  cfg_heartbeat_cycles,

    output reg  [31:0]  cnt_frames_out
);

    localparam RING_MSGS  = 512;
    localparam DESC_DEPTH = 16;
    localparam [12:0] HDR_WORDS = 13'd14;  // header words before the first payload half-word
    localparam [17:0] CREDIT_ADD = 18'd25;      // bytes per 18 cycles, credit kept in 1/18 byte
    localparam [17:0] CREDIT_CAP = 18'd162180;  // 18 x (8 + 8986 + 4 + 12)
    localparam [17:0] BEAT_COST  = 18'd2052;    // heartbeat frame, one message

    // CONFIGURATION
    reg  [8:0]  max_msgs;
    reg  [18:0] csum_base;

    wire [8:0]  max_msgs_next = cfg_max_msgs == 9'd0   ? 9'd1 :
                                cfg_max_msgs > 9'd279 ? 9'd279 : cfg_max_msgs;

    always @(posedge clk) begin
        max_msgs   <= max_msgs_next;
        csum_base  <= 19'h9511 + {3'd0, cfg_out_src_ip[31:16]} + {3'd0, cfg_out_src_ip[15:0]}
                    + {3'd0, cfg_out_group[31:16]} + {3'd0, cfg_out_group[15:0]};
    end

    // Wire cost of a frame of n messages in 1/18 byte:
    // 18 * (8 preamble + 58 header + 32n payload + 4 FCS + 12 gap).
    function [17:0] frame_cost;
        input [8:0] n;
        frame_cost = 18'd1476 + {n, 9'd0} + {3'd0, n, 6'd0};
    endfunction

    // PAYLOAD RING
    // Eight banks of 512 x 32, one per message word, so a whole message is
    // written in one cycle.
    reg  [9:0]  wr_ptr;
    reg  [9:0]  rd_ptr;                // first message of the next frame, also the free mark
    reg  [8:0]  frame_fill;
    wire [9:0]  ring_used = wr_ptr - rd_ptr;

    reg  [9:0]  desc_mem [0:DESC_DEPTH-1];
    reg  [3:0]  desc_wr;
    reg  [3:0]  desc_rd;
    reg  [4:0]  desc_count;
    wire        desc_full = (desc_count == DESC_DEPTH);
    wire [9:0]  desc_head = desc_mem[desc_rd];

    // A message is taken only on the registered room flag below, which is
    // never set when the ring or the descriptors are full, so no count
    // compare lies between a message and the frame registers. The flag
    // lags the free mark by a cycle.
    assign msg_ready = ~rst & msg_room;

    wire msg_fire    = msg_valid & msg_ready;
    reg  fill_last;                    // the next message fills the frame
    wire frame_close = msg_fire & (msg_interval_end | fill_last);
    wire desc_pop;

    // FRAME LIMIT
    // Registered from the next fill and the next limit, so that no compare
    // lies between a message and the room flag below.
    always @(posedge clk)
        fill_last <= rst || frame_close ? max_msgs_next == 9'd1 :
                     msg_fire           ? {1'b0, frame_fill} + 10'd2 >= {1'b0, max_msgs_next} :
                                          {1'b0, frame_fill} + 10'd1 >= {1'b0, max_msgs_next};

    // ROOM FOR THE NEXT RECORD
    // Only the flush's own writes take room away, so the ring and descriptor
    // counts plus this cycle's write bound next cycle's. The flush asks for a
    // pop on this flag, and room stays while it waits for the record.
    always @(posedge clk)
        if (rst)
            msg_room <= 1'b0;
        else
            msg_room <= (msg_fire    ? ring_used < RING_MSGS - 1   : ring_used < RING_MSGS) &
                        (frame_close ? desc_count < DESC_DEPTH - 1 : desc_count < DESC_DEPTH);

    reg  [8:0]  rd_msg;
    wire [255:0] ring_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg [31:0] mem [0:RING_MSGS-1];
            reg [31:0] rdata;
            always @(posedge clk) begin
                if (msg_fire)
                    mem[wr_ptr[8:0]] <= msg_data[255-32*bank -: 32];
                rdata <= mem[rd_msg];
            end
            assign ring_rdata[255-32*bank -: 32] = rdata;
        end
    endgenerate

    // FRAME DESCRIPTORS
    // A descriptor is {ends interval, message count}. Sequence and interval
    // numbers are rebuilt on the send side because frames leave in order.
    always @(posedge clk)
        if (frame_close)
            desc_mem[desc_wr] <= {msg_interval_end, frame_fill + 9'd1};

    always @(posedge clk) begin
        if (rst) begin
            wr_ptr     <= 10'd0;
            frame_fill <= 9'd0;
            desc_wr    <= 4'd0;
            desc_rd    <= 4'd0;
            desc_count <= 5'd0;
        end else begin
            if (msg_fire) begin
                wr_ptr     <= wr_ptr + 10'd1;
                frame_fill <= frame_close ? 9'd0 : frame_fill + 9'd1;
            end
            if (frame_close)
                desc_wr <= desc_wr + 4'd1;
            if (desc_pop)
                desc_rd <= desc_rd + 4'd1;
            desc_count <= desc_count + {4'd0, frame_close} - {4'd0, desc_pop};
        end
    end

    // NEXT FRAME
    reg         next_valid;
    reg  [8:0]  next_count;
    reg         next_ends;
    reg  [17:0] next_cost;
    reg  [17:0] next_rest;             // cost less one cycle of credit
    wire        next_take;

    assign desc_pop = (desc_count != 5'd0) & (~next_valid | next_take);

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            next_count <= 9'd0;
            next_ends  <= 1'b0;
            next_cost  <= 18'd0;
            next_rest  <= 18'd0;
        end else if (desc_pop) begin
            next_valid <= 1'b1;
            next_count <= desc_head[8:0];
            next_ends  <= desc_head[9];
            next_cost  <= frame_cost(desc_head[8:0]);
            next_rest  <= frame_cost(desc_head[8:0]) - CREDIT_ADD;
        end else if (next_take) begin
            next_valid <= 1'b0;
        end
    end

    // PACING AND HEARTBEAT TIMER
    // Credit is capped at one frame of 279 messages whatever MAX_MSGS is, so
    // a frame built before MAX_MSGS was lowered can still leave. A start
    // never needs the cap because every frame costs more than one cycle of
    // credit.
    reg  [17:0] credit;
    reg  [31:0] idle_cycles;
    reg         heartbeat_due;
    reg         sending;
    wire        heartbeat_take;
    wire [17:0] next_left  = credit - next_rest;
    wire [17:0] beat_left  = credit - (BEAT_COST - CREDIT_ADD);
    assign next_take = ~sending & next_valid & (credit >= next_cost);
    assign heartbeat_take = ~sending & ~next_valid & (desc_count == 5'd0) & heartbeat_due &
                            (credit >= BEAT_COST);
    wire        frame_start = next_take | heartbeat_take;

    always @(posedge clk) begin
        if (rst) begin
            credit        <= 18'd0;
            idle_cycles   <= 32'd0;
            heartbeat_due <= 1'b0;
        end else begin
            if (next_take)
                credit <= next_left;
            else if (heartbeat_take)
                credit <= beat_left;
            else if (credit > CREDIT_CAP - CREDIT_ADD)
                credit <= CREDIT_CAP;
            else
                credit <= credit + CREDIT_ADD;

            if (frame_start)
                idle_cycles <= 32'd0;
            else if (idle_cycles != 32'hFFFF_FFFF)
                idle_cycles <= idle_cycles + 32'd1;
            heartbeat_due <= ~frame_start & (cfg_heartbeat_cycles != 32'd0) &
                             (idle_cycles + 32'd1 >= cfg_heartbeat_cycles);
        end
    end

    // FRAME STATE
    reg  [63:0] sent_seq;              // sequence number of the next message on the wire
    reg  [31:0] sent_interval;
    reg         f_heartbeat;
    reg  [8:0]  f_count;
    reg  [63:0] f_seq;
    reg  [31:0] f_interval;
    reg  [15:0] f_ip_length;
    reg  [15:0] f_udp_length;
    reg  [12:0] f_last_word;
    reg  [19:0] csum_sum;
    reg  [15:0] csum;

    wire [8:0]  start_msgs = next_take ? next_count : 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            sent_seq      <= 64'd1;
            sent_interval <= 32'd0;
            f_heartbeat   <= 1'b0;
            f_count       <= 9'd0;
            f_seq         <= 64'd0;
            f_interval    <= 32'd0;
            f_ip_length   <= 16'd0;
            f_udp_length  <= 16'd0;
            f_last_word   <= 13'd0;
        end else if (frame_start) begin
            f_heartbeat  <= heartbeat_take;
            f_count      <= next_take ? next_count : 9'd0;
            f_seq        <= sent_seq;
            f_interval   <= sent_interval;
            f_ip_length  <= 16'd44 + {2'd0, start_msgs, 5'd0};
            f_udp_length <= 16'd24 + {2'd0, start_msgs, 5'd0};
            f_last_word  <= HDR_WORDS + {1'b0, start_msgs, 3'd0};
            if (next_take) begin
                sent_seq      <= sent_seq + {55'd0, next_count};
                sent_interval <= sent_interval + {31'd0, next_ends};
            end
        end
    end

    // The checksum is ready three cycles after the frame starts, well before
    // header word 6 is composed.
    always @(posedge clk) begin
        csum_sum <= {1'b0, csum_base} + {4'd0, f_ip_length};
        csum     <= ~ones_fold(csum_sum);
    end

    function [15:0] ones_fold;
        input [19:0] sum;
        reg   [16:0] partial;
        begin
            partial   = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            ones_fold = partial[15:0] + {15'd0, partial[16]};
        end
    endfunction

    // ISSUE
    // Word k of the frame is issued here, waits one cycle for the ring read
    // and one more in a register behind the block RAMs, whose output is too
    // slow to feed the word select directly, and is composed after that.
    localparam OUT_DEPTH = 4;

    reg  [12:0] word_index;
    reg  [2:0]  rd_word;
    reg  [2:0]  out_count;
    reg         s2_valid;
    reg  [3:0]  s2_header;
    reg         s2_payload;
    reg         s2_last;
    reg         s2_heartbeat;
    reg  [2:0]  s2_word;
    reg         s3_valid;
    reg  [3:0]  s3_header;
    reg         s3_payload;
    reg         s3_last;
    reg         s3_heartbeat;
    reg  [2:0]  s3_word;
    reg  [255:0] s3_ring;
    wire        issue = sending & ((out_count + {2'd0, s2_valid} + {2'd0, s3_valid}) < OUT_DEPTH);
    wire        issue_last = (word_index == f_last_word);

    always @(posedge clk) begin
        if (rst) begin
            sending    <= 1'b0;
            word_index <= 13'd0;
            rd_ptr     <= 10'd0;
            rd_msg     <= 9'd0;
            rd_word    <= 3'd0;
            s2_valid   <= 1'b0;
            s3_valid   <= 1'b0;
        end else begin
            s2_valid <= issue;
            s3_valid <= s2_valid;

            if (frame_start) begin
                sending    <= 1'b1;
                word_index <= 13'd0;
                rd_msg     <= rd_ptr[8:0];
                rd_word    <= 3'd0;
            end else if (issue) begin
                word_index <= word_index + 13'd1;
                if (word_index >= HDR_WORDS && !issue_last) begin
                    rd_word <= rd_word + 3'd1;
                    if (rd_word == 3'd7)
                        rd_msg <= rd_msg + 9'd1;
                end
                if (issue_last) begin
                    sending <= 1'b0;
                    if (!f_heartbeat)
                        rd_ptr <= rd_ptr + {1'b0, f_count};
                end
            end
        end
    end

    always @(posedge clk) begin
        s2_header    <= word_index[3:0];
        s2_payload   <= (word_index >= HDR_WORDS) & ~issue_last;
        s2_last      <= issue_last;
        s2_heartbeat <= f_heartbeat;
        s2_word      <= rd_word;
        s3_header    <= s2_header;
        s3_payload   <= s2_payload;
        s3_last      <= s2_last;
        s3_heartbeat <= s2_heartbeat;
        s3_word      <= s2_word;
        s3_ring      <= ring_rdata;
    end

    // COMPOSE
    reg  [31:0] payload_word;
    reg  [31:0] header_word;
    reg  [15:0] hold;
    reg  [31:0] s3_data;

    always @(*) begin
        if (s3_heartbeat)
            payload_word = (s3_word == 3'd0) ? {`CT_HEARTBEAT, 24'd0} : 32'd0;
        else
            payload_word = s3_ring[255-32*s3_word -: 32];

        case (s3_header)
        4'd0:    header_word = {24'h01005E, 1'b0, cfg_out_group[22:16]};
        4'd1:    header_word = {cfg_out_group[15:0], cfg_out_src_mac[47:32]};
        4'd2:    header_word = cfg_out_src_mac[31:0];
        4'd3:    header_word = 32'h0800_4500;
        4'd4:    header_word = {f_ip_length, 16'h0000};
        4'd5:    header_word = 32'h4000_1011;
        4'd6:    header_word = {csum, cfg_out_src_ip[31:16]};
        4'd7:    header_word = {cfg_out_src_ip[15:0], cfg_out_group[31:16]};
        4'd8:    header_word = {cfg_out_group[15:0], cfg_out_udp_port};
        4'd9:    header_word = {cfg_out_udp_port, f_udp_length};
        4'd10:   header_word = {16'h0000, cfg_partition_id};
        4'd11:   header_word = {7'd0, f_count, f_seq[63:48]};
        4'd12:   header_word = f_seq[47:16];
        default: header_word = {f_seq[15:0], f_interval[31:16]};
        endcase

        if (s3_payload)
            s3_data = {hold, payload_word[31:16]};
        else if (s3_last)
            s3_data = {hold, 16'h0000};
        else
            s3_data = header_word;
    end

    always @(posedge clk) begin
        if (s3_valid) begin
            if (s3_payload)
                hold <= payload_word[15:0];
            else if (!s3_last)
                hold <= f_interval[15:0];
        end
    end

    // OUTPUT FIFO
    // Entries are reset so that tx_last never shows an unknown value.
    reg  [32:0] out_mem [0:OUT_DEPTH-1];
    reg  [1:0]  out_wr;
    reg  [1:0]  out_rd;
    wire        out_pop = tx_valid & tx_ready;
    integer     entry;

    always @(posedge clk) begin
        if (rst) begin
            for (entry = 0; entry < OUT_DEPTH; entry = entry + 1)
                out_mem[entry] <= 33'd0;
            out_wr    <= 2'd0;
            out_rd    <= 2'd0;
            out_count <= 3'd0;
        end else begin
            if (s3_valid) begin
                out_mem[out_wr] <= {s3_last, s3_data};
                out_wr <= out_wr + 2'd1;
            end
            if (out_pop)
                out_rd <= out_rd + 2'd1;
            out_count <= out_count + {2'd0, s3_valid} - {2'd0, out_pop};
        end
    end

    // The only short word is the last, which holds the final two bytes.
    assign tx_valid = ~rst & (out_count != 3'd0);
    assign tx_data  = out_mem[out_rd][31:0];
    assign tx_last  = out_mem[out_rd][32];
    assign tx_bytes = {tx_last, 1'b0};

    // COUNTERS
    always @(posedge clk) begin
        if (rst)
            cnt_frames_out <= 32'd0;
        else if (out_pop && tx_last && cnt_frames_out != 32'hFFFF_FFFF)
            cnt_frames_out <= cnt_frames_out + 32'd1;
    end

    // SIMULATION ONLY: FRAME LIMIT
    // The registered limit flag must equal the compare it replaces. The check
    // starts after the first reset, because the registers start random.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst && fill_last != (frame_fill + 9'd1 >= max_msgs))
            $error("feed_packetizer: fill_last does not follow frame_fill and max_msgs");

    // The room flag is taken as ready: it must never be set on a full ring
    // or full descriptors.
    always @(posedge clk)
        if (reset_seen && !rst && msg_room && (ring_used == RING_MSGS || desc_full))
            $error("feed_packetizer: room flag set with the ring or the descriptors full");
`endif

endmodule
