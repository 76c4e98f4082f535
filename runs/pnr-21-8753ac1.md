# Four seeds of 8753ac1: the committed seed and seed 3 meet every clock

`make seeds` ran on a clean clone of commit 8753ac1: 1505b5c of record
pnr-20 with the reset taken out of execute's batch counters' next state and
the live order count moved a cycle after the retire. Same settings:
`--placer static`, router1, no allow-fail or allow-unconstrained option.
The route of pnr-20, the upgrade seeds of pnr-19 (stopped during this run)
and the full-length runs of 8753ac1 shared the machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39679/  83640    47%
    Info:         TRELLIS_COMB:   71198/  83640    85%

All four seeds routed, in 1,509 to 1,980 s of router1, with hold violations
0 on each. `make seeds` passed: "committed seed 1: met, others met: 1 of 3",
and packed the bitstreams of seeds 1 and 3.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | **93.14** | 86.12 | **90.90** | 88.21 |
| tx | 125 | 157.83 | 136.00 | 149.50 | 145.45 |
| p0 rx A | 125 | 168.10 | 180.31 | 179.18 | 186.25 |
| p0 rx B | 125 | 160.08 | 163.43 | 154.13 | 171.35 |
| p1 rx A | 125 | 184.71 | 182.65 | 187.48 | 177.87 |
| p1 rx B | 125 | 192.49 | 191.13 | 192.05 | 196.31 |
| mgmt | 50 | 118.50 | 124.19 | 113.42 | 114.80 |

This is the third commit in a row (0119b10, 1505b5c, 8753ac1) at which the
committed seed and at least one other meet every clock. Across those twelve
routes seven meet the core, at 90.07 to 96.85 MHz, and the five that miss
are at 84.25 to 88.35 MHz.

## Paths

    core, seed 1   partition reset (merged with the TX FIFO's) -> engine stash_settling ->
                   ex_st_done -> dispatch hash_wait
                   10.74 ns (met), first hop 3.55 ns
    core, seed 2   the same path, 11.61 ns, hops of 2.65, 2.19 and 2.05 ns
    core, seed 3   SRAM controller head_kind -> queue history -> forward data
                   11.00 ns (met), 2.38 ns logic
    core, seed 4   execute mem_ret -> sequencer decode -> anx_vany -> last_seq
                   11.34 ns, 1.30 ns logic, hops of 4.45 and 2.39 ns

The partition's reset is one flip-flop that synthesis merges with the TX
FIFO's reset of the top level and that the placer keeps near the FIFO, so
every path that starts at it crosses the die. A copy for the engine that
synthesis keeps apart was not built: `(* keep *)` on a second register of
the same input does not stop yosys from merging the two (tried on a
two-register test module). Execute's sequencer decode into wide enables
(seed 4) remains the other kind of path.

The placement picture of seed 1 (`placement-pnr21-seed1.png`, replaced in record pnr-25, drawn by
`flow/placement_png.py` from the routed result, one block per tile) shows
partition 0's engine red, partition 1's pink, the SRAM controllers purple,
the arbiters green, the publishers blue and the rest grey.

## A clean-up not kept

After this route, a reading of the change wrote the walk's movable-kind test
(order, hidden or annex), which execute spells out twice, as one function
and loaded the level directory's own ready flag from `wr_ready_next` instead
of repeating its compare. Lint, the store bench (logs byte-identical) and all
14 checks of `tools/checks.py` passed, but the synthesized netlist changed
(55,900 LUT4 and 4,167 CCU2C against 55,758 and 4,171), so the figures of
this record would no longer describe it, and the clean-up was not kept. Only
two comments were corrected (commit 1971161), after which the netlist equals
that of 8753ac1 in every cell, parameter and connection.
