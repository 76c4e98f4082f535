# Line coverage of the CI cases at 86ca364

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
86ca364, beside the routes of record pnr-35 and the full-length runs of
record full-19. The 62 cases of that commit's list ran on both images, 124
runs, and all passed their checks. The case `arb_disable_mid_frame`, added
by 2b8f713, was not in the list and did not run under coverage.

    124 runs (62 cases on shipping and upgrade), 0 failed their checks
    | total | 4870 | 5034 | 96.7 |

| file | cov-13 (eb3475f) | here |
| --- | --- | --- |
| store/execute.v | 1,755 of 1,810 (97.0%) | 1,760 of 1,815 (97.0%) |
| total | 4,865 of 5,029 (96.7%) | 4,870 of 5,034 (96.7%) |

Execute's count grows by five lines, and every changed line of 86ca364 is
reached, among them the `post_zero` load (11.8 million times) and the two
registered record tests of E_POP_PRICE (175,294 times). Every other file's count is that of record cov-13,
and the lines that no case reaches are those it lists.
