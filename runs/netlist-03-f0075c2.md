# Netlist smoke test at 97ce490 and f0075c2

Record netlist-02 ran `basic` on the synthesized shipping netlist of
d014036. We ran `make netlist` (the block RAM model's self-test, then
`tb/netlist/smoke.sh`) on clean clones of two later commits: 6dc0c63, whose
netlist is that of 97ce490 (the path commits of records pnr-12 to pnr-21
and the RX FIFO's four-stage conversion), and a26466c, whose RTL is that of
f0075c2 and of HEAD. The script, the DP16KD model, the harness and
`flow/synth.sh` are unchanged since netlist-02. Each run was held to four
cores beside eight place-and-route runs.

| | 97ce490, netlist | f0075c2, RTL | f0075c2, netlist |
| --- | --- | --- | --- |
| synthesis | 269 s | none | 241 s |
| LUT4 | not taken | | 55,935 |
| build | 546 s | not timed | 557 s |
| run of `basic` | 1,715.6 s (9.03 us/s) | 52.0 s (297.7 us/s) | 1,748.4 s (8.86 us/s) |
| checker | all checks passed | all checks passed | all checks passed |

    dp16kd_tb: PASS
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The four output files of the f0075c2 netlist run and of `basic` on its RTL
(`tb/run_case.sh`) are byte-identical, send times included (`cmp`), and
`tools/compare_outputs.py` finds the conflated output of the 97ce490
netlist identical to that of its RTL. The netlist has the 55,935 LUT4 of
the f0075c2 synthesis that record pnr-22 compares with 8753ac1. As before,
the collisions are all in the level directory's block RAMs, and the run
with random data at each collision was not repeated.

## Not run or not checked

- Only `basic` on the shipping image, as in netlist-02, with the same
  internal checks left out on the netlist.
- The checker was not run again on a changed expected byte; it and the
  script are those that netlist-02 showed failing on one.
