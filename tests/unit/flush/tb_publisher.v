// Testbench for the publisher with a scripted engine stub and a frame recorder.

`timescale 1ns / 1ps

module tb_publisher;

    localparam MAX_RECORDS = 4096;
    localparam MAX_FRAME   = 9100;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // DUT PORTS
    reg          rst = 1'b1;
    wire         bnd_timer;
    reg          seal = 1'b0;
    reg  [63:0]  seal_last_seq = 64'd0;
    reg  [2:0]   seal_flags = 3'd0;
    reg  [31:0]  seal_gap_count = 32'd0;
    reg  [63:0]  seal_gap_first = 64'd0;
    reg  [63:0]  seal_gap_lost = 64'd0;
    wire         flush_busy;
    wire         ffs_req;
    wire         ffs_side;
    reg          ffs_valid = 1'b0;
    reg          ffs_found = 1'b0;
    reg  [11:0]  ffs_index = 12'd0;
    wire         frec_req_valid;
    reg          frec_req_ready = 1'b0;
    wire [12:0]  frec_req_level;
    reg          frec_valid = 1'b0;
    wire         frec_ready;
    reg  [2:0]   frec_type = 3'd0;
    reg          frec_side = 1'b0;
    reg  [31:0]  frec_id = 32'd0;
    reg  [31:0]  frec_price = 32'd0;
    reg  [31:0]  frec_qty = 32'd0;
    reg  [39:0]  frec_stamp = 40'd0;
    reg          frec_outside = 1'b0;
    reg          frec_level_empty = 1'b0;
    wire [31:0]  tx_data;
    wire [1:0]   tx_bytes;
    wire         tx_last;
    wire         tx_valid;
    reg          tx_ready = 1'b0;

    reg  [15:0]  cfg_partition_id = 16'd0;
    reg  [31:0]  cfg_interval_cycles = 32'd1000;
    reg  [8:0]   cfg_max_msgs = 9'd45;
    reg  [31:0]  cfg_out_group = 32'd0;
    reg  [15:0]  cfg_out_udp_port = 16'd0;
    reg  [31:0]  cfg_out_src_ip = 32'd0;
    reg  [47:0]  cfg_out_src_mac = 48'd0;
    reg  [31:0]  cfg_heartbeat_cycles = 32'd0;

    wire [31:0]  cnt_intervals;
    wire [31:0]  cnt_deferred;
    wire [31:0]  cnt_slip_cycles;
    wire [31:0]  cnt_conflated_msgs;
    wire [31:0]  cnt_frames_out;

    publisher dut (
        .clk(clk), .rst(rst),
        .bnd_timer(bnd_timer), .seal(seal), .seal_last_seq(seal_last_seq),
        .seal_flags(seal_flags), .seal_gap_count(seal_gap_count),
        .seal_gap_first(seal_gap_first), .seal_gap_lost(seal_gap_lost),
        .flush_busy(flush_busy),
        .ffs_req(ffs_req), .ffs_side(ffs_side), .ffs_valid(ffs_valid),
        .ffs_found(ffs_found), .ffs_index(ffs_index),
        .frec_req_valid(frec_req_valid), .frec_req_ready(frec_req_ready),
        .frec_req_level(frec_req_level), .frec_valid(frec_valid), .frec_ready(frec_ready),
        .frec_type(frec_type), .frec_side(frec_side), .frec_id(frec_id),
        .frec_price(frec_price), .frec_qty(frec_qty), .frec_stamp(frec_stamp),
        .frec_outside(frec_outside), .frec_level_empty(frec_level_empty),
        .tx_data(tx_data), .tx_bytes(tx_bytes), .tx_last(tx_last),
        .tx_valid(tx_valid), .tx_ready(tx_ready),
        .cfg_partition_id(cfg_partition_id), .cfg_interval_cycles(cfg_interval_cycles),
        .cfg_max_msgs(cfg_max_msgs), .cfg_out_group(cfg_out_group),
        .cfg_out_udp_port(cfg_out_udp_port), .cfg_out_src_ip(cfg_out_src_ip),
        .cfg_out_src_mac(cfg_out_src_mac), .cfg_heartbeat_cycles(cfg_heartbeat_cycles),
        .cnt_intervals(cnt_intervals), .cnt_deferred(cnt_deferred),
        .cnt_slip_cycles(cnt_slip_cycles), .cnt_conflated_msgs(cnt_conflated_msgs),
        .cnt_frames_out(cnt_frames_out)
    );

    // FILES AND RANDOM STALLS
    integer scenario;
    integer out;
    integer errors = 0;
    integer cycle = 0;
    integer seed = 1;
    integer tx_ready_pct = 100;
    integer frec_ready_pct = 100;
    integer ffs_latency = 0;
    integer frec_latency = 0;
    integer max_cycles = 2000000;
    reg [8*256-1:0] scenario_path;
    reg [8*256-1:0] out_path;

    task fail;
        input [8*64-1:0] text;
        begin
            $fwrite(out, "E %0d %0s\n", cycle, text);
            errors = errors + 1;
        end
    endtask

    function integer chance;
        input integer pct;
        chance = (($random(seed) & 32'h7fff_ffff) % 100) < pct;
    endfunction

    function integer below;
        input integer limit;
        below = (limit <= 0) ? 0 : (($random(seed) & 32'h7fff_ffff) % (limit + 1));
    endfunction

    always @(posedge clk)
        cycle <= cycle + 1;

    // RECORD TABLE OF THE SEALED INTERVAL
    reg          rec_side    [0:MAX_RECORDS-1];
    reg  [11:0]  rec_index   [0:MAX_RECORDS-1];
    reg  [2:0]   rec_type    [0:MAX_RECORDS-1];
    reg  [31:0]  rec_id      [0:MAX_RECORDS-1];
    reg  [31:0]  rec_price   [0:MAX_RECORDS-1];
    reg  [31:0]  rec_qty     [0:MAX_RECORDS-1];
    reg  [39:0]  rec_stamp   [0:MAX_RECORDS-1];
    reg          rec_outside [0:MAX_RECORDS-1];
    reg          rec_popped  [0:MAX_RECORDS-1];
    integer      rec_count = 0;

    function integer lowest_index;
        input side;
        integer i;
        begin
            lowest_index = -1;
            for (i = 0; i < rec_count; i = i + 1)
                if (!rec_popped[i] && rec_side[i] == side &&
                    (lowest_index < 0 || rec_index[i] < lowest_index))
                    lowest_index = rec_index[i];
        end
    endfunction

    function integer first_at_level;
        input [12:0] level;
        input integer after;
        integer i;
        begin
            first_at_level = -1;
            for (i = rec_count - 1; i > after; i = i - 1)
                if (!rec_popped[i] && {rec_side[i], rec_index[i]} == level)
                    first_at_level = i;
        end
    endfunction

    // FIND-FIRST-SET STUB
    reg     ffs_pending = 1'b0;
    reg     ffs_asked_side = 1'b0;
    integer ffs_wait = 0;
    integer found_index;

    always @(posedge clk) begin
        ffs_valid <= 1'b0;
        if (rst) begin
            ffs_pending <= 1'b0;
        end else if (ffs_req) begin
            if (ffs_pending || ffs_valid)
                fail("ffs_req while a request is open");
            ffs_pending    <= 1'b1;
            ffs_asked_side <= ffs_side;
            ffs_wait       <= below(ffs_latency);
        end else if (ffs_pending) begin
            if (ffs_wait == 0) begin
                found_index = lowest_index(ffs_asked_side);
                ffs_valid   <= 1'b1;
                ffs_found   <= (found_index >= 0);
                ffs_index   <= (found_index >= 0) ? found_index[11:0] : 12'd0;
                ffs_pending <= 1'b0;
            end else begin
                ffs_wait <= ffs_wait - 1;
            end
        end
    end

    // RECORD POP STUB
    reg          pop_pending = 1'b0;
    reg  [12:0]  pop_level = 13'd0;
    integer      pop_wait = 0;
    integer      pop_slot = 0;
    integer      pick;

    always @(posedge clk) begin
        frec_req_ready <= chance(frec_ready_pct);
        if (rst) begin
            pop_pending <= 1'b0;
            frec_valid  <= 1'b0;
        end else begin
            if (frec_req_valid && frec_req_ready) begin
                if (pop_pending || frec_valid)
                    fail("pop request while a pop is open");
                pop_pending <= 1'b1;
                pop_level   <= frec_req_level;
                pop_wait    <= below(frec_latency);
            end

            if (frec_valid && frec_ready) begin
                rec_popped[pop_slot] = 1'b1;
                frec_valid <= 1'b0;
            end

            if (pop_pending && !frec_valid) begin
                if (pop_wait != 0) begin
                    pop_wait <= pop_wait - 1;
                end else begin
                    pick = first_at_level(pop_level, -1);
                    pop_pending <= 1'b0;
                    if (pick < 0) begin
                        fail("pop request for an empty level");
                    end else begin
                        pop_slot         <= pick;
                        frec_valid       <= 1'b1;
                        frec_type        <= rec_type[pick];
                        frec_side        <= rec_side[pick];
                        frec_id          <= rec_id[pick];
                        frec_price       <= rec_price[pick];
                        frec_qty         <= rec_qty[pick];
                        frec_stamp       <= rec_stamp[pick];
                        frec_outside     <= rec_outside[pick];
                        frec_level_empty <= (first_at_level(pop_level, pick) < 0);
                    end
                end
            end
        end
    end

    // FRAME RECORDER AND PORT CHECKS
    reg  [7:0]  frame [0:MAX_FRAME-1];
    integer     frame_length = 0;
    integer     frame_first = 0;
    integer     data_frames = 0;
    integer     slip = 0;
    integer     timer_base = 0;
    integer     i;
    integer     word_bytes;
    reg         rst_seen = 1'b1;
    reg         bnd_seen = 1'b0;
    reg         seal_taken = 1'b0;

    always @(posedge clk) begin
        tx_ready <= chance(tx_ready_pct);

        if (rst) begin
            if (!rst_seen)
                $fwrite(out, "R %0d\n", cycle);
            if (tx_valid !== 1'b0 || ffs_req !== 1'b0 || frec_req_valid !== 1'b0 ||
                frec_ready !== 1'b0)
                fail("handshake output active in reset");
            frame_length = 0;
            data_frames  = 0;
            slip         = 0;
            timer_base   = cycle + 1;
            seal_taken  <= 1'b0;
        end else begin
            if (rst_seen)
                $fwrite(out, "S %0d\n", cycle);

            if ((^{tx_valid, tx_last, tx_bytes, flush_busy, bnd_timer, ffs_req,
                   frec_req_valid, frec_ready}) === 1'bx)
                fail("unknown control output");

            if (seal_taken && !flush_busy)
                fail("flush_busy not set after seal");
            seal_taken <= seal && !flush_busy;

            if (bnd_timer && !bnd_seen && cycle != timer_base + cfg_interval_cycles)
                fail("bnd_timer rose at the wrong cycle");
            if (bnd_timer && !seal)
                slip = slip + 1;
            if (seal)
                timer_base = cycle;

            if (tx_valid && tx_ready) begin
                if (frame_length == 0)
                    frame_first = cycle;
                if (!tx_last && tx_bytes != 2'd0)
                    fail("short word before the end of a frame");
                word_bytes = (tx_last && tx_bytes != 2'd0) ? tx_bytes : 4;
                for (i = 0; i < word_bytes; i = i + 1)
                    if (frame_length < MAX_FRAME) begin
                        frame[frame_length] = tx_data[31 - 8*i -: 8];
                        frame_length = frame_length + 1;
                    end
                if (tx_last) begin
                    $fwrite(out, "F %0d ", frame_first);
                    for (i = 0; i < frame_length; i = i + 1)
                        $fwrite(out, "%02x", frame[i]);
                    $fwrite(out, "\n");
                    if (frame_length >= 46 && {frame[44], frame[45]} != 16'd0)
                        data_frames = data_frames + 1;
                    frame_length = 0;
                end
            end
        end
        rst_seen <= rst;
        bnd_seen <= bnd_timer & ~rst;
    end

    always @(posedge clk)
        if (cycle > max_cycles) begin
            fail("watchdog");
            $fwrite(out, "D %0d\n", cycle);
            $fclose(out);
            $finish;
        end

    // SCRIPT
    reg  [8*16-1:0] command;
    integer code;
    integer mode, wait_cycles, length, records, expect_frames, r;
    reg  [63:0] value_a, value_b, value_c, value_d, value_e;

    task read_records;
        integer side, index, kind, outside;
        reg [31:0] id, price, qty;
        reg [39:0] stamp;
        begin
            for (r = 0; r < rec_count; r = r + 1)
                if (!rec_popped[r])
                    fail("records left over from the last interval");
            rec_count = records;
            for (r = 0; r < records; r = r + 1) begin
                code = $fscanf(scenario, " rec %d %d %d %h %h %h %h %d",
                               side, index, kind, id, price, qty, stamp, outside);
                if (code != 8)
                    fail("bad rec line");
                rec_side[r]    = side[0];
                rec_index[r]   = index[11:0];
                rec_type[r]    = kind[2:0];
                rec_id[r]      = id;
                rec_price[r]   = price;
                rec_qty[r]     = qty;
                rec_stamp[r]   = stamp;
                rec_outside[r] = outside[0];
                rec_popped[r]  = 1'b0;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario_path) || !$value$plusargs("out=%s", out_path)) begin
            $display("usage: +scenario=FILE +out=FILE");
            $finish;
        end
        scenario = $fopen(scenario_path, "r");
        out = $fopen(out_path, "w");
        if (scenario == 0 || out == 0) begin
            $display("cannot open the scenario or the output file");
            $finish;
        end

        code = $fscanf(scenario, " %s", command);
        while (code == 1) begin
            if (command == "config") begin
                code = $fscanf(scenario, " %h %h %h %h %h %h %h %h %d %d %d %d %d %d",
                               cfg_partition_id, cfg_interval_cycles, cfg_max_msgs,
                               cfg_out_group, cfg_out_udp_port, cfg_out_src_ip,
                               cfg_out_src_mac, cfg_heartbeat_cycles, seed, tx_ready_pct,
                               frec_ready_pct, ffs_latency, frec_latency, max_cycles);
                repeat (4) @(posedge clk);
                rst <= 1'b0;

            end else if (command == "interval") begin
                code = $fscanf(scenario, " %d %d %h %h %h %h %h %d", mode, wait_cycles,
                               value_a, value_d, value_e, value_b, value_c, records);
                if (mode == 0) begin
                    @(posedge clk);
                    while (!(bnd_timer && !flush_busy)) @(posedge clk);
                end else if (mode == 1) begin
                    @(posedge clk);
                    while (flush_busy) @(posedge clk);
                end else begin
                    // Mode 2 seals at the first cycle the interface allows:
                    // flush_busy is set by the reset and falls in the first
                    // cycle after it.
                    while (flush_busy) @(posedge clk);
                end
                repeat (wait_cycles) @(posedge clk);
                read_records;
                seal_last_seq  <= value_a;
                seal_flags     <= value_d[2:0];
                seal_gap_count <= value_e[31:0];
                seal_gap_first <= value_b;
                seal_gap_lost  <= value_c;
                seal <= 1'b1;
                @(posedge clk);
                seal <= 1'b0;

            end else if (command == "reset") begin
                code = $fscanf(scenario, " %d %d %d", wait_cycles, length, mode);
                repeat (wait_cycles) @(posedge clk);
                if (mode != 0)
                    while (frame_length < 100) @(posedge clk);
                rst <= 1'b1;
                repeat (length) @(posedge clk);
                for (r = 0; r < rec_count; r = r + 1)
                    rec_popped[r] = 1'b1;
                rst <= 1'b0;

            end else if (command == "idle") begin
                code = $fscanf(scenario, " %d", wait_cycles);
                repeat (wait_cycles) @(posedge clk);

            end else if (command == "finish") begin
                code = $fscanf(scenario, " %d %d", expect_frames, wait_cycles);
                @(posedge clk);
                while (flush_busy || data_frames < expect_frames) @(posedge clk);
                repeat (wait_cycles) @(posedge clk);
                @(negedge clk);
                $fwrite(out, "C intervals %0d\n", cnt_intervals);
                $fwrite(out, "C deferred %0d\n", cnt_deferred);
                $fwrite(out, "C slip_cycles %0d\n", cnt_slip_cycles);
                $fwrite(out, "C conflated_msgs %0d\n", cnt_conflated_msgs);
                $fwrite(out, "C frames_out %0d\n", cnt_frames_out);
                $fwrite(out, "T slip_cycles %0d\n", slip);
                $fwrite(out, "D %0d\n", cycle);
                $fclose(out);
                $finish;

            end else begin
                fail("unknown script command");
            end
            code = $fscanf(scenario, " %s", command);
        end
        fail("script ended without finish");
        $fwrite(out, "D %0d\n", cycle);
        $fclose(out);
        $finish;
    end

endmodule
