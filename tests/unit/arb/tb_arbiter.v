// Testbench of ab_arbiter that replays two generated lines and logs the operation stream.
`timescale 1ns/1ps

module rx_source #(
    parameter NAME = "a"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        fifo_rst,
    input  wire        up,
    input  wire [31:0] cycle,
    input  wire [31:0] bubble_percent,
    output wire [31:0] data,
    output wire [1:0]  bytes,
    output wire        last,
    output wire        valid,
    input  wire        ready,
    output reg         idle,
    input  wire [31:0] log_file
);

    // {release[31:0], frame words[15:0], start, last, bytes[1:0], data[31:0]}
    reg [83:0] words [0:1 << 20];
    integer    word_count;
    integer    pointer = 0;
    integer    frame = 0;
    integer    released_words = 0;
    integer    release_pointer = 0;
    integer    read_words = 0;
    integer    backlog_peak = 0;
    reg        in_frame = 1'b0;
    reg        clearing = 1'b0;          // line went down, FIFO not yet emptied
    reg        bubble = 1'b0;
    reg [1023:0] path;

    initial begin
        if (!$value$plusargs({NAME, "_words=%d"}, word_count))
            word_count = 0;
        if (word_count > 0) begin
            if (!$value$plusargs({NAME, "_file=%s"}, path)) begin
                $display("missing +%0s_file", NAME);
                $finish;
            end
            $readmemh(path, words, 0, word_count - 1);
        end
    end

    wire [83:0] current = words[pointer];
    wire        pending = pointer < word_count;
    wire        visible = pending && words[pointer][83:52] <= cycle;

    assign data  = current[31:0];
    assign bytes = current[33:32];
    assign last  = current[34];
    // Like the RX FIFO, a line that goes down delivers the frame being read
    // to its end and shows no other frame until it has been emptied.
    assign valid = visible && !fifo_rst && (in_frame || !clearing) && !bubble;

    // The handshake is sampled on the rising edge and the source moves on the
    // falling edge, so the DUT never sees a half-updated word.
    reg taken = 1'b0;

    always @(posedge clk) begin
        taken = valid && ready;
    end

    always @(negedge clk) begin
        idle = !pending;
        bubble = ($urandom % 100) < bubble_percent;

        // backlog in words of released frames
        while (release_pointer < word_count && words[release_pointer][83:52] <= cycle) begin
            released_words = released_words + words[release_pointer][51:36];
            release_pointer = release_pointer + words[release_pointer][51:36];
        end

        if (taken) begin
            in_frame = !words[pointer][34];
            if (words[pointer][34])
                frame = frame + 1;
            pointer = pointer + 1;
            read_words = read_words + 1;
            taken = 1'b0;
        end
        if (released_words - read_words > backlog_peak)
            backlog_peak = released_words - read_words;

        // a core reset empties the FIFO, the frame being read included
        if (fifo_rst) begin
            if (in_frame) begin
                while (!words[pointer][34]) begin
                    pointer = pointer + 1;
                    read_words = read_words + 1;
                end
                pointer = pointer + 1;
                read_words = read_words + 1;
                $fdisplay(log_file, "flush %0s %0d", NAME, frame);
                frame = frame + 1;
                in_frame = 1'b0;
            end
            while (pointer < word_count && words[pointer][83:52] <= cycle) begin
                $fdisplay(log_file, "flush %0s %0d", NAME, frame);
                read_words = read_words + words[pointer][51:36];
                pointer = pointer + words[pointer][51:36];
                frame = frame + 1;
            end
        end

        // a line that is down loses the frames not yet started
        if (!up)
            clearing = 1'b1;
        if (clearing && !in_frame) begin
            while (pointer < word_count && words[pointer][83:52] <= cycle) begin
                $fdisplay(log_file, "drop %0s %0d", NAME, frame);
                read_words = read_words + words[pointer][51:36];
                pointer = pointer + words[pointer][51:36];
                frame = frame + 1;
            end
            clearing = !up;
        end
    end

    // A reset that keeps the FIFO cuts the frame being read, whose rest the
    // arbiter must skip.
    reg rst_before = 1'b1;

    always @(posedge clk) begin
        if (rst && !rst_before && !fifo_rst && in_frame)
            $fdisplay(log_file, "cut %0s %0d %0d", NAME, frame, cycle);
        rst_before = rst;
    end

endmodule

module tb_arbiter;

    reg clk = 1'b0;
    always #5.555 clk = !clk;

    reg        rst = 1'b1;
    reg        fifo_rst = 1'b0;          // the power-up reset keeps frames released at cycle 0
    reg [31:0] cycle = 0;
    integer    log_file;
    reg [1023:0] log_path;
    integer    errors = 0;

    // SETTINGS
    reg [31:0] cfg_gap_timeout;
    reg [31:0] cfg_partition;
    reg [31:0] cfg_group_a;
    reg [31:0] cfg_group_b;
    reg [31:0] cfg_port;
    reg [31:0] ready_percent;
    reg [31:0] bubble_percent;
    reg [31:0] run_cycles;
    integer    event_count;
    reg [1023:0] event_path;
    reg [63:0] events [0:255];          // {cycle[31:0], kind[7:0], value[23:0]}

    initial begin
        if (!$value$plusargs("log=%s", log_path)) log_path = "arb.log";
        if (!$value$plusargs("timeout=%d", cfg_gap_timeout)) cfg_gap_timeout = 2000;
        if (!$value$plusargs("partition=%d", cfg_partition)) cfg_partition = 7;
        if (!$value$plusargs("group_a=%d", cfg_group_a)) cfg_group_a = 32'hEF01_0007;
        if (!$value$plusargs("group_b=%d", cfg_group_b)) cfg_group_b = 32'hEF02_0007;
        if (!$value$plusargs("port=%d", cfg_port)) cfg_port = 30007;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        if (!$value$plusargs("bubble=%d", bubble_percent)) bubble_percent = 0;
        if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 100000;
        if (!$value$plusargs("events=%d", event_count)) event_count = 0;
        if (event_count > 0) begin
            if (!$value$plusargs("event_file=%s", event_path)) begin
                $display("missing +event_file");
                $finish;
            end
            $readmemh(event_path, events, 0, event_count - 1);
        end
        log_file = $fopen(log_path, "w");
    end

    // DUT
    wire [31:0] rxa_data, rxb_data;
    wire [1:0]  rxa_bytes, rxb_bytes;
    wire        rxa_last, rxb_last;
    wire        rxa_valid, rxb_valid;
    wire        rxa_ready, rxb_ready;
    reg         rxa_up = 1'b1;
    reg         rxb_up = 1'b1;
    wire        a_idle, b_idle;

    wire        op_valid;
    reg         op_ready = 1'b0;
    wire [2:0]  op_type;
    wire        op_side;
    wire [31:0] op_id;
    wire [31:0] op_price;
    wire [31:0] op_qty;
    wire [63:0] op_seq;

    wire [31:0] cnt_filtered, cnt_duplicates, cnt_gaps, cnt_msgs_lost, cnt_msgs_in, cnt_unsupported;

    rx_source #(.NAME ("a")) source_a (
        .clk (clk), .rst (rst), .fifo_rst (fifo_rst), .up (rxa_up), .cycle (cycle),
        .bubble_percent (bubble_percent),
        .data (rxa_data), .bytes (rxa_bytes), .last (rxa_last), .valid (rxa_valid),
        .ready (rxa_ready), .idle (a_idle), .log_file (log_file)
    );

    rx_source #(.NAME ("b")) source_b (
        .clk (clk), .rst (rst), .fifo_rst (fifo_rst), .up (rxb_up), .cycle (cycle),
        .bubble_percent (bubble_percent),
        .data (rxb_data), .bytes (rxb_bytes), .last (rxb_last), .valid (rxb_valid),
        .ready (rxb_ready), .idle (b_idle), .log_file (log_file)
    );

    ab_arbiter dut (
        .clk              (clk),
        .rst              (rst),
        .fifo_rst         (fifo_rst),
        .rxa_data         (rxa_data),
        .rxa_bytes        (rxa_bytes),
        .rxa_last         (rxa_last),
        .rxa_valid        (rxa_valid),
        .rxa_ready        (rxa_ready),
        .rxa_up           (rxa_up),
        .rxb_data         (rxb_data),
        .rxb_bytes        (rxb_bytes),
        .rxb_last         (rxb_last),
        .rxb_valid        (rxb_valid),
        .rxb_ready        (rxb_ready),
        .rxb_up           (rxb_up),
        .op_valid         (op_valid),
        .op_ready         (op_ready),
        .op_type          (op_type),
        .op_side          (op_side),
        .op_id            (op_id),
        .op_price         (op_price),
        .op_qty           (op_qty),
        .op_seq           (op_seq),
        .cfg_partition_id (cfg_partition[15:0]),
        .cfg_in_group_a   (cfg_group_a),
        .cfg_in_group_b   (cfg_group_b),
        .cfg_in_udp_port  (cfg_port[15:0]),
        .cfg_gap_timeout  (cfg_gap_timeout),
        .cnt_filtered     (cnt_filtered),
        .cnt_duplicates   (cnt_duplicates),
        .cnt_gaps         (cnt_gaps),
        .cnt_msgs_lost    (cnt_msgs_lost),
        .cnt_msgs_in      (cnt_msgs_in),
        .cnt_unsupported  (cnt_unsupported)
    );

    // EVENTS
    integer next_event = 0;
    integer reset_left = 8;
    integer flush_left = 0;
    reg     stalled = 1'b0;
    reg     after_reset = 1'b0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $fdisplay(log_file, "error %0d %0s", cycle, what);
        end
    endtask

    always @(posedge clk) begin
        // checks on the values before this edge
        if (rst && (rxa_ready || rxb_ready || op_valid))
            fail("transfer offered in reset");
        if (!rst && (^{op_valid, rxa_ready, rxb_ready}) === 1'bx)
            fail("unknown control output");
        if (after_reset && ((rxa_valid && !rxa_ready) || (rxb_valid && !rxb_ready)))
            fail("frame word refused in first cycle after reset");
        if (after_reset && (rxa_valid || rxb_valid))
            $fdisplay(log_file, "first_cycle_access %0d", cycle);
        after_reset = 1'b0;

        if (op_valid && op_ready) begin
            if ((^{op_type, op_side, op_id, op_price, op_qty, op_seq}) === 1'bx)
                fail("unknown operation bits");
            $fdisplay(log_file, "op %0d %0d %0d %0d %0d %0d",
                      op_type, op_side, op_id, op_price, op_qty, op_seq);
        end

        // scheduled events
        while (next_event < event_count && events[next_event][63:32] <= cycle) begin
            case (events[next_event][31:24])
                8'd1: rxa_up <= events[next_event][0];
                8'd2: rxb_up <= events[next_event][0];
                8'd3: stalled = events[next_event][0];
                8'd4: begin
                    reset_left = events[next_event][23:0];
                    $fdisplay(log_file, "reset %0d", cycle);
                end
                // The partition's reset ends a cycle after the FIFO's
                8'd5: begin
                    reset_left = events[next_event][23:0] + 1;
                    flush_left = events[next_event][23:0];
                    $fdisplay(log_file, "reset %0d", cycle);
                end
                default: ;
            endcase
            next_event = next_event + 1;
        end

        fifo_rst <= flush_left > 0;
        if (flush_left > 0)
            flush_left = flush_left - 1;

        if (reset_left > 0) begin
            rst <= 1'b1;
            reset_left = reset_left - 1;
        end else begin
            after_reset = rst;
            rst <= 1'b0;
        end
        op_ready <= !stalled && ($urandom % 100) < ready_percent;
        cycle <= cycle + 1;

        if (cycle >= run_cycles) begin
            if (!a_idle || !b_idle || op_valid)
                fail("traffic left at end of run");
            $fdisplay(log_file, "counters %0d %0d %0d %0d %0d %0d", cnt_filtered, cnt_duplicates,
                      cnt_gaps, cnt_msgs_lost, cnt_msgs_in, cnt_unsupported);
            $fdisplay(log_file, "backlog %0d %0d", source_a.backlog_peak, source_b.backlog_peak);
            $fdisplay(log_file, "end %0d", errors);
            $fclose(log_file);
            $finish;
        end
    end

endmodule
