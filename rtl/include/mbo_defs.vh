// Shared encodings of the conflation publisher

`ifndef MBO_DEFS_VH
`define MBO_DEFS_VH

// FULL FEED MESSAGE TYPES
`define MT_ADD        8'h01
`define MT_DELETE     8'h02
`define MT_AMEND      8'h03
`define MT_EXECUTE    8'h04
`define MT_HEARTBEAT  8'h0F

// CONFLATED FEED MESSAGE TYPES
`define CT_ADD        8'h11
`define CT_REPLACE    8'h12
`define CT_REDUCE     8'h13
`define CT_DELETE     8'h14
`define CT_INTERVAL   8'h15
`define CT_STATUS     8'h16
`define CT_HEARTBEAT  8'h1F

`define ST_BOOK_RESET 8'd1
`define ST_GAP        8'd2

// ENGINE OPERATIONS
`define OP_OTHER      3'd0
`define OP_ADD        3'd1
`define OP_DELETE     3'd2
`define OP_AMEND      3'd3
`define OP_EXECUTE    3'd4
`define OP_GAP        3'd5

// FLUSH RECORD TYPES
`define FR_ADD        3'd1
`define FR_REPLACE    3'd2
`define FR_REDUCE     3'd3
`define FR_DELETE     3'd4

// SLOT KIND AND STATE
`define KIND_EMPTY    2'b00
`define KIND_ORDER    2'b01
`define KIND_HIDDEN   2'b10
`define KIND_ANNEX    2'b11
`define SOP_CLEAN     3'b001
`define SOP_ADD       3'b010
`define SOP_REPLACE   3'b011
`define SOP_REDUCE    3'b100
`define SOP_DELETE    3'b101

// ANNEX HASHING
`define ANNEX_SALT    17'h1A5A5     // primary bucket of an annex is b1 ^ ANNEX_SALT

// PARTITION COUNTERS, word i at partition offset 0x80 + 4*i
`define CNT_RXA_FRAMES      0
`define CNT_RXB_FRAMES      1
`define CNT_RXA_ERRORS      2
`define CNT_RXB_ERRORS      3
`define CNT_RXA_OVERFLOWS   4
`define CNT_RXB_OVERFLOWS   5
`define CNT_FILTERED        6
`define CNT_DUPLICATES      7
`define CNT_GAPS            8
`define CNT_MSGS_LOST       9
`define CNT_MSGS_IN         10
`define CNT_PROTOCOL_ERRORS 11
`define CNT_UNSUPPORTED     12
`define CNT_LIVE_ORDERS     13
`define CNT_OCCUPANCY       14
`define CNT_STASH_COUNT     15
`define CNT_STASH_PEAK      16
`define CNT_MOVES           17
`define CNT_STALL_CYCLES    18
`define CNT_ECC_CORRECTED   19
`define CNT_ECC_FATAL       20
`define CNT_OUTSIDE_LADDER  21
`define CNT_INTERVALS       22
`define CNT_PRESSURE        23
`define CNT_DEFERRED        24
`define CNT_SLIP_CYCLES     25
`define CNT_CONFLATED_MSGS  26
`define CNT_FRAMES_OUT      27
`define CNT_SRAM_BUSY       28
`define CNT_CORE_CYCLES     29
`define CNT_ENGINE_BUSY     30
`define CNT_INSERT_STALLS   31
`define N_COUNTERS          32

`endif
