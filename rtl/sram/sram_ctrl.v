// Slot-level controller for one pipelined ZBT SRAM with SECDED, link patches and write forwarding.

module sram_ctrl #(
    parameter RD_LAT = 4,
    parameter WR_LAT = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,           // rst of the next cycle

    // ENGINE PORT
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [1:0]   req_kind,
    input  wire [17:0]  req_slot,
    input  wire [3:0]   req_mask,
    input  wire [134:0] req_data,
    input  wire [35:0]  req_word0,
    input  wire         req_link,
    input  wire [17:0]  req_old,
    input  wire [17:0]  req_new,
    input  wire [5:0]   req_tag,
    output wire         rsp_valid,
    output wire [5:0]   rsp_tag,
    output wire [134:0] rsp_data,
    output wire [35:0]  rsp_word0,
    output wire         rsp_corrected,
    output wire         rsp_uncorrectable,
    input  wire         ecc_used_corrected,
    input  wire         ecc_used_fatal,
    output reg          wr_seen,
    output reg  [17:0]  wr_seen_slot,

    // SNAPSHOT PORT
    input  wire         snp_req_valid,
    output reg          snp_req_ready,
    input  wire [17:0]  snp_req_slot,
    input  wire [3:0]   snp_req_mask,
    input  wire [35:0]  snp_req_word0,
    input  wire [3:0]   snp_req_tag,
    output wire         snp_rsp_valid,
    output wire [3:0]   snp_rsp_tag,
    output wire [134:0] snp_rsp_data,
    output wire [35:0]  snp_rsp_word0,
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

    // COUNTERS AND OCCUPANCY
    output reg  [31:0]  cnt_ecc_corrected,
    output reg  [31:0]  cnt_ecc_fatal,
    output reg  [31:0]  cnt_sram_busy,
    output reg          occupancy_pending,  // engine request queued or patch open
    output reg          occupancy_busy      // engine or patch word issued
);

    localparam FWD_DEPTH = WR_LAT + RD_LAT;

    localparam [1:0] KIND_READ  = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_PATCH = 2'd2;

    localparam [1:0] DEST_ENGINE   = 2'd0;
    localparam [1:0] DEST_SNAPSHOT = 2'd1;
    localparam [1:0] DEST_PATCH    = 2'd2;

    function automatic [1:0] lowest(input [2:0] words);
        lowest = words[0] ? 2'd0 :
                 words[1] ? 2'd1 :
                 words[2] ? 2'd2 : 2'd3;
    endfunction

    // Words that a request issues: a write its mask and word 0, a read its
    // mask or word 0 alone, a patch its read of word 0.
    function automatic [3:0] words_of(input [1:0] kind, input [3:0] mask);
        words_of = kind == KIND_WRITE ? mask | 4'b0001 :
                   kind == KIND_READ && mask != 4'd0 ? mask : 4'b0001;
    endfunction

    // CHECK BITS AT ACCEPT
    // A patch runs the link change alone through an encoder. The code is
    // linear, so XOR with the stored check bits gives those of the patched slot.
    wire [17:0] link_change = req_old ^ req_new;
    wire [17:0] next_change = req_link ? link_change : 18'd0;
    wire [17:0] prev_change = req_link ? 18'd0 : link_change;
    wire [8:0]  write_check;
    wire [8:0]  patch_check;

    secded_enc u_write_enc (
        .data  (req_data),
        .check (write_check)
    );

    secded_enc u_patch_enc (
        .data  ({27'd0, next_change, prev_change, 72'd0}),
        .check (patch_check)
    );

    wire [35:0] accept_low = req_kind == KIND_WRITE ? req_data[35:0] :
                             req_kind == KIND_PATCH ? {17'd0, req_link, req_new} : req_word0;
    wire [8:0]  accept_check = req_kind == KIND_PATCH ? patch_check : write_check;

    // REQUEST QUEUE
    // Slot, kind and mask of the head sit in registers, loaded from the next
    // queue entry or straight from the port, because the issue decision
    // cannot wait for a distributed RAM read. The rest is read in place.
    reg  [3:0] queue_count;
    reg  [2:0] queue_write;
    reg  [2:0] queue_read;

    wire accept = req_valid && req_ready;

    reg  [149:0] queue_data    [0:7];
    reg  [23:0]  queue_control [0:7];

    always @(posedge clk)
        if (accept) begin
            queue_data[queue_write]    <= {req_tag, accept_check, req_data[134:36], accept_low};
            queue_control[queue_write] <= {req_kind, req_slot, req_mask};
        end

    wire [149:0] head_entry = queue_data[queue_read];
    wire [5:0]   head_tag     = head_entry[149:144];
    wire [8:0]   head_check   = head_entry[143:135];
    wire [134:0] head_payload = head_entry[134:0];

    reg  [1:0]  head_kind;
    reg  [17:0] head_slot;
    reg  [3:0]  head_mask;
    wire [23:0] following_control = queue_control[queue_read + 3'd1];

    reg        queue_empty;

    // Words of the head still to issue, a register loaded with the head and
    // cleared word by word, so that the pop decision does not wait for the
    // head's kind and mask to be decoded (record pnr-22).
    reg  [3:0] head_todo;
    wire [1:0] head_word  = lowest(head_todo[2:0]);
    wire       head_final = (head_todo & (head_todo - 4'd1)) == 4'd0;

    reg [35:0] head_write_word;

    always @* begin
        case (head_word)
            2'd0:    head_write_word = {head_check, head_payload[134:108]};
            2'd1:    head_write_word = head_payload[107:72];
            2'd2:    head_write_word = head_payload[71:36];
            default: head_write_word = head_payload[35:0];
        endcase
    end

    // OPEN PATCHES
    // A patch is open from the issue of its read until its second write
    // issues. Entries are taken, filled and retired in order.
    reg  [3:0]  patch_open;
    reg  [3:0]  patch_filled;
    reg  [17:0] patch_slot  [0:3];
    reg         patch_link  [0:3];
    reg  [17:0] patch_new   [0:3];
    reg  [8:0]  patch_flip  [0:3];      // check bits of the link change alone
    reg  [35:0] patch_word0 [0:3];
    reg  [1:0]  patch_head;
    reg  [1:0]  patch_tail;
    reg  [1:0]  patch_fill;
    reg         patch_second;           // word 0 written, word 1 next

    wire patch_full = &patch_open;
    wire patch_idle = patch_open == 4'd0;
    wire patch_armed = patch_open[patch_head] && patch_filled[patch_head];

    reg head_conflict;                  // head slot has an open patch

    // SNAPSHOT REQUEST
    reg        snp_valid;
    reg [17:0] snp_slot;
    reg [3:0]  snp_todo;
    reg [3:0]  snp_mask;
    reg [3:0]  snp_tag;
    reg [35:0] snp_word0;

    wire [1:0] snp_word  = lowest(snp_todo[2:0]);
    wire       snp_final = (snp_todo & (snp_todo - 4'd1)) == 4'd0;

    // ISSUE SELECTION
    // Patch writes go first, then the queue head. A snapshot word takes only
    // a cycle in which the engine has nothing queued, offered or open, so it
    // never delays an engine request.
    reg  prev_read;

    wire use_patch = patch_armed;
    wire use_head = !patch_armed && !queue_empty && !head_conflict &&
                    !(head_kind == KIND_PATCH && patch_full);
    wire use_snapshot = !patch_armed && queue_empty && patch_idle && !req_valid && snp_valid;

    wire select_write = use_patch || (use_head && head_kind == KIND_WRITE);
    wire bubble = select_write && prev_read;
    wire issue = (use_patch || use_head || use_snapshot) && !bubble && !rst;
    wire issue_write = issue && select_write;
    wire issue_read = issue && !select_write;

    wire head_issue = issue && use_head;
    wire head_pop = head_issue && head_final;
    wire patch_issue = issue && use_patch;
    wire snapshot_issue = issue && use_snapshot;

    // ISSUED WORD
    wire [35:0] patch_read_word0 = patch_word0[patch_head];
    wire [17:0] patch_new_link = patch_new[patch_head];

    reg [19:0] issue_addr;
    reg [35:0] issue_data;
    reg [3:0]  issue_bw_n;

    always @* begin
        if (use_patch) begin
            issue_addr = {patch_slot[patch_head], 1'b0, patch_second};
            if (!patch_second) begin
                issue_data = {patch_read_word0[35:27] ^ patch_flip[patch_head], patch_read_word0[26:0]};
                issue_bw_n = 4'b0111;
            end else begin
                issue_data = {patch_new_link, patch_new_link};
                issue_bw_n = patch_link[patch_head] ? 4'b0011 : 4'b1100;
            end
        end else if (use_head) begin
            issue_addr = {head_slot, head_word};
            issue_data = head_write_word;
            issue_bw_n = 4'b0000;
        end else begin
            issue_addr = {snp_slot, snp_word};
            issue_data = head_write_word;
            issue_bw_n = 4'b0000;
        end
    end

    // Lanes that a later read may take from the history. The patch read
    // word 0 in full, so its word 0 write is known in every lane.
    wire [3:0] issue_known = (use_patch && patch_second) ? ~issue_bw_n : 4'b1111;

    // QUEUE AND PATCH STATE
    wire [3:0] queue_next = queue_count + {3'd0, accept} - {3'd0, head_pop};

    // Ready is a flip-flop, because it feeds the engine's request select. It
    // is cleared a cycle ahead by rst_next, so it is never high in reset.
    always @(posedge clk)
        req_ready <= !rst_next && (rst || queue_next != 4'd8);

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 4'd0;
            queue_empty <= 1'b1;
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
        end else begin
            queue_count <= queue_next;
            queue_empty <= queue_next == 4'd0;
            if (accept)
                queue_write <= queue_write + 3'd1;
            if (head_pop)
                queue_read <= queue_read + 3'd1;
        end
    end

    wire head_from_port = head_pop ? queue_count == 4'd1 : queue_count == 4'd0;

    // Queue entries are never issued in reset, and the head is loaded again
    // from the port in the first cycle after it, when the queue is empty.
    always @(posedge clk)
        if (head_from_port) begin
            {head_kind, head_slot, head_mask} <= {req_kind, req_slot, req_mask};
            head_todo <= words_of(req_kind, req_mask);
        end else if (head_pop) begin
            {head_kind, head_slot, head_mask} <= following_control;
            head_todo <= words_of(following_control[23:22], following_control[3:0]);
        end else if (head_issue) begin
            head_todo[head_word] <= 1'b0;
        end

    // SAME-SLOT WAIT
    // The wait is registered for the head of the next cycle. Every candidate
    // slot is compared with the open patches in advance, and only the
    // retirement and the taking of a patch in this cycle are applied late.
    wire [17:0] following_slot = following_control[21:4];
    wire [3:0]  patch_retire = {4{patch_issue && patch_second}} & (4'b0001 << patch_head);
    wire        patch_taken = head_pop && head_kind == KIND_PATCH;

    reg [3:0] open_same_head;
    reg [3:0] open_same_following;
    reg [3:0] open_same_port;
    integer   p;

    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            open_same_head[p]      = patch_open[p] && patch_slot[p] == head_slot;
            open_same_following[p] = patch_open[p] && patch_slot[p] == following_slot;
            open_same_port[p]      = patch_open[p] && patch_slot[p] == req_slot;
        end
    end

    wire conflict_head = |(open_same_head & ~patch_retire);
    wire conflict_following = |(open_same_following & ~patch_retire) ||
                              (patch_taken && head_slot == following_slot);
    wire conflict_port = |(open_same_port & ~patch_retire) ||
                         (patch_taken && head_slot == req_slot);

    always @(posedge clk)
        if (rst)
            head_conflict <= 1'b0;
        else if (head_from_port)
            head_conflict <= conflict_port;
        else if (head_pop)
            head_conflict <= conflict_following;
        else
            head_conflict <= conflict_head;

    // A patch read that is still in the read pipeline at reset is dropped with
    // its entry, because the read pipeline is cleared too.
    wire patch_take = head_issue && head_kind == KIND_PATCH;
    reg  capture_patch;

    always @(posedge clk) begin
        if (rst) begin
            patch_open   <= 4'd0;
            patch_filled <= 4'd0;
            patch_head   <= 2'd0;
            patch_tail   <= 2'd0;
            patch_fill   <= 2'd0;
            patch_second <= 1'b0;
        end else begin
            if (patch_take) begin
                patch_open[patch_tail]   <= 1'b1;
                patch_filled[patch_tail] <= 1'b0;
                patch_tail <= patch_tail + 2'd1;
            end
            if (capture_patch) begin
                patch_filled[patch_fill] <= 1'b1;
                patch_fill <= patch_fill + 2'd1;
            end
            if (patch_issue) begin
                patch_second <= !patch_second;
                if (patch_second) begin
                    patch_open[patch_head] <= 1'b0;
                    patch_head <= patch_head + 2'd1;
                end
            end
        end
        if (patch_take) begin
            patch_slot[patch_tail] <= head_slot;
            patch_link[patch_tail] <= head_payload[18];
            patch_new[patch_tail]  <= head_payload[17:0];
            patch_flip[patch_tail] <= head_check;
        end
    end

    // SNAPSHOT STATE
    wire snp_accept = snp_req_valid && snp_req_ready;
    wire snp_valid_next = rst ? 1'b0 :
                          snp_accept ? 1'b1 :
                          snapshot_issue ? !snp_final : snp_valid;

    always @(posedge clk)
        snp_req_ready <= !rst_next && !snp_valid_next;

    always @(posedge clk) begin
        snp_valid <= snp_valid_next;
        if (rst) begin
            snp_todo  <= 4'd0;
        end else if (snp_accept) begin
            snp_slot  <= snp_req_slot;
            snp_mask  <= snp_req_mask;
            snp_todo  <= snp_req_mask == 4'd0 ? 4'b0001 : snp_req_mask;
            snp_tag   <= snp_req_tag;
            snp_word0 <= snp_req_word0;
        end else if (snapshot_issue) begin
            snp_todo  <= snp_todo & (snp_todo - 4'd1);
        end
    end

    // WRITE NOTICE
    always @(posedge clk) begin
        wr_seen      <= accept && req_kind != KIND_READ;
        wr_seen_slot <= req_slot;
    end

    // PAD OUTPUTS
    always @(posedge clk)
        prev_read <= issue_read;

    assign pad_adv_ld_n = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            pad_ce_n <= 1'b1;
            pad_we_n <= 1'b1;
            pad_bw_n <= 4'hF;
        end else begin
            pad_ce_n <= !issue;
            pad_we_n <= !issue_write;
            pad_bw_n <= issue_write ? issue_bw_n : 4'hF;
        end
        pad_addr <= issue_addr;
    end

    // WRITE HISTORY
    // Entry k holds the word issued k+1 cycles ago. It also times the write
    // data onto the pads. Reset clears it, because the SRAM clock stops one
    // cycle into reset and a read issued before it keeps driving the bus, so
    // write data of an earlier write would collide with it.
    reg [FWD_DEPTH-1:0] hist_valid;
    reg [19:0]          hist_addr  [0:FWD_DEPTH-1];
    reg [35:0]          hist_data  [0:FWD_DEPTH-1];
    reg [3:0]           hist_known [0:FWD_DEPTH-1];

    integer h;

    always @(posedge clk) begin
        hist_valid[0] <= issue_write;
        hist_addr[0]  <= issue_addr;
        hist_data[0]  <= issue_data;
        hist_known[0] <= issue_write ? issue_known : 4'd0;
        for (h = 1; h < FWD_DEPTH; h = h + 1) begin
            hist_valid[h] <= hist_valid[h-1] && !rst;
            hist_addr[h]  <= hist_addr[h-1];
            hist_data[h]  <= hist_data[h-1];
            hist_known[h] <= rst ? 4'd0 : hist_known[h-1];
        end
        pad_dq_oe <= hist_valid[WR_LAT-1] && !rst;
        pad_dq_o  <= hist_data[WR_LAT-1];
    end

    // FORWARDING MATCH
    // Lane by lane the youngest write wins. Reads come only from the queue
    // head or, with the queue empty, from the snapshot.
    wire [19:0] head_addr = {head_slot, head_word};
    wire [19:0] snapshot_addr = {snp_slot, snp_word};
    wire [1:0]  read_word = queue_empty ? snp_word : head_word;

    reg [FWD_DEPTH-1:0] head_match;
    reg [FWD_DEPTH-1:0] snapshot_match;
    integer             f;

    always @* begin
        for (f = 0; f < FWD_DEPTH; f = f + 1) begin
            head_match[f]     = hist_addr[f] == head_addr;
            snapshot_match[f] = hist_addr[f] == snapshot_addr;
        end
    end

    wire [FWD_DEPTH-1:0] read_match = queue_empty ? snapshot_match : head_match;

    reg [3:0]  fwd_lanes;
    reg [35:0] fwd_data;
    integer    e;
    integer    l;

    always @* begin
        fwd_lanes = 4'd0;
        fwd_data = hist_data[0];
        for (e = FWD_DEPTH - 1; e >= 0; e = e - 1)
            for (l = 0; l < 4; l = l + 1)
                if (read_match[e] && hist_known[e][l]) begin
                    fwd_lanes[l] = 1'b1;
                    fwd_data[9*l +: 9] = hist_data[e][9*l +: 9];
                end
    end

    // READ PIPELINE
    wire [3:0]  read_mask = use_head ? head_mask : snp_mask;
    wire [1:0]  read_dest = !use_head ? DEST_SNAPSHOT :
                            head_kind == KIND_PATCH ? DEST_PATCH : DEST_ENGINE;

    reg [RD_LAT:0] rq_valid;
    reg [RD_LAT:0] rq_final;
    reg [1:0]      rq_dest  [0:RD_LAT];
    reg [3:0]      rq_mask  [0:RD_LAT];
    reg [1:0]      rq_word  [0:RD_LAT];
    reg [5:0]      rq_tag   [0:RD_LAT];
    reg [35:0]     rq_word0 [0:RD_LAT];
    reg [3:0]      rq_lanes [0:RD_LAT];
    reg [35:0]     rq_data  [0:RD_LAT];

    integer r;

    always @(posedge clk) begin
        rq_valid[0] <= issue_read;
        rq_final[0] <= use_head ? head_final : snp_final;
        rq_dest[0]  <= read_dest;
        rq_mask[0]  <= read_mask;
        rq_word[0]  <= read_word;
        rq_tag[0]   <= use_head ? head_tag : {2'd0, snp_tag};
        rq_word0[0] <= use_head ? head_payload[35:0] : snp_word0;
        rq_lanes[0] <= fwd_lanes;
        rq_data[0]  <= fwd_data;
        for (r = 1; r <= RD_LAT; r = r + 1) begin
            rq_valid[r] <= rq_valid[r-1] && !rst;
            rq_final[r] <= rq_final[r-1];
            rq_dest[r]  <= rq_dest[r-1];
            rq_mask[r]  <= rq_mask[r-1];
            rq_word[r]  <= rq_word[r-1];
            rq_tag[r]   <= rq_tag[r-1];
            rq_word0[r] <= rq_word0[r-1];
            rq_lanes[r] <= rq_lanes[r-1];
            rq_data[r]  <= rq_data[r-1];
        end
    end

    // CAPTURE
    reg        cap_valid;
    reg        cap_final;
    reg [1:0]  cap_dest;
    reg [3:0]  cap_mask;
    reg [1:0]  cap_word_index;
    reg [5:0]  cap_tag;
    reg [35:0] cap_word0;
    reg [3:0]  cap_lanes;
    reg [35:0] cap_fwd_data;
    reg [35:0] cap_pad_data;

    always @(posedge clk) begin
        cap_valid      <= rq_valid[RD_LAT] && !rst;
        cap_final      <= rq_final[RD_LAT];
        cap_dest       <= rq_dest[RD_LAT];
        cap_mask       <= rq_mask[RD_LAT];
        cap_word_index <= rq_word[RD_LAT];
        cap_tag        <= rq_tag[RD_LAT];
        cap_word0      <= rq_word0[RD_LAT];
        cap_lanes      <= rq_lanes[RD_LAT];
        cap_fwd_data   <= rq_data[RD_LAT];
        cap_pad_data   <= pad_dq_i;
    end

    reg [35:0] cap_word;
    integer    c;

    always @* begin
        for (c = 0; c < 4; c = c + 1)
            cap_word[9*c +: 9] = cap_lanes[c] ? cap_fwd_data[9*c +: 9] : cap_pad_data[9*c +: 9];
    end

    always @* capture_patch = cap_valid && cap_dest == DEST_PATCH;

    always @(posedge clk)
        if (capture_patch)
            patch_word0[patch_fill] <= cap_word;

    // SLOT ASSEMBLY
    // Engine and snapshot gather apart, because engine words can fall between
    // two words of one snapshot request. The decoder reads the gather
    // registers in the cycle after the last word is captured.
    reg [35:0] gather_engine   [0:3];
    reg [35:0] gather_snapshot [0:3];

    reg        dec_valid;
    reg        dec_snapshot;
    reg        dec_correct;
    reg [6:0]  dec_side;

    integer g;

    always @(posedge clk) begin
        if (rst) begin
            for (g = 0; g < 4; g = g + 1) begin
                gather_engine[g]   <= 36'd0;
                gather_snapshot[g] <= 36'd0;
            end
        end else if (cap_valid && cap_dest == DEST_ENGINE) begin
            if (!cap_mask[0])
                gather_engine[0] <= cap_word0;
            gather_engine[cap_word_index] <= cap_word;
        end else if (cap_valid && cap_dest == DEST_SNAPSHOT) begin
            if (!cap_mask[0])
                gather_snapshot[0] <= cap_word0;
            gather_snapshot[cap_word_index] <= cap_word;
        end
        dec_valid    <= cap_valid && cap_final && cap_dest != DEST_PATCH && !rst;
        dec_snapshot <= cap_dest == DEST_SNAPSHOT;
        dec_correct  <= &cap_mask[3:1];
        dec_side     <= {&cap_mask, cap_tag};
    end

    wire [143:0] dec_code = dec_snapshot ?
                            {gather_snapshot[0], gather_snapshot[1], gather_snapshot[2], gather_snapshot[3]} :
                            {gather_engine[0], gather_engine[1], gather_engine[2], gather_engine[3]};

    // CHECK AND CORRECT
    wire         out_valid;
    wire [134:0] out_data;
    wire         out_corrected;
    wire         out_uncorrectable;
    wire [43:0]  out_side;

    secded_dec #(
        .SIDE_WIDTH (44)
    ) u_dec (
        .clk               (clk),
        .rst               (rst),
        .rst_next          (rst_next),
        .in_valid          (dec_valid),
        .in_correct        (dec_correct),
        .in_data           (dec_code[134:0]),
        .in_check          (dec_code[143:135]),
        .in_side           ({dec_snapshot, dec_side, dec_code[143:108]}),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_corrected     (out_corrected),
        .out_uncorrectable (out_uncorrectable),
        .out_side          (out_side)
    );

    // RESPONSES
    // The valids are flip-flop outputs with no reset term. The decoder clears
    // out_valid with rst_next, so no response leaves in reset.
    wire out_snapshot = out_side[43];
    wire out_full     = out_side[42];

    assign rsp_valid         = out_valid && !out_snapshot;
    assign rsp_tag           = out_side[41:36];
    assign rsp_data          = out_data;
    assign rsp_word0         = out_side[35:0];
    assign rsp_corrected     = out_corrected;
    assign rsp_uncorrectable = out_uncorrectable;

    assign snp_rsp_valid         = out_valid && out_snapshot;
    assign snp_rsp_tag           = out_side[39:36];
    assign snp_rsp_data          = out_data;
    assign snp_rsp_word0         = out_side[35:0];
    assign snp_rsp_corrected     = out_corrected;
    assign snp_rsp_uncorrectable = out_uncorrectable;

    // COUNTERS
    // Only full reads of the engine are counted here. Completion results are
    // counted by execute through the ecc_used strobes, once it uses them.
    wire       full_read = out_valid && !out_snapshot && out_full;
    wire [1:0] corrected_add = {1'b0, full_read && out_corrected} + {1'b0, ecc_used_corrected};
    wire [1:0] fatal_add = {1'b0, full_read && out_uncorrectable} + {1'b0, ecc_used_fatal};
    wire [32:0] corrected_sum = {1'b0, cnt_ecc_corrected} + {31'd0, corrected_add};
    wire [32:0] fatal_sum = {1'b0, cnt_ecc_fatal} + {31'd0, fatal_add};

    always @(posedge clk) begin
        if (rst) begin
            cnt_ecc_corrected <= 32'd0;
            cnt_ecc_fatal     <= 32'd0;
            cnt_sram_busy     <= 32'd0;
            occupancy_pending <= 1'b0;
            occupancy_busy    <= 1'b0;
        end else begin
            cnt_ecc_corrected <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
            cnt_ecc_fatal     <= fatal_sum[32] ? 32'hFFFF_FFFF : fatal_sum[31:0];
            if (!pad_ce_n && cnt_sram_busy != 32'hFFFF_FFFF)
                cnt_sram_busy <= cnt_sram_busy + 32'd1;
            occupancy_pending <= !queue_empty || !patch_idle;
            occupancy_busy    <= issue && !use_snapshot;
        end
    end

endmodule
