// Level directory of one partition: list heads and tails, pending bitmaps, find-first-set.

module level_dir (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,               // listed bits and bitmaps cleared after reset

    // ENGINE PORT
    // One read or one write per cycle. A read is answered two cycles later
    // and sees every write issued before it.
    input  wire        rd_valid,
    input  wire [12:0] rd_level,
    input  wire        rd_parity,
    output reg         rd_done,
    output reg  [17:0] rd_head,
    output reg  [17:0] rd_tail,
    output reg         rd_listed,
    input  wire        wr_valid,
    input  wire        wr_head,
    input  wire        wr_tail,
    input  wire        wr_set,
    input  wire        wr_clear,
    input  wire [12:0] wr_level,
    input  wire        wr_parity,
    input  wire [17:0] wr_head_value,
    input  wire [17:0] wr_tail_value,
    output reg         wr_ready,            // room for a set or clear
    output wire        wr_ready_next,       // the same, next cycle (out of reset), for a copy beside execute

    // SECOND READ PORT
    input  wire        rd2_valid,
    input  wire [12:0] rd2_level,
    input  wire        rd2_parity,
    output reg         rd2_done,
    output reg  [17:0] rd2_head,
    output reg  [17:0] rd2_tail,
    output reg         rd2_listed,

    // FIND FIRST SET
    input  wire        sealed_parity,
    input  wire        ffs_req,
    input  wire        ffs_side,
    output reg         ffs_valid,
    output reg         ffs_found,
    output reg  [11:0] ffs_index
);

    // STORAGE
    // Heads, tails and listed bits are addressed {parity, level}. Bitmap word
    // {parity, side, index[11:6]} holds 64 levels, and summary {parity, side}
    // has one bit per nonzero bitmap word. The listed bits repeat the bitmaps
    // so that a read answers without waiting for a bitmap update.
    reg [17:0] head_ram   [0:16383];
    reg [17:0] tail_ram   [0:16383];
    reg        listed_ram [0:16383];
    reg [63:0] bitmap     [0:255];
    reg [63:0] summary    [0:3];

    // Two levels of eight. The bytes are encoded in one cycle and the group
    // is picked in the next, to keep each step shallow.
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

    function [7:0] byte_any;
        input [63:0] bits;
        integer k;
        for (k = 0; k < 8; k = k + 1)
            byte_any[k] = |bits[8 * k +: 8];
    endfunction

    function [23:0] byte_lowest;
        input [63:0] bits;
        integer k;
        for (k = 0; k < 8; k = k + 1)
            byte_lowest[3 * k +: 3] = lowest_of_8(bits[8 * k +: 8]);
    endfunction

    function [5:0] lowest_set;
        input [7:0]  groups;
        input [23:0] lows;
        reg   [2:0]  group;
        begin
            group      = lowest_of_8(groups);
            lowest_set = {group, lows[3 * group +: 3]};
        end
    endfunction

    // LIST ENDS AND LISTED BITS
    // Each RAM has one write port and one read port, which serves the
    // engine's reads and, in cycles without one, the pop lane's. A read is
    // registered once more after the RAM, because the block RAM's own
    // clock-to-output delay takes half a cycle.
    reg  [13:0] clear_addr;
    wire        clearing   = !ready;
    wire [13:0] write_addr = clearing ? clear_addr : {wr_parity, wr_level};

    reg         pend2;                      // pop lane read waiting for the port
    reg  [13:0] pend2_addr;
    wire        take2      = !rd_valid && (pend2 || rd2_valid);
    wire [13:0] read_addr  = rd_valid ? {rd_parity, rd_level} : pend2 ? pend2_addr : {rd2_parity, rd2_level};

    reg  [17:0] head_q, tail_q;
    reg         listed_q;
    reg         step_engine, step_pop;

    always @(posedge clk) begin
        if (wr_valid && wr_head)
            head_ram[write_addr] <= wr_head_value;
        head_q <= head_ram[read_addr];
    end

    always @(posedge clk) begin
        if (wr_valid && wr_tail)
            tail_ram[write_addr] <= wr_tail_value;
        tail_q <= tail_ram[read_addr];
    end

    always @(posedge clk) begin
        if (clearing || wr_valid && (wr_set || wr_clear))
            listed_ram[write_addr] <= !clearing && wr_set;
        listed_q <= listed_ram[read_addr];
    end

    always @(posedge clk) begin
        rd_head    <= head_q;
        rd_tail    <= tail_q;
        rd_listed  <= listed_q;
        rd2_head   <= head_q;
        rd2_tail   <= tail_q;
        rd2_listed <= listed_q;
        if (rd2_valid && !take2) begin
            pend2      <= 1'b1;
            pend2_addr <= {rd2_parity, rd2_level};
        end else if (take2) begin
            pend2 <= 1'b0;
        end
        step_engine <= rd_valid && !rst;
        step_pop    <= take2 && !rst;
        rd_done     <= step_engine && !rst;
        rd2_done    <= step_pop && !rst;
        if (rst)
            pend2 <= 1'b0;
    end

    // BITMAP UPDATES
    // Sets and clears wait in a queue for their bitmap word and summary bit.
    // A find-first-set starts only with the queue empty, so it sees every
    // update issued before it.
    reg [14:0] update_queue [0:15];         // {set, parity, level}
    reg [3:0]  update_write, update_read;
    reg [4:0]  update_count;

    wire       update_push = wr_valid && (wr_set || wr_clear) && ready;
    wire [4:0] update_next;

    always @(posedge clk)
        if (update_push)
            update_queue[update_write] <= {wr_set, wr_parity, wr_level};

    wire [14:0] update_head = update_queue[update_read];
    reg         pend_set;
    reg [12:0]  pend_level;
    reg         pend_parity;
    reg         update_pop;

    reg        ffs_pending;
    reg        ffs_pending_side;
    reg        word_nonzero;

    localparam S_INIT = 4'd0, S_IDLE = 4'd1, S_UPD = 4'd2, S_UPD_DONE = 4'd3, S_FFS = 4'd4, S_FFS_DONE = 4'd5,
               S_FFS_ADDR = 4'd6, S_UPD_SUM = 4'd7, S_UPD_WORD = 4'd8, S_FFS_SUM = 4'd9, S_FFS_PICK = 4'd10,
               S_FFS_END = 4'd11;
    reg [3:0] state;
    reg [7:0] init_word;

    // BITMAP PORT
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

    wire [1:0]  ffs_group   = {sealed_parity, ffs_pending_side};
    wire [63:0] ffs_summary = summary[ffs_group];
    reg  [5:0]  ffs_word;
    reg  [63:0] scan_word;                  // summary word being searched
    reg  [7:0]  scan_any;
    reg  [23:0] scan_lowest;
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
        S_UPD_DONE:
            bm_write = 1'b1;
        default: ;
        endcase
    end

    always @(posedge clk) begin
        ffs_valid  <= 1'b0;
        update_pop <= 1'b0;

        if (ffs_req) begin
            ffs_pending      <= 1'b1;
            ffs_pending_side <= ffs_side;
        end

        if (clearing)
            clear_addr <= clear_addr + 14'd1;

        case (state)
        S_INIT: begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'd255)
                state <= S_IDLE;
        end

        // An update popped in the last cycle has not left the count yet.
        S_IDLE:
            if (update_count != 5'd0 && !update_pop) begin
                {pend_set, pend_parity, pend_level} <= update_head;
                update_pop <= 1'b1;
                state      <= S_UPD;
            end else if (ffs_pending && update_count == 5'd0 && !update_pop) begin
                scan_word <= ffs_summary;
                state     <= S_FFS_SUM;
            end

        // SUMMARY SEARCH
        // No update runs until the search ends, so the summary word taken in
        // the idle state stays current.
        S_FFS_SUM: begin
            scan_any    <= byte_any(scan_word);
            scan_lowest <= byte_lowest(scan_word);
            state       <= S_FFS_PICK;
        end

        S_FFS_PICK:
            if (scan_any == 8'd0) begin
                ffs_pending <= 1'b0;
                ffs_valid   <= 1'b1;
                ffs_found   <= 1'b0;
                ffs_index   <= 12'd0;
                state       <= S_IDLE;
            end else begin
                ffs_word <= lowest_set(scan_any, scan_lowest);
                state    <= S_FFS_ADDR;
            end

        S_FFS_ADDR:
            state <= S_FFS;

        S_UPD:
            state <= S_UPD_WORD;

        S_UPD_WORD:
            state <= S_UPD_DONE;

        // The bitmap word is modified and written back here, and its summary
        // bit a cycle later.
        S_UPD_DONE: begin
            word_nonzero <= new_word != 64'd0;
            state        <= S_UPD_SUM;
        end

        S_UPD_SUM: begin
            summary[{pend_parity, pend_level[12]}][pend_level[11:6]] <= word_nonzero;
            state <= S_IDLE;
        end

        S_FFS:
            state <= S_FFS_DONE;

        // BITMAP WORD SEARCH
        S_FFS_DONE: begin
            scan_any    <= byte_any(bm_word);
            scan_lowest <= byte_lowest(bm_word);
            state       <= S_FFS_END;
        end

        S_FFS_END: begin
            ffs_pending <= 1'b0;
            ffs_valid   <= 1'b1;
            ffs_found   <= 1'b1;
            ffs_index   <= {ffs_word, lowest_set(scan_any, scan_lowest)};
            state       <= S_IDLE;
        end

        default:
            state <= S_IDLE;
        endcase

        if (state != S_INIT && clear_addr == 14'h3FFF)
            ready <= 1'b1;

        if (rst) begin
            state       <= S_INIT;
            init_word   <= 8'd0;
            clear_addr  <= 14'd0;
            ready       <= 1'b0;
            ffs_pending <= 1'b0;
            ffs_valid   <= 1'b0;
            update_pop  <= 1'b0;
            summary[0]  <= 64'd0;
            summary[1]  <= 64'd0;
            summary[2]  <= 64'd0;
            summary[3]  <= 64'd0;
        end
    end

    always @(posedge clk)
        if (rst) begin
            update_write <= 4'd0;
            update_read  <= 4'd0;
            update_count <= 5'd0;
            wr_ready     <= 1'b1;
        end else begin
            if (update_push)
                update_write <= update_write + 4'd1;
            if (update_pop)
                update_read <= update_read + 4'd1;
            update_count <= update_next;
            wr_ready     <= update_next < 5'd14;
        end

    // Execute gates its whole sequencer on the room for an update, through a
    // flip-flop of its own loaded from wr_ready_next; wr_ready is the same
    // flag here, which execute's simulation-only check compares with it.
    assign update_next = update_count + {4'd0, update_push} - {4'd0, update_pop};
    assign wr_ready_next = update_next < 5'd14;

    // SIMULATION ONLY: READY CHECK
`ifndef SYNTHESIS
    reg sim_reset_seen;
    initial sim_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            sim_reset_seen <= 1'b1;
        if (!rst && sim_reset_seen && wr_ready != (update_count < 5'd14))
            $error("level_dir: registered ready differs from the queue count");
    end
`endif

endmodule
