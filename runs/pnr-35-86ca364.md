# Both images of 86ca364: posted write data without a decoded reset

Commit 86ca364 takes `post_data`'s synchronous reset and state-decoded
enable out of execute (record ooc-18), the chain that ended every upgrade
seed of record pnr-34. `make seeds` and `make upgrade-seeds` ran side by
side on a clean clone of 86ca364, each synthesizing its own netlist,
beside the full-length runs, the coverage run of record cov-14, a netlist
smoke test and the drift run. The machine's load average stayed between
13 and 31.

## Packing

| | shipping eb3475f | shipping 86ca364 | upgrade eb3475f | upgrade 86ca364 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 71,090 (84%) | 71,287 (85%) | 80,291 (95%) | 80,116 (95%) |
| TRELLIS_FF | 40,880 | 40,886 | 45,464 | 45,470 |
| DP16KD | 182 | 182 | 202 | 202 |

No `post_data` flip-flop of either partition has a reset in the upgrade
netlist.

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 87.68, failed | 86.24, failed | 88.02, failed | stopped |
| tx | 125 | 151.95 | 158.00 | 153.28 | |
| p0 rx A / B | 125 | 169.12 / 176.52 | 161.11 / 168.49 | 168.27 / 158.15 | |
| p1 rx A / B | 125 | 186.99 / 198.06 | 176.34 / 186.64 | 184.74 / 181.79 | |
| mgmt | 50 | 114.31 | 119.40 | 115.13 | |
| router1 time, s | | 3,303 | 2,560 | 3,995 | |

    committed seed 1: FAILED, others met: 0 of 3

`make seeds` fails, where it passed at eb3475f with all four seeds. The
three routed seeds have no hold violation. Seed 4 was stopped in router1
after 5,900 s (3,658 arcs overused), once the fix below was committed. The
placer's core estimates were 66.65, 64.64, 66.65 and 63.76 MHz. The worst
core paths:

    seed 1  rst_core -> p0 arbiter fifo_entry reset (LSR), 11.41 ns, eight LUTs, 2.22 ns first hop
    seed 2  rst_core -> p1 arbiter fifo_entry reset (LSR), 11.60 ns, ten LUTs, 2.20 ns first hop
    seed 3  p1 stash untried -> id_ram read address, 11.36 ns, nine LUTs, 3.04 ns last hop

Seeds 1 and 2 end on the chain that was shipping seed 3's worst at eb3475f
(11.04 ns, record pnr-34): the core reset through the RX FIFO's `valid`,
the line parser's state, the hole timer's decision and the operation
FIFO's room into the arbiter's gap entry. The gap entry was loaded only
under the gap decision, so its constant fields took a synchronous reset
decoded from all of these, fanning out to 67 flip-flops, and the entry's
enable the same decode. Commit e3f4c81 loads the gap entry in every decide
cycle, as a message's entry is loaded in every consume cycle, and routes
both images again (record pnr-36). Seed 3's path is the one that 2e9e721
tried and 72cb44d reverted (record ooc-17).

## Upgrade image

Seeds 3 and 4 were stopped in router1 after about 7,200 s to give their
cores to the routes of e3f4c81. Seeds 1 and 2 ran on. The placer's core
estimates were 64.52, 56.01, 61.80 and 63.50 MHz.

| clock | target MHz | seed 1 | seed 2 |
| --- | --- | --- | --- |
| core | 90 | 89.01, failed | 81.23, failed |
| tx | 125 | 152.95 | 147.71 |
| p0 rx A / B | 125 | 138.91 / 173.82 | 164.15 / 185.43 |
| p1 rx A / B | 125 | 175.62 / 192.01 | 137.93 / 203.38 |
| mgmt | 50 | 106.60 | 106.97 |
| router1 time, s | | 9,370 | 10,611 |

    committed seed 1: FAILED, others met: 0 of 3

Neither routed seed meets the core, and neither has a hold violation. The
`post_data` chain is at the top of neither:

    seed 1  execute an_data -> annex_live enable, 11.24 ns, eight LUTs through a carry chain, two hops of 2.34 and 2.42 ns
    seed 2  cycler full_out -> win_dirty enable, 12.31 ns, eleven LUTs, 1.75 ns first hop

Seed 1 ends on the annex count of 9611d2f, where the count of the
annex's side, chosen by `an_data` and tested against zero through a carry
chain, enables its decrement. Seed 2 ends on the snapshot cycler's
window bookkeeping, a class of path that records pnr-30 and pnr-31 named.
Router1 took 9,370 and 10,611 s (7,853 to 12,119 s at eb3475f).

## Other runs on 86ca364

The full-length runs (`make full-images`, four jobs) were stopped with
thirteen of the eighteen cases run on both images and four more on the
upgrade image alone, and the netlist smoke test and the drift run were
stopped while running, because the routes of e3f4c81 needed the cores and
those runs are repeated there. Every case that ran gave the result of
record full-18 on each image it ran on, a pass or the known failure of its
row. The coverage run finished (record cov-14).
