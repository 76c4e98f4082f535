// Pin-level model of a 1M x 36 pipelined ZBT SRAM.

`timescale 1ns / 1ps

// A command, with its byte writes, is registered at edge n and has its data
// on the bus for edge n+2. Read data are driven from T_CO after edge n+1
// until T_OH after edge n+2, and write data are sampled at edge n+2, so reads
// and writes follow each other with no idle cycle. OE# is taken as tied low.
module zbt_sram #(
    parameter real T_CO = 3.2,      // clock to read data valid, ns
    parameter real T_OH = 1.0,      // read data hold after the next edge, ns
    parameter      MAX_REPORTS = 10
) (
    input        K,
    input [19:0] A,
    inout [35:0] DQ,
    input        CE_N,
    input        WE_N,
    input        ADV_LD_N,
    input  [3:0] BW_N
);
    reg [35:0] mem [0:1048575];

    integer errors;
    integer reads;
    integer writes;
    integer poisoned;                   // reads that returned lanes still in the write pipeline

    initial begin
        errors = 0;
        reads = 0;
        writes = 0;
        poisoned = 0;
    end

    task report(input [8*64-1:0] text, input [19:0] address);
        begin
            errors = errors + 1;
            if (errors <= MAX_REPORTS)
                $display("zbt_sram %m: %0s, address %h at %0t", text, address, $time);
        end
    endtask

    // Flip one bit of one word, for error injection
    task flip_bit(input [19:0] word, input [5:0] bit_index);
        mem[word][bit_index] = ~mem[word][bit_index];
    endtask

    // PRELOAD
    // Every group of four words gets one slot image, as if the table had
    // been cleared before time zero.
    integer w;

    task preload(input [35:0] word0, input [35:0] word1, input [35:0] word2, input [35:0] word3);
        for (w = 0; w < 1048576; w = w + 1)
            case (w % 4)
                0: mem[w] = word0;
                1: mem[w] = word1;
                2: mem[w] = word2;
                default: mem[w] = word3;
            endcase
    endtask

    // CLEAR WATCH
    // From watch_clear() on, the first write to each word must carry the
    // whole slot image word for its place, so a full table clear shows
    // whether the preload matches what the controller writes.
    reg        watching;
    reg        written [0:1048575];
    reg [35:0] image [0:3];
    integer    clear_words;
    integer    clear_mismatches;

    initial begin
        watching = 1'b0;
        clear_words = 0;
        clear_mismatches = 0;
    end

    task watch_clear(input [35:0] word0, input [35:0] word1, input [35:0] word2, input [35:0] word3);
        begin
            image[0] = word0;
            image[1] = word1;
            image[2] = word2;
            image[3] = word3;
            for (w = 0; w < 1048576; w = w + 1)
                written[w] = 1'b0;
            watching = 1'b1;
        end
    endtask

    function [35:0] poison(input dummy);
`ifdef VERILATOR
        poison = {$random, $random};
