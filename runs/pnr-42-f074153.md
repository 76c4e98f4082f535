# Both images of f074153: the walk's freed-slot decision registered

Commit f074153 registers the decision of `E_WALK_CLEAR` a cycle ahead,
because the committed seed of the upgrade image at 45ccba1 missed the core
clock on it (record pnr-41). `make seeds` and `make upgrade-seeds` ran side
by side on a clean clone of f074153, beside the clean-clone CI of 203da21, the
full-length runs of record full-23, the drift run (long-10) and both netlist
smoke tests (netlist-15).

## Packing

| | shipping 45ccba1 | shipping f074153 | upgrade 45ccba1 | upgrade f074153 |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 70,941 (84%) | 71,079 (84%) | 79,943 (95%) | 79,781 (95%) |
| TRELLIS_FF | 40,798 | 40,800 | 45,446 | 45,448 |
| DP16KD | 182 | 182 | 202 | 202 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 96.39 | 93.91 | 94.38 | 94.32 |
| tx | 125 | 148.13 | 157.01 | 145.67 | 150.74 |
| p0 rx A / B | 125 | 146.50 / 160.93 | 162.79 / 167.67 | 171.23 / 153.99 | 173.73 / 158.03 |
| p1 rx A / B | 125 | 169.15 / 201.61 | 161.92 / 189.75 | 190.84 / 186.95 | 190.99 / 195.20 |
| mgmt | 50 | 122.61 | 121.29 | 119.53 | 127.71 |
| router1 time, s | | 1,586 | 1,774 | 1,360 | 1,681 |

    committed seed 1: met, others met: 3 of 3

`make seeds` passes with every seed met. No seed has a hold violation. The
worst core paths, none through the walk's decision:

    seed 1  execute lk_rem -> look_slow (DI), 10.37 ns, nine LUTs, through empty_now, found_now, look_found and cur_many (partition 1)
    seed 2  execute mu_fixes -> fix_bucket (DI), 10.65 ns, nine LUTs, through mu_fix and fix_way (partition 1)
    seed 3  execute rbuf -> look_slow (DI), 10.60 ns, ten LUTs, the cone of seed 1, a first step of 2.65 ns (partition 0)
    seed 4  execute state -> open_pending (DI), 10.60 ns, eight LUTs, through alook_due, evict_own and act_pending_up, a step of 3.17 ns (partition 1)

A step is the time from one LUT's output to the next one's, wire included.

## Upgrade image

Seed 4 finished first and meets every clock, core 95.17 MHz (tx 144.40,
p0 rx 156.49 / 161.03, p1 rx 137.99 / 188.22, mgmt 118.81 MHz), with no
hold violation and router1 in 5,722 s. Its worst core path runs from the
level directory's tail block RAM into `rd_tail` (10.51 ns, four LUTs after
the RAM's 4.26 ns output).

The other three seeds were still in router1 when the work had to land,
after 5,900 to 6,100 s, with 45,626 (seed 1, the committed seed), 25,890
and 25,061 wires overused. At 45ccba1 the four upgrade seeds took 6,103 to
7,624 s (record pnr-41). `make upgrade-seeds`, `make cdc` and `make images`
were not run at f074153.

## Outcome

The shipping image meets every clock on all four seeds, as at 45ccba1, so
the registered decision costs nothing there. Whether it mends the upgrade's
committed seed is not known. The engine out of context fell to 94.01 and
102.49 MHz on seeds 1 and 3 (record ooc-23), below 81c43ba's 106.34 MHz,
where 45ccba1 lies above it on every seed. fc3cf11 therefore takes f074153
out again, and 45ccba1's layout (record pnr-41) stands for HEAD.
