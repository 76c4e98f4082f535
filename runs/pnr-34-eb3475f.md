# Both images of eb3475f: the registered walk compare and the TX reset flop

Two commits change the RTL since record pnr-33. Commit 565a8e8 takes the
flush's backward-walk compare in execute's E_POP_CHECK from a register
(shipping seeds 1 and 2's worst path at a79b983), and eb3475f puts a
flip-flop behind `rst_tx` for the TX FIFOs and MACs (shipping seed 4's tx
miss). Neither adds a cycle to an operation; the tx release comes one TX
cycle later. `make seeds` and `make upgrade-seeds` ran side by side on a
clean clone of eb3475f, each synthesizing its own netlist, beside the
full-length runs of record full-18, the netlist smoke tests of record
netlist-10, the coverage run of record cov-13, the drift run of record
long-05 and a clean-clone CI run.

## Packing

| | shipping a79b983 | shipping eb3475f | upgrade a79b983 | upgrade eb3475f |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 70,802 (84%) | 71,090 (84%) | 80,030 (95%) | 80,291 (95%) |
| TRELLIS_FF | 40,877 | 40,880 | 45,461 | 45,464 |
| DP16KD | 182 | 182 | 202 | 202 |

The two partitions' copies of the tx reset are one flip-flop in the
netlist (`part[0].tx_rst` drives both partitions): synthesis merges flops
with the same inputs. Commit 56ba449 says so in the comment and the
specification.

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 94.34 | 94.09 | 90.59 | 92.64 |
| tx | 125 | 137.76 | 151.40 | 144.93 | 144.11 |
| p0 rx A / B | 125 | 152.86 / 165.84 | 170.77 / 166.75 | 184.67 / 142.25 | 163.64 / 160.33 |
| p1 rx A / B | 125 | 192.79 / 196.35 | 191.53 / 185.19 | 183.76 / 169.95 | 194.06 / 200.48 |
| mgmt | 50 | 114.52 | 125.72 | 119.33 | 116.21 |
| router1 time, s | | 2,451 | 2,315 | 1,930 | 1,774 |

    committed seed 1: met, others met: 3 of 3

`make seeds` passes, and all four seeds meet every clock with no hold
violation (one of four at a79b983). The placer's core estimates were
67.77, 69.23, 70.98 and 66.04 MHz. The worst core paths:

    seed 1  level directory tail_ram read -> rd2_tail, 10.60 ns, four LUTs, 4.26 ns block RAM output, 3.07 ns hop (partition 1)
    seed 2  SRAM queue_read -> head_conflict, 10.63 ns, eleven LUTs (partition 1)
    seed 3  rst_core -> arbiter FIFO entry reset, 11.04 ns, eight LUTs, 2.69 ns first hop (partition 0)
    seed 4  execute state -> post_data reset, 10.80 ns, nine LUTs, 2.52 ns hop (partition 0)

Neither of the targeted paths is among them. The worst tx path of seeds 2
to 4 starts at the merged `tx_rst` flop (2.68 to 3.04 ns first hop, 6.61
to 6.94 ns in all); seed 1's is the transmitter's lane select (7.26 ns).
Seed 3's core path is the core reset reaching partition 0's arbiter through
the RX FIFO's core side, which takes `rst_core` directly.

## Upgrade image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 88.63, failed | 87.85, failed | 83.19, failed | 89.95, failed |
| tx | 125 | 154.70 | 147.56 | 137.21 | 157.78 |
| p0 rx A / B | 125 | 185.80 / 166.89 | 152.56 / 185.36 | 173.64 / 177.27 | 160.13 / 152.32 |
| p1 rx A / B | 125 | 156.15 / 180.51 | 131.34 / 203.05 | 111.86, failed / 201.01 | 178.95 / 181.23 |
| mgmt | 50 | 119.50 | 124.63 | 118.47 | 109.10 |
| router1 time, s | | 7,898 | 12,119 | 8,806 | 7,853 |

    committed seed 1: FAILED, others met: 0 of 3

`make upgrade-seeds` fails: no seed meets the core clock. Every seed routed
without a hold violation. The placer's core estimates were 64.03, 61.59,
61.59 and 65.33 MHz. All four seeds end on one chain in partition 0's
execute:

    seed 1  execute state -> post_data reset (LSR), 11.28 ns, eleven LUTs, 2.28 ns hop
    seed 2  the same chain, 11.38 ns, 2.13 ns hop
    seed 3  the same chain, 12.02 ns, 2.07 ns hop
    seed 4  the same chain, 11.12 ns, 2.03 ns hop

The chain runs from the state register through LUTs that synthesis shares
with the next values of `path_valid` and `dir_wr_parity` and the enable of
`annex_none` (the annex count of 9611d2f) into the synchronous reset of 14
of `post_data`'s 135 bits. It is also shipping seed 4's worst core path
(10.80 ns, nine LUTs). A trace of that reset net in upgrade seed 1's routed
netlist finds only nine source bits (execute's seven state bits,
`post_valid` and the engine's `skid_valid`) behind eleven levels of LUTs,
where a function of nine inputs needs a few levels: the mapper has folded
the decode into the chains of other state decodes. Decoding that reset apart
from them, as a kept wire or a register, is the remedy in view, and is not
built. Seed 3's p1 rx A
miss is the RX FIFO's read pointer decoded from Gray code as a chain of
five LUTs with long hops (8.94 ns) in the congested upgrade placement.

Router1 took 7,853 to 12,119 s (9,786 to 12,573 s at bf2ef1d on a loaded
machine, record pnr-32), with 95% of the LUT cells used.

## Flash image and image comparison

`make images` cannot run, because the committed upgrade seed missed the
core and `flow/pnr.sh` writes no bitstream for it.
`flow/compare_images.py` passes on seed 1 of both images (it reads the
routed netlists) and on shipping seed 1 with upgrade seed 4:

    compare_images: 197 port bits, 7 clocks, VERSION 0x00010000; the images match

By hand, `flow/flash.sh` with shipping seed 1's bitstream and one packed by
`ecppack` from upgrade seed 4's configuration (89.95 MHz, a core miss of
0.05 MHz) passes: the upgrade loads at 0, a corrupted upgrade falls back to
the golden image, and a wrong jump table fails the check.

    boot: the device loads the upgrade image at 0
    boot: the primary image at 0 fails to load, and the jump table leads to the golden image at 0x400000
    flash: the check fails on the wrong jump table, as it must

## Clock crossings

`make cdc` passes. It reads seed 1 of both images, whose routed netlists
nextpnr writes although the upgrade seed misses the core clock:

    shipping: 33 crossing kinds, 90 instances, 1453 load pins checked
    upgrade:  33 crossing kinds, 90 instances, 1549 load pins checked
    cdc_bounds: every crossing found and within its bound

The reset synchronizers' first stages settle in at most 0.79 ns (shipping)
and 2.70 ns (upgrade, the tx domain) against 3.00 ns in the rx and tx
domains, and in 1.88 and 0.71 ns against 6.11 ns in the core.
`tx_want_clear` takes at most 3.27 ns against 11.11 ns.

## Placement picture

`placement-pnr34-shipping-seed1.png` (drawn by `flow/placement_png.py`)
replaces that of record pnr-33 and shows shipping seed 1, the committed
seed, which meets every clock. Partition 0's engine (dark red) takes the
left half and partition 1's (light red) the top and right, with the
arbiters (green) and publishers (blue) between them, the SRAM
controllers (purple) in the top corners beside their buses, and the other
logic (grey) along the bottom right; the colours are those of records
pnr-31 to pnr-33.
