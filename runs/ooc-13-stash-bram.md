# The engine out of context with the stash in block RAM (67ef168)

Commit 67ef168 moves the stash's entries and IDs from distributed RAM to
block RAM with registered reads. The engine was timed alone on two seeds,
beside the device routes of record pnr-29 and the full-length runs of
record full-13:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| commit | seed 1 MHz | seed 2 MHz | LUT4 | FF | DPR16X4 | DP16KD |
| --- | --- | --- | --- | --- | --- | --- |
| f41e600 (record ooc-11) | 93.14 | 92.50 | 19,571 | 10,764 | not taken | not taken |
| 67ef168 | 96.37 | 92.40 | 19,257 | 10,939 | 289 | 42 |

The counts are yosys's, before packing. The stash alone went from 1,637
LUT4, 348 DPR16X4 and 250 flip-flops to 1,158 LUT4, 96 DPR16X4, 423
flip-flops and 7 DP16KD (both synthesized alone, snapshot port included).
The LUT4 count hides most of the gain, because each DPR16X4 takes a slice of
logic cells when packed; the packed figures of both images are in record
pnr-29.

The worst paths are of the same kind as before, long hops between execute
and lookahead, and the stash is on neither:

    seed 1  execute post_valid -> lookahead e_go, 10.38 ns, nine LUTs with 1.62 ns of logic
    seed 2  execute state -> an_want_hidden, 10.82 ns, eight LUTs with 1.44 ns of logic

The aim of 120 MHz out of context is still missed, by 24 to 28 MHz.

## Where execute's LUTs go

Execute was synthesized alone (`synth_ecp5 -nowidelut -top execute` over
`rtl/store/*.v` and the SECDED files; its logic is the same at e794043 and
67ef168) and its 13,587 LUT4 were followed to the registers they feed with
`tools/lut_cones.py`:

    python3 tools/lut_cones.py execute.json execute

| register or port | LUT4 | what it is |
| --- | --- | --- |
| `rbuf` | 1,732 | four 135-bit slot images, loaded from responses, the window and the pop lane |
| `post_data` | 979 | posted write data, twelve sources |
| `in_path` | 713 | the walk's loop test, 32 compares of 17 bits |
| `step_data` | 636 | four kept 135-bit copies of the walk |
| `req_data` (port) | 405 | posted data or a corrected slot by way |
| `move_entry`, `an_data`, `rec_data` | 398, 391, 387 | slot images of the move, the annex and the record |
| `path_below` | 388 | the path entry below the move, a 32-way select |

11,639 of the LUT4 feed one register alone and 1,948 are shared. The
135-bit slot images and their selects make up about half of execute, and
they are where a further cut would come from.
