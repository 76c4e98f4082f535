# Line coverage of the CI cases at 683888f

`tb/coverage.py OUT tests/ci_cases.txt --jobs 2` ran on a clean clone of
683888f, beside the routes of record pnr-40. The 66 cases ran on both
images, 132 runs. `annex_outside_rate` loses input on both images, as
`tests/known_failures.txt` lists (record sim-16). The coverage script does
not read that list, so it reports those two runs as failed. The other 130
runs passed, `annex_qty_rate` among them.

    132 runs (66 cases on shipping and upgrade), 2 failed their checks
    | total | 5099 | 5233 | 97.4 |

| file | cov-17 (75a6230) | here |
| --- | --- | --- |
| store/dispatch.v | 94 of 94 (100%) | 110 of 110 (100%) |
| store/lookahead.v | 423 of 423 (100%) | 497 of 497 (100%) |
| store/execute.v | 1,852 of 1,881 (98.5%) | 1,860 of 1,889 (98.5%) |
| total | 5,001 of 5,135 (97.4%) | 5,099 of 5,233 (97.4%) |

Every line that the annex hint table adds to dispatch and execute and that
the patch forwarding adds to lookahead is reached. Execute's 29 lines that
no case reaches are those that record cov-17 lists.
