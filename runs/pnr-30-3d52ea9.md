# Both images of 3d52ea9: three-flop reset synchronizers

Commit 3d52ea9 gives each of the six domain reset synchronizers a third
flop that alone drives the domain's reset, so the two synchronizer flops
drive nothing else (design review S22). It also has execute's early-batch
and annex-lookahead registers read `cur_qty_big`, and names the cycler's
queue push and lost tests once. `make seeds` and `make upgrade-seeds` ran
side by side on a clean clone of 3d52ea9, each synthesizing its own
netlist, beside the full-length runs of record full-14, the netlist smoke
test, the drift run and the coverage run.

## Before the routes

- Store bench logs and snapshot bench events of 3d52ea9 are byte-identical
  to those of 67ef168 (`cmp` of every log and event file; the snapshot
  results file differs only in the order of two lines written by parallel
  runs).
- The 53 CI cases on both images (`tools/sim_cases.sh ... --images`, five
  jobs): 53 passed, 0 failed, no case differs between the images.
- The mgmt unit bench, whose reset bench checks every domain's release:
  1,055 checks passed, 0 failed.
- `flow/cdc_bounds.py`, changed to bound only the first stage of a reset
  synchronizer, still fails on the upgrade seed 1 netlist of 67ef168 with
  "domain_reset p0_rxa_rxc: second stage reached after 3.29 ns, bound 3.00 ns".

## Packing

| | shipping 67ef168 | shipping 3d52ea9 | upgrade 67ef168 | upgrade 3d52ea9 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 69,073 (82%) | 68,770 (82%) | 77,809 (93%) | 77,715 (92%) |
| TRELLIS_FF | 40,239 | 40,245 | 44,795 | 44,801 |
| TRELLIS_RAMW | 642 | 642 | 696 | 696 |
| DP16KD | 182 | 182 | 202 | 202 |

The six new flops are the six more TRELLIS_FF of each image.

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 91.06 | 90.29 | 89.84, failed | stopped |
| tx | 125 | 143.88 | 149.77 | 162.89 | |
| p0 rx A | 125 | 173.01 | 166.58 | 159.95 | |
| p0 rx B | 125 | 170.04 | 168.95 | 185.39 | |
| p1 rx A | 125 | 200.60 | 181.85 | 186.46 | |
| p1 rx B | 125 | 192.72 | 194.59 | 190.51 | |
| mgmt | 50 | 124.72 | 124.25 | 120.18 | |
| router1 time, s | | 3,395 | 2,915 | 2,891 | stopped near 10,725 |

    seed 4: no timing report, see b/seeds/pnr_seed4.log
    committed seed 1: met, others met: 1 of 3

`make seeds` passes, with no hold violation on a routed seed. Seed 4's
router1 stayed between about 7,800 and 9,700 overused arcs from 5,600 s
on and was stopped after about 10,700 s, once the upgrade routes had
ended; the slowest shipping seed of record pnr-29 took 3,446 s. The worst
core paths:

    seed 1  bid_base -> execute dir_rd_level, 10.98 ns, 21 LUTs and carry cells
            with 2.58 ns of logic, longest hop 1.96 ns
    seed 2  execute mu_full -> fix_bucket, 11.08 ns, ten cells with 1.80 ns of logic
    seed 3  stash valid -> lowest set bit -> id_ram read address (block RAM),
            11.13 ns, nine cells with 1.62 ns of logic and a 3.03 ns hop

Seed 3's path is the stash's first-ID read that record ooc-13 moved into
block RAM: the find-first-set of the valid bits now feeds a block RAM
address instead of a distributed RAM's read.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 84.86, failed | 91.22 | 88.86, failed | 91.80 |
| tx | 125 | 126.87 | 124.19, failed | 159.24 | 128.24 |
| p0 rx A | 125 | 155.01 | 159.29 | 154.56 | 154.15 |
| p0 rx B | 125 | 174.37 | 165.29 | 166.53 | 172.80 |
| p1 rx A | 125 | 156.05 | 166.72 | 131.58 | 147.08 |
| p1 rx B | 125 | 185.36 | 180.60 | 199.52 | 188.04 |
| mgmt | 50 | 120.32 | 119.83 | 117.19 | 113.47 |
| router1 time, s | | 8,886 | 8,733 | 9,573 | 9,766 |

    committed seed 1: FAILED, others met: 1 of 3
    make: *** [Makefile:55: upgrade-seeds] Error 1

