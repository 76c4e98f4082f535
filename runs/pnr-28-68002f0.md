# Both images of 68002f0: the first upgrade seed that meets every clock

`make seeds` and `make upgrade-seeds` ran side by side on a clean clone of
commit 68002f0, which registers the snapshot cycler's move-queue empty test
and loads its queued lookup's tag word from every response (record ooc-12),
beside the drift run of record long-02, the full-length runs of record
full-12, the coverage run of record cov-07 and the netlist smoke test. For
a few minutes at the start the four upgrade routes of 79712d0 ran as well;
they were stopped before routing to leave the cores to 68002f0.

## Shipping image

68002f0 changes only the cycler, which the shipping image does not contain.
Its four routes give exactly the figures of record pnr-27 (79712d0), and the
routed configurations of seeds 1 to 3 are identical (`cmp`) to pnr-27's:
core 96.04, 93.21, 91.90 and 87.94 MHz, every other clock met, no hold
violation, router1 1,740 to 2,784 s. `make seeds` passes: "committed seed
1: met, others met: 2 of 3".

## Upgrade image

    Info:         TRELLIS_COMB:   82459/  83640    98%
    Info:               DP16KD:     186/    208    89%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | stopped | 86.66, failed | stopped | 90.98 |
| tx | 125 | | 156.23 | | 142.92 |
| p0 rx A | 125 | | 161.21 | | 151.03 |
| p0 rx B | 125 | | 165.21 | | 166.94 |
| p1 rx A | 125 | | 153.19 | | 157.36 |
| p1 rx B | 125 | | 196.08 | | 181.55 |
| mgmt | 50 | | 113.79 | | 117.50 |
| router1 time, s | | stopped at 11,924 | 11,102 | stopped at 4,469 | 9,750 |

Seed 4 is the first upgrade route of any commit that meets every clock,
with no hold violation (no "Hold/min time violations" line). Seed 3 made no
headway after about 400 s of router1 (215,356 overused arcs at iteration
279,000, 215,905 at iteration 314,000 and 4,469 s) and was stopped then, to
give its core to the others.
The committed seed 1 came down from 127,255 overused arcs (iteration
599,000, 1,979 s) to 54,164 (9,383 s), then stayed at about 46,200 from
10,962 s on, and was stopped at 11,924 s so that the session could record
its results. `make upgrade-seeds` therefore fails: "committed seed 1:
FAILED, others met: 1 of 3".

The worst core paths of the two routed seeds are long hops, each on a
different unit:

    seed 4  cycler state -> after_emit -> (3.29 ns) scan_live -> (3.31 ns) state enable,
            10.99 ns, 1.84 ns of logic
    seed 2  execute state -> dt_src -> move_listed -> act_free -> pb_todo -> pop_fresh
            -> (2.27 ns) -> act_free -> (1.89 ns) post_data, 11.54 ns, 2.30 ns of logic

The move-queue compare of record pnr-26 is gone from the top paths. At 98%
of the LUT cells the routes are long and uneven, and the misses are where
the router left two or three hops of 2 to 3.5 ns on one path.

## Images, crossings and flash on seed 4

`make images` and `make cdc` read the committed seed 1 of each image, so
their commands were run by hand with the upgrade image's seed 4:

    python3 flow/compare_images.py b/seeds b/upgrade-seeds --upgrade-seed 4
    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    python3 flow/cdc_bounds.py b/seeds/routed_seed1.json ...          (shipping, seed 1)
    33 crossing kinds, 90 instances, 1447 load pins checked
    cdc_bounds: every crossing found and within its bound
    python3 flow/cdc_bounds.py b/upgrade-seeds/routed_seed4.json ...  (upgrade, seed 4)
    33 crossing kinds, 90 instances, 1543 load pins checked
    cdc_bounds: every crossing found and within its bound
    flow/flash.sh b/flash b/seeds/mbo_top_seed1.bit b/upgrade-seeds/mbo_top_seed4.bit
    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

The largest routed delay against its bound is the PLL lock level into the
core domain, 6.75 ns of 20 ns (shipping), and into the tx domain, 5.64 ns of
20 ns (upgrade). This is the first flash image built from two bitstreams
of one commit that both meet every clock.

The placement picture `placement-pnr28-upgrade-seed4.png` (drawn by
`flow/placement_png.py`, one block per tile, since replaced by that of
record pnr-29) replaced that of record pnr-25. Partition 0's engine is red, partition 1's pink, the SRAM
controllers purple, the arbiters green, the publishers blue and the rest,
the snapshot units included, grey. Partition 0's engine fills the left of
the device and partition 1's the top right, with little room left between
them.
