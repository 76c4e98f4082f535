# Line coverage of the CI cases at 67ef168

`tb/coverage.py OUT tests/ci_cases.txt --jobs 4` ran on a clean clone of
84dd05a, whose RTL is that of 67ef168 (the stash in block RAM, with a
simulation-only check in the stash and one in execute). The 53 cases of the
list, `snap_gap_join` now among them, ran on both images, 106 runs, beside
the device routes of record pnr-29, the full-length runs of record full-13
and the netlist smoke test. All 106 runs passed their checks.

    106 runs (53 cases on shipping and upgrade), 0 failed their checks
    | total | 4655 | 4810 | 96.8 |

| file | cov-07 (68002f0) | here |
| --- | --- | --- |
| store/stash.v | not in that record's table | 73 of 73 (100%) |
| store/execute.v | 1,608 of 1,655 (97.2%) | 1,612 of 1,659 (97.2%) |
| snapshot/snapshot_cycler.v | 346 of 362 (95.6%) | 346 of 362 (95.6%) |
| mgmt/mgmt.v | 98 of 131 (74.8%) | 98 of 131 (74.8%) |
| total | 4,642 of 4,797 (96.8%) | 4,655 of 4,810 (96.8%) |

The cycler's lines not reached are those of record cov-07 (the overflow
flag's set, the move queue's service from the stash and drain states, and
the stash scan of a queued order). The full-length case `snap_live_gap` was not run under coverage.
