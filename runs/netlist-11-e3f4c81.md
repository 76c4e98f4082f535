# Netlist smoke tests on both images (e3f4c81)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-36 (NETLIST_JOBS=2), one after the other, beside those
routes, the full-length runs of record full-19 and the drift run of record
long-06. `tb/netlist/model_test.sh` passed first (`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 1,106 s | 15,484.8 us in 2,469.4 s, 0 errors | basic: all checks passed |
| upgrade | 825 s | 15,484.8 us in 2,460.8 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-10. The four output files of each netlist
run are byte-identical (`cmp`) to those of `basic` on the RTL of the same
image in a `make ci` run of e3f4c81's RTL. No `post_data` flip-flop has a
reset in either netlist.
