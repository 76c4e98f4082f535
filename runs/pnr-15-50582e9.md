# Four seeds of 50582e9: the first seed with every clock met

`make seeds` ran on a clean clone of commit 50582e9 (ff335b3 of record
pnr-14 with the near test's difference registered beside the response),
same settings: `--placer static`, router1, no allow-fail or
allow-unconstrained option. The upgrade image's seeds, the route of record
pnr-16 and unit benches shared the machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39753/  83640    47%
    Info:         TRELLIS_COMB:   71374/  83640    85%

All four seeds routed, in 1,377 to 2,497 s of router1, with hold violations
0 on each (`flow/pnr_seeds.sh`, which reads nextpnr's "Hold/min time
violations" line).

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 87.81 | **90.72** | 76.80 | 84.05 |
| tx | 125 | 158.73 | 152.95 | 156.64 | 142.17 |
| p0 rx A | 125 | 167.73 | 160.82 | 165.48 | 179.82 |
| p0 rx B | 125 | 175.72 | 166.75 | 161.89 | 168.63 |
| p1 rx A | 125 | 193.50 | 134.75 | 142.55 | 145.22 |
| p1 rx B | 125 | 190.95 | 188.15 | 208.46 | 189.39 |
| mgmt | 50 | 119.60 | 117.52 | 120.70 | 131.44 |

Seed 2 meets every clock, the first seed of any commit to do so. The
committed seed 1 misses the core by 0.28 ns, so `make seeds` fails
("committed seed 1: FAILED, others met: 1 of 3").

## Paths

    core, seed 1   execute state -> sequencer decode -> post_data
                   11.39 ns, 2.66 ns logic, 8.73 ns routing
    core, seed 2   packetizer wr_ptr -> ring count -> msg_fire -> frame_close -> desc_count
                   11.02 ns (met), 3.09 ns logic
    core, seed 3   level directory wr_ready -> execute dir_gate -> act_live_up -> cnt_live_orders
                   13.02 ns, 0.94 ns logic, 12.09 ns routing (4.61, 3.95 and 2.73 ns hops)
    core, seed 4   lookahead rsp_diff -> near test, ten LUTs -> e_near CE
                   11.90 ns, 2.38 ns logic, 9.52 ns routing

Synthesis mapped the at-most-one-bit loop of 50582e9 as a chain of LUTs,
which seed 4 shows; commit 0119b10 writes it as a balanced tree. The
packetizer path of seed 2 is the one that f5ce780 takes away. Seed 3's path
is the sequencer gate's fan-out: one flip-flop's ready gates the enables of
most of execute's registers, and on this placement the gate's net crosses
the engine three times. No change was made for it; record pnr-16 does not
show it.
