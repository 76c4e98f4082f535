// Slot-level controller for one pipelined ZBT SRAM with SECDED and write forwarding.

module sram_ctrl #(
    parameter RD_LAT = 4,
    parameter WR_LAT = 2
) (
    input  wire         clk,
    input  wire         rst,

    // ENGINE PORT
    input  wire         mem_req_valid,
    output wire         mem_req_ready,
    input  wire         mem_req_write,
    input  wire [17:0]  mem_req_slot,
    input  wire [3:0]   mem_req_mask,
    input  wire [134:0] mem_req_data,
    input  wire [3:0]   mem_req_tag,
    output wire         mem_rsp_valid,
    output wire [134:0] mem_rsp_data,
    output wire [3:0]   mem_rsp_tag,
    output wire         mem_rsp_corrected,
    output wire         mem_rsp_uncorrectable,

    // SNAPSHOT PORT
    input  wire         snp_req_valid,
    output wire         snp_req_ready,
    input  wire [17:0]  snp_req_slot,
    input  wire [3:0]   snp_req_mask,
    input  wire [3:0]   snp_req_tag,
    output wire         snp_rsp_valid,
    output wire [134:0] snp_rsp_data,
    output wire [3:0]   snp_rsp_tag,
    output wire         snp_rsp_corrected,
    output wire         snp_rsp_uncorrectable,

    // PADS
    output reg  [19:0]  pad_addr,
    output reg          pad_ce_n,
    output reg          pad_we_n,
    output wire         pad_adv_ld_n,
    output reg  [3:0]   pad_bw_n,
    output reg  [35:0]  pad_dq_o,
    output reg          pad_dq_oe,
    input  wire [35:0]  pad_dq_i,

    // COUNTERS
    output reg  [31:0]  cnt_ecc_corrected,
    output reg  [31:0]  cnt_ecc_fatal,
    output reg  [31:0]  cnt_sram_busy
);

    localparam FWD_DEPTH = WR_LAT + RD_LAT;

    // CHECK BITS OF A WRITE
    wire [8:0] write_check;

    secded_enc u_enc (
        .data  (mem_req_data),
        .check (write_check)
    );

    // REQUEST SEQUENCER
    reg         cur_valid;
    reg         cur_snapshot;
    reg         cur_write;
    reg         cur_correct;
    reg  [17:0] cur_slot;
    reg  [3:0]  cur_todo;               // words still to be issued
    reg  [3:0]  cur_tag;
    reg  [35:0] cur_words [0:3];

    wire [1:0] cur_word = cur_todo[0] ? 2'd0 :
                          cur_todo[1] ? 2'd1 :
                          cur_todo[2] ? 2'd2 : 2'd3;
    wire [3:0] cur_rest = cur_todo & (cur_todo - 4'd1);
    wire       cur_final = cur_rest == 4'd0;
    wire [19:0] cur_addr = {cur_slot, cur_word};

    // READ TO WRITE TURNAROUND
    // A write never follows a read in the next cycle. Its data would reach
    // the pads while the read data of the cycle before is still on the bus.
    reg  prev_read;
    wire bubble = cur_valid && cur_write && prev_read;

    wire accept_open = !rst && (!cur_valid || (cur_final && !bubble));
    assign mem_req_ready = accept_open;
    assign snp_req_ready = accept_open && !mem_req_valid;

    wire take_mem = mem_req_valid && accept_open;
    wire take_snp = snp_req_valid && snp_req_ready;

    always @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            cur_todo  <= 4'd0;
        end else if (take_mem) begin
            cur_valid    <= 1'b1;
            cur_snapshot <= 1'b0;
            cur_write    <= mem_req_write;
            cur_correct  <= !mem_req_write && mem_req_mask == 4'b1111;
            cur_slot     <= mem_req_slot;
            cur_todo     <= mem_req_mask | 4'b0001;
            cur_tag      <= mem_req_tag;
            cur_words[0] <= {write_check, mem_req_data[134:108]};
            cur_words[1] <= mem_req_data[107:72];
            cur_words[2] <= mem_req_data[71:36];
            cur_words[3] <= mem_req_data[35:0];
        end else if (take_snp) begin
            cur_valid    <= 1'b1;
            cur_snapshot <= 1'b1;
            cur_write    <= 1'b0;
            cur_correct  <= snp_req_mask == 4'b1111;
            cur_slot     <= snp_req_slot;
            cur_todo     <= snp_req_mask | 4'b0001;
            cur_tag      <= snp_req_tag;
        end else if (cur_valid && !bubble) begin
            cur_todo  <= cur_rest;
            cur_valid <= !cur_final;
        end
    end

    // PAD OUTPUTS
    wire issue_write = cur_valid && cur_write && !bubble;
    wire issue_read = cur_valid && !cur_write;

    always @(posedge clk)
        prev_read <= issue_read && !rst;

    assign pad_adv_ld_n = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            pad_ce_n <= 1'b1;
            pad_we_n <= 1'b1;
            pad_bw_n <= 4'hF;
        end else begin
            pad_ce_n <= !(issue_read || issue_write);
            pad_we_n <= !issue_write;
            pad_bw_n <= issue_write ? 4'h0 : 4'hF;
        end
        pad_addr <= cur_addr;
    end

    // WRITE HISTORY
    // Entry k holds the word issued k+1 cycles ago. It also times the write
    // data onto the pads. It is not cleared by reset, so a write whose address
    // has left still gets its data cycle and stays visible to later reads.
    reg [FWD_DEPTH-1:0] hist_valid;
    reg [19:0]          hist_addr [0:FWD_DEPTH-1];
    reg [35:0]          hist_data [0:FWD_DEPTH-1];

    integer h;

    always @(posedge clk) begin
        hist_valid[0] <= issue_write && !rst;
        hist_addr[0]  <= cur_addr;
        hist_data[0]  <= cur_words[cur_word];
        for (h = 1; h < FWD_DEPTH; h = h + 1) begin
            hist_valid[h] <= hist_valid[h-1];
            hist_addr[h]  <= hist_addr[h-1];
            hist_data[h]  <= hist_data[h-1];
        end
        pad_dq_oe <= hist_valid[WR_LAT-1];
        pad_dq_o  <= hist_data[WR_LAT-1];
    end

    // FORWARDING MATCH
    reg        fwd_hit;
    reg [35:0] fwd_data;
    integer    f;

    always @* begin
        fwd_hit = 1'b0;
        fwd_data = hist_data[0];
        for (f = FWD_DEPTH - 1; f >= 0; f = f - 1) begin
            if (hist_valid[f] && hist_addr[f] == cur_addr) begin
                fwd_hit = 1'b1;
                fwd_data = hist_data[f];
            end
        end
    end

    // READ PIPELINE
    reg [RD_LAT:0] rq_valid;
    reg [RD_LAT:0] rq_snapshot;
    reg [RD_LAT:0] rq_correct;
    reg [RD_LAT:0] rq_final;
    reg [RD_LAT:0] rq_fwd;
    reg [1:0]      rq_word [0:RD_LAT];
    reg [3:0]      rq_tag  [0:RD_LAT];
    reg [35:0]     rq_data [0:RD_LAT];

    integer r;

    always @(posedge clk) begin
        rq_valid[0]    <= issue_read && !rst;
        rq_snapshot[0] <= cur_snapshot;
        rq_correct[0]  <= cur_correct;
        rq_final[0]    <= cur_final;
        rq_fwd[0]      <= fwd_hit;
        rq_word[0]     <= cur_word;
        rq_tag[0]      <= cur_tag;
        rq_data[0]     <= fwd_data;
        for (r = 1; r <= RD_LAT; r = r + 1) begin
            rq_valid[r]    <= rq_valid[r-1] && !rst;
            rq_snapshot[r] <= rq_snapshot[r-1];
            rq_correct[r]  <= rq_correct[r-1];
            rq_final[r]    <= rq_final[r-1];
            rq_fwd[r]      <= rq_fwd[r-1];
            rq_word[r]     <= rq_word[r-1];
            rq_tag[r]      <= rq_tag[r-1];
            rq_data[r]     <= rq_data[r-1];
        end
    end

    // CAPTURE
    reg        cap_valid;
    reg        cap_snapshot;
    reg        cap_correct;
    reg        cap_final;
    reg        cap_fwd;
    reg [1:0]  cap_word_index;
    reg [3:0]  cap_tag;
    reg [35:0] cap_fwd_data;
    reg [35:0] cap_pad_data;

    always @(posedge clk) begin
        cap_valid      <= rq_valid[RD_LAT] && !rst;
        cap_snapshot   <= rq_snapshot[RD_LAT];
        cap_correct    <= rq_correct[RD_LAT];
        cap_final      <= rq_final[RD_LAT];
        cap_fwd        <= rq_fwd[RD_LAT];
        cap_word_index <= rq_word[RD_LAT];
        cap_tag        <= rq_tag[RD_LAT];
        cap_fwd_data   <= rq_data[RD_LAT];
        cap_pad_data   <= pad_dq_i;
    end

    // SLOT ASSEMBLY
    wire [35:0] cap_word = cap_fwd ? cap_fwd_data : cap_pad_data;

    reg [35:0] gather [0:3];            // words of the current slot read, zero when not read
    reg [35:0] merged [0:3];
    integer    m;

    always @* begin
        for (m = 0; m < 4; m = m + 1)
            merged[m] = (cap_word_index == m[1:0]) ? cap_word : gather[m];
    end

    reg         dec_valid;
    reg         dec_correct;
    reg [143:0] dec_code;
    reg [4:0]   dec_side;

    integer g;

    always @(posedge clk) begin
        if (rst || (cap_valid && cap_final)) begin
            for (g = 0; g < 4; g = g + 1)
                gather[g] <= 36'd0;
        end else if (cap_valid) begin
            gather[cap_word_index] <= cap_word;
        end
        dec_valid   <= cap_valid && cap_final && !rst;
        dec_correct <= cap_correct;
        dec_code    <= {merged[0], merged[1], merged[2], merged[3]};
        dec_side    <= {cap_snapshot, cap_tag};
    end

    // CHECK AND CORRECT
    wire         out_valid;
    wire [134:0] out_data;
    wire         out_corrected;
    wire         out_uncorrectable;
    wire [4:0]   out_side;

    secded_dec #(
        .SIDE_WIDTH (5)
    ) u_dec (
        .clk               (clk),
        .rst               (rst),
        .in_valid          (dec_valid),
        .in_correct        (dec_correct),
        .in_data           (dec_code[134:0]),
        .in_check          (dec_code[143:135]),
        .in_side           (dec_side),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_corrected     (out_corrected),
        .out_uncorrectable (out_uncorrectable),
        .out_side          (out_side)
    );

    // RESPONSES
    assign mem_rsp_valid         = out_valid && !out_side[4] && !rst;
    assign mem_rsp_data          = out_data;
    assign mem_rsp_tag           = out_side[3:0];
    assign mem_rsp_corrected     = out_corrected;
    assign mem_rsp_uncorrectable = out_uncorrectable;

    assign snp_rsp_valid         = out_valid && out_side[4] && !rst;
    assign snp_rsp_data          = out_data;
    assign snp_rsp_tag           = out_side[3:0];
    assign snp_rsp_corrected     = out_corrected;
    assign snp_rsp_uncorrectable = out_uncorrectable;

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            cnt_ecc_corrected <= 32'd0;
            cnt_ecc_fatal     <= 32'd0;
            cnt_sram_busy     <= 32'd0;
        end else begin
            if (out_valid && out_corrected && cnt_ecc_corrected != 32'hFFFF_FFFF)
                cnt_ecc_corrected <= cnt_ecc_corrected + 32'd1;
            if (out_valid && out_uncorrectable && cnt_ecc_fatal != 32'hFFFF_FFFF)
                cnt_ecc_fatal <= cnt_ecc_fatal + 32'd1;
            if (!pad_ce_n && cnt_sram_busy != 32'hFFFF_FFFF)
                cnt_sram_busy <= cnt_sram_busy + 32'd1;
        end
    end

endmodule
