# Line coverage of the CI cases at 81c43ba

`tb/coverage.py OUT tests/ci_cases.txt --jobs 2` ran on a clean clone of
81c43ba, beside the routes of record pnr-38. The 64 cases ran on both
images, 128 runs, and all passed their checks. The new case is
`edge_annex_rate`.

    128 runs (64 cases on shipping and upgrade), 0 failed their checks
    | total | 4969 | 5106 | 97.3 |

| file | cov-15 (e3f4c81) | here |
| --- | --- | --- |
| store/execute.v | 1,760 of 1,815 (97.0%) | 1,841 of 1,869 (98.5%) |
| store/engine.v | 98 of 98 (100%) | 110 of 110 (100%) |
| store/stash.v | 86 of 86 (100%) | 93 of 93 (100%) |
| total | 4,869 of 5,033 (96.7%) | 4,969 of 5,106 (97.3%) |

No other file changed its count. Execute has 54 more lines, mostly the
gate test that now opens each gated state's branch and the new blocks for
the directory reads and the walk's masks, and 28 lines no case reaches,
against 55 at e3f4c81. We did not list those 28 line by line for this
record. The engine's and the stash's new lines are all reached. The
per-side annex counts and their lines are gone.
