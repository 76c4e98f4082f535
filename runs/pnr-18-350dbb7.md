# Four seeds of 350dbb7: every seed misses the core

`make seeds` ran on a clean clone of commit 350dbb7: 0119b10 of record
pnr-17 with two of execute's wide-walk decisions registered (first_movable,
early_cur), same settings, beside the routes of records pnr-17 and later.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39675/  83640    47%
    Info:         TRELLIS_COMB:   70999/  83640    84%

All four seeds routed, in 1,836 to 2,626 s of router1, with hold violations
0 on each. `make seeds` failed: "committed seed 1: FAILED, others met: 0 of
3".

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 82.64 | 89.49 | 82.25 | 82.73 |
| tx | 125 | 148.85 | 150.13 | 145.07 | 155.18 |
| p0 rx A | 125 | 165.26 | 171.91 | 174.19 | 163.80 |
| p0 rx B | 125 | 156.64 | 162.84 | 157.41 | 166.53 |
| p1 rx A | 125 | 183.89 | 190.99 | 180.80 | 191.98 |
| p1 rx B | 125 | 179.50 | 179.73 | 192.57 | 191.64 |
| mgmt | 50 | 117.44 | 120.70 | 116.89 | 113.48 |

The walk paths that 350dbb7 registered do not appear, but the placement
changed and two older kinds of path came back longer:

    core, seeds 1, 2   execute state -> sequencer decode -> act_live_up -> cnt_live_orders
                       12.10 and 11.17 ns, 1.66 ns logic, hops of 3.93 and 2.76 ns
    core, seeds 3, 4   partition reset (at the TX FIFO) -> batch counters' next state -> mu_asks
                       12.16 and 12.09 ns, reset's first hop 5.53 and 6.25 ns

So a change that shortens the paths it aims at can still lose 7 to 8 MHz
on three seeds, because the placement of the engine moves with the netlist.
Both paths are taken by commit 8753ac1.
