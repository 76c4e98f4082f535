# Both images of aaa6a0b: the cycler's state machine one-hot

Commit aaa6a0b changes only `rtl/snapshot/snapshot_cycler.v` (record
ooc-15), which the shipping image does not read. `make seeds` and
`make upgrade-seeds` ran side by side on a clean clone of aaa6a0b, each
synthesizing its own netlist, beside the upgrade netlist smoke test of
record netlist-07 and a clean-clone CI run. An earlier start of the same
routes on another machine was cut off unfinished with that machine, and
nothing of it is used here.

## Packing

| | shipping 3d52ea9 | shipping aaa6a0b | upgrade 3d52ea9 | upgrade aaa6a0b |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 68,770 (82%) | 68,770 (82%) | 77,715 (92%) | 77,979 (93%) |
| TRELLIS_FF | 40,245 | 40,245 | 44,801 | 44,829 |
| TRELLIS_RAMW | 642 | 642 | 696 | 696 |
| DP16KD | 182 | 182 | 202 | 202 |

The one-hot state register adds 14 flip-flops per cycler (28), and the
upgrade image packs 264 more logic cells, although the snapshot unit
synthesized alone has 60 fewer LUT4 (record ooc-15).

## Shipping image

The shipping netlist is that of 3d52ea9 but for the clone's path in the
source attributes, and the three routed seeds gave every clock of record
pnr-30 to the hundredth of a MHz, so the placer and router ran the same way:

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 91.06 | 90.29 | 89.84, failed | stopped |
| tx | 125 | 143.88 | 149.77 | 162.89 | |
| p0 rx A / B | 125 | 173.01 / 170.04 | 166.58 / 168.95 | 159.95 / 185.39 | |
| p1 rx A / B | 125 | 200.60 / 192.72 | 181.85 / 194.59 | 186.46 / 190.51 | |
| mgmt | 50 | 124.72 | 124.25 | 120.18 | |
| router1 time, s | | 3,049 | 2,653 | 2,636 | stopped near 4,100 |

    seed 4: no timing report, see b/seeds/pnr_seed4.log
    committed seed 1: met, others met: 1 of 3

`make seeds` passes, with no hold violation on a routed seed. Seed 4 was
stopped after about 4,100 s of router1 with 7,546 overused arcs: its other
three seeds having repeated record pnr-30 exactly, it was on the course of
pnr-30's seed 4, which stayed between 7,800 and 9,700 overused arcs from
5,600 s to 10,700 s and was stopped.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 88.33, failed | not routed | not routed | 87.59, failed |
| tx | 125 | 147.47 | | | 133.14 |
| p0 rx A / B | 125 | 153.82 / 179.50 | | | 172.98 / 151.17 |
| p1 rx A / B | 125 | 152.04 / 195.47 | | | 159.41 / 190.77 |
| mgmt | 50 | 119.65 | | | 112.35 |
| router1 time, s | | 11,636 | stopped near 12,730 | stopped near 12,470 | 9,790 |

    seed 2: no timing report, see b/upgrade-seeds/pnr_seed2.log
    seed 3: no timing report, see b/upgrade-seeds/pnr_seed3.log
    committed seed 1: FAILED, others met: 0 of 3
    make: *** [Makefile:55: upgrade-seeds] Error 1

Seeds 2 and 3 were stopped so that the session could hand in its work:
seed 2 with 26,856 overused arcs after about 12,730 s of router1, still
falling by about 1,000 every 600 s, and seed 3 with 77,478 after about
12,470 s. Neither would have finished within the session.

