`timescale 1ns / 1fs

module tb_rx;

    // TEST SELECTION
    reg [8*16-1:0] test_name;
    integer        ppm;
    integer        seed;
    integer        errors = 0;

    // CLOCKS
    reg  clk      = 1'b0;       // core
    reg  mgmt_clk = 1'b0;
    reg  rxc      = 1'b0;
    reg  rx_run   = 1'b1;
    real rx_quarter;

    always #5.5555556 clk = ~clk;
    always #10 mgmt_clk = ~mgmt_clk;

    // PLATFORM RESETS
    reg  rst      = 1'b1;
    reg  mgmt_rst = 1'b1;
    reg  rx_soft_rst = 1'b0;
    wire present;
    wire rx_rst_async = !present || rx_soft_rst;
    reg  [1:0] rx_rst_pipe;
    wire rx_rst = rx_rst_pipe[1];

    always @(posedge rxc or posedge rx_rst_async)
        if (rx_rst_async)
            rx_rst_pipe <= 2'b11;
        else
            rx_rst_pipe <= {rx_rst_pipe[0], 1'b0};

    // DEVICES UNDER TEST
    reg  [3:0]  rxd = 4'd0;
    reg         rx_ctl = 1'b0;
    wire        frame_start, data_valid, frame_end, frame_ok;
    wire [7:0]  rx_data;
    wire [31:0] data;
    wire [1:0]  bytes;
    wire        last, valid;
    reg         ready = 1'b0;
    wire [31:0] cnt_frames, cnt_errors, cnt_overflows;

    clk_present presence (
        .mon_clk(rxc), .clk(mgmt_clk), .rst(mgmt_rst), .present(present)
    );

    rgmii_rx mac (
        .clk(rxc), .rst(rx_rst), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
        .frame_start(frame_start), .data_valid(data_valid), .data(rx_data),
        .frame_end(frame_end), .frame_ok(frame_ok)
    );

    rx_frame_fifo fifo (
        .rx_clk(rxc), .rx_rst(rx_rst), .rx_start(frame_start), .rx_valid(data_valid),
        .rx_data(rx_data), .rx_end(frame_end), .rx_ok(frame_ok),
        .clk(clk), .rst(rst), .data(data), .bytes(bytes), .last(last), .valid(valid),
        .ready(ready), .cnt_frames(cnt_frames), .cnt_errors(cnt_errors),
        .cnt_overflows(cnt_overflows)
    );

    // FRAME CONTENT
    // Bytes are a function of the frame number, so nothing has to be stored.
    function [7:0] frame_byte(input integer id, input integer i);
        reg [31:0] h;
        begin
            if (i < 4) begin
                h = id;
                frame_byte = h[31 - 8*i -: 8];
            end else begin
                h = id * 32'h9E3779B1 ^ i * 32'h85EBCA6B;
                h = h ^ (h >> 15);
                h = h * 32'h2C1B3C6D;
                h = h ^ (h >> 12);
                frame_byte = h[7:0];
            end
        end
    endfunction

    function [31:0] crc_byte(input [31:0] crc, input [7:0] d);
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte[0] ^ d[k]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // LINE DRIVER
    // Entries are {dv, er, byte}. Data is centred on both clock edges.
    localparam QN = 32768;
    reg [9:0] line_q [0:QN-1];
    integer   q_wr = 0;
    integer   q_rd = 0;
    reg [9:0] cur;

    always begin
        if (!rx_run) begin
            #1;
        end else begin
            if (q_rd < q_wr) begin
                cur  = line_q[q_rd % QN];
                q_rd = q_rd + 1;
            end else begin
                cur = 10'd0;
            end
            rxd    = cur[3:0];
            rx_ctl = cur[9];
            #(rx_quarter) rxc = 1'b1;
            #(rx_quarter);
            rxd    = cur[7:4];
            rx_ctl = cur[9] ^ cur[8];
            #(rx_quarter) rxc = 1'b0;
            #(rx_quarter);
        end
    end

    task push(input dv, input er, input [7:0] b);
        begin
            wait (q_wr - q_rd < QN);
            line_q[q_wr % QN] = {dv, er, b};
            q_wr = q_wr + 1;
        end
    endtask

    task drain;
        wait (q_rd == q_wr);
    endtask

    // EXPECTED FRAMES
    localparam MUST = 0, MAY = 1, NEVER = 2;
    localparam K_GOOD = 0, K_BADFCS = 1, K_RUNT = 2, K_RXER = 3, K_BADPRE = 4,
               K_SHORTPRE = 5, K_NOPRE = 6;
    localparam NEXP = 4096;
    integer exp_id    [0:NEXP-1];
    integer exp_len   [0:NEXP-1];
    integer exp_class [0:NEXP-1];
    integer n_exp = 0;
    integer next_id = 1;
    integer sent_bad = 0;
    integer sent_good = 0;

    // Sends frame data of len bytes (FCS excluded), gap in byte times after it.
    task send(input integer len, input integer kind, input integer category, input integer gap);
        integer i, id;
        reg [31:0] crc;
        reg [7:0]  b;
        begin
            id = next_id;
            next_id = next_id + 1;
            exp_id[n_exp]    = id;
            exp_len[n_exp]   = len;
            exp_class[n_exp] = category;
            n_exp = n_exp + 1;

            if (kind == K_NOPRE) begin
                push(1, 0, 8'hD5);
            end else if (kind == K_SHORTPRE) begin
                push(1, 0, 8'h55);
                push(1, 0, 8'hD5);
            end else begin
                for (i = 0; i < 7; i = i + 1)
                    push(1, 0, (kind == K_BADPRE && i == 3) ? 8'h5D : 8'h55);
                push(1, 0, 8'hD5);
            end

            crc = 32'hFFFFFFFF;
            for (i = 0; i < len; i = i + 1) begin
                b = frame_byte(id, i);
                crc = crc_byte(crc, b);
                push(1, kind == K_RXER && i == len / 2, b);
            end
            crc = ~crc;
            if (kind == K_BADFCS)
                crc = crc ^ 32'h0000_0100;
            for (i = 0; i < 4; i = i + 1)
                push(1, 0, crc[8*i +: 8]);
            for (i = 0; i < gap; i = i + 1)
                push(0, 0, 8'h00);
        end
    endtask

    task send_good(input integer len, input integer category);
        begin
            send(len, K_GOOD, category, 12);
            sent_good = sent_good + 1;
        end
    endtask

    task send_bad(input integer len, input integer kind);
        begin
            send(len, kind, NEVER, 12);
            sent_bad = sent_bad + 1;
        end
    endtask

    function integer random_len(input integer dummy);
        integer r;
        begin
            r = $random(seed) & 32'h7FFFFFFF;
            if (r % 50 == 0)
                random_len = 9018;
            else if (r % 7 == 0)
                random_len = 60;
            else
                random_len = 60 + (r >> 8) % 1455;
        end
    endfunction

    // CORE SIDE CONSUMER
    integer ready_level = 256;      // out of 256
    integer got_id, got_len, exp_index = 0, delivered = 0;
    integer k, n;
    reg     got_open = 1'b0;
    reg     in_reset_window = 1'b0;

    task check_frame(input integer id, input integer len);
        integer found;
        begin
            found = 0;
            while (!found && exp_index < n_exp) begin
                if (exp_id[exp_index] == id) begin
                    found = 1;
                    if (exp_class[exp_index] == NEVER) begin
                        $display("ERROR %0t frame %0d delivered but must not be", $time, id);
                        errors = errors + 1;
                    end
                    if (exp_len[exp_index] != len) begin
                        $display("ERROR %0t frame %0d length %0d, expected %0d", $time, id, len, exp_len[exp_index]);
                        errors = errors + 1;
                    end
                end else if (exp_class[exp_index] == MUST) begin
                    $display("ERROR %0t frame %0d missing", $time, exp_id[exp_index]);
                    errors = errors + 1;
                end
                exp_index = exp_index + 1;
            end
            if (!found) begin
                $display("ERROR %0t phantom frame id %0d length %0d", $time, id, len);
                errors = errors + 1;
            end
        end
    endtask

    reg rst_held = 1'b1;

    always @(posedge clk) begin
        ready <= ($random(seed) & 255) < ready_level;
        rst_held <= rst;
        if (rst) begin
            got_open = 1'b0;
            if (valid && rst_held) begin
                $display("ERROR %0t valid during core reset", $time);
                errors = errors + 1;
            end
        end else if (valid === 1'bx) begin
            $display("ERROR %0t valid is unknown", $time);
            errors = errors + 1;
        end else if (valid && ready) begin
            n = last ? (bytes == 2'd0 ? 4 : bytes) : 4;
            if (!got_open) begin
                got_id   = data;
                got_len  = 0;
                got_open = 1'b1;
            end
            for (k = 0; k < n; k = k + 1)
                if (data[31 - 8*k -: 8] !== frame_byte(got_id, got_len + k)) begin
                    if (errors < 20)
                        $display("ERROR %0t frame %0d byte %0d is %h", $time, got_id,
                                 got_len + k, data[31 - 8*k -: 8]);
                    errors = errors + 1;
                end
            got_len = got_len + n;
            if (last) begin
                check_frame(got_id, got_len);
                got_open  = 1'b0;
                delivered = delivered + 1;
            end
        end
    end

    // GRAY CROSSINGS
    // A crossing count may change by one bit per cycle, except while the
    // other side is known to be ignoring it during a clear.
    function integer bit_changes(input [31:0] a, input [31:0] b);
        integer j;
        begin
            bit_changes = 0;
            for (j = 0; j < 32; j = j + 1)
                bit_changes = bit_changes + (a[j] ^ b[j]);
        end
    endfunction

    reg [31:0] frame_gray_old, error_gray_old, overflow_gray_old, rd_gray_old;
    reg        rx_clearing = 1'b1;
    reg        core_clearing = 1'b1;

    always @(posedge rxc) begin
        rx_clearing <= fifo.clear_req_rx;
        if (!fifo.clear_req_rx && !rx_clearing && frame_gray_old !== 32'bx &&
            (bit_changes(frame_gray_old, fifo.frame_gray) > 1 ||
             bit_changes(error_gray_old, fifo.error_gray) > 1 ||
             bit_changes(overflow_gray_old, fifo.overflow_gray) > 1)) begin
            $display("ERROR %0t RX side gray count jumped", $time);
            errors = errors + 1;
        end
        frame_gray_old    <= fifo.frame_gray;
        error_gray_old    <= fifo.error_gray;
        overflow_gray_old <= fifo.overflow_gray;
    end

    always @(posedge clk) begin
        core_clearing <= fifo.state == 1;
        if (fifo.state != 1 && !core_clearing && rd_gray_old !== 32'bx &&
            bit_changes(rd_gray_old, fifo.rd_gray) > 1) begin
            $display("ERROR %0t core side gray pointer jumped", $time);
            errors = errors + 1;
        end
        rd_gray_old <= fifo.rd_gray;
    end

    // CHECK HELPERS
    task expect_equal(input [8*24-1:0] what, input integer actual, input integer wanted);
        if (actual != wanted) begin
            $display("ERROR %0s is %0d, expected %0d", what, actual, wanted);
            errors = errors + 1;
        end
    endtask

    // Waits for the line to go quiet and the core side to read everything.
    task settle;
        integer quiet;
        begin
            drain;
            #2000;
            quiet = 0;
            while (quiet < 100) begin
                @(posedge clk);
                if (fifo.frames_ready == fifo.frames_fetched && !fifo.have_frame && fifo.entries == 0 && !fifo.in_flight)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    // Pointers of both sides must agree once everything is read.
    task check_pointers;
        begin
            expect_equal("write pointer", fifo.wr_ptr, fifo.rd_ptr);
            expect_equal("frames committed", fifo.frame_count, fifo.frames_fetched);
            expect_equal("frames open", fifo.open, 0);
            expect_equal("core state", fifo.state, 4);
        end
    endtask

    task wait_rx_running;
        begin
            wait (!rx_rst);
            wait (fifo.state == 4);
            #1000;
        end
    endtask

    task check_no_must_left;
        integer i;
        begin
            for (i = exp_index; i < n_exp; i = i + 1)
                if (exp_class[i] == MUST) begin
                    $display("ERROR frame %0d never delivered", exp_id[i]);
                    errors = errors + 1;
                end
        end
    endtask

    // TESTS
    integer i, base_frames, base_errors;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "drift_fast";
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 100;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rx_quarter = 2.0 * (1.0 + ppm * 1.0e-6);
        $display("test %0s, rx clock %0d ppm, seed %0d", test_name, ppm, seed);

        #200 mgmt_rst = 1'b0;
        #100 @(negedge clk) rst = 1'b0;
        wait_rx_running;

        if (test_name == "drift") begin
            ready_level = 200;
            for (i = 0; i < 250; i = i + 1)
                send_good(random_len(0), MUST);
            settle;
            expect_equal("cnt_frames", cnt_frames, sent_good);
            expect_equal("cnt_errors", cnt_errors, 0);
            expect_equal("cnt_overflows", cnt_overflows, 0);

        end else if (test_name == "errors") begin
            ready_level = 230;
            for (i = 0; i < 12; i = i + 1) begin
                send_good(60 + i * 97, MUST);
                case (i % 6)
                    0: send_bad(100 + i, K_BADFCS);
                    1: send_bad(36, K_RUNT);
                    2: send_bad(59, K_RUNT);
                    3: send_bad(9019, K_RUNT);
                    4: send_bad(200, K_RXER);
                    default: send_bad(80, K_BADPRE);
                endcase
                send(64, K_SHORTPRE, MUST, 12);
                send(61, K_NOPRE, MUST, 12);
                sent_good = sent_good + 2;
            end
            send_good(9018, MUST);

            // gaps shrunk to one byte, as a PHY may pass them on
            for (i = 0; i < 6; i = i + 1) begin
                send(60 + i, K_GOOD, MUST, 1);
                sent_good = sent_good + 1;
            end
            send(70, K_NOPRE, MUST, 1);
            send(70, K_GOOD, MUST, 12);
            sent_good = sent_good + 2;
            settle;
            expect_equal("cnt_frames", cnt_frames, sent_good);
            expect_equal("cnt_errors", cnt_errors, sent_bad);
            expect_equal("cnt_overflows", cnt_overflows, 0);

        end else if (test_name == "overflow") begin
            ready_level = 0;
            for (i = 0; i < 40; i = i + 1)
                send_good(1514, MAY);
            drain;
            #2000 ready_level = 256;
            #200000;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);
            settle;
            if (cnt_overflows == 0) begin
                $display("ERROR no overflow counted");
                errors = errors + 1;
            end
            expect_equal("frames plus overflows", cnt_frames + cnt_overflows, sent_good);
            expect_equal("cnt_frames", cnt_frames, delivered);
            expect_equal("cnt_errors", cnt_errors, 0);
            $display("overflow: %0d delivered, %0d dropped", cnt_frames, cnt_overflows);

        end else if (test_name == "clock_stop") begin
            ready_level = 220;
            for (i = 0; i < 20; i = i + 1)
                send_good(random_len(0), MUST);

            // long stop mid-frame, the frame must never appear
            drain;
            send(1000, K_GOOD, NEVER, 12);
            wait (q_wr - q_rd < 500);
            rx_run = 1'b0;
            q_rd = q_rd + 400;
            #5000;
            if (present) begin
                $display("ERROR clock loss not detected");
                errors = errors + 1;
            end
            rx_run = 1'b1;
            wait_rx_running;
            for (i = 0; i < 20; i = i + 1)
                send_good(random_len(0), MUST);

            // short stop mid-frame, below the detector's limit
            drain;
            send(800, K_GOOD, NEVER, 12);
            sent_bad = sent_bad + 1;
            wait (q_wr - q_rd < 300);
            rx_run = 1'b0;
            q_rd = q_rd + 62;
            #500;
            rx_run = 1'b1;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);

            // long stop while idle
            settle;
            rx_run = 1'b0;
            #8000;
            rx_run = 1'b1;
            wait_rx_running;
            for (i = 0; i < 20; i = i + 1)
                send_good(random_len(0), MUST);
            settle;
            expect_equal("cnt_frames", cnt_frames, delivered);
            expect_equal("cnt_errors", cnt_errors, 1);

        end else if (test_name == "resets") begin
            ready_level = 220;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);

            // RX soft reset mid-frame, the rest of the frame arrives after it
            drain;
            send(1200, K_GOOD, NEVER, 12);
            wait (q_wr - q_rd < 600);
            rx_soft_rst = 1'b1;
            #1000;
            @(negedge rxc) rx_soft_rst = 1'b0;
            wait_rx_running;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);

            // RX soft reset while idle, then a frame in the first cycle after it
            settle;
            rx_soft_rst = 1'b1;
            #1000;
            @(negedge rxc) rx_soft_rst = 1'b0;
            wait (!rx_rst);
            send(300, K_GOOD, MAY, 12);
            wait_rx_running;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);

            // management reset in mid-frame, presence is lost and found again
            settle;
            send(1500, K_GOOD, NEVER, 12);
            send(1500, K_GOOD, MAY, 12);
            wait (q_wr - q_rd < 2000);
            @(negedge mgmt_clk) mgmt_rst = 1'b1;
            @(negedge mgmt_clk) mgmt_rst = 1'b0;
            #1;
            if (!rx_rst) begin
                $display("ERROR management reset did not reset the RX domain");
                errors = errors + 1;
            end
            wait_rx_running;
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);

            // core reset in mid-frame delivery
            settle;
            ready_level = 100;
            for (i = 0; i < 3; i = i + 1)
                send_good(1514, MAY);
            wait (q_wr - q_rd < 1000);
            wait (got_open);
            @(negedge clk) rst = 1'b1;
            repeat (5) @(negedge clk);
            rst = 1'b0;
            base_frames = delivered;
            ready_level = 256;

            // the core may read in the first cycle after reset
            @(posedge clk);
            #1;
            if (valid) begin
                $display("ERROR valid in the first cycle after core reset");
                errors = errors + 1;
            end
            wait (fifo.state == 4);
            for (i = 0; i < 10; i = i + 1)
                send_good(random_len(0), MUST);
            settle;
            expect_equal("cnt_frames", cnt_frames, delivered - base_frames);
            expect_equal("cnt_errors", cnt_errors, 0);

        end else begin
            $display("ERROR unknown test %0s", test_name);
            errors = errors + 1;
        end

        check_no_must_left;
        check_pointers;
        $display("delivered %0d frames, errors %0d", delivered, errors);
        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

    // WATCHDOG
    initial begin
        #50_000_000;
        $display("ERROR watchdog");
        $display("FAIL %0s", test_name);
        $finish;
    end

endmodule
