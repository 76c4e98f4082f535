# Netlist smoke tests on both images (a79b983)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and the
upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized for
record pnr-33 (NETLIST_JOBS=4), beside those routes and the full-length runs
of record full-17. `tb/netlist/model_test.sh` passed first (`dp16kd_tb:
PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 694 s | 15,484.8 us in 2,518.6 s, 0 errors | basic: all checks passed |
| upgrade | 807 s | 15,484.8 us in 3,014.5 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-08. The four output files of each netlist
run are byte-identical (`cmp`) to those of `basic` on the RTL of the same
image in this session's CI case runs of 565a8e8, whose outputs equal
a79b983's. `basic` reaches none of the new paths of the mends (no full
stash, no uncorrectable record, no reset during traffic), so they have run
on the RTL only. The netlists of 565a8e8 were not simulated.
