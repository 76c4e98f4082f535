// Self-checking testbench of sram_ctrl against a pin-level ZBT model.
`timescale 1ns/1ps

module tb_sram;

    parameter RD_LAT = 4;
    parameter WR_LAT = 2;
    parameter SEED = 1;
    parameter N_RANDOM = 20000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.555 clk = !clk;

    // DUT
    reg          mem_req_valid = 1'b0;
    wire         mem_req_ready;
    reg          mem_req_write = 1'b0;
    reg  [17:0]  mem_req_slot = 18'd0;
    reg  [3:0]   mem_req_mask = 4'd0;
    reg  [134:0] mem_req_data = 135'd0;
    reg  [3:0]   mem_req_tag = 4'd0;
    wire         mem_rsp_valid;
    wire [134:0] mem_rsp_data;
    wire [3:0]   mem_rsp_tag;
    wire         mem_rsp_corrected;
    wire         mem_rsp_uncorrectable;

    reg          snp_req_valid = 1'b0;
    wire         snp_req_ready;
    reg  [17:0]  snp_req_slot = 18'd0;
    reg  [3:0]   snp_req_mask = 4'd0;
    reg  [3:0]   snp_req_tag = 4'd0;
    wire         snp_rsp_valid;
    wire [134:0] snp_rsp_data;
    wire [3:0]   snp_rsp_tag;
    wire         snp_rsp_corrected;
    wire         snp_rsp_uncorrectable;

    wire [19:0]  pad_addr;
    wire         pad_ce_n;
    wire         pad_we_n;
    wire         pad_adv_ld_n;
    wire [3:0]   pad_bw_n;
    wire [35:0]  pad_dq_o;
    wire         pad_dq_oe;
    wire [35:0]  pad_dq_i;

    wire [31:0]  cnt_ecc_corrected;
    wire [31:0]  cnt_ecc_fatal;
    wire [31:0]  cnt_sram_busy;

    sram_ctrl #(
        .RD_LAT (RD_LAT),
        .WR_LAT (WR_LAT)
    ) dut (
        .clk                   (clk),
        .rst                   (rst),
        .mem_req_valid         (mem_req_valid),
        .mem_req_ready         (mem_req_ready),
        .mem_req_write         (mem_req_write),
        .mem_req_slot          (mem_req_slot),
        .mem_req_mask          (mem_req_mask),
        .mem_req_data          (mem_req_data),
        .mem_req_tag           (mem_req_tag),
        .mem_rsp_valid         (mem_rsp_valid),
        .mem_rsp_data          (mem_rsp_data),
        .mem_rsp_tag           (mem_rsp_tag),
        .mem_rsp_corrected     (mem_rsp_corrected),
        .mem_rsp_uncorrectable (mem_rsp_uncorrectable),
        .snp_req_valid         (snp_req_valid),
        .snp_req_ready         (snp_req_ready),
        .snp_req_slot          (snp_req_slot),
        .snp_req_mask          (snp_req_mask),
        .snp_req_tag           (snp_req_tag),
        .snp_rsp_valid         (snp_rsp_valid),
        .snp_rsp_data          (snp_rsp_data),
        .snp_rsp_tag           (snp_rsp_tag),
        .snp_rsp_corrected     (snp_rsp_corrected),
        .snp_rsp_uncorrectable (snp_rsp_uncorrectable),
        .pad_addr              (pad_addr),
        .pad_ce_n              (pad_ce_n),
        .pad_we_n              (pad_we_n),
        .pad_adv_ld_n          (pad_adv_ld_n),
        .pad_bw_n              (pad_bw_n),
        .pad_dq_o              (pad_dq_o),
        .pad_dq_oe             (pad_dq_oe),
        .pad_dq_i              (pad_dq_i),
        .cnt_ecc_corrected     (cnt_ecc_corrected),
        .cnt_ecc_fatal         (cnt_ecc_fatal),
        .cnt_sram_busy         (cnt_sram_busy)
    );

    zbt_model #(
        .PIPE      (WR_LAT),
        .RD_LAT    (RD_LAT),
        .UNTRUSTED (WR_LAT + RD_LAT)
    ) sram (
        .clk      (clk),
        .addr     (pad_addr),
        .ce_n     (pad_ce_n),
        .we_n     (pad_we_n),
        .adv_ld_n (pad_adv_ld_n),
        .bw_n     (pad_bw_n),
        .dq_o     (pad_dq_o),
        .dq_oe    (pad_dq_oe),
        .dq_i     (pad_dq_i)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 20)
                    $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // REFERENCE CODE
    function [143:0] encode(input [134:0] d);
        integer i;
        integer position;
        reg [7:0] c;
        begin
            c = 8'd0;
            position = 3;
            for (i = 0; i < 135; i = i + 1) begin
                while ((position & (position - 1)) == 0)
                    position = position + 1;
                if (d[i])
                    c = c ^ position[7:0];
                position = position + 1;
            end
            encode = {^{d, c}, c, d};
        end
    endfunction

    // {uncorrectable, corrected, data}
    function [136:0] decode(input [143:0] stored);
        integer i;
        integer position;
        reg [143:0] fresh;
        reg [7:0] s;
        reg e;
        reg [134:0] d;
        reg hit;
        begin
            fresh = encode(stored[134:0]);
            s = fresh[142:135] ^ stored[142:135];
            e = ^stored;
            d = stored[134:0];
            if (!e && s == 8'd0) begin
                decode = {2'b00, d};
            end else if (!e) begin
                decode = {2'b10, d};
            end else if (s == 8'd0 || (s & (s - 8'd1)) == 8'd0) begin
                decode = {2'b01, d};
            end else begin
                hit = 1'b0;
                position = 3;
                for (i = 0; i < 135; i = i + 1) begin
                    while ((position & (position - 1)) == 0)
                        position = position + 1;
                    if (position == s) begin
                        d[i] = !d[i];
                        hit = 1'b1;
                    end
                    position = position + 1;
                end
                decode = hit ? {2'b01, d} : {2'b10, stored[134:0]};
            end
        end
    endfunction

    // Stored words as {check, data} bit positions: w0 = {c, d[134:108]}.
    function [143:0] words_to_code(input [35:0] w0, input [35:0] w1,
                                   input [35:0] w2, input [35:0] w3);
        words_to_code = {w0[35:27], w0[26:0], w1, w2, w3};
    endfunction

    // REFERENCE STORE
    reg [35:0] ref_word [0:(1 << 20) - 1];

    function [143:0] ref_code(input [17:0] slot);
        ref_code = words_to_code(ref_word[{slot, 2'd0}], ref_word[{slot, 2'd1}],
                                 ref_word[{slot, 2'd2}], ref_word[{slot, 2'd3}]);
    endfunction

    // {uncorrectable, corrected, data} expected for a read
    function [136:0] ref_read(input [17:0] slot, input [3:0] mask);
        reg [143:0] code;
        begin
            code = ref_code(slot);
            if (mask == 4'b1111)
                ref_read = decode(code);
            else
                ref_read = {2'b00,
                            code[134:108],
                            (mask[1] ? code[107:72] : 36'd0),
                            (mask[2] ? code[71:36] : 36'd0),
                            (mask[3] ? code[35:0] : 36'd0)};
        end
    endfunction

    // EXPECTED RESPONSES
    reg [140:0] expect_mem [0:255];     // {tag, flags, data}
    reg [140:0] expect_snp [0:255];
    integer mem_head = 0;
    integer mem_tail = 0;
    integer snp_head = 0;
    integer snp_tail = 0;
    integer words_issued = 0;
    integer corrected_seen = 0;
    integer fatal_seen = 0;
    integer responses = 0;

    // MONITOR
    reg [143:0] code;

    always @(posedge clk) begin
        if (rst) begin
            check(!mem_req_ready && !snp_req_ready, "ready low in reset");
            check(!mem_rsp_valid && !snp_rsp_valid, "no response in reset");
        end
        if (!rst && !pad_ce_n)
            words_issued = words_issued + 1;

        if (mem_req_valid && mem_req_ready) begin
            if (mem_req_write) begin
                code = encode(mem_req_data);
                ref_word[{mem_req_slot, 2'd0}] = {code[143:135], code[134:108]};
                if (mem_req_mask[1]) ref_word[{mem_req_slot, 2'd1}] = code[107:72];
                if (mem_req_mask[2]) ref_word[{mem_req_slot, 2'd2}] = code[71:36];
                if (mem_req_mask[3]) ref_word[{mem_req_slot, 2'd3}] = code[35:0];
            end else begin
                expect_mem[mem_tail % 256] = {mem_req_tag, ref_read(mem_req_slot, mem_req_mask)};
                mem_tail = mem_tail + 1;
            end
        end
        if (snp_req_valid && snp_req_ready) begin
            check(!mem_req_valid, "snapshot granted only when engine idle");
            expect_snp[snp_tail % 256] = {snp_req_tag, ref_read(snp_req_slot, snp_req_mask)};
            snp_tail = snp_tail + 1;
        end

        if (mem_rsp_valid) begin
            responses = responses + 1;
            if (mem_head == mem_tail) begin
                check(1'b0, "unexpected engine response");
            end else begin
                check(expect_mem[mem_head % 256] ===
                      {mem_rsp_tag, mem_rsp_uncorrectable, mem_rsp_corrected, mem_rsp_data},
                      "engine response");
                if (expect_mem[mem_head % 256] !==
                    {mem_rsp_tag, mem_rsp_uncorrectable, mem_rsp_corrected, mem_rsp_data} && failed < 20)
                    $display("  expected %h got %h", expect_mem[mem_head % 256],
                             {mem_rsp_tag, mem_rsp_uncorrectable, mem_rsp_corrected, mem_rsp_data});
                mem_head = mem_head + 1;
            end
            if (mem_rsp_corrected) corrected_seen = corrected_seen + 1;
            if (mem_rsp_uncorrectable) fatal_seen = fatal_seen + 1;
        end
        if (snp_rsp_valid) begin
            responses = responses + 1;
            if (snp_head == snp_tail) begin
                check(1'b0, "unexpected snapshot response");
            end else begin
                check(expect_snp[snp_head % 256] ===
                      {snp_rsp_tag, snp_rsp_uncorrectable, snp_rsp_corrected, snp_rsp_data},
                      "snapshot response");
                snp_head = snp_head + 1;
            end
            if (snp_rsp_corrected) corrected_seen = corrected_seen + 1;
            if (snp_rsp_uncorrectable) fatal_seen = fatal_seen + 1;
        end
    end

    // SLOT POOL
    // A small pool of slots keeps read-after-write hazards frequent.
    reg [17:0] pool [0:15];
    integer seed = SEED;
    integer p;

    initial begin
        pool[0] = 18'h00000;
        pool[1] = 18'h3FFFF;
        pool[2] = 18'h00001;
        pool[3] = 18'h20000;
        for (p = 4; p < 16; p = p + 1)
            pool[p] = $random(seed);
    end

    function [134:0] random_data(input integer unused);
        random_data = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
    endfunction

    // DRIVERS
    // Requests change on the falling edge and are held until accepted.
    reg [143:0] stored;
    reg        random_mode = 1'b0;
    integer    mem_rate = 80;           // percent of cycles with an engine request
    integer    snp_rate = 30;
    reg        mem_accept_seen;
    reg        snp_accept_seen;

    always @(posedge clk) begin
        mem_accept_seen <= mem_req_valid && mem_req_ready;
        snp_accept_seen <= snp_req_valid && snp_req_ready;
    end

    always @(negedge clk) begin
        if (random_mode) begin
            if (!mem_req_valid || mem_accept_seen) begin
                mem_req_valid = ($urandom % 100) < mem_rate;
                mem_req_write = $urandom % 2;
                mem_req_slot  = pool[$urandom % 16];
                mem_req_mask  = mem_req_write ? $urandom % 16 :
                                (($urandom % 3) == 0 ? 4'b0001 : 4'b1111);
                if (!mem_req_write && ($urandom % 16) == 0)
                    mem_req_mask = $urandom % 16;
                mem_req_tag   = $urandom % 16;

                // words left out of a write must already hold the supplied data
                mem_req_data  = random_data(0);
                stored = ref_code(mem_req_slot);
                if (!mem_req_mask[1]) mem_req_data[107:72] = stored[107:72];
                if (!mem_req_mask[2]) mem_req_data[71:36] = stored[71:36];
                if (!mem_req_mask[3]) mem_req_data[35:0] = stored[35:0];
            end
            if (!snp_req_valid || snp_accept_seen) begin
                snp_req_valid = ($urandom % 100) < snp_rate;
                snp_req_slot  = pool[$urandom % 16];
                snp_req_mask  = ($urandom % 4) == 0 ? 4'b0001 : 4'b1111;
                snp_req_tag   = $urandom % 16;
            end
        end
    end

    task mem_op(input write, input [17:0] slot, input [3:0] mask, input [134:0] data,
                input [3:0] tag);
        begin
            @(negedge clk);
            mem_req_valid = 1'b1;
            mem_req_write = write;
            mem_req_slot  = slot;
            mem_req_mask  = mask;
            mem_req_data  = data;
            mem_req_tag   = tag;
            @(posedge clk);
            while (!mem_req_ready)
                @(posedge clk);
            @(negedge clk);
            mem_req_valid = 1'b0;
        end
    endtask

    task drain;
        integer n;
        begin
            n = 0;
            while ((mem_head != mem_tail || snp_head != snp_tail || mem_req_valid) && n < 1000) begin
                @(posedge clk);
                n = n + 1;
            end
            repeat (WR_LAT + RD_LAT + 4) @(posedge clk);
            check(mem_head == mem_tail && snp_head == snp_tail, "all responses returned");
        end
    endtask

    task stop_random;
        reg mem_done;
        reg snp_done;
        begin
            @(negedge clk);
            random_mode = 1'b0;
            while (mem_req_valid || snp_req_valid) begin
                @(posedge clk);
                mem_done = mem_req_valid && mem_req_ready;
                snp_done = snp_req_valid && snp_req_ready;
                @(negedge clk);
                if (mem_done) mem_req_valid = 1'b0;
                if (snp_done) snp_req_valid = 1'b0;
            end
        end
    endtask

    task fill_pool;
        begin
            for (p = 0; p < 16; p = p + 1)
                mem_op(1'b1, pool[p], 4'b1111, random_data(0), 4'd0);
        end
    endtask

    // Flip one stored bit in both the model and the reference, as {c, d} position.
    task flip(input [17:0] slot, input integer position);
        reg [19:0] address;
        reg [1:0] word_index;
        integer bit_in_word;
        begin
            if (position >= 135) begin
                address = {slot, 2'd0};
                bit_in_word = 27 + position - 135;
            end else if (position >= 108) begin
                address = {slot, 2'd0};
                bit_in_word = position - 108;
            end else begin
                word_index = 1 + (107 - position) / 36;
                address = {slot, word_index};
                bit_in_word = position % 36;
            end
            sram.array[address][bit_in_word] = !sram.array[address][bit_in_word];
            ref_word[address][bit_in_word] = !ref_word[address][bit_in_word];
        end
    endtask

    task counter_check;
        begin
            check(cnt_sram_busy == words_issued, "busy counter");
            check(cnt_ecc_corrected == corrected_seen, "corrected counter");
            check(cnt_ecc_fatal == fatal_seen, "fatal counter");
        end
    endtask

    task reset_counts;
        begin
            words_issued = 0;
            corrected_seen = 0;
            fatal_seen = 0;
            mem_head = mem_tail;
            snp_head = snp_tail;
        end
    endtask

    // SEQUENCE
    integer n;
    integer position;
    integer second;
    integer busy_start;
    integer turnarounds;
    reg     last_ce_n = 1'b1;
    reg     last_we_n = 1'b1;

    always @(posedge clk) begin
        last_ce_n <= pad_ce_n;
        last_we_n <= pad_we_n;
    end
    reg [134:0] value;

    initial begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        fill_pool;
        drain;

        // random traffic, back to back
        random_mode = 1'b1;
        repeat (N_RANDOM) @(posedge clk);
        stop_random;
        drain;
        counter_check;
        $display("random traffic: %0d responses, %0d stale reads forwarded", responses, sram.stale_reads);
        check(sram.stale_reads > 100, "forwarding exercised");

        // every single-bit error position
        for (position = 0; position < 144; position = position + 1) begin
            value = random_data(0);
            mem_op(1'b1, pool[position % 16], 4'b1111, value, 4'd1);
            drain;
            flip(pool[position % 16], position);
            mem_op(1'b0, pool[position % 16], 4'b1111, 135'd0, 4'd2);
            drain;
            mem_op(1'b0, pool[position % 16], 4'b0001, 135'd0, 4'd3);
            drain;
        end
        $display("single errors: %0d corrected", corrected_seen);
        check(corrected_seen == 144, "144 single errors corrected");

        // double errors
        for (n = 0; n < 300; n = n + 1) begin
            position = $urandom % 144;
            second = (position + 1 + $urandom % 143) % 144;
            mem_op(1'b1, pool[n % 16], 4'b1111, random_data(0), 4'd4);
            drain;
            flip(pool[n % 16], position);
            flip(pool[n % 16], second);
            mem_op(1'b0, pool[n % 16], 4'b1111, 135'd0, 4'd5);
            drain;
        end
        $display("double errors: %0d detected", fatal_seen);
        check(fatal_seen == 300, "300 double errors detected");
        counter_check;
        fill_pool;
        drain;

        // reset in mid-traffic, then an access in the first cycle after it
        for (n = 0; n < 20; n = n + 1) begin
            random_mode = 1'b1;
            repeat (50 + $urandom % 200) @(posedge clk);
            @(negedge clk);
            rst = 1'b1;
            random_mode = 1'b0;
            mem_req_valid = 1'b0;
            snp_req_valid = 1'b0;
            repeat (1 + $urandom % 4) @(posedge clk);
            reset_counts;
            @(negedge clk);
            rst = 1'b0;
            mem_req_valid = 1'b1;
            mem_req_write = 1'b1;
            mem_req_slot  = pool[n % 16];
            mem_req_mask  = 4'b1111;
            mem_req_data  = random_data(0);
            @(posedge clk);
            check(mem_req_ready, "accepted in first cycle after reset");
            @(negedge clk);
            mem_req_valid = 1'b0;
            mem_op(1'b0, pool[n % 16], 4'b1111, 135'd0, 4'd6);
            drain;
            fill_pool;
            drain;
            counter_check;
        end

        // saturated engine port keeps the bus busy every cycle
        mem_rate = 100;
        snp_rate = 100;
        random_mode = 1'b1;
        repeat (100) @(posedge clk);
        busy_start = cnt_sram_busy;
        turnarounds = 0;
        repeat (1000) begin
            @(posedge clk);
            if (pad_ce_n && !last_ce_n && last_we_n)
                turnarounds = turnarounds + 1;
        end
        $display("saturated: %0d accesses and %0d read-to-write turnarounds in 1000 cycles",
                 cnt_sram_busy - busy_start, turnarounds);
        check(cnt_sram_busy - busy_start + turnarounds == 1000, "one access every cycle but turnarounds");
        stop_random;
        drain;
        mem_rate = 80;
        snp_rate = 30;

        // long random run after the resets
        random_mode = 1'b1;
        repeat (N_RANDOM / 2) @(posedge clk);
        stop_random;
        drain;
        counter_check;

        check(sram.errors == 0, "no pin protocol error");
        $display("RD_LAT=%0d WR_LAT=%0d: %0d passed, %0d failed", RD_LAT, WR_LAT, passed, failed);
        $finish;
    end

endmodule
