# Line coverage of the CI cases at eb3475f

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
eb3475f, beside the routes of record pnr-34 and the full-length runs of
record full-18. The 62 cases ran on both images, 124 runs, and all passed
their checks.

    124 runs (62 cases on shipping and upgrade), 0 failed their checks
    | total | 4865 | 5029 | 96.7 |

| file | cov-12 (a79b983) | here |
| --- | --- | --- |
| store/execute.v | 1,750 of 1,805 (97.0%) | 1,755 of 1,810 (97.0%) |
| top/mbo_top.v | | 11 of 11 (100%) |
| total | 4,856 of 5,020 (96.7%) | 4,865 of 5,029 (96.7%) |

The nine new lines are the registered walk compare of 565a8e8 in execute
(five) and the tx reset flop of eb3475f in the top level (four), and every
one of them is reached. The lines that no case reaches are those listed in
record cov-12: in execute the `st_vacated` arm of the stash result, a drain
step beside the head that ends on a failed move, two arms of E_POP_EVAL and
E_POP_OUT; in ab_line the frames that end inside their header; the cycler's
stash scan of a queued order. The low figures of `secded_enc.v` and
`secded_dec.v`, and 33 of `mgmt.v`'s 34 unreached lines, are constant
functions evaluated when the design is elaborated, which Verilator does not
count as run; the other line of `mgmt.v` is a write of the scratch register.
The full-length cases were not run under coverage.
