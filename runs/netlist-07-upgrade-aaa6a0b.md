# Netlist smoke test on the upgrade image (aaa6a0b)

From aaa6a0b synthesis recodes the snapshot cycler's state register
one-hot (record ooc-15), which no RTL run can show, and no synthesized
upgrade netlist had been simulated before. `tb/netlist/smoke.sh` now takes
`--image upgrade` (`make netlist-upgrade`). It ran on a clone of be622cb
(RTL of aaa6a0b) with the upgrade netlist that `make upgrade-seeds`
synthesized for the routes of record pnr-31 (`flow/synth.sh` with
SNAPSHOT=1), passed with `--json`, and four build jobs:

    smoke: build took 798 s
    tb: simulated 15484.8 us in 3373.1 s (4.591 us/s), 0 errors
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The first attempt stopped at the script's own check, "smoke: no mbo_top in
the netlist": synthesis names the upgrade's top module after its parameter
(`$paramod\mbo_top\SNAPSHOT=...`). The script now renames it `mbo_top`
for the upgrade image only, so the shipping netlist is written as before.

`basic` on the RTL of the upgrade image (`tb/run_case.sh ... --top real
--image upgrade`, 102 s of simulation) and on the netlist give four output
files that are byte-identical (`cmp`). The upgrade's outputs hold its
snapshot frames as well as the conflated ones: per partition the cycler
sent 44 order messages after its cycle start, so the netlist's cycler left
S_BOOT, walked slots, unhashed and emitted at the same cycles as the RTL.
No cycle ends within the case's 15.5 ms (the first table clear takes most
of it), so the stash walk, S_DRAIN, S_SETTLE, S_END and the queued-move
states are not exercised on the netlist. The 34 blocks with collisions are
the level directory's, as in records netlist-01 to netlist-06.
