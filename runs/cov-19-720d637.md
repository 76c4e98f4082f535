# Line coverage of the CI cases at 720d637

`tb/coverage.py OUT tests/ci_cases.txt --jobs 2` ran on a clean clone of
720d637 (the RTL of 45ccba1 and the new case `r6_annex_tag_flip`), beside
the routes of record pnr-41 and the full-length runs of record full-22. The
67 cases ran on both images, 134 runs. `annex_outside_rate` and
`annex_qty_rate` lose input as `tests/known_failures.txt` lists. The
coverage script does not read that list, so it reports their four runs as
failed. The other 130 runs passed, `r6_annex_tag_flip` on both images
among them.

    134 runs (67 cases on shipping and upgrade), 4 failed their checks
    | total | 4983 | 5115 | 97.4 |

| file | cov-17 (75a6230) | here |
| --- | --- | --- |
| store/execute.v | 1,852 of 1,881 (98.5%) | 1,835 of 1,862 (98.5%) |
| store/dispatch.v | 94 of 94 | 93 of 93 |
| store/lookahead.v | 423 of 423 | 423 of 423 |
| total | 5,001 of 5,135 (97.4%) | 4,983 of 5,115 (97.4%) |

Execute has fewer lines because 45ccba1 moved the post mask and kind loads
out of the states into one block, and every line of that block is reached.
Execute's 27 lines that no case reaches are the write-back of a second
corrected completion and an uncorrectable completion in `E_FIXCOMP`, the
annex walk's start, the third wide walk step, a stalled message read again after a
failed drain beside it, `E_POP_OUT`, the default state, and the
simulation-only state names and gate check defaults.
