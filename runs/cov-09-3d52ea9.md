# Line coverage of the CI cases at 3d52ea9

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
3d52ea9 (three-flop reset synchronizers, `cur_qty_big` read in two more
registers of execute, the cycler's push and lost tests named once), beside
the device routes of record pnr-30, the full-length runs of record full-14,
the drift run and the netlist smoke test. The 53 cases ran on both images,
106 runs, and all passed their checks.

    106 runs (53 cases on shipping and upgrade), 0 failed their checks
    | total | 4655 | 4810 | 96.8 |

Every file has the count of record cov-08 (67ef168), among them:

| file | cov-08 (67ef168) | here |
| --- | --- | --- |
| top/clocks.v | 16 of 16 | 16 of 16 |
| store/execute.v | 1,612 of 1,659 (97.2%) | 1,612 of 1,659 (97.2%) |
| snapshot/snapshot_cycler.v | 346 of 362 (95.6%) | 346 of 362 (95.6%) |
| mgmt/mgmt.v | 98 of 131 (74.8%) | 98 of 131 (74.8%) |
| total | 4,655 of 4,810 (96.8%) | 4,655 of 4,810 (96.8%) |

The lines not reached are those of record cov-08. The full-length cases
were not run under coverage.
