# The engine out of context at 3d52ea9

Commit 3d52ea9 changes the engine only in execute: the early-batch and
annex-lookahead registers read the registered `cur_qty_big` instead of
testing `cur_qty[31:24]` again. The engine was timed alone on two seeds,
beside the device routes of record pnr-30 and the full-length runs of
record full-14:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| commit | seed 1 MHz | seed 2 MHz | LUT4 | FF | DPR16X4 | DP16KD |
| --- | --- | --- | --- | --- | --- | --- |
| 67ef168 (record ooc-13) | 96.37 | 92.40 | 19,257 | 10,939 | 289 | 42 |
| 3d52ea9 | 104.36 | 102.89 | 19,270 | 10,939 | 289 | 42 |

    ERROR: Max frequency for clock 'clk': 104.36 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock 'clk': 102.89 MHz (FAIL at 120.00 MHz)

The worst paths:

    seed 1  lookahead e_issue[7] -> e_issue[7], 9.58 ns, twelve LUTs with 2.16 ns of logic
    seed 2  execute base_price -> dir_rd_level, 9.72 ns, 37 cells (carry chain included)
            with 2.85 ns of logic

The edit takes a compare off the inputs of two registers that were on
neither worst path of record ooc-13, and the LUT4 count rose by 13. Earlier
seed pairs of one netlist differed by up to 4 MHz (records ooc-09 and
ooc-11), and both seeds here gained 8 to 10 MHz, but two seeds cannot tell
how much of that is the edit and how much placement; no run here separates
them. The aim of 120 MHz out of context is still missed, by 16 to 17 MHz.
