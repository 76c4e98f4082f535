`timescale 1ns / 1fs

module tb_tx;

    // TEST SELECTION
    reg [8*16-1:0] test_name;
    integer        seed;
    integer        errors = 0;

    // CLOCKS
    // Core and TX come from one oscillator, so their ratio is exactly 90:125.
    reg clk    = 1'b0;
    reg tx_clk = 1'b0;
    reg clk90  = 1'b0;

    always #5.555555556 clk = ~clk;
    always #4 tx_clk = ~tx_clk;
    initial begin
        #2;
        forever #4 clk90 = ~clk90;
    end

    // DEVICES UNDER TEST
    reg         rst    = 1'b1;
    reg         tx_rst = 1'b1;
    reg  [31:0] data   = 32'd0;
    reg  [1:0]  bytes  = 2'd0;
    reg         last   = 1'b0;
    reg         valid  = 1'b0;
    wire        ready;
    wire [31:0] fifo_data;
    wire [1:0]  fifo_bytes;
    wire        fifo_last, fifo_valid, fifo_ready;
    wire        a_txc, a_tx_ctl, b_txc, b_tx_ctl;
    wire [3:0]  a_txd, b_txd;

    tx_frame_fifo fifo (
        .clk(clk), .rst(rst), .data(data), .bytes(bytes), .last(last), .valid(valid),
        .ready(ready), .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_data(fifo_data),
        .tx_bytes(fifo_bytes), .tx_last(fifo_last), .tx_valid(fifo_valid),
        .tx_ready(fifo_ready)
    );

    rgmii_tx mac (
        .clk(tx_clk), .clk90(clk90), .rst(tx_rst), .data(fifo_data), .bytes(fifo_bytes),
        .last(fifo_last), .valid(fifo_valid), .ready(fifo_ready),
        .a_txc(a_txc), .a_txd(a_txd), .a_tx_ctl(a_tx_ctl),
        .b_txc(b_txc), .b_txd(b_txd), .b_tx_ctl(b_tx_ctl)
    );

    // FRAME CONTENT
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

    // EXPECTED FRAMES
    localparam MUST = 0, MAY = 1;
    localparam NEXP = 4096;
    integer exp_id    [0:NEXP-1];
    integer exp_len   [0:NEXP-1];
    integer exp_class [0:NEXP-1];
    integer n_exp = 0;
    integer next_id = 1;

    // PRODUCER
    integer valid_level = 256;      // out of 256
    integer stall_cycles = 0;
    integer accepted_in_reset = 0;
    reg     tx_rst_core = 1'b1;
    reg     tx_rst_core2 = 1'b1;
    reg     rst_prev = 1'b1;

    // A reset seen by the core up to three cycles late may still let a word in.
    always @(posedge clk) begin
        tx_rst_core  <= tx_rst;
        tx_rst_core2 <= tx_rst_core;
        rst_prev     <= rst;
        if (valid && !ready)
            stall_cycles = stall_cycles + 1;
        if (ready && (rst || rst_prev || (tx_rst && tx_rst_core2))) begin
            accepted_in_reset = accepted_in_reset + 1;
            $display("ERROR %0t ready while a side is in reset", $time);
            errors = errors + 1;
        end
    end

    // Inputs change on the falling edge, and took shows what the rising edge accepted.
    // A core reset ends the frame early, as it would in the packetizer.
    reg took = 1'b0;

    always @(posedge clk)
        took <= valid && ready;

    task send(input integer len, input integer category, input integer at_once);
        integer i, id, n;
        begin
            id = next_id;
            next_id = next_id + 1;
            exp_id[n_exp]    = id;
            exp_len[n_exp]   = len;
            exp_class[n_exp] = category;
            n_exp = n_exp + 1;

            if (!at_once)
                @(negedge clk);
            i = 0;
            while (i < len) begin
                if (!at_once && ($random(seed) & 255) >= valid_level) begin
                    valid = 1'b0;
                    @(negedge clk);
                end else begin
                    n = len - i > 4 ? 4 : len - i;
                    data  = {frame_byte(id, i), frame_byte(id, i + 1),
                             frame_byte(id, i + 2), frame_byte(id, i + 3)};
                    last  = i + n == len;
                    bytes = i + n == len ? n[1:0] : $random(seed);
                    valid = 1'b1;
                    @(negedge clk);
                    while (!took && !rst)
                        @(negedge clk);
                    i = rst ? len : i + n;
                end
            end
            valid = 1'b0;
        end
    endtask

    function integer random_len(input integer dummy);
        integer r;
        begin
            r = $random(seed) & 32'h7FFFFFFF;
            case (r % 23)
                0: random_len = 9018;
                1: random_len = 4 + (r >> 8) % 56;
                2: random_len = 60;
                3: random_len = 61;
                default: random_len = 60 + (r >> 8) % 1455;
            endcase
        end
    endfunction

    // LINE SINK
    // Port A is decoded like a PHY, port B must match it at every clock edge.
    localparam MAXF = 9200;
    reg [7:0] line_buf [0:MAXF-1];
    integer   line_len = 0;
    integer   idle_bytes = 1000;
    integer   min_gap = 1000;
    integer   received = 0;
    integer   bad_fcs = 0;
    integer   exp_index = 0;
    reg       allow_bad = 1'b0;
    reg       in_line_frame = 1'b0;
    reg       first_frame = 1'b1;
    reg [3:0] low_nibble;
    reg       en_rise;

    always @(a_txc or a_txd or a_tx_ctl or b_txc or b_txd or b_tx_ctl) begin
        #0.001;
        if (a_txc !== b_txc || a_txd !== b_txd || a_tx_ctl !== b_tx_ctl) begin
            if (errors < 20)
                $display("ERROR %0t ports A and B differ", $time);
            errors = errors + 1;
        end
    end

    always @(posedge a_txc) begin
        low_nibble = a_txd;
        en_rise    = a_tx_ctl;
        if (!tx_rst && (^a_txd === 1'bx || a_tx_ctl === 1'bx)) begin
            $display("ERROR %0t unknown value on the TX pins", $time);
            errors = errors + 1;
        end
    end

    // The line is not decoded while the transmitter is in reset.
    always @(negedge a_txc) begin
        if (tx_rst) begin
            in_line_frame = 1'b0;
        end else if (en_rise !== 1'b1) begin
            if (in_line_frame)
                end_line_frame;
            in_line_frame = 1'b0;
            idle_bytes = idle_bytes + 1;
        end else begin
            if (!in_line_frame) begin
                if (!first_frame && idle_bytes < min_gap)
                    min_gap = idle_bytes;
                if (!first_frame && idle_bytes < 12) begin
                    $display("ERROR %0t gap of %0d bytes", $time, idle_bytes);
                    errors = errors + 1;
                end
                first_frame = 1'b0;
                in_line_frame = 1'b1;
                line_len = 0;
            end
            if (a_tx_ctl !== 1'b1) begin
                $display("ERROR %0t TX_ER asserted", $time);
                errors = errors + 1;
            end
            if (line_len < MAXF)
                line_buf[line_len] = {a_txd, low_nibble};
            line_len = line_len + 1;
            idle_bytes = 0;
        end
    end

    task end_line_frame;
        integer i, id, len, found;
        reg [31:0] crc;
        reg        good;
        begin
            good = line_len >= 8 + 64 && line_len <= 8 + 9018 + 4;
            for (i = 0; i < 7 && good; i = i + 1)
                good = line_buf[i] == 8'h55;
            good = good && line_buf[7] == 8'hD5;
            crc = 32'hFFFFFFFF;
            for (i = 8; i < line_len && good; i = i + 1)
                crc = crc_byte(crc, line_buf[i]);
            good = good && crc == 32'hDEBB20E3;

            if (!good) begin
                bad_fcs = bad_fcs + 1;
                if (!allow_bad) begin
                    $display("ERROR %0t bad frame on the line, %0d bytes", $time, line_len);
                    errors = errors + 1;
                end
            end else begin
                id  = {line_buf[8], line_buf[9], line_buf[10], line_buf[11]};
                len = line_len - 12;
                found = 0;
                while (!found && exp_index < n_exp) begin
                    if (exp_id[exp_index] == id) begin
                        found = 1;
                        if (len != (exp_len[exp_index] < 60 ? 60 : exp_len[exp_index])) begin
                            $display("ERROR %0t frame %0d length %0d", $time, id, len);
                            errors = errors + 1;
                        end
                        for (i = 0; i < len; i = i + 1)
                            if (line_buf[8 + i] !== (i < exp_len[exp_index] ? frame_byte(id, i) : 8'h00)) begin
                                if (errors < 20)
                                    $display("ERROR %0t frame %0d byte %0d", $time, id, i);
                                errors = errors + 1;
                            end
                    end else if (exp_class[exp_index] == MUST) begin
                        $display("ERROR %0t frame %0d missing", $time, exp_id[exp_index]);
                        errors = errors + 1;
                    end
                    exp_index = exp_index + 1;
                end
                if (!found) begin
                    $display("ERROR %0t phantom frame %0d", $time, id);
                    errors = errors + 1;
                end
                received = received + 1;
            end
        end
    endtask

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

    reg [31:0] frame_gray_old, rd_gray_old;
    reg        core_clearing = 1'b1;
    reg        tx_clearing = 1'b1;

    always @(posedge clk) begin
        core_clearing <= fifo.state == 1;
        if (fifo.state != 1 && !core_clearing && frame_gray_old !== 32'bx &&
            bit_changes(frame_gray_old, fifo.frame_gray) > 1) begin
            $display("ERROR %0t core side gray count jumped", $time);
            errors = errors + 1;
        end
        frame_gray_old <= fifo.frame_gray;
    end

    always @(posedge tx_clk) begin
        tx_clearing <= fifo.clear_req_tx;
        if (!fifo.clear_req_tx && !tx_clearing && rd_gray_old !== 32'bx &&
            bit_changes(rd_gray_old, fifo.rd_gray) > 1) begin
            $display("ERROR %0t TX side gray pointer jumped", $time);
            errors = errors + 1;
        end
        rd_gray_old <= fifo.rd_gray;
    end

    // The framer must never take a word the FIFO does not have.
    always @(posedge tx_clk)
        if (!tx_rst && fifo_ready && !fifo_valid) begin
            $display("ERROR %0t TX underrun", $time);
            errors = errors + 1;
        end

    // CHECK HELPERS
    task settle;
        begin
            #2000;
            wait (fifo.frames_ready == fifo.frames_fetched && !fifo.have_frame && fifo.entries == 0 && mac.state == 1);
            #1000;
        end
    endtask

    task check_no_must_left;
        integer i;
        begin
            for (i = exp_index; i < n_exp; i = i + 1)
                if (exp_class[i] == MUST) begin
                    $display("ERROR frame %0d never sent", exp_id[i]);
                    errors = errors + 1;
                end
        end
    endtask

    task check_pointers;
        begin
            if (fifo.wr_ptr !== fifo.rd_ptr || fifo.frame_count !== fifo.frames_fetched) begin
                $display("ERROR pointers disagree: write %0d read %0d, frames %0d fetched %0d",
                         fifo.wr_ptr, fifo.rd_ptr, fifo.frame_count, fifo.frames_fetched);
                errors = errors + 1;
            end
        end
    endtask

    task release_resets;
        begin
            #100;
            @(negedge tx_clk) tx_rst = 1'b0;
            @(negedge clk) rst = 1'b0;
        end
    endtask

    // TESTS
    integer i;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "stream";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("test %0s, seed %0d", test_name, seed);
        release_resets;
        wait (fifo.state == 4);

        if (test_name == "stream") begin
            valid_level = 180;
            for (i = 0; i < 150; i = i + 1)
                send(random_len(0), MUST, 0);
            settle;

        end else if (test_name == "backpressure") begin
            valid_level = 256;
            for (i = 0; i < 40; i = i + 1)
                send(i % 8 == 0 ? 9018 : 1514, MUST, 0);
            for (i = 0; i < 40; i = i + 1)
                send(4 + i, MUST, 0);
            settle;
            if (stall_cycles == 0) begin
                $display("ERROR the core side never saw back-pressure");
                errors = errors + 1;
            end
            if (min_gap != 12) begin
                $display("ERROR shortest gap under back-pressure is %0d bytes", min_gap);
                errors = errors + 1;
            end
            $display("backpressure: %0d stall cycles, shortest gap %0d", stall_cycles, min_gap);

        end else if (test_name == "resets") begin
            valid_level = 256;
            for (i = 0; i < 10; i = i + 1)
                send(random_len(0), MUST, 0);

            // TX reset while frames are on the line and queued
            settle;
            allow_bad = 1'b1;
            for (i = 0; i < 4; i = i + 1)
                send(1514, MAY, 0);
            @(negedge tx_clk) tx_rst = 1'b1;
            #2000;
            @(negedge tx_clk) tx_rst = 1'b0;
            wait (fifo.state == 4);
            #2000;
            allow_bad = 1'b0;
            for (i = 0; i < 10; i = i + 1)
                send(random_len(0), MUST, 0);

            // TX reset while the core is in mid-frame
            settle;
            fork
                send(3000, MAY, 0);
                begin
                    #3000;
                    allow_bad = 1'b1;
                    @(negedge tx_clk) tx_rst = 1'b1;
                    #500;
                    @(negedge tx_clk) tx_rst = 1'b0;
                end
            join
            wait (fifo.state == 4);
            #2000;
            allow_bad = 1'b0;
            for (i = 0; i < 10; i = i + 1)
                send(random_len(0), MUST, 0);

            // core reset in mid-frame, then a word in the first cycle after it
            settle;
            fork
                send(2000, MAY, 0);
                begin
                    #4000;
                    @(negedge clk) rst = 1'b1;
                end
            join
            repeat (4) @(negedge clk);
            rst = 1'b0;
            send(500, MUST, 1);
            for (i = 0; i < 10; i = i + 1)
                send(random_len(0), MUST, 0);
            settle;
            $display("resets: %0d cut frames on the line", bad_fcs);

        end else begin
            $display("ERROR unknown test %0s", test_name);
            errors = errors + 1;
        end

        check_no_must_left;
        check_pointers;
        $display("received %0d frames, errors %0d", received, errors);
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
