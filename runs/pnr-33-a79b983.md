# Both images of a79b983: the defect mends

Commits 19695dd (arbiter and link supervisor), 9611d2f (flush of an
uncorrectable record, edge-level annex count), 7845979 (TX FIFO reset
flip-flop of its own) and a79b983 (stash full) change the RTL since record
pnr-32. `make seeds` and `make upgrade-seeds` ran on a clean clone of
a79b983, each synthesizing its own netlist, beside the full-length runs of
record full-17, the drift run, the netlist smoke tests, the coverage run
and a clean-clone CI run. The upgrade routes started about 20 minutes after
the shipping routes.

## Packing

| | shipping bf2ef1d | shipping a79b983 | upgrade bf2ef1d | upgrade a79b983 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 69,568 (83%) | 70,802 (84%) | 78,495 (93%) | 80,030 (95%) |
| TRELLIS_FF | 40,393 | 40,877 | 44,977 | 45,461 |
| DP16KD | 182 | 182 | 202 | 202 |

The two engines grow by about 600 logic cells each: the backward walk of
the flush and the annex counts (execute), and the untried-entry register,
drain steps beside the window and the own-entry eviction (stash, dispatch,
execute).

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 79.33, failed | 88.83, failed | 92.21 | 86.98, failed |
| tx | 125 | 150.90 | 146.35 | 145.94 | 122.16, failed |
| p0 rx A / B | 125 | 158.63 / 160.88 | 163.72 / 161.60 | 172.24 / 159.49 | 160.31 / 145.94 |
| p1 rx A / B | 125 | 184.09 / 187.09 | 172.29 / 195.31 | 163.43 / 193.16 | 176.43 / 190.80 |
| mgmt | 50 | 121.64 | 124.24 | 121.34 | 121.43 |
| router1 time, s | | 2,236 | 2,767 | 2,188 | 2,903 |

    committed seed 1: FAILED, others met: 1 of 3

`make seeds` fails. All four seeds routed without a hold violation, and
only seed 3 meets every clock. The placer's core estimates were 57.99,
60.86, 64.78 and 67.17 MHz (65.84 to 77.42 at bf2ef1d). The worst paths:

    seed 1  execute dir_room -> an_want_hidden, 12.61 ns, eight LUTs, 3.31 ns first hop (partition 1)
    seed 2  engine skid_valid -> an_want_hidden, 11.26 ns, eight LUTs, the same chain
    seed 4  stash untried -> id_ram read address, 11.50 ns, eight LUTs, 2.58 ns last hop
    seed 4  tx: rst_tx -> partition 0 TX FIFO entry, 8.19 ns, five LUTs, 3.79 ns first hop

Seeds 1 and 2 end in the same chain: execute's sequencer gate into the
E_POP_CHECK branch that loads the pop's read (`mu_slot[0]`, `mu_need`,
`an_want_hidden`). That branch now first tests whether the pop continues a
backward walk, a 13-bit compare of the pop's level with the walk's level
(commit 9611d2f), ahead of the fresh-record test. Commit 565a8e8 (after
this route) takes the compare from a register that is updated every cycle
and set by the walk's own start; the store bench's 19 logs are
byte-identical, and a simulation check that compares the register with the
compare in E_POP_CHECK fails when the walk's start does not set it. It has
not been routed.

Seed 4's core path is the stash's first-ID read: the lowest untried entry
is encoded from the untried register straight into the ID block RAM's
address. The same read from the valid bits was a remaining path of the
engine out of context before (record ooc-16). Registering the encoder of
the register's next value (2e9e721) made the path longer out of context and
was reverted (record ooc-17). Seed 4's tx miss is the tx domain's reset
crossing the die to partition 0's TX FIFO, the tx-side twin of the core
reset hop that commit 7845979 removed; a reset flip-flop per partition is
the remedy in view and is not built.

The TX FIFO's core-side reset of 7845979 is no longer on any worst path;
it was the committed upgrade seed's worst path in record pnr-32.

## Upgrade image

The four upgrade routes were still in router1 when the build machine was
shut down, at about 7,800 s, with 25,305, 39,778, 36,892 and 43,606 arcs
overused on seeds 1 to 4 (router1 took 9,786 to 12,573 s at bf2ef1d,
record pnr-32). They produced no timing report, and `make upgrade-seeds`,
`make cdc` and `make images` did not run at a79b983. Record pnr-34 routes
the upgrade image again.

## Placement picture

`placement-pnr33-shipping-seed3.png` (drawn by `flow/placement_png.py`)
replaces that of record pnr-32 and shows shipping seed 3, the only seed of
this route that meets every clock. Partition 0's engine (dark red) takes
the left half and partition 1's (light red) the upper right, with the
arbiters (green) and publishers (blue) between them and the other logic
(grey) along the bottom; the colours are those of records pnr-31 and
pnr-32.
