# Four seeds of 0119b10: the committed seed and two others meet every clock

`make seeds` ran on a clean clone of commit 0119b10: f5ce780 of record
pnr-16 with the walk's kept copies loaded outside the sequencer's gated case
(7d7f1c8) and the near test built as a balanced tree (0119b10). Same
settings: `--placer static`, router1, no allow-fail or allow-unconstrained
option. The upgrade image's seeds, the routes of records pnr-16 and pnr-18,
a coverage run and unit benches shared the machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39753/  83640    47%
    Info:         TRELLIS_COMB:   71093/  83640    84%

All four seeds routed, in 1,575 to 3,630 s of router1, with hold violations
0 on each. `make seeds` passed: "committed seed 1: met, others met: 2 of 3".

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | **90.07** | 84.25 | **90.31** | **93.43** |
| tx | 125 | 156.57 | 136.95 | 152.00 | 138.93 |
| p0 rx A | 125 | 172.83 | 162.87 | 191.20 | 172.65 |
| p0 rx B | 125 | 169.18 | 162.52 | 165.37 | 169.72 |
| p1 rx A | 125 | 160.10 | 187.72 | 146.09 | 171.67 |
| p1 rx B | 125 | 203.09 | 192.64 | 204.37 | 187.16 |
| mgmt | 50 | 119.45 | 104.70 | 109.25 | 123.89 |

This is the first commit at which the committed seed meets every clock, with
two of the other three seeds, no hold violation and no option that allows a
failure. The committed seed's margin is small: 11.10 ns against 11.11.

## Paths

    core, seed 1   partition reset (merged with the TX FIFO's) -> execute batch counters'
                   next state -> mu_fixes
                   11.10 ns (met), 2.02 ns logic, 4.79 ns for the reset's first hop
    core, seed 2   level directory wr_ready -> execute dir_gate -> act_live_up -> cnt_live_orders
                   11.87 ns, 0.94 ns logic, 10.93 ns routing
    core, seed 3   execute batch counters -> completion bookkeeping -> state
                   11.07 ns (met)
    core, seed 4   execute state -> walk decode -> walk_filled -> path_valid
                   10.70 ns (met)

Commit 1505b5c gives execute its own copy of the directory's ready, and
8753ac1 takes the reset out of the batch counters' next-state logic.

The placement picture of seed 1 (`placement-pnr17-seed1.png`, drawn by
`flow/placement_png.py` from the routed result, one block per tile, and
replaced in record pnr-21 by that of 8753ac1) showed
partition 0's engine red, partition 1's pink, the SRAM controllers purple,
the arbiters green, the publishers blue and the rest grey. Partition 1's
engine took most of the upper half of the die and partition 0's the left
side, each beside its controller at the top left and top right.
