// Engine dispatch: picks the next operation, hashes its order ID and hands it to the window.

`include "mbo_defs.vh"

module dispatch (
    input  wire         clk,
    input  wire         rst,
    input  wire         go,                 // table clear done
    input  wire [31:0]  cfg_bid_base,
    input  wire [31:0]  cfg_ask_base,

    // OPERATIONS
    input  wire         op_valid,
    output wire         op_ready,
    input  wire [2:0]   op_type,
    input  wire         op_side,
    input  wire [31:0]  op_id,
    input  wire [31:0]  op_price,
    input  wire [31:0]  op_qty,
    input  wire [63:0]  op_seq,

    // FLUSH POPS
    input  wire         frec_req_valid,
    output wire         frec_req_ready,
    input  wire [12:0]  frec_req_level,
    input  wire         frec_pending,       // the last record has not been taken yet

    // STASH
    input  wire [6:0]   stash_count,
    input  wire [31:0]  stash_first_id,
    input  wire         stash_settled,
    input  wire         drain_blocked,
    input  wire         stash_drainable,    // an entry whose drain has not failed in this round
    input  wire [5:0]   stash_gen,
    input  wire         search_free,
    output reg          search_start,
    output reg  [31:0]  search_id,
    output reg  [2:0]   search_entry,

    // WINDOW
    input  wire         win_room,
    input  wire         win_room_pair,      // room for an annex entry and its message
    input  wire [2:0]   win_tail,
    input  wire [7:0]   win_id_valid,
    input  wire [255:0] win_ids,
    input  wire         win_drain,
    input  wire         win_pop_busy,

    output reg          out_valid,
    output reg  [1:0]   out_kind,
    output reg  [2:0]   out_type,
    output reg          out_side,
    output reg  [31:0]  out_id,
    output reg  [31:0]  out_price,
    output reg  [31:0]  out_qty,
    output reg  [63:0]  out_seq,
    output wire [31:0]  out_hash,
    output reg          out_follower,
    output reg          out_annex,          // annex entry ahead of its message
    output reg          out_st_valid,
    output reg          out_st_search,
    output reg  [5:0]   out_st_gen,

    output reg          pop_valid,
    output reg  [12:0]  pop_level,

    // DRAIN BESIDE A STALLED MESSAGE
    input  wire         space_wait,         // the head is stalled for space
    input  wire         head_stalled,
    output reg          aside_valid,
    output reg  [31:0]  aside_id,
    output reg  [31:0]  aside_hash,
    input  wire         aside_taken
);

    localparam [1:0] OPK_NONE = 2'd0, OPK_STORE = 2'd1, OPK_DRAIN = 2'd2;

    localparam [1:0] D_IDLE = 2'd0, D_HASH = 2'd1, D_SEND = 2'd2;

    reg  [1:0] state;
    reg  [1:0] hash_wait;
    reg        turn_pop;
    reg        aside;                       // the ID being hashed is a drain for execute alone
    reg        annex_sent;

    // HASH
    feistel #(.INVERSE(0)) u_hash (
        .clk      (clk),
        .in_word  (out_id),
        .out_word (out_hash)
    );

    // SELECTION
    // Messages and pops alternate when both wait. A drain step goes into the
    // window only when neither waits, and never while another one is in it.
    // While the head is stalled for space, execute takes drain steps beside
    // the window instead, one entry after another until one finds a place,
    // because a freed stash entry lets the head evict.
    wire store_type = op_type == `OP_ADD || op_type == `OP_DELETE || op_type == `OP_AMEND;
    wire idle       = state == D_IDLE && go && !out_valid;
    wire want_pop   = frec_req_valid && !win_pop_busy && !frec_pending && !pop_valid;
    wire want_op    = op_valid && win_room;
    wire take_op    = idle && want_op && (!want_pop || !turn_pop);
    wire take_pop   = idle && want_pop && !take_op;
    wire take_drain = idle && !op_valid && !want_pop && win_room && stash_count != 7'd0 && stash_settled &&
                      !drain_blocked && !win_drain;
    wire take_aside = idle && !want_op && !want_pop && space_wait && !aside_valid && stash_count != 7'd0 &&
                      stash_settled && stash_drainable;

    assign op_ready       = take_op;
    assign frec_req_ready = take_pop;

    // FOLLOWER CHECK
    // An operation on an order ID already in the window reads nothing ahead,
    // because the earlier one will change what it would read.
    reg follower;
    integer k;

    always @(*) begin
        follower = 1'b0;
        for (k = 0; k < 8; k = k + 1)
            if (win_id_valid[k] && win_ids[32 * k +: 32] == out_id)
                follower = 1'b1;
    end

    // ANNEX ENTRY
    // An add or amend whose own terms need an annex goes into the window
    // behind an entry that reads the annex's bucket pair, so the annex is
    // known when the message reaches execute. An amend carries no side, so
    // its price must lie outside both ladders. The tests are registered
    // from out_price in the two hash cycles. The pair waits for room for
    // both entries, because a message on an annexed order that went alone
    // would hold the window longer and keep it full. While the head is
    // stalled the message goes alone, because the pops and drain steps that
    // free its space leave dispatch only from D_IDLE.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] bid_offset = {cfg_bid_base[31], cfg_bid_base} - {out_price[31], out_price};
    wire [32:0] ask_offset = {out_price[31], out_price} - {cfg_ask_base[31], cfg_ask_base};
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [20:0] bid_above, ask_above;       // offset bits above the ladder's twelve
    reg         annex_want;
    wire        bid_outside = bid_above != 21'd0;
    wire        ask_outside = ask_above != 21'd0;

    always @(posedge clk) begin
        bid_above  <= bid_offset[32:12];
        ask_above  <= ask_offset[32:12];
        annex_want <= out_kind == OPK_STORE &&
                      (out_type == `OP_ADD && (out_side ? ask_outside : bid_outside) ||
                       out_type == `OP_AMEND && bid_outside && ask_outside ||
                       (out_type == `OP_ADD || out_type == `OP_AMEND) && out_qty[31:24] != 8'd0);
    end

    wire annex_hint = annex_want && out_kind == OPK_STORE && !annex_sent && (win_room_pair || !head_stalled);

    always @(posedge clk) begin
        pop_valid    <= 1'b0;
        search_start <= 1'b0;
        if (out_valid)
            out_valid <= 1'b0;

        case (state)
        D_IDLE: begin
            // Loaded in every idle cycle but the one in which the window
            // takes the last operation, and without the take decision, which
            // would turn the constants into a decoded reset. A drain in the
            // window is taken only while no message waits, so its type is
            // zero, and a drain beside the window does not use it.
            if (!out_valid) begin
                out_type  <= op_valid ? op_type : 3'd0;
                hash_wait <= 2'd1;
            end
            if (take_op) begin
                turn_pop  <= 1'b1;
                out_kind  <= store_type ? OPK_STORE : OPK_NONE;
                out_side  <= op_side;
                out_id    <= op_id;
                out_price <= op_price;
                out_qty   <= op_qty;
                out_seq   <= op_seq;
                state     <= store_type ? D_HASH : D_SEND;
            end else if (take_pop) begin
                turn_pop  <= 1'b0;
                pop_valid <= 1'b1;
                pop_level <= frec_req_level;
            end else if (take_drain || take_aside) begin
                aside     <= take_aside;
                out_kind  <= OPK_DRAIN;
                out_id    <= stash_first_id;
                state     <= D_HASH;
            end
        end

        D_HASH: begin
            hash_wait <= hash_wait - 2'd1;
            if (hash_wait == 2'd0)
                state <= D_SEND;
        end

        // The stash is searched only when it holds something, and only when
        // the search unit is free. Otherwise execute searches for itself.
        D_SEND: begin
            if (aside) begin
                aside_valid <= 1'b1;
                aside_id    <= out_id;
                aside_hash  <= out_hash;
            end else if (annex_hint) begin
                if (win_room_pair) begin
                    out_valid     <= 1'b1;
                    out_annex     <= 1'b1;
                    out_follower  <= follower;
                    out_st_gen    <= stash_gen;
                    out_st_valid  <= 1'b1;
                    out_st_search <= 1'b0;
                    annex_sent    <= 1'b1;
                end
            end else begin
                out_valid     <= 1'b1;
                out_annex     <= 1'b0;
                out_follower  <= follower;
                out_st_gen    <= stash_gen;
                out_st_valid  <= out_kind == OPK_NONE || stash_count == 7'd0;
                out_st_search <= 1'b0;
                if (out_kind != OPK_NONE && stash_count != 7'd0 && search_free) begin
                    out_st_search <= 1'b1;
                    search_start  <= 1'b1;
                    search_id     <= out_id;
                    search_entry  <= win_tail + {2'd0, annex_sent};
                end
            end
            if (aside || !annex_hint) begin
                aside      <= 1'b0;
                annex_sent <= 1'b0;
                state      <= D_IDLE;
            end
        end

        default:
            state <= D_IDLE;
        endcase

        // An offer that execute has not taken is withdrawn once the head
        // goes again.
        if (aside_valid && (aside_taken || !space_wait))
            aside_valid <= 1'b0;

        if (rst) begin
            state        <= D_IDLE;
            turn_pop     <= 1'b0;
            aside        <= 1'b0;
            annex_sent   <= 1'b0;
            aside_valid  <= 1'b0;
            out_valid    <= 1'b0;
            pop_valid    <= 1'b0;
            search_start <= 1'b0;
        end
    end

    // SIMULATION ONLY: DRAINS BESIDE A STALLED MESSAGE
    // While the head is stalled for space and some stash entry may still
    // drain, an offer must follow within a few cycles.
`ifndef SYNTHESIS
    reg [8:0] sim_unoffered;
    reg       sim_reset_seen;
    initial sim_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            sim_reset_seen <= 1'b1;
        if (rst || !space_wait || stash_count == 7'd0 || !stash_drainable || aside_valid || aside)
            sim_unoffered <= 9'd0;
        else if (sim_unoffered != 9'h1FF)
            sim_unoffered <= sim_unoffered + 9'd1;
        if (!rst && sim_reset_seen && sim_unoffered == 9'd255)
            $error("dispatch: the head is stalled for space and no drain is offered while an entry may drain");
    end
`endif

endmodule