The placer's core estimates were 66.11, 60.50, 58.31 and 66.65 MHz, against
66.65, 69.23, 68.93 and 69.53 MHz for 3d52ea9. No routed seed meets the
core, so `make upgrade-seeds` fails, and it is worse than record pnr-30
(84.86, 91.22, 88.86 and 91.80 MHz, all four routed, seed 4 meeting every
clock). Neither routed seed has a hold violation. The worst core paths:

    seed 1  lookahead e_issue[7] -> e_issue[7] (partition 0's engine), 11.32 ns,
            13 LUTs with 2.34 ns of logic, longest hop 1.09 ns
    seed 4  run_rst -> cycler stash_rd_index next state -> stash snap_ids
            read-collision flag, 11.42 ns, eight LUTs with 1.44 ns of logic
            and a 4.76 ns hop from the partition's reset flop

Seed 1's path is the engine's, the same loop that tops the engine out of
context (record ooc-14), and it has no long hop: that is the engine's
depth, not the cycler's. Seed 4's path shows a structure that no record
had named. Synthesis merges the cycler's `stash_rd_index` register into the
stash's `snap_ids` block RAM read port, so the block RAM samples the
register's next state, and it adds a read-write collision test that
compares that next state with the stash's write index into a flip-flop
(`snap_ids.0.0_DOA13`). The cycler's next-state logic, its reset included,
thereby runs into the stash. Record pnr-30's seed 3 path (cycler overflow
into the snapshot ID copy's read) looks the same, but the netlist of
3d52ea9 was not examined here. The decode
of the cycler's state, which three of the four worst upgrade paths of
record pnr-30 ran through, is on neither path. Whether the one-hot
register itself makes the upgrade harder to route (seed 3's router1 never
came near convergence, and the placer's estimates are lower on three
seeds) cannot be told from one placement per seed; the 264 more logic cells
at 93% are one candidate. No run here separates the two.

## Crossings, images and flash

    make cdc (seed 1 of each image):
    33 crossing kinds, 90 instances, 1453 load pins checked       (shipping)
    cdc_bounds: every crossing found and within its bound
    33 crossing kinds, 90 instances, 1549 load pins checked       (upgrade)
    cdc_bounds: every crossing found and within its bound

`make cdc` passes. The first stage of the rx and tx domain reset
synchronizers takes at most 1.95 ns (upgrade, tx) against 3.00 ns, and the
core's 2.35 ns against 6.11 ns. Commit 3d52ea9's message says that the
placer keeps a synchronizer's two flops together; nothing constrains that,
and only these routed bounds show it for each seed.

`make images` fails:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match
    FAIL flash: no bitstream b/upgrade-seeds/mbo_top_seed1.bit (did its route meet every clock?)

The routed seed 1 of both images have the same pins, clocks and version
registers. Upgrade seed 1 missed the core, so `flow/pnr.sh` wrote no
bitstream. Its configuration was packed by hand with `ecppack` into a
folder of its own and `flow/flash.sh` run on it and shipping seed 1: the
upgrade loads at 0, an upgrade cut short falls back to the golden image at
0x400000, and a jump table pointing at 0x200000 fails the check. That
upgrade bitstream misses the core clock and is not one to ship.

## Placement picture

`placement-pnr31-upgrade-seed1.png` (since replaced by record pnr-32's picture; drawn by `flow/placement_png.py`, one
block per tile) replaces that of record pnr-30 and shows upgrade seed 1.
Partition 0's engine is red, partition 1's pink, the SRAM controllers
purple, the arbiters green, the publishers blue and the rest, the snapshot
units included, grey.

## After the routes: the snapshot ID copy in distributed RAM

The stash's comment said that the snapshot's ID copy sits in distributed
RAM; in both images' netlists it was a block RAM (`snap_ids.0.0`, DP16KD)
whose read address pins are driven by the LUTs of the cycler's
`stash_rd_index` next state. Commit b87b5ae marked the copy
`ram_style = "distributed"`. The RTL does not change for simulation. What
was checked:

- The shipping netlist is identical to that of these routes but for the
  stash's source line numbers (`diff` of the JSON with the `src`
  attributes left out).
- The upgrade netlist: the copy becomes 32 DPR16X4 per partition whose read
  addresses come from flip-flops; 200 DP16KD instead of 202, 64 more
  DPR16X4, 218 more LUT4. Packed: 78,583 logic cells (94%) against
  77,979, 760 TRELLIS_RAMW against 696.
- A probe outside the repository synthesized the stash behind a registered
  index, as the cycler drives it, and ran the netlist beside the RTL in
  Icarus for 400,000 cycles of random writes, removes and snapshot reads
  (64,354 writes, 360,068 valid reads): no output differed. A copy whose
  ID copy is written with bit 0 flipped differed on every valid read.
- The clean-clone CI run of b87b5ae passed all 14 checks and caught all
  10 faults in 768 s.

It was not routed. Its cost is 604 more logic cells at 93% of them, where
the upgrade's routes are limited by congestion, to take off a path that
was the worst on one of the two routed seeds. That trade was judged not
worth landing untried, and e6e4eb8 returned the copy to the mapping that
synthesis chooses, with the comment now describing it. Both images'
netlists at e6e4eb8 equal those of these routes but for source locations
(`diff` of the JSON with the `src` and `module_src` line numbers the only
difference). The upgrade
netlist smoke test that had started on b87b5ae's netlist was stopped
unfinished.

## What follows

- Keep the stash's `snap_ids` read from taking the cycler's next-state
  logic without the distributed RAM's cells: have the cycler present the
  index a cycle earlier to a stash-side register, or accept a cycle more on
  the snapshot's stash read. Not built. The distributed RAM variant
  (b87b5ae) can be routed against these seeds to weigh its cells against
  the path.
- Route 3d52ea9's and aaa6a0b's upgrade netlists on more seeds, or the
  cycler with and without the one-hot attribute on the same seeds, to tell
  whether aaa6a0b made the upgrade harder to route. Not run.
- The lookahead issue loop of seed 1 is the engine out of context's own
  miss (issue of the core clock, record ooc-14).
