// Self-checking test of the ZBT SRAM model.

`timescale 1ns / 1ps

module zbt_tb;
    reg         clk = 1'b0;
    reg  [19:0] addr = 20'd0;
    reg         ce_n = 1'b1, we_n = 1'b1, adv_ld_n = 1'b0;
    reg   [3:0] bw_n = 4'hF;
    reg  [35:0] dq_out = 36'd0;
    reg         dq_oe = 1'b0;
    wire [35:0] dq;
    integer     failures = 0;

    reg         jam = 1'b0;

    assign dq = dq_oe ? dq_out : 36'bz;
    assign dq = jam ? 36'hF_FFFF_FFFF : 36'bz;

    zbt_sram sram (.K(clk), .A(addr), .DQ(dq), .CE_N(ce_n), .WE_N(we_n),
                   .ADV_LD_N(adv_ld_n), .BW_N(bw_n));

    always #5 clk = ~clk;

    // BUS CYCLE QUEUE
    // Each cycle issues one command; data phases follow two edges later.
    reg        q_write [0:2];
    reg        q_valid [0:2];
    reg [35:0] q_data  [0:2];
    reg [35:0] expect_data [0:2];
    reg        expect_check [0:2];
    reg        expect_unknown [0:2];
    reg [35:0] read_back;

    task cycle(input valid, input write, input [19:0] a, input [35:0] d, input [3:0] bw,
               input check, input [35:0] expected, input unknown);
        begin
            @(negedge clk);
            ce_n = !valid;
            we_n = !write;
            addr = a;
            bw_n = write ? bw : 4'hF;
            q_valid[0] = valid; q_write[0] = write; q_data[0] = d;
            expect_check[0] = check; expect_data[0] = expected; expect_unknown[0] = unknown;
        end
    endtask

    always @(posedge clk) begin
        // Sample read data of the command two edges back
        if (q_valid[2] && !q_write[2] && expect_check[2]) begin
            read_back = dq;
            if (expect_unknown[2]) begin
`ifdef VERILATOR
                if (read_back === expect_data[2]) begin
`else
                if (^read_back !== 1'bx) begin
`endif
                    $display("FAIL read of a word in the write pipeline was not poisoned");
                    failures = failures + 1;
                end
            end else if (read_back !== expect_data[2]) begin
                $display("FAIL read %h expected %h at %0t", read_back, expect_data[2], $time);
                failures = failures + 1;
            end
        end
        q_valid[2] <= q_valid[1]; q_write[2] <= q_write[1]; q_data[2] <= q_data[1];
        expect_data[2] <= expect_data[1];
        expect_check[2] <= expect_check[1]; expect_unknown[2] <= expect_unknown[1];
        q_valid[1] <= q_valid[0]; q_write[1] <= q_write[0]; q_data[1] <= q_data[0];
        expect_data[1] <= expect_data[0];
        expect_check[1] <= expect_check[0]; expect_unknown[1] <= expect_unknown[0];
        q_valid[0] <= 1'b0;
    end

    // Drive write data in the cycle before its data edge
    always @(negedge clk) begin
        dq_oe <= q_valid[2] && q_write[2];
        dq_out <= q_data[2];
    end

    integer i;
    integer base_errors;

    initial begin
        q_valid[0] = 0; q_valid[1] = 0; q_valid[2] = 0;
        repeat (3) @(posedge clk);

        // Back-to-back writes then reads, and alternating
        for (i = 0; i < 8; i = i + 1)
            cycle(1, 1, i, 36'h0_1234_5000 + i, 4'h0, 0, 0, 0);
        for (i = 0; i < 8; i = i + 1)
            cycle(1, 0, i, 0, 4'hF, 1, 36'h0_1234_5000 + i, 0);
        for (i = 0; i < 8; i = i + 1) begin
            cycle(1, 1, 100 + i, 36'hA_0000_0000 + i, 4'h0, 0, 0, 0);
            cycle(1, 0, i, 0, 4'hF, 1, 36'h0_1234_5000 + i, 0);
        end

        // Byte write to lane 1 only
        cycle(1, 1, 5, 36'hF_FFFF_FFFF, 4'b1101, 0, 0, 0);
        cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);
        cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);
        cycle(1, 0, 5, 0, 4'hF, 1, (36'h0_1234_5005 & ~36'h3_FE00) | 36'h3_FE00, 0);

        // Read right after a write to the same word is poisoned
        cycle(1, 1, 200, 36'h5_5555_5555, 4'h0, 0, 0, 0);
        cycle(1, 0, 200, 0, 4'hF, 1, 36'h5_5555_5555, 1);
        cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);
        cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);
        cycle(1, 0, 200, 0, 4'hF, 1, 36'h5_5555_5555, 0);

        // Error injection
        repeat (4) cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);
        sram.flip_bit(20'd3, 6'd35);
        cycle(1, 0, 3, 0, 4'hF, 1, 36'h0_1234_5003 ^ 36'h8_0000_0000, 0);
        repeat (4) cycle(0, 0, 0, 0, 4'hF, 0, 0, 0);

        if (sram.errors != 0) begin
            $display("FAIL model reported %0d errors on legal traffic", sram.errors);
            failures = failures + 1;
        end

        // Contention is reported
        base_errors = sram.errors;
        cycle(1, 0, 1, 0, 4'hF, 0, 0, 0);
        @(negedge clk);
        ce_n = 1'b1;
        @(posedge clk);
        #2 jam = 1'b1;
        repeat (2) @(posedge clk);
        jam = 1'b0;
        if (sram.errors == base_errors) begin
            $display("FAIL contention not reported");
            failures = failures + 1;
        end

        // Burst is reported
        base_errors = sram.errors;
        @(negedge clk);
        adv_ld_n = 1'b1;
        @(negedge clk);
        adv_ld_n = 1'b0;
        if (sram.errors == base_errors) begin
            $display("FAIL burst not reported");
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS zbt_tb");
        else
            $display("FAIL zbt_tb failures=%0d", failures);
        $finish;
    end
endmodule
