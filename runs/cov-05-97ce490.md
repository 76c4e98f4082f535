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

Every other file has the figures of record cov-04. The framer lines not hit
are the branch in which a cycle start meets an open frame, which only a
given-up cycle produces. The snapshot unit bench reaches it: its overflow
run, whose two-entry move queue gives up 8 cycles, fails with 272 errors
when that branch drops the held cycle start. No top-level case gives a
cycle up. The least covered files are those of record cov-04: the SECDED
encoder and decoder functions (their lines are counted where the functions
are declared, not where they are used), the management top level's
generate branches for the upgrade image settings, and the arbiter's
line-loss branches.

At HEAD the RX FIFO is again the two-stage form that cov-04 measured.
