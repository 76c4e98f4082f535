# Both images of 81c43ba: the stash's first-ID index registered

Commit 81c43ba registers the stash's first-ID index, so that the ID block
RAM's read address comes from a flip-flop (record ooc-19, step 7). Its RTL
is otherwise e5d1473's (record pnr-37). `make seeds` and `make
upgrade-seeds` ran side by side on a clean clone of 81c43ba, each
synthesizing its own netlist, beside the clean-clone CI of that commit,
the full-length runs of record full-20, line coverage (cov-16), both
netlist smoke tests (netlist-12) and the drift run (long-07), with a load
average of 14 to 31.

## Packing

| | shipping e3f4c81 | shipping 81c43ba | upgrade e3f4c81 | upgrade 81c43ba |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 71,166 (85%) | 70,361 (84%) | 80,159 (95%) | 79,751 (95%) |
| TRELLIS_FF | 40,886 | 40,684 | 45,470 | 45,332 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 92.59 | 96.62 | 92.09 | 91.85 |
| tx | 125 | 151.38 | 138.93 | 149.16 | 143.76 |
| p0 rx A / B | 125 | 156.99 / 156.94 | 156.23 / 165.76 | 175.59 / 145.73 | 159.13 / 171.12 |
| p1 rx A / B | 125 | 186.74 / 186.88 | 185.36 / 202.92 | 188.08 / 195.62 | 176.65 / 214.96 |
| mgmt | 50 | 116.24 | 126.69 | 118.43 | 125.85 |
| router1 time, s | | 1,979 | 2,056 | 2,074 | 1,747 |

    committed seed 1: met, others met: 3 of 3

`make seeds` passes, with every seed meeting every clock for the first
time since record pnr-34. No seed has a hold violation. The worst core
paths:

    seed 1  execute post_valid -> fix_bucket (DI), 10.80 ns, nine LUTs, 2.40 ns first hop (partition 0)
    seed 2  publisher out_count -> packetizer rd_msg (CE), 10.35 ns, eleven cells with a carry chain (partition 1)
    seed 3  engine skid_copy -> execute head_retire (DI), 10.86 ns, four LUTs, hops of 3.67 and 3.46 ns (partition 1)
    seed 4  execute mu_fixes -> fix_bucket (DI), 10.89 ns, nine LUTs (partition 1)

The stash's first-ID read is at the top of no seed. Execute's copy of the
skid flag still starts seed 3's path, through the retire decision, with
two long hops.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 96.80 | 89.74, failed | 91.03 | 90.77 |
| tx | 125 | 154.97 | 144.86 | 133.49 | 160.38 |
| p0 rx A / B | 125 | 170.01 / 163.99 | 142.94 / 172.35 | 157.06 / 172.35 | 153.96 / 170.71 |
| p1 rx A / B | 125 | 182.75 / 173.22 | 168.69 / 200.44 | 168.89 / 173.40 | 152.53 / 193.54 |
| mgmt | 50 | 124.69 | 130.48 | 128.78 | 123.12 |
| router1 time, s | | 7,748 | 7,154 | 9,661 | 8,673 |

    committed seed 1: met, others met: 2 of 3

`make upgrade-seeds` passes. The committed seed meets every clock, for the
first time since record pnr-29, and so do seeds 3 and 4. No seed has a hold
violation. The worst core paths:

    seed 1  execute cur_type -> drain_failed (DI), 10.33 ns, nine LUTs, hops of 2.50 and 1.99 ns (partition 1)
    seed 2  engine skid_copy -> execute live_up (DI), 11.14 ns, four LUTs, hops of 3.87 and 3.36 ns (partition 1)
    seed 3  execute cur_type -> drain_failed (DI), 10.98 ns, nine LUTs, hops of 2.95 and 2.27 ns (partition 1)
    seed 4  cycler stash_rd_index -> stash snap_match (DI), 11.02 ns, eight LUTs, hops of 2.71 and 2.83 ns (partition 1)

Seed 2 misses by 0.03 ns on execute's copy of the skid flag, through the
apply decisions with two hops of more than 3 ns across partition 1's
engine, where the upgrade image's cells are packed at 95%.

`make cdc` passes on seed 1 of both images:

    shipping: 33 crossing kinds, 90 instances, 1453 load pins checked
    upgrade:  33 crossing kinds, 90 instances, 1549 load pins checked
    cdc_bounds: every crossing found and within its bound

The first stage of every synchronizer reaches its second in at most 1.64
ns (shipping) and 1.65 ns (upgrade) in the rx and tx domains against 3.00
ns, and 2.95 and 3.37 ns in the core against 6.11 ns. `tx_want_clear`
takes at most 3.45 ns against 11.11 ns.

`make images` passes on seed 1 of both images, the first time since
record pnr-29:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

## Placement picture

`placement-pnr38-shipping-seed1.png` (drawn by `flow/placement_png.py`)
replaces that of record pnr-36 and shows shipping seed 1, the committed
seed. Partition 0's engine (dark red) takes the left side and partition
1's (light red) the top and right, with the arbiters (green) and
publishers (blue) between them, the SRAM controllers (purple) in the top
corners beside their buses, and the other logic (grey) along the bottom.
