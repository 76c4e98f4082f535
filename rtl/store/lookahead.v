// Engine window: the operations between dispatch and the end of execute, and their SRAM reads.

`include "mbo_defs.vh"

module lookahead #(
    parameter DEPTH = 5                     // ring entries in use at most, execute's own included
) (
    input  wire         clk,
    input  wire         rst,

    // FROM DISPATCH
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [2:0]   in_type,
    input  wire         in_side,
    input  wire [31:0]  in_id,
    input  wire [31:0]  in_price,
    input  wire [31:0]  in_qty,
    input  wire [63:0]  in_seq,
    input  wire [31:0]  in_hash,
    input  wire         in_follower,
    input  wire         in_annex,           // reads the annex's bucket pair of the message behind it
    input  wire         in_st_valid,        // stash result known at entry (stash empty)
    input  wire         in_st_search,       // a search for this entry has started
    input  wire [5:0]   in_st_gen,
    output wire         room,
    output wire         room_pair,
    output wire [2:0]   tail_index,
    output reg  [7:0]   id_valid,
    output wire [255:0] ids,
    output wire         drain_present,

    input  wire         pop_in_valid,
    input  wire [12:0]  pop_in_level,
    output wire         pop_busy,

    // STASH SEARCH RESULT
    input  wire         st_done,
    input  wire [2:0]   st_entry,
    input  wire         st_hit,
    input  wire [5:0]   st_index,

    // DIRECTORY, SECOND PORT, AND EXECUTE'S WRITES
    output reg          dir_rd_valid,
    output reg  [12:0]  dir_rd_level,
    output reg          dir_rd_parity,
    input  wire         dir_rd_done,
    input  wire [17:0]  dir_rd_head,
    input  wire [17:0]  dir_rd_tail,
    input  wire         dir_rd_listed,
    input  wire         dir_wr_valid,
    input  wire [13:0]  dir_wr_key,         // {parity, level}
    input  wire         dir_wr_head,
    input  wire         dir_wr_tail,
    input  wire         dir_wr_set,
    input  wire         dir_wr_clear,
    input  wire [17:0]  dir_wr_head_value,
    input  wire [17:0]  dir_wr_tail_value,
    input  wire         open_iv,

    // ENGINE WRITES
    input  wire         post_valid,
    input  wire [16:0]  post_bucket,

    // SRAM READS
    output reg          req_valid,
    input  wire         req_ready,
    output reg  [17:0]  req_slot,
    output reg  [3:0]   req_mask,
    output reg  [35:0]  req_word0,
    output reg  [5:0]   req_tag,
    input  wire         rsp_valid,
    input  wire [5:0]   rsp_tag,
    input  wire [2:0]   rsp_entry_ahead,    // entry of the response a cycle before rsp_valid
    input  wire         rsp_alt_ahead,      // its bucket (way bit 1), the same cycle
    input  wire [21:0]  rsp_tag_ahead,      // its tag's kind, state and key (word 0 bits 26:5), the same cycle
    input  wire [134:0] rsp_data,
    input  wire [35:0]  rsp_word0,
    input  wire         rsp_corrected,
    input  wire         rsp_uncorrectable,

    // HEAD, TO EXECUTE
    output wire         head_valid,
    output wire         head_fresh,
    output wire         head_redo,          // stale or a follower, to be read again by execute
    output wire         head_go,            // valid and ready for execute, a retire aside
    output wire [1:0]   head_kind,
    output wire [2:0]   head_type,
    output wire         head_side,
    output wire [31:0]  head_id,
    output wire [31:0]  head_price,
    output wire [31:0]  head_qty,
    output wire [63:0]  head_seq,
    output wire [16:0]  head_bucket,
    output wire [14:0]  head_rem,
    output wire [3:0]   head_have,
    output wire [143:0] head_tags,
    output wire [1:0]   head_comp_valid,
    output wire [3:0]   head_comp_way,
    output wire [269:0] head_comp_data,
    output wire [1:0]   head_comp_corrected,
    output wire [1:0]   head_comp_bad,
    output wire         head_many,
    output wire         head_st_valid,
    output wire [5:0]   head_st_gen,
    output wire         head_st_hit,
    output wire [5:0]   head_st_index,
    input  wire         head_retire,

    output wire         pop_ready,
    output wire         pop_stale,
    output wire [12:0]  pop_level,
    output wire [17:0]  pop_head,
    output wire [17:0]  pop_tail,
    output wire         pop_listed,
    output wire [17:0]  pop_slot,
    output wire [134:0] pop_data,
    output wire         pop_corrected,
    output wire         pop_bad,
    input  wire         pop_retire
);

    localparam [1:0] OPK_NONE  = 2'd0;      // gap or other, no reads
    localparam [1:0] OPK_DRAIN = 2'd2;
    localparam [1:0] OPK_ANNEX = 2'd3;

    localparam [5:0] KS_CLEAN = 6'b010001;

    localparam [2:0] PH_IDLE = 3'd0, PH_PRIMARY = 3'd1, PH_ALTERNATE = 3'd2, PH_COMPLETE = 3'd3,
                     PH_EXTRA = 3'd4;

    `include "alt_mask.vh"

    function valid_code;
        input [5:0] ks;
        valid_code = ks == 6'd0 ||
                     (ks[5:4] == 2'b01 && ks[2:0] >= 3'b001 && ks[2:0] <= 3'b101) ||
                     (ks[5:4] == 2'b10 && !ks[3] && ks[2:0] >= 3'b010 && ks[2:0] <= 3'b101) ||
                     (ks[5:4] == 2'b11 && ks[2:0] == 3'b000);
    endfunction

    // RING
    reg  [2:0]   head, tail;
    reg  [3:0]   count;
    reg  [7:0]   e_valid;
    reg  [1:0]   e_kind     [0:7];
    reg  [31:0]  e_id       [0:7];
    reg  [16:0]  e_b1       [0:7];
    reg  [16:0]  e_b2       [0:7];
    reg  [14:0]  e_rem      [0:7];
    reg  [131:0] e_op       [0:7];      // {type, side, price, qty, seq}
    reg  [7:0]   e_follower, e_stale, e_started, e_done, e_many, e_found_pending;
    reg  [7:0]   e_id_kind;             // a message or drain step, whose ID later messages follow
    reg  [7:0]   e_go;                  // valid, and a gap, done, stale or a follower
    reg  [2:0]   e_phase    [0:7];
    reg  [5:0]   e_issue    [0:7];      // reads still to issue: tags of ways 0 to 3, completions 0 and 1
    reg  [2:0]   e_out      [0:7];      // reads issued and not yet answered
    reg  [3:0]   e_have     [0:7];
    reg  [3:0]   e_near     [0:7];
    reg  [3:0]   e_exact    [0:7];
    reg  [3:0]   e_empty    [0:7];
    reg  [1:0]   e_cand0    [0:7];
    reg  [1:0]   e_cand1    [0:7];
    reg  [1:0]   e_comp     [0:7];      // completions issued
    reg  [1:0]   e_ccorr    [0:7];
    reg  [1:0]   e_cbad     [0:7];
    reg  [7:0]   e_st_valid, e_st_pending, e_st_hit;
    reg  [5:0]   e_st_gen   [0:7];
    reg  [5:0]   e_st_index [0:7];

    reg  [35:0]  tag_word   [0:31];     // {entry, way}
    reg  [134:0] comp_word  [0:15];     // {entry, completion}

    assign room       = count < DEPTH[3:0];
    assign room_pair  = count < DEPTH[3:0] - 4'd1;
    assign tail_index = tail;

    integer e, i, j, k, n, r, u, c;         // loop indices, one per always block

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : id_out
            assign ids[32 * g +: 32] = e_id[g];
        end
    endgenerate

    always @(*)
        for (i = 0; i < 8; i = i + 1)
            id_valid[i] = e_valid[i] && e_id_kind[i];

    reg drain_any;

    always @(*) begin
        drain_any = 1'b0;
        for (j = 0; j < 8; j = j + 1)
            if (e_valid[j] && e_kind[j] == OPK_DRAIN)
                drain_any = 1'b1;
    end

    assign drain_present = drain_any;

    // POP LANE
    // The lane keeps the directory entry of its level current by applying
    // execute's writes to it, and reads the next record of the list as soon
    // as a record is in, so that the flush's next pop of the same level
    // finds its record waiting.
    localparam [2:0] PP_IDLE = 3'd0, PP_DIR = 3'd1, PP_DIR_WAIT = 3'd2, PP_DECIDE = 3'd3, PP_READ = 3'd4,
                     PP_READ_WAIT = 3'd5, PP_DONE = 3'd6;

    reg          p_valid;
    reg  [2:0]   p_phase;
    reg  [12:0]  p_level;
    reg          p_dir_valid, p_dir_dirty;
    reg  [13:0]  p_key;
    reg  [17:0]  p_head, p_tail;
    reg          p_listed;
    reg  [17:0]  p_slot;
    reg  [134:0] p_data;
    reg          p_corrected, p_bad, p_stale, p_started;
    reg          n_valid, n_issue, n_done, n_stale, n_started, n_corrected, n_bad;
    reg  [17:0]  n_slot;
    reg  [134:0] n_data;
    reg          last_iv;

    wire [13:0]  p_want = {~open_iv, p_level};
    wire [17:0]  p_next = p_data[107:90];

    assign pop_busy      = p_valid;
    assign pop_ready     = p_valid && p_phase == PP_DONE && !pop_retire;
    assign pop_stale     = p_stale;
    assign pop_level     = p_level;
    assign pop_head      = p_head;
    assign pop_tail      = p_tail;
    assign pop_listed    = p_listed;
    assign pop_slot      = p_slot;
    assign pop_data      = p_data;
    assign pop_corrected = p_corrected;
    assign pop_bad       = p_bad;

    // READ PICK
    // A read is picked in one cycle and turned into a request in the next.
    // The entry in execute goes first, then the one after it, then the
    // lowest index, which keeps the pick shallow. The pop lane goes before
    // all of them. The grant is one-hot and each entry clears its own lowest
    // issue bit, so the encoded pick only feeds the queue below and stays
    // out of the loop back into the issue bits.
    reg        pick_any, pick_pop;
    reg [2:0]  pick_entry;
    reg [2:0]  pick_read;

    reg [7:0]  can_pick, lower_can, grant;
    reg [7:0]  pickable;                // valid with reads to issue
    reg [5:0]  first_issue [0:7];       // lowest issue bit of each entry
    reg [2:0]  first_read  [0:7];
    reg [1:0]  first_way   [0:7];
    reg [1:0]  pick_way;
    reg        can_head, can_after;
    reg [7:0]  head_hot, after_hot;     // head and head + 1, one-hot

    reg pick_next;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            can_pick[k]    = pickable[k];
            first_issue[k] = e_issue[k] & ~{e_issue[k][4:0] | {e_issue[k][3:0], 1'b0} | {e_issue[k][2:0], 2'b0} |
                                            {e_issue[k][1:0], 3'b0} | {e_issue[k][0], 4'b0}, 1'b0};
            first_read[k]  = e_issue[k][0] ? 3'd0 : e_issue[k][1] ? 3'd1 : e_issue[k][2] ? 3'd2 :
                             e_issue[k][3] ? 3'd3 : e_issue[k][4] ? 3'd4 : 3'd5;
            first_way[k]   = e_issue[k][3:0] != 4'd0 ? first_read[k][1:0] : e_issue[k][4] ? e_cand0[k] : e_cand1[k];
        end
        lower_can[0] = 1'b0;
        for (k = 1; k < 8; k = k + 1)
            lower_can[k] = lower_can[k - 1] || can_pick[k - 1];
        can_head  = (can_pick & head_hot) != 8'd0;
        can_after = (can_pick & after_hot) != 8'd0;
        for (k = 0; k < 8; k = k + 1)
            grant[k] = can_pick[k] && (head_hot[k] || !can_head && (after_hot[k] || !can_after && !lower_can[k]));

        pick_next  = n_issue && !(p_valid && p_phase == PP_READ);
        pick_pop   = p_valid && p_phase == PP_READ || n_issue;
        pick_any   = can_pick != 8'd0 || pick_pop;
        pick_entry = 3'd0;
        pick_read  = 3'd0;
        pick_way   = 2'd0;
        for (k = 0; k < 8; k = k + 1) begin
            pick_entry = pick_entry | (grant[k] ? k[2:0] : 3'd0);
            pick_read  = pick_read | (grant[k] ? first_read[k] : 3'd0);
            pick_way   = pick_way | (grant[k] ? first_way[k] : 2'd0);
        end
        if (pick_pop)
            pick_read = 3'd6;
    end

    // The picks wait in a queue of two for the request register, so that a
    // pick never depends on the port taking a request in the same cycle.
    reg        sel_pop  [0:1];
    reg        sel_next [0:1];
    reg [2:0]  sel_entry [0:1];
    reg [2:0]  sel_read [0:1];
    reg [1:0]  sel_way  [0:1];          // way of the slot, candidates resolved at the pick
    reg [1:0]  sel_count;

    wire        load_req   = sel_count != 2'd0 && (!req_valid || req_ready);
    wire        take_pick  = pick_any && sel_count != 2'd2;
    wire [7:0]  issue_grant = sel_count != 2'd2 && !pick_pop ? grant : 8'd0;
    wire [16:0] sel_bucket = sel_way[0][1] ? e_b2[sel_entry[0]] : e_b1[sel_entry[0]];
    wire        sel_slot1  = sel_count == 2'd2 || sel_count == 2'd1 && !load_req;

    always @(posedge clk) begin
        if (rst)
            sel_count <= 2'd0;
        else
            sel_count <= sel_count + {1'b0, take_pick} - {1'b0, load_req};
        if (load_req) begin
            sel_pop[0]   <= sel_pop[1];
            sel_next[0]  <= sel_next[1];
            sel_entry[0] <= sel_entry[1];
            sel_read[0]  <= sel_read[1];
            sel_way[0]   <= sel_way[1];
        end
        if (take_pick && !sel_slot1) begin
            sel_pop[0]   <= pick_pop;
            sel_next[0]  <= pick_next;
            sel_entry[0] <= pick_entry;
            sel_read[0]  <= pick_read;
            sel_way[0]   <= pick_way;
        end
        if (take_pick && sel_slot1) begin
            sel_pop[1]   <= pick_pop;
            sel_next[1]  <= pick_next;
            sel_entry[1] <= pick_entry;
            sel_read[1]  <= pick_read;
            sel_way[1]   <= pick_way;
        end
    end

    always @(posedge clk) begin
        if (rst)
            req_valid <= 1'b0;
        else if (load_req)
            req_valid <= 1'b1;
        else if (req_ready)
            req_valid <= 1'b0;
        // Loaded whenever the register is free, whether or not a request
        // is selected, so that the port's ready stays out of a decoded
        // reset of the constants. Without a selection req_valid falls.
        if (!req_valid || req_ready) begin
            req_tag <= {sel_pop[0] ? {2'd0, sel_next[0]} : sel_entry[0], sel_read[0]};
            if (sel_pop[0]) begin
                req_slot  <= sel_next[0] ? n_slot : p_slot;
                req_mask  <= 4'b1111;
                req_word0 <= 36'd0;
            end else begin
                req_slot  <= {sel_bucket, sel_way[0][0]};
                req_mask  <= sel_read[0][2] ? 4'b1110 : 4'b0001;
                req_word0 <= tag_word[{sel_entry[0], sel_way[0]}];
            end
        end
    end

    // RESPONSES
    // A tag is screened as it arrives. A near tag (within one bit of the
    // wanted kind and key, or an invalid code) needs a completion read, and
    // an exact one shows where the order probably is.
    wire        rsp_ring   = rsp_valid && rsp_tag[2:0] <= 3'd5;
    wire [2:0]  rsp_entry  = rsp_tag[5:3];
    wire [1:0]  rsp_way    = rsp_tag[1:0];
    wire [5:0]  rsp_ks     = rsp_word0[26:21];
    reg  [14:0] rsp_rem;

    // The entry's key remainder is read from the tag at the controller's
    // port, a cycle ahead, so that the near test starts at a flip-flop.
    // Only the tail entry is written, and it has no read outstanding. The
    // tag's difference from the wanted kind and key, and the tests of its
    // kind and state field alone, are registered in that same cycle from the
    // controller's response, so the near test starts at the difference
    // instead of at the response register and the remainder. An annex
    // entry wants the annex kind, so that an annex tag with one flipped key
    // bit is still near.
    reg  [17:0] rsp_diff;
    reg         rsp_empty, rsp_code, rsp_order;

    always @(posedge clk) begin
        rsp_rem   <= e_rem[rsp_entry_ahead];
        rsp_diff  <= {rsp_tag_ahead[21:20], rsp_tag_ahead[15:0]} ^
                     {e_kind[rsp_entry_ahead] == OPK_ANNEX, 1'b1, rsp_alt_ahead, e_rem[rsp_entry_ahead]};
        rsp_empty <= rsp_tag_ahead[21:16] == 6'd0;
        rsp_code  <= valid_code(rsp_tag_ahead[21:16]);
        rsp_order <= rsp_tag_ahead[21:20] == 2'b01;
    end

    // At most one bit of the difference set, without a subtraction: each
    // group of four bits gives "all zero" and "at most one", and pairs of
    // groups are joined in a balanced tree, so the near test is five LUTs
    // deep from the registered difference instead of a carry chain or a
    // chain of eighteen.
    function [1:0] group_test;              // {all zero, at most one} of four bits
        input [3:0] q;
        group_test = {q == 4'd0, !(q[0] & q[1] | q[0] & q[2] | q[0] & q[3] |
                                   q[1] & q[2] | q[1] & q[3] | q[2] & q[3])};
    endfunction

    function [1:0] join_test;               // the same of two groups together
        input [1:0] a, b;
        join_test = {a[1] & b[1], a[1] & b[0] | a[0] & b[1]};
    endfunction

    wire [1:0]  nt_g0  = group_test(rsp_diff[3:0]);
    wire [1:0]  nt_g1  = group_test(rsp_diff[7:4]);
    wire [1:0]  nt_g2  = group_test(rsp_diff[11:8]);
    wire [1:0]  nt_g3  = group_test(rsp_diff[15:12]);
    wire [1:0]  nt_g4  = group_test({2'b00, rsp_diff[17:16]});
    wire [1:0]  nt_g01 = join_test(nt_g0, nt_g1);
    wire [1:0]  nt_g23 = join_test(nt_g2, nt_g3);
    wire [1:0]  nt_all = join_test(join_test(nt_g01, nt_g23), nt_g4);

    wire        rsp_near   = !rsp_empty && (nt_all[0] || !rsp_code);
    wire        rsp_exact  = nt_all[1] && rsp_code;
    wire [17:0] comp_diff  = {rsp_data[134:133], rsp_data[128:113]} ^
                             {2'b01, rsp_tag[0] ? e_cand1[rsp_entry][1] : e_cand0[rsp_entry][1], rsp_rem};
    wire        comp_pending = comp_diff == 18'd0 && rsp_data[134:129] != KS_CLEAN && !rsp_uncorrectable;

    always @(posedge clk)
        if (rsp_ring && !rsp_tag[2])
            tag_word[{rsp_entry, rsp_way}] <= rsp_word0;

    always @(posedge clk)
        if (rsp_ring && rsp_tag[2])
            comp_word[{rsp_entry, rsp_tag[0]}] <= rsp_data;

    // CANDIDATES
    // The first two near tags in way order are completed by lookahead, and
    // execute reads all four slots itself when there are more.
    function [6:0] candidates;              // {many, count[1:0], second[1:0], first[1:0]}
        input [3:0] near;
        reg   [1:0] first, second, found;
        reg         many;
        integer w;
        begin
            first  = 2'd0;
            second = 2'd0;
            found  = 2'd0;
            many   = 1'b0;
            for (w = 0; w < 4; w = w + 1)
                if (near[w]) begin
                    if (found == 2'd0)
                        first = w[1:0];
                    else if (found == 2'd1)
                        second = w[1:0];
                    else
                        many = 1'b1;
                    if (found != 2'd2)
                        found = found + 2'd1;
                end
            candidates = {many, found, second, first};
        end
    endfunction

    reg [6:0] cand_all [0:7];
    reg [6:0] cand_primary [0:7];

    always @(*)
        for (n = 0; n < 8; n = n + 1) begin
            cand_all[n]     = candidates(e_near[n] & e_have[n]);
            cand_primary[n] = candidates(e_near[n] & e_have[n] & 4'b0011);
        end

    // PICKABLE ENTRIES
    // The pick reads a register copy of "valid with reads to issue", so the
    // grant starts at a flip-flop and the loop back through the issue bits
    // is shorter. A granted entry keeps a read when two or more of its bits
    // were set, which is known before the grant, so the grant selects last.
    reg  [7:0] pick_rest, pick_many;
    reg        phase_more;

    always @(*)
        for (r = 0; r < 8; r = r + 1) begin
            pick_many[r] = (e_issue[r] & (e_issue[r] - 6'd1)) != 6'd0;
            case (e_phase[r])
            PH_PRIMARY:   phase_more = !(e_kind[r] != OPK_DRAIN && e_exact[r][1:0] != 2'b00) ||
                                       cand_primary[r][5:4] != 2'd0;
            PH_ALTERNATE: phase_more = cand_all[r][5:4] != 2'd0;
            PH_COMPLETE:  phase_more = e_found_pending[r] && e_have[r][3:2] == 2'b00 && e_empty[r][1:0] == 2'b00;
            default:      phase_more = 1'b0;
            endcase
            if (head_retire && head == r[2:0])
                pick_rest[r] = 1'b0;
            else if (in_valid && room && tail == r[2:0])
                pick_rest[r] = in_kind != OPK_NONE && !in_follower;
            else if (e_valid[r] && e_phase[r] != PH_IDLE && e_issue[r] == 6'd0 && e_out[r] == 3'd0)
                pick_rest[r] = phase_more;
            else
                pick_rest[r] = pickable[r];
        end

    always @(posedge clk)
        for (u = 0; u < 8; u = u + 1)
            if (rst)
                pickable[u] <= 1'b0;
            else if (issue_grant[u])
                pickable[u] <= pick_many[u] && !(head_retire && head == u[2:0]);
            else
                pickable[u] <= pick_rest[u];

    // ENTRY STATE

    always @(posedge clk) begin
        dir_rd_valid <= 1'b0;

        // new entry
        if (in_valid && room) begin
            e_valid[tail]         <= 1'b1;
            e_kind[tail]          <= in_annex ? OPK_ANNEX : in_kind;
            e_id_kind[tail]       <= in_kind != OPK_NONE && !in_annex;
            e_id[tail]            <= in_id;
            e_b1[tail]            <= in_hash[31:15] ^ (in_annex ? `ANNEX_SALT : 17'd0);
            e_b2[tail]            <= in_hash[31:15] ^ (in_annex ? `ANNEX_SALT : 17'd0) ^ alt_mask(in_hash[14:0]);
            e_rem[tail]           <= in_hash[14:0];
            e_op[tail]            <= {in_type, in_side, in_price, in_qty, in_seq};
            e_follower[tail]      <= in_follower && in_kind != OPK_NONE;
            e_stale[tail]         <= 1'b0;
            e_started[tail]       <= 1'b0;
            e_done[tail]          <= in_kind == OPK_NONE;
            e_go[tail]            <= in_kind == OPK_NONE || in_follower;
            e_many[tail]          <= 1'b0;
            e_found_pending[tail] <= 1'b0;
            e_phase[tail]         <= in_kind == OPK_NONE || in_follower ? PH_IDLE : in_annex ? PH_ALTERNATE : PH_PRIMARY;
            e_issue[tail]         <= in_kind == OPK_NONE || in_follower ? 6'd0 : in_annex ? 6'b001111 : 6'b000011;
            e_out[tail]           <= 3'd0;
            e_have[tail]          <= 4'd0;
            e_near[tail]          <= 4'd0;
            e_exact[tail]         <= 4'd0;
            e_empty[tail]         <= 4'd0;
            e_comp[tail]          <= 2'd0;
            e_st_valid[tail]      <= in_st_valid;
            e_st_pending[tail]    <= in_st_search;
            e_st_hit[tail]        <= 1'b0;
            e_st_gen[tail]        <= in_st_gen;
            tail                  <= tail + 3'd1;
        end

        if (st_done && e_st_pending[st_entry]) begin
            e_st_pending[st_entry] <= 1'b0;
            e_st_valid[st_entry]   <= 1'b1;
            e_st_hit[st_entry]     <= st_hit;
            e_st_index[st_entry]   <= st_index;
        end

        // stale marks
        for (e = 0; e < 8; e = e + 1)
            if (post_valid && e_valid[e] && e_started[e] && (post_bucket == e_b1[e] || post_bucket == e_b2[e])) begin
                e_stale[e] <= 1'b1;
                e_go[e]    <= 1'b1;
            end

        // responses
        for (e = 0; e < 8; e = e + 1)
            e_out[e] <= e_out[e] + {2'd0, issue_grant[e]}
                                 - {2'd0, rsp_ring && rsp_entry == e[2:0]};
        if (rsp_ring && !rsp_tag[2]) begin
            e_have[rsp_entry][rsp_way]  <= 1'b1;
            e_near[rsp_entry][rsp_way]  <= rsp_near;
            e_exact[rsp_entry][rsp_way] <= rsp_exact && rsp_order;
            e_empty[rsp_entry][rsp_way] <= rsp_empty;
        end
        if (rsp_ring && rsp_tag[2]) begin
            e_ccorr[rsp_entry][rsp_tag[0]] <= rsp_corrected;
            e_cbad[rsp_entry][rsp_tag[0]]  <= rsp_uncorrectable;
            if (comp_pending)
                e_found_pending[rsp_entry] <= 1'b1;
        end

        // phases
        // A message reads the alternate bucket unless a primary tag matches
        // exactly, and an annex entry reads all four tags at once. A pending
        // record found in a full primary bucket also gets the alternate tags,
        // because a sealed one needs a free slot.
        for (e = 0; e < 8; e = e + 1)
            if (e_valid[e] && e_phase[e] != PH_IDLE && e_issue[e] == 6'd0 && e_out[e] == 3'd0) begin
                case (e_phase[e])
                PH_PRIMARY:
                    if (e_kind[e] != OPK_DRAIN && e_exact[e][1:0] != 2'b00) begin
                        e_cand0[e] <= cand_primary[e][1:0];
                        e_cand1[e] <= cand_primary[e][3:2];
                        e_comp[e]  <= {cand_primary[e][5], cand_primary[e][5] | cand_primary[e][4]};
                        e_issue[e] <= {cand_primary[e][5], cand_primary[e][5] | cand_primary[e][4], 4'b0000};
                        e_phase[e] <= PH_COMPLETE;
                    end else begin
                        e_issue[e] <= 6'b001100;
                        e_phase[e] <= PH_ALTERNATE;
                    end
                PH_ALTERNATE: begin
                    e_cand0[e] <= cand_all[e][1:0];
                    e_cand1[e] <= cand_all[e][3:2];
                    e_many[e]  <= cand_all[e][6];
                    e_comp[e]  <= {cand_all[e][5], cand_all[e][5] | cand_all[e][4]};
                    e_issue[e] <= {cand_all[e][5], cand_all[e][5] | cand_all[e][4], 4'b0000};
                    e_phase[e] <= cand_all[e][5:4] == 2'd0 ? PH_IDLE : PH_COMPLETE;
                    e_done[e]  <= cand_all[e][5:4] == 2'd0;
                    if (cand_all[e][5:4] == 2'd0)
                        e_go[e] <= 1'b1;
                end
                PH_COMPLETE:
                    if (e_found_pending[e] && e_have[e][3:2] == 2'b00 && e_empty[e][1:0] == 2'b00) begin
                        e_issue[e] <= 6'b001100;
                        e_phase[e] <= PH_EXTRA;
                    end else begin
                        e_phase[e] <= PH_IDLE;
                        e_done[e]  <= 1'b1;
                        e_go[e]    <= 1'b1;
                    end
                default: begin
                    e_phase[e] <= PH_IDLE;
                    e_done[e]  <= 1'b1;
                    e_go[e]    <= 1'b1;
                end
                endcase
            end

        if (head_retire) begin
            e_valid[head]      <= 1'b0;
            e_go[head]         <= 1'b0;
            e_st_pending[head] <= 1'b0;
            head               <= head + 3'd1;
            head_hot           <= {head_hot[6:0], head_hot[7]};
            after_hot          <= {after_hot[6:0], after_hot[7]};
        end

        count <= count + {3'd0, in_valid && room} - {3'd0, head_retire};

        // pop lane
        if (post_valid && p_valid && p_started && post_bucket == p_slot[17:1])
            p_stale <= 1'b1;
        if (post_valid && n_valid && n_started && post_bucket == n_slot[17:1])
            n_stale <= 1'b1;
        if (dir_wr_valid && p_dir_valid && dir_wr_key == p_key) begin
            if (dir_wr_head)
                p_head <= dir_wr_head_value;
            if (dir_wr_tail)
                p_tail <= dir_wr_tail_value;
            if (dir_wr_set || dir_wr_clear)
                p_listed <= dir_wr_set;
        end
        if (dir_wr_valid && dir_wr_key == p_want)
            p_dir_dirty <= 1'b1;
        last_iv <= open_iv;
        if (last_iv != open_iv)
            p_dir_valid <= 1'b0;

        if (pick_next && sel_count != 2'd2) begin
            n_issue   <= 1'b0;
            n_started <= 1'b1;
        end
        if (rsp_valid && rsp_tag == 6'b001110) begin
            n_data      <= rsp_data;
            n_corrected <= rsp_corrected;
            n_bad       <= rsp_uncorrectable;
            n_done      <= 1'b1;
        end

        // The lane's record loads on the phase alone, so that the head
        // compare stays out of its enable. A prefetched record loaded and
        // not taken is replaced by the lane's own read before PP_DONE.
        if (p_phase == PP_DECIDE && p_listed && n_valid && n_done)
            p_data <= n_data;
        if (p_phase == PP_READ_WAIT)
            p_data <= rsp_data;

        case (p_phase)
        PP_IDLE:
            if (pop_in_valid) begin
                p_valid <= 1'b1;
                p_level <= pop_in_level;
                p_phase <= p_dir_valid && p_key == {~open_iv, pop_in_level} ? PP_DECIDE : PP_DIR;
            end
        PP_DIR: begin
            dir_rd_valid  <= 1'b1;
            dir_rd_level  <= p_level;
            dir_rd_parity <= ~open_iv;
            p_dir_valid   <= 1'b0;
            p_dir_dirty   <= 1'b0;
            p_phase       <= PP_DIR_WAIT;
        end
        PP_DIR_WAIT:
            if (dir_rd_done && (p_dir_dirty || dir_wr_valid && dir_wr_key == p_want)) begin
                p_phase <= PP_DIR;
            end else if (dir_rd_done) begin
                p_dir_valid <= 1'b1;
                p_key       <= p_want;
                p_head      <= dir_rd_head;
                p_tail      <= dir_rd_tail;
                p_listed    <= dir_rd_listed;
                p_phase     <= PP_DECIDE;
            end
        // An empty level needs no record. A prefetched record is taken when
        // it is the head now and no write has touched its bucket.
        PP_DECIDE:
            if (!p_listed) begin
                p_phase <= PP_DONE;
            end else if (n_valid && n_slot == p_head && !n_done) begin
                p_phase <= PP_DECIDE;
            end else if (n_valid && n_done && n_slot == p_head && !n_stale) begin
                p_slot      <= n_slot;
                p_corrected <= n_corrected;
                p_bad       <= n_bad;
                p_stale     <= 1'b0;
                p_started   <= 1'b1;
                n_valid     <= 1'b0;
                p_phase     <= PP_DONE;
            end else if (!n_valid || n_done) begin
                n_valid   <= 1'b0;
                p_slot    <= p_head;
                p_stale   <= 1'b0;
                p_started <= 1'b0;
                p_phase   <= PP_READ;
            end
        PP_READ:
            if (sel_count != 2'd2) begin
                p_started <= 1'b1;
                p_phase   <= PP_READ_WAIT;
            end
        PP_READ_WAIT:
            if (rsp_valid && rsp_tag == 6'b000110) begin
                p_corrected <= rsp_corrected;
                p_bad       <= rsp_uncorrectable;
                p_phase     <= PP_DONE;
            end
        PP_DONE: begin
            if (p_listed && p_head != p_tail && !n_valid && !p_bad) begin
                n_valid   <= 1'b1;
                n_issue   <= 1'b1;
                n_done    <= 1'b0;
                n_stale   <= 1'b0;
                n_started <= 1'b0;
                n_slot    <= p_next;
            end
            if (pop_retire) begin
                p_valid <= 1'b0;
                p_phase <= PP_IDLE;
            end
        end
        default:
            p_phase <= PP_IDLE;
        endcase

        // issue
        // A granted entry is valid and has issue bits left, so no phase
        // update above touches it. The grant comes last because it arrives
        // last.
        for (e = 0; e < 8; e = e + 1)
            if (issue_grant[e]) begin
                e_issue[e]   <= e_issue[e] & ~first_issue[e];
                e_started[e] <= 1'b1;
            end

        if (rst) begin
            head         <= 3'd0;
            head_hot     <= 8'b0000_0001;
            after_hot    <= 8'b0000_0010;
            tail         <= 3'd0;
            count        <= 4'd0;
            e_valid      <= 8'd0;
            e_go         <= 8'd0;
            e_st_pending <= 8'd0;
            p_valid      <= 1'b0;
            p_phase      <= PP_IDLE;
            p_dir_valid  <= 1'b0;
            n_valid      <= 1'b0;
            n_issue      <= 1'b0;
            dir_rd_valid <= 1'b0;
            for (e = 0; e < 8; e = e + 1) begin
                e_out[e]   <= 3'd0;
                e_issue[e] <= 6'd0;
                e_phase[e] <= PH_IDLE;
            end
        end
    end

    // HEAD
    // A retire asked for in this cycle already counts, because execute
    // looks again in the next cycle.
    assign head_valid  = e_valid[head] && !head_retire;
    assign head_fresh  = e_valid[head] && !head_retire && (e_kind[head] == OPK_NONE ||
                         e_done[head] && !e_stale[head] && !e_follower[head]);
    assign head_redo   = e_valid[head] && !head_retire && e_kind[head] != OPK_NONE &&
                         (e_stale[head] || e_follower[head]);
    assign head_go     = (e_go & head_hot) != 8'd0;
    assign head_kind   = e_kind[head];
    assign head_st_valid = e_st_valid[head];
    assign head_st_gen   = e_st_gen[head];
    assign head_st_hit   = e_st_hit[head];
    assign head_st_index = e_st_index[head];

    // HEAD RECORD
    // The operation, its tags and its completions are registered on the way
    // to execute and lag the head by a cycle. Execute loads them no earlier
    // than the cycle after it saw the head fresh, and a fresh entry has no
    // read outstanding, so they are settled by then.
    reg [131:0] head_op_q;
    reg [31:0]  head_id_q;
    reg [16:0]  head_bucket_q;
    reg [14:0]  head_rem_q;
    reg [3:0]   head_have_q;
    reg [143:0] head_tags_q;
    reg [1:0]   head_comp_valid_q, head_comp_corrected_q, head_comp_bad_q;
    reg [3:0]   head_comp_way_q;
    reg [269:0] head_comp_data_q;
    reg         head_many_q;

    always @(posedge clk) begin
        head_op_q             <= e_op[head];
        head_id_q             <= e_id[head];
        head_bucket_q         <= e_b1[head];
        head_rem_q            <= e_rem[head];
        head_have_q           <= e_have[head];
        head_tags_q           <= {tag_word[{head, 2'd3}], tag_word[{head, 2'd2}], tag_word[{head, 2'd1}],
                                  tag_word[{head, 2'd0}]};
        head_comp_valid_q     <= e_comp[head];
        head_comp_way_q       <= {e_cand1[head], e_cand0[head]};
        head_comp_data_q      <= {comp_word[{head, 1'b1}], comp_word[{head, 1'b0}]};
        head_comp_corrected_q <= e_ccorr[head];
        head_comp_bad_q       <= e_cbad[head];
        head_many_q           <= e_many[head];
    end

    assign head_id     = head_id_q;
    assign {head_type, head_side, head_price, head_qty, head_seq} = head_op_q;
    assign head_bucket = head_bucket_q;
    assign head_rem    = head_rem_q;
    assign head_have   = head_have_q;
    assign head_tags   = head_tags_q;
    assign head_comp_valid     = head_comp_valid_q;
    assign head_comp_way       = head_comp_way_q;
    assign head_comp_data      = head_comp_data_q;
    assign head_comp_corrected = head_comp_corrected_q;
    assign head_comp_bad       = head_comp_bad_q;
    assign head_many           = head_many_q;

    // SIMULATION ONLY: LANE RECORD AND REMAINDER CHECKS
    // The lane's record loads on its phase alone, and in PP_DONE it is
    // compared with a copy loaded only when taken. rsp_rem, read a cycle
    // ahead of its response, is compared with the entry's remainder. Both
    // checks start after the first reset, because every register starts
    // from a random value.
`ifndef SYNTHESIS
    reg         sim_reset_seen;
    reg [134:0] sim_p_data;                 // the lane's record, loaded only when taken

    // the tag tests as made from the response register and the remainder
    wire [17:0] sim_diff  = {rsp_word0[26:25], rsp_word0[20:5]} ^
                            {e_kind[rsp_entry] == OPK_ANNEX, 1'b1, rsp_way[1], rsp_rem};
    wire        sim_empty = rsp_ks == 6'd0;
    wire        sim_near  = !sim_empty && ((sim_diff & (sim_diff - 18'd1)) == 18'd0 || !valid_code(rsp_ks));
    wire        sim_exact = sim_diff == 18'd0 && valid_code(rsp_ks);
    wire        sim_order = rsp_ks[5:4] == 2'b01;

    initial sim_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            sim_reset_seen <= 1'b1;
        if (p_phase == PP_DECIDE && p_listed && n_valid && n_done && n_slot == p_head && !n_stale)
            sim_p_data <= n_data;
        if (p_phase == PP_READ_WAIT && rsp_valid && rsp_tag == 6'b000110)
            sim_p_data <= rsp_data;
        if (!rst && sim_reset_seen && pop_ready && p_listed && p_data != sim_p_data)
            $error("lookahead: the lane's record is not the one taken");
        for (c = 0; c < 8; c = c + 1)
            if (!rst && sim_reset_seen && pickable[c] != (e_valid[c] && e_issue[c] != 6'd0))
                $error("lookahead: pickable[%0d] is not the entry's valid and issue bits", c);
        if (!rst && sim_reset_seen && rsp_ring && rsp_rem != e_rem[rsp_entry])
            $error("lookahead: rsp_rem is not the remainder of the response's entry");
        if (!rst && sim_reset_seen && rsp_ring && !rsp_tag[2] &&
            {rsp_near, rsp_exact, rsp_empty, rsp_order} != {sim_near, sim_exact, sim_empty, sim_order})
            $error("lookahead: the registered tag tests differ from those of the response");
    end
`endif

    // SIMULATION ONLY: LOOKUP LATENCY PROFILE
    // With +out=DIR, each partition appends to DIR/lookahead_profile.txt the
    // cycles from an operation's entry into the window to its last read, for
    // lookups that ended in the primary bucket, that read the alternate tags,
    // and that took the extra phase, and how many of those cycles the entry
    // spent at the head. Synthesis never sees this block.
`ifndef SYNTHESIS
    reg [63:0] prof_cycle;
    reg [63:0] prof_start [0:7];
    reg [7:0]  prof_timed, prof_alternate, prof_extra;
    reg [63:0] prof_count [0:2];
    reg [63:0] prof_sum [0:2];
    reg [63:0] prof_head_sum [0:2];
    reg [63:0] prof_max [0:2];
    reg [63:0] prof_head_wait [0:7];
    integer    prof_entry, prof_class, prof_file;
    reg [8*256-1:0] prof_dir;

    initial begin
        prof_cycle     = 64'd0;
        prof_timed     = 8'd0;
        prof_alternate = 8'd0;
        prof_extra     = 8'd0;
        for (prof_class = 0; prof_class < 3; prof_class = prof_class + 1) begin
            prof_count[prof_class]    = 64'd0;
            prof_sum[prof_class]      = 64'd0;
            prof_head_sum[prof_class] = 64'd0;
            prof_max[prof_class]      = 64'd0;
        end
    end

    // Blocking, because two entries may end in one cycle.
    /* verilator lint_off BLKSEQ */
    always @(posedge clk) begin
        prof_cycle = prof_cycle + 64'd1;
        for (prof_entry = 0; prof_entry < 8; prof_entry = prof_entry + 1) begin
            if (prof_timed[prof_entry] && e_phase[prof_entry] == PH_ALTERNATE)
                prof_alternate[prof_entry] = 1'b1;
            if (prof_timed[prof_entry] && e_phase[prof_entry] == PH_EXTRA)
                prof_extra[prof_entry] = 1'b1;
            if (prof_timed[prof_entry] && head == prof_entry[2:0])
                prof_head_wait[prof_entry] = prof_head_wait[prof_entry] + 64'd1;
            if (prof_timed[prof_entry] && e_done[prof_entry]) begin
                prof_class = prof_extra[prof_entry] ? 2 : prof_alternate[prof_entry] ? 1 : 0;
                prof_count[prof_class]    = prof_count[prof_class] + 64'd1;
                prof_sum[prof_class]      = prof_sum[prof_class] + (prof_cycle - prof_start[prof_entry]);
                prof_head_sum[prof_class] = prof_head_sum[prof_class] + prof_head_wait[prof_entry];
                if (prof_cycle - prof_start[prof_entry] > prof_max[prof_class])
                    prof_max[prof_class] = prof_cycle - prof_start[prof_entry];
                prof_timed[prof_entry] = 1'b0;
            end
            if (rst || !e_valid[prof_entry])
                prof_timed[prof_entry] = 1'b0;
        end
        if (!rst && in_valid && room && in_kind != OPK_NONE && !in_follower) begin
            prof_timed[tail]     = 1'b1;
            prof_start[tail]     = prof_cycle;
            prof_alternate[tail] = 1'b0;
            prof_extra[tail]     = 1'b0;
            prof_head_wait[tail] = 64'd0;
        end
    end
    /* verilator lint_on BLKSEQ */

    final
        if ($value$plusargs("out=%s", prof_dir)) begin
            prof_file = $fopen($sformatf("%0s/lookahead_profile.txt", prof_dir), "a");
            if (prof_file != 0) begin
                $fdisplay(prof_file, "%m");
                for (prof_class = 0; prof_class < 3; prof_class = prof_class + 1)
                    $fdisplay(prof_file, "%0s lookups %0d cycles %0d at_head %0d max %0d",
                              prof_class == 0 ? "primary" : prof_class == 1 ? "alternate" : "extra",
                              prof_count[prof_class], prof_sum[prof_class], prof_head_sum[prof_class],
                              prof_max[prof_class]);
                $fclose(prof_file);
            end
        end
`endif

endmodule
