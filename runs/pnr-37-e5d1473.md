# Both images of e5d1473: the annex rule and the engine timing steps

Commit e5d1473 carries the annex rule of 245194f and the timing steps of
record ooc-19 (gates per state, directory reads by state, the walk masks
with the kept copies, the stash encoder and `no_rw_check`, and execute's
own copy of the skid flag). `make seeds` and `make upgrade-seeds` ran side
by side on a clean clone of e5d1473, beside the clean-clone CI of that
commit and then the full-length runs, line coverage, both netlist smoke
tests and the drift run (load average 14 to 28).

## Packing

| | shipping e3f4c81 | shipping e5d1473 | upgrade e3f4c81 | upgrade e5d1473 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 71,166 (85%) | 70,702 (84%) | 80,159 (95%) | 79,496 (95%) |
| TRELLIS_FF | 40,886 | 40,670 | 45,470 | 45,318 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 88.90, failed | 89.37, failed | 90.14 | 93.84 |
| tx | 125 | 149.19 | 152.28 | 151.10 | 135.94 |
| p0 rx A / B | 125 | 165.98 / 173.94 | 152.79 / 179.18 | 175.90 / 157.88 | 154.89 / 152.14 |
| p1 rx A / B | 125 | 188.75 / 192.38 | 170.94 / 193.16 | 155.52 / 193.12 | 166.03 / 193.39 |
| mgmt | 50 | 128.75 | 116.33 | 126.68 | 123.20 |
| router1 time, s | | 1,768 | 1,889 | 3,091 | 1,965 |

    committed seed 1: FAILED, others met: 2 of 3

`make seeds` fails on the committed seed. No seed has a hold violation.
The worst core paths:

    seed 1  stash untried -> id_ram read address, 11.25 ns, ten LUTs, 2.90 ns last hop (partition 1)
    seed 2  execute state -> open_pending (DI), 11.19 ns, eight LUTs, 3.22 ns hop (partition 1)
    seed 3  stash untried -> id_ram read address, 11.09 ns, ten LUTs, 2.78 ns last hop (partition 1)
    seed 4  engine skid_copy -> execute last_seq (CE), 10.66 ns, five LUTs (partition 0)

The skid flag, at the top of shipping seed 1 and upgrade seed 1 in record
pnr-36, now leads only seed 4's worst path, from execute's copy into
`last_seq`'s enable, and that seed meets. Seeds 1 and 3 end on the stash's first-ID read, as
shipping seed 3 of record pnr-36 and seed 4 of pnr-33 did. In the stash
synthesized alone the new encoder reaches the address in six LUTs, but in
the device the mapper merged it with the `drainable` test and the untried
register's update and it took ten, with a long last hop into the block RAM.

## Upgrade image

The four upgrade routes were stopped in router1 at about 2,630 to 2,850 s,
with 59,591 to 105,124 arcs overused, when the stash result above was
known. They have no timing figures.

## What followed

Commit 81c43ba registers the first-ID index, so the block RAM's address
comes from a flip-flop, and widens the engine's settle window after a
stash change by one cycle to cover the extra cycle of latency. The engine
out of context went from 102.57, 100.92, 101.07 and 104.58 MHz to 107.17,
106.34, 107.83 and 108.03 MHz (seeds 1 to 4). Both images were routed
again at 81c43ba (record pnr-38). The sign-off runs that had started on
e5d1473 were stopped with the routes, except that the shipping netlist
smoke test had finished: `basic` passed on the synthesized shipping
netlist of e5d1473 (15,484.8 us in 2,003 s, 0 errors), with the 34 level
directory block RAMs reporting read-write collisions as in record
netlist-11 and none in the stash.
