# Full-length runs on both images at e3f4c81

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of e3f4c81 with three jobs (8,694 s), beside the routes of
records pnr-35 and pnr-36, the netlist smoke tests of record netlist-11
and the drift run of record long-06. Each listed case was judged by
`tools/known_failure.py` on both images.

    9 cases are known failures, listed in tests/known_failures.txt
    9 passed, 0 failed, 8694 s
    upgrade image: 9 known failures, 0 cases failed their checks, 0 differ from the shipping image

| case | shipping | upgrade |
| --- | --- | --- |
| full_churn, full_amend, full_build, full_hot_reprice, full_churn_drift, full_churn_drift_jumbo, er3_sealed_amend, snap_book_join, snap_live_gap | pass | pass |
| full_fill_sequential, full_fill_strided, full_fill_random (12 checks each), r1_amend_all (6,123) | known failure: lost-input | the same |
| snap_book_churn (60), snap_book_amend (176), snap_book_build (58), snap_book_hot_reprice (357), snap_book_churn_drift (44) | known failure: lost-input | the same |

Every conflated output is byte-identical between the images, and every
case gives the result and the failing-check count of record full-18.
`tools/run_summary.py` gives the lost messages and engine cycles per
message of record full-18 for every case, for example:

| case | lost per partition | engine cycles per message |
| --- | --- | --- |
| full_fill_sequential | 5,580 / 5,355 | 22.5 / 22.4 |
| r1_amend_all | 15,120 / 15,435 | 23.1 / 23.2 |
| snap_book_churn | 118,035 / 118,665 | 33.5 |
| snap_book_churn_drift | 126,090 / 128,160 | 34.5 / 34.8 |
| snap_book_join | 0 / 0 of 900,000 | 20.9 |

The outputs of full-18 were not kept, so the two runs were compared by
their summaries alone.
