# Both images of 45ccba1: annex tag fix and constant loads

Commit 45ccba1 makes an annex entry test its tags against the annex kind
(record sim-17) and loads the post mask and kind, the lookahead request
register and dispatch's `out_type` outside their handshakes (record
ooc-22). `make seeds` and `make upgrade-seeds` ran side by side on a clean
clone of 45ccba1, each synthesizing its own netlist, beside the full-length
runs of record full-22, the drift run (long-09), line coverage (cov-19) and
both netlist smoke tests (netlist-14).

## Packing

| | shipping 75a6230 | shipping 45ccba1 | upgrade 75a6230 | upgrade 45ccba1 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 70,715 (84%) | 70,941 (84%) | 79,870 (95%) | 79,943 (95%) |
| TRELLIS_FF | 40,796 | 40,798 | 45,444 | 45,446 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 93.97 | 98.53 | 94.11 | 96.88 |
| tx | 125 | 150.33 | 147.62 | 152.84 | 149.68 |
| p0 rx A / B | 125 | 165.04 / 187.55 | 159.41 / 165.54 | 185.87 / 172.92 | 165.84 / 163.72 |
| p1 rx A / B | 125 | 178.35 / 192.12 | 179.40 / 203.54 | 159.39 / 189.79 | 143.45 / 174.16 |
| mgmt | 50 | 111.92 | 126.68 | 113.39 | 119.36 |
| router1 time, s | | 1,809 | 1,887 | 1,818 | 1,834 |

    committed seed 1: met, others met: 3 of 3

`make seeds` passes with every seed met, against two of four at 75a6230
(record pnr-39). No seed has a hold violation. The worst core paths:

    seed 1  execute mu_full -> fix_bucket (DI), 10.64 ns, ten LUTs, through mu_fix and ecc_used_fatal (partition 1)
    seed 2  execute mu_left -> engine req_slot (M), 10.15 ns, ten LUTs, through mu_asks (partition 0)
    seed 3  execute cur_type -> drain_failed (DI), 10.63 ns, nine LUTs, through walk_ok and drop_answer, steps of 3.17 and 2.14 ns (partition 1)
    seed 4  execute state -> open_pending (DI), 10.32 ns, eight LUTs, through act_stash_remove and act_pending_up, a step of 3.13 ns (partition 1)

None ends in a decoded reset of `post_mask`, `req_mask`, `req_tag` or
`out_type`, which 45ccba1 took off.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 87.60, failed | 90.53 | 91.46 | 92.94 |
| tx | 125 | 149.63 | 141.66 | 151.38 | 145.01 |
| p0 rx A / B | 125 | 167.17 / 165.34 | 169.89 / 176.18 | 164.26 / 163.96 | 151.40 / 178.48 |
| p1 rx A / B | 125 | 140.57 / 168.83 | 173.22 / 204.37 | 184.91 / 180.12 | 151.61 / 195.08 |
| mgmt | 50 | 118.46 | 111.63 | 114.85 | 116.10 |
| router1 time, s | | 6,620 | 6,644 | 6,103 | 7,624 |

    committed seed 1: FAILED, others met: 3 of 3

`make upgrade-seeds` fails: the committed seed misses the core clock by
2.40 MHz, while seeds 2 to 4 meet every clock. No seed has a hold
violation. The worst core paths:

    seed 1  execute cur_type -> drain_failed (DI), 11.42 ns, ten LUTs, through walk_ok and cur_reread's enable, steps of 2.86 and 2.18 ns (partition 1)
    seed 2  pipeline run_rst -> snapshot cycler count (DI), 11.05 ns, eight LUTs, a step of 4.68 ns from the reset (partition 0)
    seed 3  execute state -> mem_ret (LSR), 10.93 ns, ten LUTs, through early_go and mu_need (partition 0)
    seed 4  stash snap_ids block RAM -> snap_match (DI), 10.76 ns, eight LUTs after the RAM's 4.10 ns output (partition 1)

The path of seed 1 and that of shipping seed 3 both end in the walk's
decision in `E_WALK_CLEAR`, whether the freed first slot goes to the
operation itself, which was made from eight flags through the state
decode. Commit f074153 registers that decision a cycle ahead. A step is
the time from one LUT's output to the next one's, wire included.

The router1 times are those of a machine that also ran the sign-off
simulations. A probe of router2 on the same upgrade netlist (seed 1, not a
flow setting) brought the overused wires down to 36,739 in its seventh
iteration and then up again in every iteration to 105,685 in its 25th,
after about 50 minutes, and was stopped.

## Crossings and images

`make cdc` passes on seed 1 of both images:

    shipping: 33 crossing kinds, 90 instances, 1453 load pins checked
    upgrade:  33 crossing kinds, 90 instances, 1549 load pins checked
    cdc_bounds: every crossing found and within its bound

The first stage of every synchronizer reaches its second in at most 1.86
ns (shipping) and 1.61 ns (upgrade) in the rx and tx domains against 3.00
ns, and 2.57 and 2.94 ns in the core against 6.11 ns.

`make images` fails. Its first step passes on the routed netlists:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match

but the flash image is not built, because the upgrade's committed seed
missed its clock and `flow/pnr.sh` packs no bitstream for it:

    FAIL flash: no bitstream b/upgrade-seeds/mbo_top_seed1.bit (did its route meet every clock?)

## Placement picture

`placement-pnr41-shipping-seed1.png` (drawn by `flow/placement_png.py`)
replaces that of record pnr-39 and shows shipping seed 1, the committed
seed. Partition 0's engine (dark red) takes the left side and partition 1's
(light red) the top and right, with the arbiters (green) and publishers
(blue) between them, the SRAM controllers (purple) in the top corners and
the other logic (grey) along the bottom.
