# Both images of 75a6230: annex entries

Commit 75a6230 adds the annex entries of record sim-15 and decodes the
walk's `above_tip` from `walk_len` (record ooc-20). `make seeds` and `make
upgrade-seeds` ran side by side on a clean clone of 75a6230, each
synthesizing its own netlist, beside the clean-clone CI of that commit, the
full-length runs of record full-21, line coverage (cov-17), the drift run
(long-08) and both netlist smoke tests (netlist-13).

## Packing

| | shipping 81c43ba | shipping 75a6230 | upgrade 81c43ba | upgrade 75a6230 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 70,361 (84%) | 70,715 (84%) | 79,751 (95%) | 79,870 (95%) |
| TRELLIS_FF | 40,684 | 40,796 | 45,332 | 45,444 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 90.07 | 88.51, failed | 86.46, failed | 96.79 |
| tx | 125 | 150.83 | 143.58 | 150.47 | 157.18 |
| p0 rx A / B | 125 | 138.77 / 178.60 | 156.59 / 176.80 | 151.58 / 161.06 | 161.94 / 166.06 |
| p1 rx A / B | 125 | 171.73 / 197.59 | 202.72 / 191.17 | 202.88 / 178.09 | 192.72 / 202.84 |
| mgmt | 50 | 125.13 | 116.51 | 127.10 | 125.98 |
| router1 time, s | | 2,840 | 2,239 | 2,894 | 2,602 |

    committed seed 1: met, others met: 1 of 3

`make seeds` passes, on the committed seed with 0.07 MHz to spare and on
seed 4. No seed has a hold violation. The worst core paths:

    seed 1  execute state -> post_mask (LSR), 11.10 ns, nine LUTs, through post_valid (partition 0)
    seed 2  execute state -> post_mask (LSR), 11.30 ns, nine LUTs, through post_valid (partition 0)
    seed 3  execute post_valid -> lookahead e_stale (LSR), 11.56 ns, eight LUTs, a hop of 3.72 ns (partition 0)
    seed 4  execute state -> head_retire (DI), 10.34 ns, six LUTs, hops of 2.93 and 3.01 ns (partition 1)

Three of the four start at execute's state register or its posted write and
end at a state-decoded reset: `post_mask` takes constants in several states
under their own conditions, which synthesis turns into a reset, as
`above_tip` and `dir_rd_parity` did before (record ooc-19). The paths of
seeds 1 and 2 pass one LUT named after `an_ready`, a state decode that
synthesis shares between the new annex logic and the posted write.

## Upgrade image

| clock | target MHz | seed 1 | seeds 2 to 4 |
| --- | --- | --- | --- |
| core | 90 | 92.19 | not routed |
| tx | 125 | 139.68 | |
| p0 rx A / B | 125 | 169.69 / 167.56 | |
| p1 rx A / B | 125 | 160.49 / 190.08 | |
| mgmt | 50 | 124.83 | |
| router1 time, s | | 9,259 | stopped after 9,643 to 9,892 |

The committed seed meets every clock and has no hold violation. Its worst
core path:

    seed 1  publisher bnd_timer -> execute state (DI), 10.85 ns, ten LUTs, through the seal and idle decisions and an_prefetch's enable, one hop of 2.80 ns (partition 1)

Seeds 2, 3 and 4 were still in router1 when the work had to land, with
27,282, 56,888 and 31,401 overused wires after 9,762, 9,643 and 9,892 s,
and we stopped them. `make upgrade-seeds` then failed:

    committed seed 1: met, others met: 0 of 3

So the requirement that the committed seed and one other meet every clock
is not shown for the upgrade image at 75a6230. At 81c43ba three of four
seeds met, with router1 times of 7,154 to 9,661 s (record pnr-38).

## Crossings and images

`make cdc` passes on seed 1 of both images:

    shipping: 33 crossing kinds, 90 instances, 1453 load pins checked
    upgrade:  33 crossing kinds, 90 instances, 1549 load pins checked
    cdc_bounds: every crossing found and within its bound

The first stage of every synchronizer reaches its second in at most 1.43 ns
(shipping) and 1.89 ns (upgrade) in the rx and tx domains against 3.00 ns,
and 4.00 and 4.60 ns in the core against 6.11 ns.

`make images` passes on seed 1 of both images:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

## Placement picture

`placement-pnr39-shipping-seed1.png` (drawn by `flow/placement_png.py`,
since replaced by record pnr-41's) replaced that of record pnr-38 and showed
shipping seed 1, the committed seed. Partition 0's engine (dark red) takes the left side and partition 1's
(light red) the top and right, with the arbiters (green) and publishers
(blue) between them, the SRAM controllers (purple) in the top corners and
the other logic (grey) along the bottom.
