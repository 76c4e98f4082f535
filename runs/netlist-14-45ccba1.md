# Netlist smoke tests on both images (45ccba1)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-41 (NETLIST_JOBS=1), side by side, beside those routes, the
full-length runs of record full-22 and the drift run of record long-09.
`tb/netlist/model_test.sh` passed first (`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 914 s | 15,484.8 us in 1,918.1 s, 0 errors | basic: all checks passed |
| upgrade | 1,026 s | 15,484.8 us in 2,188.3 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in records netlist-12 and netlist-13. The four output files
of each netlist run are byte-identical (`cmp`) to those of `basic` on the
RTL of the same image in the CI checks run on a clean clone of 45ccba1.
`basic` has no order outside the ladder or above 2^24, so the annex entries
and the tag fix are not exercised on the netlists.