`else
        poison = 36'bx;
`endif
    endfunction

    // COMMAND HISTORY
    // Slot h[k] holds the command registered k edges ago.
    reg        h_valid [0:4];
    reg        h_write [0:4];
    reg [19:0] h_addr  [0:4];
    reg  [3:0] h_lanes [0:4];       // lanes written, registered with the command
    integer    k;

    initial
        for (k = 0; k < 5; k = k + 1) begin
            h_valid[k] = 1'b0;
            h_write[k] = 1'b0;
            h_addr[k] = 20'd0;
            h_lanes[k] = 4'd0;
        end

    // BUS DRIVE
    reg        drive;
    reg [35:0] drive_value;
    reg        next_drive;
    reg [35:0] next_value;

    initial begin
        drive = 1'b0;
        drive_value = 36'd0;
    end

    assign DQ = drive ? drive_value : 36'bz;

    reg [35:0] word;
    reg [35:0] lane_mask;

    // An edge at time zero comes from initial values, not from the board
    always @(posedge K) if ($time != 0) begin
        // Read data of the last cycle must still be on the bus as driven
        if (drive && DQ !== drive_value)
            report("bus contention on a read data cycle", h_addr[1]);

        // Advance the history
        for (k = 4; k > 0; k = k - 1) begin
            h_valid[k] = h_valid[k - 1];
            h_write[k] = h_write[k - 1];
            h_addr[k] = h_addr[k - 1];
            h_lanes[k] = h_lanes[k - 1];
        end
        h_valid[0] = 1'b0;
        h_write[0] = 1'b0;
        h_lanes[0] = 4'd0;

        // Register the new command
        if (ADV_LD_N === 1'b1)
            report("ADV/LD# high, burst is not supported", A);
        else if (ADV_LD_N !== 1'b0 || CE_N !== 1'b0 && CE_N !== 1'b1)
            report("unknown ADV/LD# or CE#", A);
        else if (CE_N === 1'b0) begin
            if (WE_N !== 1'b0 && WE_N !== 1'b1)
                report("unknown WE#", A);
            else if (^A === 1'bx)
                report("unknown address", A);
            else if (!WE_N && ^BW_N === 1'bx)
                report("unknown byte write", A);
            else begin
                h_valid[0] = 1'b1;
                h_write[0] = !WE_N;
                h_addr[0] = A;
                h_lanes[0] = WE_N ? 4'd0 : ~BW_N;
            end
        end

        // Write data of the command two edges back
        // Byte writes are registered with the command, as in ZBT data sheets.
        if (h_valid[2] && h_write[2]) begin
            writes = writes + 1;
            lane_mask = {{9{h_lanes[2][3]}}, {9{h_lanes[2][2]}}, {9{h_lanes[2][1]}}, {9{h_lanes[2][0]}}};
            if (^(DQ & lane_mask) === 1'bx)
                report("unknown or undriven write data", h_addr[2]);
            mem[h_addr[2]] = (mem[h_addr[2]] & ~lane_mask) | (DQ & lane_mask);
            if (watching && !written[h_addr[2]]) begin
                written[h_addr[2]] = 1'b1;
                clear_words = clear_words + 1;
                if (h_lanes[2] != 4'hF || mem[h_addr[2]] !== image[h_addr[2] % 4]) begin
                    clear_mismatches = clear_mismatches + 1;
                    if (clear_mismatches <= MAX_REPORTS)
                        $display("zbt_sram %m: first write of word %h is %h, the empty slot image has %h",
                                 h_addr[2], mem[h_addr[2]], image[h_addr[2] % 4]);
                end
            end
        end

        // Read data of the command one edge back, for the next edge
        next_drive = h_valid[1] && !h_write[1];
        next_value = 36'd0;
        if (next_drive) begin
            reads = reads + 1;
            word = mem[h_addr[1]];

            // Lanes of a write still in the device pipeline are poisoned
            if ((h_valid[2] && h_write[2] && h_addr[2] == h_addr[1] && h_lanes[2] != 4'd0) ||
                (h_valid[3] && h_write[3] && h_addr[3] == h_addr[1] && h_lanes[3] != 4'd0))
                poisoned = poisoned + 1;
            for (k = 2; k <= 3; k = k + 1)
                if (h_valid[k] && h_write[k] && h_addr[k] == h_addr[1]) begin
                    lane_mask = {{9{h_lanes[k][3]}}, {9{h_lanes[k][2]}},
                                 {9{h_lanes[k][1]}}, {9{h_lanes[k][0]}}};
                    word = (word & ~lane_mask) | (poison(1'b0) & lane_mask);
                end
            next_value = word;
        end
    end

    // Output timing after each edge
    always @(posedge K) if ($time != 0) begin
        #(T_OH);
        drive = next_drive;
        drive_value = poison(1'b0);
        #(T_CO - T_OH);
        drive_value = next_value;
    end
endmodule
