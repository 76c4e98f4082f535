# Netlist smoke test at decf602 and d127b63

`make netlist` (the block RAM model's self-test, then `tb/netlist/smoke.sh`)
ran on a clean clone of 4a8e0c9, whose RTL is that of decf602: the shipping
image with the SRAM controller's registered head words, execute's later
corrected write-back, registered `cur_qty == 0`, and the posted data's own
select. Since record netlist-03 `flow/synth.sh` no longer reads the
snapshot files for the shipping image (02d39e1). It ran beside eight
place-and-route runs and the coverage run of record cov-06.

| | decf602, netlist |
| --- | --- |
| synthesis | 296 s |
| build | 505 s |
| run of `basic` | 1,719.3 s (9.006 us/s), 0 errors |
| checker | all checks passed |

    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The four output files of the netlist run are byte-identical (`cmp`) to
those of `basic` on the RTL of decf602 in the CI-case run made before that
commit. The collisions are the level directory's, as in records netlist-01
to netlist-03.

## d127b63

`make netlist` ran again on a clean clone of d127b63 (the annex need
written from the decision's inputs), beside the shipping routes of record
pnr-25: synthesis 628 s, build 603 s, `basic` 1,834.6 s (8.440 us/s), 0
errors, "basic: all checks passed", and its four output files are
byte-identical to those of `basic` on the RTL of d127b63 in the CI-case
run made before that commit.

## 68002f0

`make netlist` ran again on a clean clone of 2b11bcb (RTL of 68002f0,
whose shipping image is that of 79712d0), beside three upgrade routes and
the coverage run of record cov-07: synthesis 285 s, build 599 s, `basic`
1,954.4 s (7.923 us/s), 0 errors, "basic: all checks passed", the same 34
level-directory block RAMs with read-write collisions, and its four output
files are byte-identical (`cmp`) to those of `basic` on the RTL of 68002f0
in this session's CI-case run of the same tree.