`make upgrade-seeds` fails: only seed 4 meets every clock. All four seeds
routed, for the first time, and router1 took 2.4 to 2.7 hours against 3.2
to 3.5 at 67ef168 (record pnr-29), with no hold violation on any seed. The
worst paths:

    seed 1  cycler state -> framer cycle-end test -> cycler resume -> cycler state,
            11.78 ns, eight LUTs with 1.44 ns of logic and two hops of 3.34 and 3.23 ns
    seed 2  (tx) rst_tx -> TX FIFO entry0, 8.05 ns, six LUTs with 1.08 ns of logic
            and a 4.07 ns hop from the reset flop
    seed 3  cycler overflow -> snapshot ID copy (distributed RAM) read, 11.25 ns,
            eight LUTs with 1.44 ns of logic and a 3.16 ns hop
    seed 4  cycler state -> framer stage, 10.89 ns, six LUTs with 1.08 ns of logic
            and a 3.53 ns hop

Three of the four worst core paths are in the snapshot unit's control, each
with one or two hops of 3.2 to 3.5 ns, which at 92% of the LUT cells is
where these placements put the cycler's LUTs. None of these paths runs
through logic that the commit changed, and the committed seed of 67ef168
met the core at 91.11 MHz (record pnr-29), so the miss reads as the spread
of the upgrade placement rather than a longer path; no run here separates
the two. The tx miss of seed 2 (by 0.05 ns) starts at the new third flop of
the tx reset and reaches a TX FIFO register over one 4.07 ns hop; at
67ef168 the second flop drove the same loads.

## Crossings, images and flash

    make cdc (seed 1 of each image):
    33 crossing kinds, 90 instances, 1453 load pins checked       (shipping)
    cdc_bounds: every crossing found and within its bound
    33 crossing kinds, 90 instances, 1549 load pins checked       (upgrade)
    cdc_bounds: every crossing found and within its bound

`make cdc` passes. The same script, run by hand, passes on shipping seeds 2
and 3 and on upgrade seeds 2, 3 and 4 as well. The first stage of the rx
and tx domain reset synchronizers now takes at most 2.36 ns (upgrade seed
2, p0 rx B) against 3.00 ns, where record pnr-29 had 3.29 ns; the core
domain's at most 3.29 ns against 6.1 ns.

`make images` fails:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    make: *** [Makefile:66: images] Error 134

The pins, clocks and version registers of the routed seed 1 of both images
match, but upgrade seed 1 missed the core, so `flow/pnr.sh` wrote no
bitstream for it and `ecpmulti` aborted on the missing file. `flow/flash.sh`
now stops first with "FAIL flash: no bitstream ..." (seen failing on a
missing file). To check the flash flow itself, seed 1's written
configuration of the upgrade image was packed by hand with `ecppack` into a
folder of its own, and `flow/flash.sh` run on it and shipping seed 1: the
upgrade loads at 0, a cut upgrade falls back to the golden image, and the
wrong jump table fails. That upgrade bitstream misses the core clock and is
not one to ship.

## Placement picture

`placement-pnr30-upgrade-seed1.png` (drawn by `flow/placement_png.py`, one
block per tile; replaced in turn by that of record pnr-31) replaced that of record pnr-29 and showed upgrade seed 1,
the committed seed that missed the core. Partition 0's engine is red,
partition 1's pink, the SRAM controllers purple, the arbiters green, the
publishers blue and the rest, the snapshot units included, grey.

## Not done

- No further upgrade seeds were routed: a route takes about three hours.
- The routes ran on a machine running up to fifteen jobs, so router1 times
  are not those of an idle machine.
