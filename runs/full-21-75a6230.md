# Full-length runs on both images at 75a6230

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of 75a6230 (6,847 s) with four jobs, beside the routes of record
pnr-39, line coverage (cov-17), the drift run (long-08) and the netlist smoke
tests (netlist-13). Each listed case was judged by `tools/known_failure.py`
on both images.

    9 cases are known failures, listed in tests/known_failures.txt
    9 passed, 0 failed, 6847 s
    upgrade image: 9 known failures, 0 cases failed their checks, 0 differ from the shipping image

Every case gives the result of record full-20 on both images, and every
conflated output is byte-identical between the images. `tools/run_summary.py`
gives full-20's messages in, lost messages, gaps and engine cycles per
message for every case and partition, and the moves and SLIP_CYCLES that
full-20 lists for `snap_book_churn`, `snap_book_amend` and
`snap_book_churn_drift` to the last digit:

| case | lost, partitions 0 and 1 | engine cycles per message |
| --- | --- | --- |
| full_churn, full_amend, full_build, full_hot_reprice, full_churn_drift, full_churn_drift_jumbo, er3_sealed_amend, snap_book_join, snap_live_gap | 0 | 17.7 to 24.6 |
| full_fill_sequential, full_fill_strided, full_fill_random | 5,355 to 5,580 | 22.4 and 22.5 |
| r1_amend_all | 15,120 and 15,435 | 23.1 and 23.2 |
| snap_book_churn | 118,035 and 118,665 | 33.5 |
| snap_book_amend | 53,325 and 52,560 | 27.5 |
| snap_book_build | 8,820 and 8,235 | 23.1 and 23.0 |
| snap_book_hot_reprice | 1,845 and 1,935 | 20.1 |
| snap_book_churn_drift | 126,090 and 128,160 | 34.5 and 34.8 |

The engine profiles of these runs show no annex entry, because no rated mix
puts an order outside the ladder or above 2^24. The captures of full-20 were not kept, so we
did not compare the outputs byte for byte across the two commits.
