# Full-length runs on both images at 81c43ba

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of 81c43ba (6,945 s), beside the routes of record pnr-38, the
netlist smoke tests of record netlist-12, line coverage (cov-16) and the
drift run (long-07). It started with two jobs, and we added one token at
once and two more when the shipping routes ended. Each listed case was
judged by `tools/known_failure.py` on both images.

    9 cases are known failures, listed in tests/known_failures.txt
    9 passed, 0 failed, 6945 s
    upgrade image: 9 known failures, 0 cases failed their checks, 0 differ from the shipping image

| case | shipping | upgrade |
| --- | --- | --- |
| full_churn, full_amend, full_build, full_hot_reprice, full_churn_drift, full_churn_drift_jumbo, er3_sealed_amend, snap_book_join, snap_live_gap | pass | pass |
| full_fill_sequential, full_fill_strided, full_fill_random (12 checks each), r1_amend_all (6,123) | known failure: lost-input | the same |
| snap_book_churn (60), snap_book_amend (176), snap_book_build (58), snap_book_hot_reprice (357), snap_book_churn_drift (44) | known failure: lost-input | the same |

Every conflated output is byte-identical between the images, and every
case gives the result and the failing-check count of record full-19.
`tools/run_summary.py` gives full-19's messages in, lost messages, gaps and
engine cycles per message for every case and partition. Only the moves and
the slip cycles of `snap_book_churn`, `snap_book_amend` and
`snap_book_churn_drift` moved, by less than 0.1% and 0.3%:

| case, partition | moves full-19 / here | SLIP_CYCLES full-19 / here |
| --- | --- | --- |
| snap_book_churn, 0 | 82,734 / 82,749 | 758,013 / 758,013 |
| snap_book_churn, 1 | 82,515 / 82,588 | 843,441 / 843,441 |
| snap_book_amend, 0 | 50,428 / 50,426 | 253,439 / 253,313 |
| snap_book_amend, 1 | 49,899 / 49,910 | 241,398 / 241,897 |
| snap_book_churn_drift, 0 | 84,307 / 84,321 | 2,478,095 / 2,478,014 |
| snap_book_churn_drift, 1 | 85,581 / 85,564 | 2,566,679 / 2,565,765 |

Compared with the outputs of full-19 (kept from its clone), fourteen cases
give byte-identical captures. In `r1_amend_all` and the three cases above
only the times of the frames moved, and their contents are the same. Those
are the cases where the stash holds orders, so drains and walks fall in
other cycles after 81c43ba's settle cycle and e5d1473's changes.
