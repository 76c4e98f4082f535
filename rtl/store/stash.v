// On-chip stash of clean orders, searched by order ID.

module stash (
    input  wire         clk,
    input  wire         rst,

    // SEARCH
    input  wire         search_start,
    input  wire [31:0]  search_id,          // held until the search ends
    output reg          search_busy,
    output reg          search_hit,
    output reg  [5:0]   search_index,

    // READ
    input  wire [5:0]   read_index,
    output wire [104:0] read_data,          // {side, price, qty, stamp}
    output wire [31:0]  first_id,

    // SNAPSHOT READ
    input  wire [5:0]   snap_index,
    input  wire [31:0]  snap_key,           // ID that snap_match compares with
    output reg          snap_valid,
    output reg          snap_match,         // snap_valid and the entry's ID is snap_key
    output reg  [31:0]  snap_id,
    output reg  [104:0] snap_data,

    // UPDATE
    input  wire         write_en,
    input  wire [31:0]  write_id,
    input  wire [104:0] write_data,
    input  wire         remove_en,
    input  wire [5:0]   remove_index,
    output reg  [5:0]   free_index,         // entry the next write takes

    // DRAIN CHOICE
    input  wire         fail_en,            // a drain of this entry found no place
    input  wire [5:0]   fail_index,
    input  wire         fail_clear,         // a slot was freed, so every entry may drain again
    input  wire         fail_renew,         // a new round once every entry has failed
    output reg          drainable,          // some entry has not failed since the last clear

    // STATUS
    output reg          full,
    output reg  [6:0]   count
);

    // Entry e sits in row e[5:3] of ID bank e[2:0]. A search reads one row
    // of all eight banks per cycle, so it takes eight cycles and needs eight
    // comparators rather than 64. The IDs are also kept with the data for
    // reads by index.
    reg [63:0]  valid;
    reg [63:0]  untried;                    // valid entries whose drain has not failed in this round

    // Entry data and IDs sit in block RAM, read a cycle after the index is
    // presented. The snapshot's ID compare reads a copy of the IDs. Synthesis
    // puts that copy in block RAM too, and to register the compare it takes
    // the read address from the next state of the cycler's index register,
    // with a read-write collision test on it (record pnr-31). Marked for
    // distributed RAM it costs 604 more logic cells in the packed upgrade
    // image, at 93% of them where the upgrade routes are limited by
    // congestion, and frees two block RAMs, so it is left as synthesis maps it.
    // A first ID read that meets a write is never taken (see READS), so
    // synthesis is told to build no collision bypass for id_ram.
    (* ram_style = "block" *) reg [104:0] data_ram [0:63];
    (* ram_style = "block", no_rw_check *) reg [31:0]  id_ram   [0:63];
    reg [31:0]  snap_ids [0:63];
    reg [104:0] read_data_q;
    reg [31:0]  first_id_q;
    reg [5:0]   first_index;                // lowest untried entry, registered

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

    // Each group's own encoder runs beside the group select, and a one-hot
    // of the first group picks its result, so the select adds no mux levels.
    function [5:0] lowest_set;
        input [63:0] bits;
        reg   [7:0]  groups, first;
        reg   [2:0]  low;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                groups[k] = |bits[8 * k +: 8];
            first = 8'd0;
            for (k = 0; k < 8; k = k + 1)
                first[k] = groups[k] && (groups & ((8'd1 << k) - 8'd1)) == 8'd0;
            lowest_set = 6'd0;
            for (k = 0; k < 8; k = k + 1) begin
                low = lowest_of_8(bits[8 * k +: 8]);
                if (first[k])
                    lowest_set = lowest_set | {k[2:0], low};
            end
        end
    endfunction

    // The encoders and the full flag are registered and lag the valid bits
    // by a cycle. The engine never writes in two cycles in a row and waits a
    // cycle after an update before it reads them.
    always @(posedge clk) begin
        free_index <= lowest_set(~valid);
        full       <= &valid;
    end

    // READS
    // The engine holds read_index for a cycle before it takes read_data, and
    // never writes the entry it reads in that cycle. The first ID names the
    // lowest entry whose drain has not failed since a slot was last freed.
    // Its index is registered and it is read in every cycle, so it follows
    // the untried entries two cycles late, and the engine takes it only three
    // cycles after any change to them. A read that met a write is therefore
    // never taken.
    always @(posedge clk) begin
        read_data_q <= data_ram[read_index];
        first_index <= lowest_set(untried);
        first_id_q  <= id_ram[first_index];
        drainable   <= untried != 64'd0;
    end

    assign read_data = read_data_q;
    assign first_id  = first_id_q;

    always @(posedge clk) begin
        snap_valid <= valid[snap_index] && !rst;
        snap_match <= valid[snap_index] && !rst && snap_ids[snap_index] == snap_key;
        snap_id    <= snap_ids[snap_index];
        snap_data  <= data_ram[snap_index];
    end

    // ID BANKS
    reg  [2:0]  search_row;
    wire [7:0]  row_match;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            reg [31:0] ids [0:7];

            always @(posedge clk)
                if (write_en && free_index[2:0] == b)
                    ids[free_index[5:3]] <= write_id;

            assign row_match[b] = valid[{search_row, b[2:0]}] && ids[search_row] == search_id;
        end
    endgenerate

    // SEARCH
    // The row matches are registered before they are encoded, so the search
    // ends a cycle after the last row is read.
    reg       scanning;
    reg       match_valid;
    reg [7:0] match_bits;
    reg [2:0] match_row;

    always @(posedge clk) begin
        if (rst) begin
            search_busy <= 1'b0;
            search_hit  <= 1'b0;
            scanning    <= 1'b0;
            match_valid <= 1'b0;
        end else if (search_start) begin
            search_busy <= 1'b1;
            search_hit  <= 1'b0;
            search_row  <= 3'd0;
            scanning    <= 1'b1;
            match_valid <= 1'b0;
        end else if (search_busy) begin
            match_valid <= scanning;
            match_bits  <= row_match;
            match_row   <= search_row;
            if (scanning) begin
                search_row <= search_row + 3'd1;
                scanning   <= search_row != 3'd7;
            end
            if (match_valid && match_bits != 8'd0) begin
                search_hit   <= 1'b1;
                search_index <= {match_row, lowest_of_8(match_bits)};
            end
            search_busy <= scanning || match_valid;
        end
    end

    // ENTRIES
    // A write goes to the lowest free entry, so the caller must not write
    // while the stash is full.
    always @(posedge clk)
        if (write_en) begin
            data_ram[free_index] <= write_data;
            id_ram[free_index]   <= write_id;
            snap_ids[free_index] <= write_id;
        end

    always @(posedge clk) begin
        if (rst) begin
            valid <= 64'd0;
            count <= 7'd0;
        end else begin
            if (write_en)
                valid[free_index] <= 1'b1;
            if (remove_en)
                valid[remove_index] <= 1'b0;
            count <= count + {6'd0, write_en} - {6'd0, remove_en};
        end
    end

    // FAILED DRAINS
    // A drain walk that follows a single path may find another one next
    // time, so a stalled message's retry period starts a new round, but
    // only after the last, because the first ID starts again at the lowest
    // entry. The untried entries are kept in a register of their own,
    // updated like the valid bits, so that the encoder of the first ID
    // starts at flip-flops.
    wire renew = fail_clear || fail_renew && !drainable;

    always @(posedge clk) begin
        if (renew)
            untried <= valid;
        else if (fail_en)
            untried[fail_index] <= 1'b0;
        if (write_en)
            untried[free_index] <= 1'b1;
        if (remove_en)
            untried[remove_index] <= 1'b0;
        if (rst)
            untried <= 64'd0;
    end

    // SIMULATION ONLY: WRITES GO TO FREE ENTRIES
    // The first ID's read relies on it. Checked from the first reset on,
    // with the untried entries, which must be valid.
`ifndef SYNTHESIS
    reg sim_reset_seen;
    initial sim_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            sim_reset_seen <= 1'b1;
        else if (sim_reset_seen && write_en && valid[free_index])
            $error("stash: write to entry %0d, which is valid", free_index);
        if (!rst && sim_reset_seen && (untried & ~valid) != 64'd0)
            $error("stash: an untried entry is not valid");
    end
`endif

endmodule
