# Both images of e3f4c81: the arbiter's gap entry loaded in every decide cycle

Commit e3f4c81 loads the arbiter's gap entry in every decide cycle, which
takes the reset decoded from the core reset, the line parsers and the
operation FIFO's room off shipping seeds 1 and 2 of record pnr-35. Its RTL
is otherwise 86ca364's, with one execute comment changed by 87492e3.
`make seeds` and `make upgrade-seeds` ran side by
side on a clean clone of e3f4c81, each synthesizing its own netlist,
beside the last two upgrade routes of record pnr-35, the full-length runs
of record full-19, both netlist smoke tests of record netlist-11 and the
drift run of record long-06 (load average 11 to 31).

## Packing

| | shipping 86ca364 | shipping e3f4c81 | upgrade 86ca364 | upgrade e3f4c81 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 71,287 (85%) | 71,166 (85%) | 80,116 (95%) | 80,159 (95%) |
| TRELLIS_FF | 40,886 | 40,886 | 45,470 | 45,470 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 92.01 | 88.68, failed | 87.71, failed | 92.75 |
| tx | 125 | 153.94 | 149.14 | 162.55 | 144.55 |
| p0 rx A / B | 125 | 185.87 / 175.56 | 159.77 / 180.51 | 177.71 / 165.32 | 182.28 / 172.98 |
| p1 rx A / B | 125 | 178.83 / 185.94 | 189.39 / 199.56 | 129.97 / 167.25 | 157.08 / 205.00 |
| mgmt | 50 | 121.77 | 116.04 | 119.03 | 113.92 |
| router1 time, s | | 2,491 | 2,567 | 2,596 | 3,699 |

    committed seed 1: met, others met: 1 of 3

`make seeds` passes. No seed has a hold violation. The placer's core
estimates were 64.26, 68.35, 61.33 and 67.21 MHz. The worst core paths:

    seed 1  engine skid_valid -> execute cnt_outside_ladder enable, 10.87 ns, four LUTs, 3.17 ns first hop (partition 0)
    seed 2  execute lk_rem -> look_slow, 11.28 ns, ten LUTs, 2.38 ns first hop (partition 0)
    seed 3  stash untried -> id_ram read address, 11.40 ns, ten LUTs, 2.74 ns last hop (partition 1)
    seed 4  execute state -> step_alt enable, 10.78 ns, seven LUTs

The arbiter's chain is at the top of no seed. Seed 2 misses on execute's
lookup test of E_EVAL, and seed 3 on the stash read of records pnr-33 and
pnr-35, which 2e9e721 tried and 72cb44d reverted.

`flow/cdc_bounds.py` passes on seed 1 (33 crossing kinds, 90 instances,
1,453 load pins). The first stages of the reset synchronizers settle in at
most 1.41 ns in the rx domains and 0.71 ns in the tx and core domains, and
`tx_want_clear` takes at most 3.16 ns against 11.11 ns.

## Upgrade image

| clock | target MHz | seed 1 | seed 3 |
| --- | --- | --- | --- |
| core | 90 | 88.49, failed | 91.69 |
| tx | 125 | 143.29 | 150.65 |
| p0 rx A / B | 125 | 188.29 / 149.90 | 164.64 / 151.15 |
| p1 rx A / B | 125 | 174.19 / 191.75 | 147.71 / 184.77 |
| mgmt | 50 | 114.52 | 121.98 |
| router1 time, s | | 7,338 | 8,908 |

The committed seed misses the core, so `make upgrade-seeds` fails
whatever the other seeds give. Seed 3 meets every clock, the first upgrade
seed to do so since record pnr-32. Neither has a hold violation. Seeds 2
and 4 were still in router1 at about 9,000 s, with 12,000 and 23,000 arcs
overused, when these records were written, and their results are not in
them. The placer's core estimates were 61.33, 64.03, 66.41 and 60.41 MHz.
The worst core paths:

    seed 1  engine skid_valid -> execute gap_count, 11.30 ns, seven LUTs, hops of 3.50, 1.81 and 2.26 ns (partition 0)
    seed 3  execute state -> post_data (DI), 10.91 ns, ten LUTs (partition 1)

The engine's skid register says whether the SRAM port can take a posted
write (`post_free`), and every posting state of execute waits on it, so
its net reaches far across the partition; shipping seed 1's worst path
starts on it as well (3.17 ns first hop). A copy of the register beside
execute's sequencer is the remedy in view, and is not built. Neither
changed chain of records pnr-34 and pnr-35 is at the top.

`make cdc` passes on seed 1 of both images:

    shipping: 33 crossing kinds, 90 instances, 1453 load pins checked
    upgrade:  33 crossing kinds, 90 instances, 1549 load pins checked
    cdc_bounds: every crossing found and within its bound

In the upgrade image the first stages of the reset synchronizers settle in
at most 2.47 ns (p0 rx A) against 3.00 ns and 0.97 ns in the core, and
`tx_want_clear` takes at most 2.94 ns. `flow/compare_images.py` on seed 1
of both images prints "197 port bits, 7 clocks, VERSION 0x00010000; the
images match", and so does it on shipping seed 1 with upgrade seed 3.
`make images` cannot run, because `flow/pnr.sh` writes no bitstream for
the failed upgrade seed. By hand, `flow/flash.sh` with the bitstreams of
shipping seed 1 and upgrade seed 3, both meeting every clock, passes:

    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

## Placement picture

`placement-pnr36-shipping-seed1.png` (drawn by `flow/placement_png.py`)
replaces that of record pnr-34 and shows shipping seed 1, the committed
seed. Partition 0's engine (dark red) takes the left side and partition
1's (light red) the top and right, with the arbiters (green) and
publishers (blue) between them, the SRAM controllers (purple) in the top
corners beside their buses, and the other logic (grey) along the bottom
right.
