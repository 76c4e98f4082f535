// Packs snapshot messages into UDP frames held in a buffer of their own.

module snapshot_framer #(
    parameter ADDR_BITS = 9
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         msg_valid,
    output wire         msg_ready,
    input  wire [255:0] msg_data,
    input  wire         msg_cycle_start,
    input  wire         msg_cycle_end,
    input  wire [31:0]  msg_cycle,

    input  wire [15:0]  cfg_partition_id,
    input  wire [8:0]   cfg_max_msgs,
    input  wire [31:0]  cfg_snap_group,
    input  wire [15:0]  cfg_snap_udp_port,
    input  wire [31:0]  cfg_out_src_ip,
    input  wire [47:0]  cfg_out_src_mac,

    output wire [31:0]  out_data,
    output wire [1:0]   out_bytes,
    output wire         out_last,
    output wire         out_valid,
    input  wire         out_ready,
    output wire         out_frame_ready         // a whole frame is waiting
);

    localparam [ADDR_BITS:0] DEPTH      = 1 << ADDR_BITS;
    localparam [ADDR_BITS:0] FRAME_ROOM = 375;  // 14 header words, 45 messages of 8, the last word
    localparam [3:0]         HDR_WORDS  = 4'd14;

    // FRAME SIZE
    reg [8:0] limit;

    always @(posedge clk)
        if (cfg_max_msgs == 9'd0)
            limit <= 9'd1;
        else if (cfg_max_msgs > 9'd45)
            limit <= 9'd45;
        else
            limit <= cfg_max_msgs;

    // BUFFER
    // Words are {last, data}. The only short word is a frame's last one,
    // which holds two bytes.
    reg  [32:0]        mem [0:(1<<ADDR_BITS)-1];
    reg                mem_we;
    reg  [ADDR_BITS-1:0] mem_wa;
    reg  [32:0]        mem_wd;

    always @(posedge clk)
        if (mem_we)
            mem[mem_wa] <= mem_wd;

    reg  [ADDR_BITS:0] rd_ptr;
    reg  [ADDR_BITS:0] commit_ptr;

    // WRITE SIDE
    localparam [2:0]
        W_IDLE   = 3'd0,
        W_TAKE   = 3'd1,
        W_WORDS  = 3'd2,
        W_LAST   = 3'd3,
        W_HEADER = 3'd4,
        W_COMMIT = 3'd5,
        W_OPEN   = 3'd6;

    reg  [2:0]         wstate;
    reg                frame_open;
    reg  [ADDR_BITS-1:0] frame_base;
    reg  [ADDR_BITS:0] wr_ptr;
    reg  [8:0]         fill;
    reg  [63:0]        next_seq;
    reg  [63:0]        frame_seq;
    reg  [15:0]        frame_cycle;          // high half, the low half opens the payload
    reg  [255:0]       stage;
    reg                stage_end;
    reg  [2:0]         word;
    reg  [3:0]         hdr;
    reg  [15:0]        hold;
    reg  [15:0]        ip_length;
    reg  [19:0]        csum_sum;
    reg  [15:0]        csum;

    reg  [31:0]        stage_cycle;          // cycle of a held cycle start
    reg                reopen;               // a held cycle start opens the next frame
    reg                ready;

    wire room = (DEPTH - (wr_ptr - rd_ptr)) >= FRAME_ROOM;

    // The ready flag is a flip-flop, so that no path runs from the cycler
    // through the framer and back. It is set for the cycle after the
    // framer goes idle with an open frame or with room for a new one; the
    // room seen then is exact, because the write pointer moves only in
    // states that are not idle and the read pointer only adds room.
    assign msg_ready = ready && !rst;
    wire   take      = msg_valid && ready;

    // A cycle start never shares a frame with an earlier message, so a
    // frame carries one cycle even when a cycle is given up. A cycle start
    // that meets an open frame is taken and held while that frame closes,
    // and then opens the next one.
    wire close_first = frame_open && msg_cycle_start;

    function [15:0] ones_fold;
        input [19:0] sum;
        reg   [16:0] partial;
        begin
            partial   = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            ones_fold = partial[15:0] + {15'd0, partial[16]};
        end
    endfunction

    reg [31:0] header_word;

    always @* begin
        case (hdr)
        4'd0:    header_word = {24'h01005E, 1'b0, cfg_snap_group[22:16]};
        4'd1:    header_word = {cfg_snap_group[15:0], cfg_out_src_mac[47:32]};
        4'd2:    header_word = cfg_out_src_mac[31:0];
        4'd3:    header_word = 32'h0800_4500;
        4'd4:    header_word = {ip_length, 16'h0000};
        4'd5:    header_word = 32'h4000_1011;
        4'd6:    header_word = {csum, cfg_out_src_ip[31:16]};
        4'd7:    header_word = {cfg_out_src_ip[15:0], cfg_snap_group[31:16]};
        4'd8:    header_word = {cfg_snap_group[15:0], cfg_snap_udp_port};
        4'd9:    header_word = {cfg_snap_udp_port, ip_length - 16'd20};
        4'd10:   header_word = {16'h0000, cfg_partition_id};
        4'd11:   header_word = {7'd0, fill, frame_seq[63:48]};
        4'd12:   header_word = frame_seq[47:16];
        default: header_word = {frame_seq[15:0], frame_cycle};
        endcase
    end

    // The message is staged in every idle cycle, so that its register's
    // enable is the state alone; only a taken one is used.
    always @(posedge clk)
        if (wstate == W_IDLE) begin
            stage       <= msg_data;
            stage_end   <= msg_cycle_end;
            stage_cycle <= msg_cycle;
        end else if (wstate == W_TAKE || wstate == W_WORDS) begin
            stage       <= {stage[223:0], 32'd0};
        end

    always @(posedge clk) begin
        mem_we <= 1'b0;
        ready  <= 1'b0;
        if (rst) begin
            wstate     <= W_IDLE;
            frame_open <= 1'b0;
            reopen     <= 1'b0;
            wr_ptr     <= 0;
            commit_ptr <= 0;
            fill       <= 9'd0;
            next_seq   <= 64'd1;
        end else begin
            case (wstate)
            // A taken message sets only the state and the reopen flag;
            // the frame is opened from the staged copy in W_OPEN.
            W_IDLE: begin
                word <= 3'd0;
                if (take && close_first) begin
                    reopen <= 1'b1;
                    wstate <= W_LAST;
                end else if (take) begin
                    wstate <= frame_open ? W_TAKE : W_OPEN;
                end else begin
                    ready <= frame_open || room;
                end
            end

            // A staged message that starts a frame opens it once there is
            // room (always, unless it was held while the last frame closed).
            W_OPEN:
                if (room) begin
                    reopen      <= 1'b0;
                    frame_open  <= 1'b1;
                    frame_base  <= wr_ptr[ADDR_BITS-1:0];
                    frame_seq   <= next_seq;
                    frame_cycle <= stage_cycle[31:16];
                    fill        <= 9'd0;
                    hold        <= stage_cycle[15:0];
                    wr_ptr      <= wr_ptr + {{(ADDR_BITS-3){1'b0}}, HDR_WORDS};
                    word        <= 3'd0;
                    wstate      <= W_TAKE;
                end

            // Payload words are shifted by two bytes, because the headers
            // end in the middle of a word.
            W_TAKE,
            W_WORDS: begin
                mem_we <= 1'b1;
                mem_wa <= wr_ptr[ADDR_BITS-1:0];
                mem_wd <= {1'b0, hold, stage[255:240]};
                hold   <= stage[239:224];
                wr_ptr <= wr_ptr + 1'b1;
                word   <= word + 3'd1;
                wstate <= W_WORDS;
                if (word == 3'd7) begin
                    fill     <= fill + 9'd1;
                    next_seq <= next_seq + 64'd1;
                    if (stage_end || fill + 9'd1 >= limit) begin
                        wstate <= W_LAST;
                    end else begin
                        wstate <= W_IDLE;
                        ready  <= 1'b1;             // the frame stays open
                    end
                end
            end

            W_LAST: begin
                mem_we    <= 1'b1;
                mem_wa    <= wr_ptr[ADDR_BITS-1:0];
                mem_wd    <= {1'b1, hold, 16'h0000};
                wr_ptr    <= wr_ptr + 1'b1;
                ip_length <= 16'd44 + {2'd0, fill, 5'd0};
                hdr       <= 4'd0;
                wstate    <= W_HEADER;
            end

            // The checksum is ready two cycles into the header, long before
            // word 6 is written.
            W_HEADER: begin
                mem_we <= 1'b1;
                mem_wa <= frame_base + {{(ADDR_BITS-4){1'b0}}, hdr};
                mem_wd <= {1'b0, header_word};
                hdr    <= hdr + 4'd1;
                if (hdr == HDR_WORDS - 4'd1)
                    wstate <= W_COMMIT;
            end

            W_COMMIT: begin
                commit_ptr <= wr_ptr;
                frame_open <= 1'b0;
                if (reopen) begin
                    wstate <= W_OPEN;
                end else begin
                    wstate <= W_IDLE;
                    ready  <= room;
                end
            end

            default:
                wstate <= W_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        csum_sum <= {4'd0, 16'h9511} + {4'd0, cfg_out_src_ip[31:16]} + {4'd0, cfg_out_src_ip[15:0]}
                  + {4'd0, cfg_snap_group[31:16]} + {4'd0, cfg_snap_group[15:0]} + {4'd0, ip_length};
        csum     <= ~ones_fold(csum_sum);
    end

    // READ SIDE
    // Committed words go through a four-entry output buffer, so that the
    // block RAM's read cycle never stalls the stream.
    localparam OUT_DEPTH = 4;

    reg  [32:0] out_mem [0:OUT_DEPTH-1];
    reg  [1:0]  out_wr;
    reg  [1:0]  out_rd;
    reg  [2:0]  out_count;
    reg         in_flight;
    reg  [32:0] ram_q;
    reg  [7:0]  frames_waiting;

    wire out_pop = out_valid && out_ready;
    wire issue   = !rst && rd_ptr != commit_ptr &&
                   ({1'b0, out_count} + {3'd0, in_flight}) < OUT_DEPTH;

    always @(posedge clk)
        ram_q <= mem[rd_ptr[ADDR_BITS-1:0]];

    always @(posedge clk) begin
        if (rst) begin
            rd_ptr    <= 0;
            in_flight <= 1'b0;
            out_wr    <= 2'd0;
            out_rd    <= 2'd0;
            out_count <= 3'd0;
        end else begin
            in_flight <= issue;
            if (issue)
                rd_ptr <= rd_ptr + 1'b1;
            if (in_flight) begin
                out_mem[out_wr] <= ram_q;
                out_wr <= out_wr + 2'd1;
            end
            if (out_pop)
                out_rd <= out_rd + 2'd1;
            out_count <= out_count + {2'd0, in_flight} - {2'd0, out_pop};
        end
    end

    always @(posedge clk)
        if (rst)
            frames_waiting <= 8'd0;
        else
            frames_waiting <= frames_waiting + {7'd0, wstate == W_COMMIT} - {7'd0, out_pop && out_last};

    // SIMULATION ONLY: READY FLAG
    // The registered ready flag is set only in the idle state, and only with
    // an open frame or room for a new one. The check starts after the first
    // reset, because the registers start random.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst && ready && (wstate != W_IDLE || !(frame_open || room)))
            $error("snapshot_framer: ready set outside the idle state or without room");
`endif

    assign out_valid       = !rst && out_count != 3'd0;
    assign out_data        = out_mem[out_rd][31:0];
    assign out_last        = out_mem[out_rd][32];
    assign out_bytes       = {out_last, 1'b0};
    assign out_frame_ready = frames_waiting != 8'd0;

endmodule
