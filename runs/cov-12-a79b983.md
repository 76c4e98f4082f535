# Line coverage of the CI cases at a79b983

`tb/coverage.py OUT tests/ci_cases.txt --jobs 2` ran on a clean clone of
a79b983, beside the routes of record pnr-33 and the full-length runs of
record full-17. The 62 cases ran on both images, 124 runs, and all passed
their checks.

    124 runs (62 cases on shipping and upgrade), 0 failed their checks
    | total | 4856 | 5020 | 96.7 |

| file | cov-11 (bf2ef1d) | here |
| --- | --- | --- |
| store/execute.v | 1,632 of 1,679 (97.2%) | 1,750 of 1,805 (97.0%) |
| store/dispatch.v, stash.v, lookahead.v | 100% | 100% |
| arb/ab_arbiter.v, mgmt/link_supervisor.v | | 100% |
| arb/ab_line.v | | 90 of 98 (91.8%) |
| total | 4,711 of 4,867 (96.8%) | 4,856 of 5,020 (96.7%) |

New lines of the mends that no top-level case reaches:

- execute: a message that gave its stash entry and is read again (the
  `st_vacated` arm in the stash result), a drain step beside the head that
  ends on a failed move, the level-ending arm of E_POP_EVAL (a second
  uncorrectable record, a readable record that is not pending, or a damaged
  tail), and E_POP_OUT, the answer without a record. The store bench's
  `pop_damaged` runs reach the last two (tail, two damaged records); the
  first two are reached by no test (README, known issues).
- flush_walk: nothing new is left unreached.
- ab_line: lines 136 to 147 and 204 to 206 are frames that end inside
  their header or before the messages their length announces, which no
  case sends. They are not lines of the mends; cov-11 did not list this
  file, so whether they were reached before was not checked.

The cycler's stash scan of a queued order is still not reached by any
top-level case (records cov-09 to cov-11). The full-length cases were not
run under coverage.
