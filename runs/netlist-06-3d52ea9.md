# Netlist smoke test with three-flop reset synchronizers (3d52ea9)

Commit 3d52ea9 gives each domain's reset synchronizer a third flop, so
every domain but the management one leaves reset a cycle later, and makes
two small equivalent edits in execute and the cycler. `make netlist` ran on
a clean clone of 3d52ea9, beside the device routes of record pnr-30, the
full-length runs of record full-14, the drift run and the coverage run of
record cov-09:

    dp16kd_tb: PASS
    smoke: synthesis took 584 s
    smoke: build took 929 s
    tb: simulated 15484.8 us in 2802.2 s (5.526 us/s), 0 errors
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The four output files are byte-identical (`cmp`) to those of `basic` on the
RTL of 3d52ea9 in the CI-case run of record pnr-30. The 34 blocks with
collisions are all the level directory's (`u_dir` head, tail and listed
RAMs), as in records netlist-01 to netlist-05.
