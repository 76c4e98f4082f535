# Line coverage of the CI cases at aaa6a0b

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
aaa6a0b (the snapshot cycler's return states through `back_to`, record
ooc-15), beside four upgrade routes that were cut off unfinished with
their machine (record pnr-31) and the full-length runs of record full-15. The 53 cases ran on both images, 106 runs, and all passed
their checks.

    106 runs (53 cases on shipping and upgrade), 0 failed their checks
    | total | 4662 | 4819 | 96.7 |

Only the cycler's counts moved:

| file | cov-09 (3d52ea9) | here |
| --- | --- | --- |
| snapshot/snapshot_cycler.v | 346 of 362 (95.6%) | 353 of 371 (95.1%) |
| total | 4,655 of 4,810 (96.8%) | 4,662 of 4,819 (96.7%) |

The nine new lines are the `back_to` function and the changed assignments.
Two of them are not reached, the S_STASH and S_DRAIN arms of `back_to`,
because no CI case queues a moved order while the cycler walks the stash or
drains: the lines that set `resume` to those states, the start of the stash
scan for a queued order and the scan's match were not reached in record
cov-09 either. The full-length cases were not run under coverage.

The snapshot unit bench's run `stash_walk` (record snap-05), added after
this measurement, drives those branches against the cycler alone; this
figure counts the top-level CI cases only, so it does not include it.
