# Netlist smoke tests on both images (bf2ef1d)

Commits 42ed1a5, 4fdbd67 and bf2ef1d change the lookahead's pick, the base
ladder in execute and the cycler's stash read index (record ooc-16).
`make netlist-upgrade` ran on a clean clone of 5e47c03 (RTL of bf2ef1d),
synthesizing its own netlist, beside the routes of record pnr-32 and the
full-length runs of record full-16:

    smoke: synthesis took 742 s
    smoke: build took 1308 s
    tb: simulated 15484.8 us in 4284.0 s (3.615 us/s), 0 errors
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The four output files are byte-identical (`cmp`) to those of `basic` on
the RTL of the upgrade image in the CI cases of record ooc-16, snapshot
frames included. As in record netlist-07, no snapshot cycle ends within the
case, so the stash walk and its read index run on the RTL only. The 34
blocks with collisions are the level directory's.

Synthesis warns of drivers conflicting with constants on a 32-bit
flip-flop in execute. It is the loop index `w`, which a clocked and a
combinational block of the slot flags share; the flip-flop drives nothing
and is removed. The same warning is in the synthesis log of aaa6a0b's
routes (record pnr-31).

## Shipping netlist

The smoke test then ran on the shipping netlist that `make seeds`
synthesized for record pnr-32 (`tb/netlist/smoke.sh OUT --json
.../seeds/mbo_top.json`, NETLIST_JOBS=8):

    smoke: build took 611 s
    tb: simulated 15484.8 us in 3003.6 s (5.155 us/s), 0 errors
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

Its four output files are byte-identical to those of `basic` on the RTL of
the shipping image in the same CI case run.
