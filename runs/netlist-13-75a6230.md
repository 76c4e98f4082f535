# Netlist smoke tests on both images (75a6230)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-39 (NETLIST_JOBS=2), one after the other, beside those
routes, the full-length runs of record full-21, line coverage (cov-17) and
the drift run of record long-08. `tb/netlist/model_test.sh` passed first
(`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 779 s | 15,484.8 us in 2,299.5 s, 0 errors | basic: all checks passed |
| upgrade | 931 s | 15,484.8 us in 3,084.0 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-12. The four output files of each netlist
run are byte-identical (`cmp`) to those of `basic` on the RTL of the same
image in the clean-clone CI of 75a6230. `basic` has no order outside the
ladder or above 2^24, so the annex entries are not exercised on the
netlists.
