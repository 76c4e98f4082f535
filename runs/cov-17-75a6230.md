# Line coverage of the CI cases at 75a6230

`tb/coverage.py OUT tests/ci_cases.txt --jobs 2` ran on a clean clone of
75a6230, beside the routes of record pnr-39. The 66 cases ran on both
images, 132 runs. The new cases are `annex_outside_rate` and
`annex_qty_rate`, whose four runs lose input as `tests/known_failures.txt`
lists (record sim-15). The coverage script does not read that list, so it
reports them as failed. The other 128 runs passed.

    132 runs (66 cases on shipping and upgrade), 4 failed their checks
    | total | 5001 | 5135 | 97.4 |

| file | cov-16 (81c43ba) | here |
| --- | --- | --- |
| store/execute.v | 1,841 of 1,869 (98.5%) | 1,852 of 1,881 (98.5%) |
| total | 4,969 of 5,106 (97.3%) | 5,001 of 5,135 (97.4%) |

Dispatch (94 of 94 lines) and lookahead (423 of 423) are covered in full.
Every line that the annex entries add to dispatch, lookahead and execute is
reached, `E_APRE` and the use of an annex read ahead among them. Execute's
29 lines that no case reaches are a corrected or
uncorrectable second completion in `E_FIXCOMP`, a write-back of a corrected
tag read, the annex walk's start, the third wide walk step, a stalled
message read again after a failed drain beside it, `E_POP_OUT`, and the
profile's and the gate check's default branches.
