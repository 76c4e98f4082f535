# Place and route of the second-pass engine, four seeds

`flow/pnr_seeds.sh` synthesized commit 2964df4 (engine second pass) and
routed the committed seed 1 and seeds 2 to 4 side by side with
`--placer static`. No seed meets every clock, so the release rule (committed
seed and one other) is not met.

| clock, target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| core, 90 MHz | 83.96 | 76.40 | 82.10 | 78.94 |
| tx, 125 MHz | 135.28 | 138.14 | 139.16 | 141.26 |
| rx p0 A, 125 MHz | 147.93 | 143.86 | 145.71 | 140.88 |
| rx p0 B, 125 MHz | **121.79** | 152.02 | 138.83 | 140.04 |
| rx p1 A, 125 MHz | 136.00 | 139.20 | 139.59 | 136.18 |
| rx p1 B, 125 MHz | 154.75 | 132.75 | 150.15 | 149.12 |
| mgmt, 50 MHz | 126.15 | 131.73 | 132.57 | 132.40 |

Seed 1 utilisation:

    Info:         TRELLIS_COMB:   50160/  83640    59%
    Info:           TRELLIS_FF:   28382/  83640    33%
    Info:               DP16KD:     162/    208    77%
    Info:         TRELLIS_RAMW:     414/  10455     3%

Against the first route (pnr-01, 68.05 MHz) the core clock gained 8 to
16 MHz from the engine's second pass. Its critical path on seed 1 still runs
inside `part[0].pipeline.u_engine`, from the move register `mu_fix` across
the die (routing 1.92 ns on the first hop alone). The engine reached 94.9 to
99.1 MHz out of context, so the full device takes back about 15%, and the
out-of-context target of 120 MHz is still what the device needs.

Seed 1 also misses one receive clock: the RX FIFO of partition 0 line B, from
the synchronized read pointer (`sync_rd.stable`) through the gray-to-binary
chain into `rd_ptr_rx`. Out of context the same FIFO reached 204 MHz; here it
was placed far from its clock region. The other three seeds meet it.

Seed 1's placement picture (since replaced by that of record pnr-06; `flow/placement_png.py` draws it again from the routed JSON) showed, one pixel block per tile:
engines red (partition 0) and pink (partition 1), publishers blue, arbiters
green, SRAM controllers purple, everything else grey. The two engines fill
about half of the die.

Hold is not reported by nextpnr-ecp5 and was not checked.
