# Four seeds of 1505b5c: the committed seed at 96.85 MHz

`make seeds` ran on a clean clone of commit 1505b5c: 350dbb7 of record
pnr-18 with execute's own copy of the level directory's ready (dir_room).
Same settings: `--placer static`, router1, no allow-fail or
allow-unconstrained option. The upgrade image's seeds, the route of the
next commit, the full-length runs of 8753ac1 and unit benches shared the
machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39675/  83640    47%
    Info:         TRELLIS_COMB:   70939/  83640    84%

All four seeds routed, in 1,787 to 2,198 s of router1, with hold violations
0 on each. `make seeds` passed: "committed seed 1: met, others met: 1 of 3".

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | **96.85** | 88.35 | **95.64** | 87.61 |
| tx | 125 | 145.99 | 135.08 | 131.25 | 132.93 |
| p0 rx A | 125 | 172.59 | 145.86 | 163.83 | 156.23 |
| p0 rx B | 125 | 176.71 | 173.94 | 190.91 | 168.27 |
| p1 rx A | 125 | 175.96 | 182.25 | 177.02 | 201.33 |
| p1 rx B | 125 | 209.47 | 191.46 | 198.33 | 185.15 |
| mgmt | 50 | 120.18 | 108.86 | 112.49 | 118.95 |

The committed seed has 0.78 ns of slack (10.33 ns against 11.11), the best
figure of any route so far, and seed 3 meets with 0.66 ns.

## Paths

    core, seed 1   execute decision (dec_error, dec_side) -> dec_index
                   10.33 ns (met), 1.66 ns logic, hops of 2.42 and 2.36 ns
    core, seed 2   engine skid_valid -> execute gates -> act_live_up -> cnt_live_orders
                   11.32 ns, 1.12 ns logic, 10.20 ns routing
    core, seed 3   partition reset -> engine stash_settling -> dispatch out_valid -> hash_wait
                   10.46 ns (met)
    core, seed 4   partition reset (at the TX FIFO) -> batch counters' next state -> mu_asks
                   11.41 ns, first hop 5.55 ns

The directory's ready no longer appears. The paths of seeds 2 and 4 are the
two that commit 8753ac1 takes (the live order count's enable and the reset
in the batch counters' next state).
