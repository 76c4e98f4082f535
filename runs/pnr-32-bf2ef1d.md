# Both images of bf2ef1d: the pick copy, the bounded ladder and the stash index

Commits 42ed1a5, 4fdbd67 and bf2ef1d take three paths off the top that
records ooc-14 and pnr-31 named: the lookahead's issue-bit loop (upgrade
seed 1's worst core path at aaa6a0b), the base ladder's zero test in
execute, and the partition reset in front of the stash's snapshot ID read
(upgrade seed 4's). None adds a cycle (records ooc-16, full-16). `make
seeds` and `make upgrade-seeds` ran side by side on a clean clone of bf2ef1d,
each synthesizing its own netlist, beside the full-length runs of record
full-16, the netlist smoke tests of record netlist-08, the coverage run of
record cov-11 and a clean-clone CI run.

## Packing

| | shipping aaa6a0b | shipping bf2ef1d | upgrade aaa6a0b | upgrade bf2ef1d |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 68,770 (82%) | 69,568 (83%) | 77,979 (93%) | 78,495 (93%) |
| TRELLIS_FF | 40,245 | 40,393 | 44,829 | 44,977 |
| TRELLIS_RAMW | 642 | 642 | 696 | 696 |
| DP16KD | 182 | 182 | 202 | 202 |

The new carry chains (the ladder's bound test, and the lookahead's test
for two or more issue bits, which synthesis builds from a subtraction) and
the 66 bound flip-flops per engine add 798 logic cells to the shipping
image and 516 to the upgrade.

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 94.99 | 95.84 | 89.73, failed | 95.30 |
| tx | 125 | 156.79 | 158.18 | 149.16 | 146.07 |
| p0 rx A / B | 125 | 182.12 / 191.68 | 167.45 / 162.76 | 161.50 / 181.79 | 177.37 / 180.60 |
| p1 rx A / B | 125 | 174.73 / 184.03 | 174.09 / 182.25 | 193.24 / 175.13 | 126.57 / 194.97 |
| mgmt | 50 | 114.84 | 119.40 | 114.93 | 114.21 |
| router1 time, s | | 4,425 | 3,920 | 3,403 | 3,798 |

    committed seed 1: met, others met: 2 of 3

`make seeds` passes, and for the first time all four seeds routed (seed 4
had not finished in records pnr-30 and pnr-31). Three of four meet every
clock, against two of three at aaa6a0b, and the core gains about 4 MHz on
the seeds that meet (91.06, 90.29 and 89.84 MHz before). No seed has a hold
violation. The placer's core estimates were 65.84, 68.06, 66.65 and
77.42 MHz. The worst core paths:

    seed 1  execute state -> open_pending, 10.53 ns, seven LUTs, 3.17 ns hop (partition 1)
    seed 2  run_rst -> dispatch hash_wait, 10.43 ns, eight LUTs, 3.18 ns hop on tx_fifo_rst
    seed 3  arbiter FIFO head_valid -> dispatch hash_wait, 11.15 ns, eight LUTs, 2.77 ns hop
    seed 4  execute post_valid -> above_tip, 10.49 ns, nine LUTs, 2.21 ns hop

None of the targeted paths is among them. Each is a short chain with one
long hop, on a different path per seed, as in records pnr-20 to pnr-27.
Two run into the dispatch stage's `hash_wait`, one from the partition
reset.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 86.66, failed | 93.55 | 88.54, failed | 90.20 |
| tx | 125 | 126.33 | 141.30 | 147.38 | 139.61 |
| p0 rx A / B | 125 | 161.55 / 173.52 | 172.12 / 174.70 | 178.76 / 174.55 | 156.89 / 184.77 |
| p1 rx A / B | 125 | 175.72 / 191.31 | 171.53 / 198.49 | 161.24 / 182.12 | 166.67 / 207.94 |
| mgmt | 50 | 111.37 | 119.10 | 109.85 | 110.47 |
| router1 time, s | | 12,573 | 9,786 | 10,987 | 10,751 |

    committed seed 1: FAILED, others met: 2 of 3
    make: *** [Makefile:59: upgrade-seeds] Error 1

All four seeds routed, against two at aaa6a0b, and seeds 2 and 4 meet
every clock. The committed seed misses the core at 86.66 MHz, so `make
upgrade-seeds` still fails. No seed has a hold violation. The placer's
core estimates were 61.89, 67.24, 67.72 and 66.96 MHz. The worst core
paths:

    seed 1  run_rst -> partition 0's TX FIFO in_frame, 11.54 ns, eight LUTs, 2.59 ns hop on tx_fifo_rst
    seed 2  execute mu_full -> fix_bucket, 10.69 ns, ten LUTs, 1.68 ns hop
    seed 3  execute rbad -> look_slow, 11.29 ns, eleven LUTs, 1.39 ns hop
    seed 4  execute rec_data -> dh, 11.09 ns, nine LUTs, 2.69 ns hop

Neither targeted upgrade path of record pnr-31 is among them. The
committed seed's starts at partition 0's reset flip-flop and crosses the
die on the net that synthesis names `tx_fifo_rst`, as shipping seed 2's
does in partition 1. `run_rst` in `partition.v` and the TX FIFO reset in
`mbo_top.v` both register `rst | ~cfg_enable`, so synthesis merges them
into one flip-flop that drives the engine's resets and the TX FIFO; the
comment on `ctrl_rst` in `partition.v` names the same merge. The
controller already takes a reset of its own a cycle later for that
reason. Keeping the TX FIFO's reset apart from the engine's, or a like
delayed copy for the engine, would shorten the hop. It is not built.

## Crossings, images and flash

`make cdc` and `make images` read upgrade seed 1, which wrote no
bitstream, so neither was run as a target. What was run by hand:

    cdc_bounds on shipping seed 1, upgrade seeds 2 and 4:
    33 crossing kinds, 90 instances, 1453 load pins checked       (shipping seed 1)
    33 crossing kinds, 90 instances, 1549 load pins checked       (upgrade seeds 2, 4)
    cdc_bounds: every crossing found and within its bound         (each)

    compare_images.py b/seeds b/upgrade-seeds --upgrade-seed 2:
    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match

    flow/flash.sh with shipping seed 1 and upgrade seed 2:
    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

The first stage of the rx and tx domain reset synchronizers settles in at
most 1.45 ns against 3.00 ns (upgrade seed 4, p1 rx A), and the core
domain's in at most 1.62 ns against 6.11 ns. Both bitstreams of this
flash image meet every clock of their routes, which no flash image since
record pnr-29 did, but the upgrade is seed 2, not the committed seed.

## Placement picture

`placement-pnr32-upgrade-seed2.png` (drawn by `flow/placement_png.py`, replaced by record pnr-33's)
replaces that of record pnr-31 and shows upgrade seed 2, the fastest
upgrade core of records pnr-29 to pnr-32. The colours are those of record pnr-31.

## Netlist

The shipping netlist of these routes passes `basic` with outputs
byte-identical to the RTL (record netlist-08).
