# Netlist smoke tests on both images (81c43ba)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-38 (NETLIST_JOBS=2), one after the other, beside those
routes, the full-length runs of record full-20, line coverage (cov-16) and
the drift run of record long-07. `tb/netlist/model_test.sh` passed first
(`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 761 s | 15,484.8 us in 2,083.3 s, 0 errors | basic: all checks passed |
| upgrade | 921 s | 15,484.8 us in 3,067.4 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-11, and none in the stash, whose ID block
RAM no longer has a collision bypass (e5d1473). `basic` drains nothing
from the stash, so the netlists' first-ID read is not exercised here. The
four output files of each netlist run are byte-identical (`cmp`) to those
of `basic` on the RTL of the same image in the clean-clone CI of 81c43ba.
The shipping netlist of e5d1473 also passed (record pnr-37).
