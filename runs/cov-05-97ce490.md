# Line coverage of the CI cases with the snapshot unit's path changes

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3`, the command of records
cov-02 to cov-04, ran on a clean clone of commit 7acce40, whose RTL is that
of 97ce490 with the simulation-only lookup profile: the snapshot unit's
path changes of record ooc-10 and the RX FIFO's four-stage conversion,
which f0075c2 later reverted. The 52 cases, `pr10_fake_primary` now among
them, ran on both images, 104 runs, in about 25 minutes beside eight
place-and-route runs. All 104 runs passed their checks.

    total  4,620 of 4,773 lines (96.8%)

| file | cov-04 (350dbb7) | here |
| --- | --- | --- |
| snapshot/frame_select.v | 55 of 55 | 72 of 72 |
| snapshot/snapshot_cycler.v | 317 of 338 (93.8%) | 329 of 343 (95.9%) |
| snapshot/snapshot_framer.v | 116 of 118 | 142 of 145 (97.9%) |
| mac/rx_frame_fifo.v | 170 of 177 | 174 of 181 |
| store/execute.v | 1,594 of 1,630 | 1,601 of 1,648 (97.1%) |
| store/lookahead.v | 352 of 352 | 398 of 398 |

Every other file has the figures of record cov-04. `execute.v` holds the
changes of commits 1505b5c and 8753ac1, and `lookahead.v` the
simulation-only profile, whose lines are counted. The framer lines not hit
are the branch in which a cycle start meets an open frame, which only a
given-up cycle produces. The snapshot unit bench reaches it: its overflow
run, whose two-entry move queue gives up 8 cycles, fails with 272 errors
when that branch drops the held cycle start. No top-level case gives a
cycle up. `mgmt.v` (74.8%) and the SECDED units are as in records cov-03
and cov-04, whose reading holds: their unreached lines are mostly constant
functions of parity masks and register widths, which run at elaboration
and which no simulation counts.

At HEAD the RX FIFO is again the two-stage form that cov-04 measured.
