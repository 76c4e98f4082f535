# Line coverage of the CI cases at bf2ef1d

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
5e47c03 (RTL of bf2ef1d: the lookahead's pickable copy, the bounded base
ladder and the cycler's stash index block, record ooc-16), beside the
upgrade routes of record pnr-32 and the full-length runs of record
full-16. The 53 cases ran on both images, 106 runs, and all passed their
checks.

    106 runs (53 cases on shipping and upgrade), 0 failed their checks
    | total | 4711 | 4867 | 96.8 |

| file | cov-10 (aaa6a0b) | here |
| --- | --- | --- |
| store/lookahead.v | 100% | 422 of 422 (100%) |
| store/execute.v | 1,612 of 1,659 (97.2%) | 1,632 of 1,679 (97.2%) |
| snapshot/snapshot_cycler.v | 353 of 371 (95.1%) | 358 of 375 (95.5%) |
| total | 4,662 of 4,819 (96.7%) | 4,711 of 4,867 (96.8%) |

Every new line of lookahead and execute is reached. In the cycler the
index block's S_STASH and S_Q_NEXT arms are reached (2,628 and 489 hits).
Its S_Q_SCAN arm shows 9 hits, but S_Q_SCAN is entered only from S_Q_NEXT's
last way, whose lines are still not reached: those hits come from cycles
before the first reset, in which Verilator's random start value of the
state register happens to be S_Q_SCAN and the block, now outside the reset
branch, runs. So the stash scan of a queued order is still not reached by
any top-level CI case, as in records cov-09 and cov-10. The snapshot unit
bench's `stash_walk` run drives it against the cycler alone (record
snap-05), and its events are unchanged at bf2ef1d (record ooc-16). The
full-length cases were not run under coverage.
