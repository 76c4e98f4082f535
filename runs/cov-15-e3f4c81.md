# Line coverage of the CI cases at e3f4c81

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
e3f4c81, beside the upgrade routes of record pnr-36. The 63 cases ran on
both images, 126 runs, and all passed their checks. The new case is
`arb_disable_mid_frame`.

    126 runs (63 cases on shipping and upgrade), 0 failed their checks
    | total | 4869 | 5033 | 96.7 |

| file | cov-14 (86ca364) | here |
| --- | --- | --- |
| arb/ab_arbiter.v | 126 of 126 (100%) | 125 of 125 (100%) |
| total | 4,870 of 5,034 (96.7%) | 4,869 of 5,033 (96.7%) |

The arbiter loses one line because e3f4c81 writes the gap entry on one
line instead of two, and every arbiter line is reached. The new case adds
no line to any file's count: the eight lines of `ab_line.v` that no case
reaches are those of records cov-12 to cov-14, the frames that end inside their
header.
