# Netlist smoke tests on both images (f074153)

`tb/netlist/smoke.sh OUT --json NETLIST` ran `basic` on the shipping and
the upgrade netlists that `make seeds` and `make upgrade-seeds` synthesized
for record pnr-42 (NETLIST_JOBS=1), side by side, beside those routes, the
full-length runs of record full-23 and the drift run of record long-10.
`tb/netlist/model_test.sh` passed first (`dp16kd_tb: PASS`).

| image | build | simulation | result |
| --- | --- | --- | --- |
| shipping | 826 s | 15,484.8 us in 1,811.4 s, 0 errors | basic: all checks passed |
| upgrade | 951 s | 15,484.8 us in 2,079.4 s, 0 errors | basic: all checks passed |

Both report the 34 block RAMs of the level directories with read-write
collisions, as in record netlist-14. The four output files of each netlist
run are byte-identical (`cmp`) to those of `basic` on the RTL of the same
image in the clean-clone CI of 203da21 (RTL of f074153). `basic` moves
no entry (MOVES 0), so the registered freed-slot decision is not exercised
on the netlists.
