// Level directory of one partition: list heads and tails, pending bitmaps, find-first-set.

module level_dir (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,               // bitmaps cleared after reset

    // ENGINE COMMAND
    input  wire        cmd_valid,           // one cycle, one command outstanding
    input  wire        cmd_write_head,
    input  wire        cmd_write_tail,
    input  wire        cmd_set_bit,
    input  wire        cmd_clear_bit,
    input  wire [12:0] cmd_level,
    input  wire        cmd_parity,
    input  wire [17:0] cmd_head,
    input  wire [17:0] cmd_tail,
    output reg         cmd_done,
    output reg  [17:0] rd_head,
    output reg  [17:0] rd_tail,
    output reg         rd_listed,

    // FIND FIRST SET
    input  wire        sealed_parity,
    input  wire        ffs_req,
    input  wire        ffs_side,
    output reg         ffs_valid,
    output reg         ffs_found,
    output reg  [11:0] ffs_index
);

    // STORAGE
    // Heads and tails are addressed {parity, level}. Bitmap word {parity,
    // side, index[11:6]} holds 64 levels, and summary {parity, side} has one
    // bit per nonzero bitmap word.
    reg [17:0] head_ram [0:16383];
    reg [17:0] tail_ram [0:16383];
    reg [63:0] bitmap   [0:255];
    reg [63:0] summary  [0:3];

    // Two levels of eight, to keep the encoder shallow behind the RAM.
    function [2:0] lowest_of_8;
        input [7:0] bits;
        integer k;
        begin
            lowest_of_8 = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (bits[k])
                    lowest_of_8 = k[2:0];
        end
    endfunction

    function [5:0] lowest_set;
        input [63:0] bits;
        reg   [7:0]  groups;
        reg   [2:0]  group;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                groups[k] = |bits[8 * k +: 8];
            group = lowest_of_8(groups);
            lowest_set = {group, lowest_of_8(bits[8 * group +: 8])};
        end
    endfunction

    // COMMAND LATCH
    reg        pend_cmd;
    reg        pend_head, pend_tail, pend_set, pend_clear;
    reg [12:0] pend_level;
    reg        pend_parity;
    reg [17:0] pend_head_value, pend_tail_value;

    reg        ffs_pending;
    reg        ffs_pending_side;
    reg        word_nonzero;

    localparam S_INIT = 3'd0, S_IDLE = 3'd1, S_CMD = 3'd2, S_CMD_DONE = 3'd3, S_FFS = 3'd4, S_FFS_DONE = 3'd5,
               S_FFS_ADDR = 3'd6, S_CMD_SUM = 3'd7;
    reg [2:0] state;
    reg [7:0] init_word;

    // BITMAP PORT
    // RAM outputs are registered once more before any logic, because the
    // block RAM's own clock-to-output delay takes half a cycle.
    reg        bm_write;
    reg [7:0]  bm_addr;
    reg [63:0] bm_wdata;
    reg [63:0] bm_q;
    reg [63:0] bm_word;

    always @(posedge clk) begin
        if (bm_write)
            bitmap[bm_addr] <= bm_wdata;
        bm_q    <= bitmap[bm_addr];
        bm_word <= bm_q;
    end

    // LIST ENDS
    wire [13:0] list_addr = {pend_parity, pend_level};
    wire        list_go   = state == S_IDLE && pend_cmd;

    reg [17:0] head_q, tail_q;

    always @(posedge clk) begin
        if (list_go && pend_head)
            head_ram[list_addr] <= pend_head_value;
        if (list_go && pend_tail)
            tail_ram[list_addr] <= pend_tail_value;
        head_q  <= head_ram[list_addr];
        tail_q  <= tail_ram[list_addr];
        rd_head <= head_q;
        rd_tail <= tail_q;
    end

    // CONTROL
    wire [1:0]  ffs_group   = {sealed_parity, ffs_pending_side};
    wire [63:0] ffs_summary = summary[ffs_group];
    reg  [5:0]  ffs_word;
    wire [63:0] set_word    = bm_word | (64'd1 << pend_level[5:0]);
    wire [63:0] clear_word  = bm_word & ~(64'd1 << pend_level[5:0]);
    wire [63:0] new_word    = pend_set ? set_word : clear_word;

    always @(*) begin
        bm_write = 1'b0;
        bm_addr  = {pend_parity, pend_level[12:6]};
        bm_wdata = new_word;
        case (state)
        S_INIT: begin
            bm_write = 1'b1;
            bm_addr  = init_word;
            bm_wdata = 64'd0;
        end
        S_FFS_ADDR:
            bm_addr = {sealed_parity, ffs_pending_side, ffs_word};
        S_CMD_DONE:
            bm_write = pend_set || pend_clear;
        default: ;
        endcase
    end

    always @(posedge clk) begin
        cmd_done  <= 1'b0;
        ffs_valid <= 1'b0;

        if (cmd_valid) begin
            pend_cmd        <= 1'b1;
            pend_head       <= cmd_write_head;
            pend_tail       <= cmd_write_tail;
            pend_set        <= cmd_set_bit;
            pend_clear      <= cmd_clear_bit;
            pend_level      <= cmd_level;
            pend_parity     <= cmd_parity;
            pend_head_value <= cmd_head;
            pend_tail_value <= cmd_tail;
        end

        if (ffs_req) begin
            ffs_pending      <= 1'b1;
            ffs_pending_side <= ffs_side;
        end

        case (state)
        S_INIT: begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'd255) begin
                ready <= 1'b1;
                state <= S_IDLE;
            end
        end

        S_IDLE:
            if (pend_cmd) begin
                state <= S_CMD;
            end else if (ffs_pending) begin
                if (ffs_summary == 64'd0) begin
                    ffs_pending <= 1'b0;
                    ffs_valid   <= 1'b1;
                    ffs_found   <= 1'b0;
                    ffs_index   <= 12'd0;
                end else begin
                    ffs_word <= lowest_set(ffs_summary);
                    state    <= S_FFS_ADDR;
                end
            end

        S_FFS_ADDR:
            state <= S_FFS;

        S_CMD:
            state <= S_CMD_DONE;

        // Reads and writes of the list ends were issued in S_IDLE. The
        // bitmap word is modified and written back here, and its summary bit
        // a cycle later.
        // The engine is told a cycle before the summary is written. Its next
        // command cannot be latched before this returns to S_IDLE.
        S_CMD_DONE: begin
            rd_listed    <= bm_word[pend_level[5:0]];
            word_nonzero <= new_word != 64'd0;
            cmd_done     <= 1'b1;
            state        <= S_CMD_SUM;
        end

        S_CMD_SUM: begin
            pend_cmd <= 1'b0;
            if (pend_set || pend_clear)
                summary[{pend_parity, pend_level[12]}][pend_level[11:6]] <= word_nonzero;
            state <= S_IDLE;
        end

        S_FFS:
            state <= S_FFS_DONE;

        S_FFS_DONE: begin
            ffs_pending <= 1'b0;
            ffs_valid   <= 1'b1;
            ffs_found   <= 1'b1;
            ffs_index   <= {ffs_word, lowest_set(bm_word)};
            state       <= S_IDLE;
        end

        default:
            state <= S_IDLE;
        endcase

        if (rst) begin
            state       <= S_INIT;
            init_word   <= 8'd0;
            ready       <= 1'b0;
            pend_cmd    <= 1'b0;
            ffs_pending <= 1'b0;
            cmd_done    <= 1'b0;
            ffs_valid   <= 1'b0;
            summary[0]  <= 64'd0;
            summary[1]  <= 64'd0;
            summary[2]  <= 64'd0;
            summary[3]  <= 64'd0;
        end
    end

endmodule
