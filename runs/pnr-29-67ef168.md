# Both images of 67ef168: the stash in block RAM

Commit 67ef168 moves the stash's entries and IDs from distributed RAM to
block RAM (record ooc-13). `make seeds` and `make upgrade-seeds` ran side by
side on a clean clone of 67ef168, beside the full-length runs of record
full-13, the netlist smoke test and the coverage run. To save ten minutes,
each image's netlist was synthesized once by `flow/synth.sh` from the same
`rtl/` (checked with `diff -r`) and copied into the clone's build folder, so
the targets skipped their own synthesis.

## Packing

| | shipping e794043 | shipping 67ef168 | upgrade e794043 | upgrade 67ef168 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 71,188 (85%) | 69,073 (82%) | 82,459 (98%) | 77,809 (93%) |
| TRELLIS_RAMW | 930 | 642 | 1,264 | 696 |
| DP16KD | 174 | 182 | 186 | 202 |

    Info:         TRELLIS_COMB:   77809/  83640    93%
    Info:               DP16KD:     202/    208    97%

Each DPR16X4 is packed into logic cells in RAM mode beside a TRELLIS_RAMW,
so the 288 and 568 distributed RAMs taken out of the stash free far more
cells than the stash's LUT4 count in synthesis suggests (about four
TRELLIS_COMB per DPR16X4 in the shipping figures). The upgrade image
now has 6 block RAMs left.

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 90.39 | 93.08 | 82.57, failed | 89.36, failed |
| tx | 125 | 153.21 | 142.59 | 138.99 | 154.70 |
| p0 rx A | 125 | 160.23 | 185.77 | 166.69 | 172.38 |
| p0 rx B | 125 | 177.02 | 185.22 | 189.57 | 159.39 |
| p1 rx A | 125 | 179.05 | 198.10 | 194.06 | 189.47 |
| p1 rx B | 125 | 191.53 | 189.18 | 186.08 | 211.69 |
| mgmt | 50 | 119.45 | 125.68 | 115.57 | 127.15 |
| router1 time, s | | 2,982 | 2,633 | 2,649 | 3,446 |

`make seeds` passes: "committed seed 1: met, others met: 1 of 3", with no
hold violation on any seed. The worst core paths:

    seeds 1, 2  execute rbuf[2] -> found_now (eight LUTs) -> cur_many -> look_slow,
                11.06 and 10.74 ns, eleven LUTs with 1.98 ns of logic
    seed 3      run_rst -> dispatch stash_settling -> out_valid -> hash_wait reset,
                12.11 ns, 3.68 ns on one hop
    seed 4      execute dir_room -> mu_gate -> walk_filled enable -> path_valid,
                11.19 ns, 3.07 ns on one hop

Fewer cells did not move the shipping core: the routes of e794043 gave 96.04,
93.21, 91.90 and 87.94 MHz (record pnr-28), and these give 90.39, 93.08,
82.57 and 89.36. The lookup test from rbuf to look_slow is the deepest
logic of the four, and the other two misses are single long hops.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 91.11 | 90.01 | 87.40, failed | stopped |
| tx | 125 | 154.15 | 150.60 | 141.84 | |
| p0 rx A | 125 | 129.87 | 157.48 | 178.83 | |
| p0 rx B | 125 | 148.43 | 169.69 | 177.49 | |
| p1 rx A | 125 | 179.60 | 173.04 | 146.01 | |
| p1 rx B | 125 | 190.44 | 170.04 | 197.78 | |
| mgmt | 50 | 116.17 | 101.26 | 110.44 | |
| router1 time, s | | 11,372 | 12,224 | 12,659 | stopped at 11,714 |

    seed 4: no timing report, see b/upgrade-seeds/pnr_seed4.log
    committed seed 1: met, others met: 1 of 3

`make upgrade-seeds` passes for the first time: the committed seed 1 and
seed 2 meet every clock, with no hold violation on any routed seed. Seed 4
came down to 41,398 overused arcs at 10,962 s and then rose again, to
43,287 at 11,714 s, when it was stopped to close the run. At 98% of the
LUT cells (record pnr-28) the committed seed did not route at all; at 93%
three of four routed, though router1 still took 3.2 to 3.5 hours on a
loaded machine against 0.7 to 1.0 hours for the shipping image. The worst
core paths:

    seed 1     SRAM decoder syndrome (carry chain) -> out_uncorrectable -> cycler q_dirty,
               10.98 ns, fourteen cells with 2.50 ns of logic
    seeds 2, 3 run_rst -> cycler restart -> stash_rd_index -> snapshot ID copy (distributed RAM)
               -> snap_id, 11.11 and 11.44 ns, one hop of 5.2 to 5.3 ns from run_rst

Seeds 2 and 3 end on the snapshot's new distributed copy of the stash IDs,
through the cycler's read index, which the reset reaches over one long
hop.

## Images, crossings and flash on the committed seeds

`make images` and `make cdc` ran on the clone's results, both reading seed
1 of each image:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must
    33 crossing kinds, 90 instances, 1447 load pins checked       (shipping, seed 1)
    cdc_bounds: every crossing found and within its bound
    33 crossing kinds, 90 instances, 1543 load pins checked       (upgrade, seed 1)
    cdc_bounds: FAIL: domain_reset p0_rxa_rxc: second stage reached after 3.29 ns, bound 3.00 ns

So `make images` passes and `make cdc` fails. On upgrade seed 1 the reset
synchronizer of p0 rx A has its second flop 3.29 ns from the first, which
leaves the first flop 4.71 ns of its 8 ns period to settle against the
specification's 5 ns. This is the synchronizer that record cdc-01 found
closest to its bound (2.69 ns on c2233e2, 2.999 ns on a placement
estimate): its second flop drives the whole domain's reset and is drawn
towards the logic. The remedy that record names, a third flop that alone
drives the domain so that the two synchronizer flops stay together, is not
built. Run by hand on upgrade seed 2, the same script passes (every
crossing found and within its bound, that synchronizer at 0.71 ns).

## Placement picture

`placement-pnr29-upgrade-seed1.png` (drawn by `flow/placement_png.py`, one
block per tile; since replaced by that of record pnr-30) replaced that of record pnr-28 and shows the first
committed upgrade seed that meets every clock. Partition 0's engine is red,
partition 1's pink, the SRAM controllers purple, the arbiters green, the
publishers blue and the rest, the snapshot units included, grey.

## Not done

- The routes were not repeated on an idle machine, so router1 times are
  those of a machine running up to fifteen jobs.
- The flash image was checked with the bitstreams of seed 1 only.
