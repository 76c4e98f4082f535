# Netlist smoke tests on both images (eb3475f)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-34 (NETLIST_JOBS=2), one after the other, beside those
routes, the full-length runs of record full-18 and the coverage run of
record cov-13. `tb/netlist/model_test.sh` passed first (`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 634 s | 15,484.8 us in 2,009.1 s, 0 errors | basic: all checks passed |
| upgrade | 798 s | 15,484.8 us in 2,649.5 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-09. The four output files of each netlist
run are byte-identical (`cmp`) to those of `basic` on the RTL of the same
image in the clean-clone CI run of 348ad57, whose RTL is eb3475f's.
`basic` resets no domain during traffic, so the tx reset flop's release is
not exercised here.
