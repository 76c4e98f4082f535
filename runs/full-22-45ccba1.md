# Full-length runs on both images at 45ccba1

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of 45ccba1 (5,195 s) with four jobs, beside the routes of
record pnr-41, the drift run (long-09), line coverage (cov-19) and the
netlist smoke tests (netlist-14). Each listed case was judged by
`tools/known_failure.py` on both images.

    9 cases are known failures, listed in tests/known_failures.txt
    9 passed, 0 failed, 5195 s
    upgrade image: 9 known failures, 0 cases failed their checks, 0 differ from the shipping image

`tools/run_summary.py` gives record full-21's messages in, lost messages,
gaps and engine cycles per message for every case and partition:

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

Every conflated output is byte-identical between the images. No rated mix
puts an order outside the ladder or above 2^24, so these runs do not reach
the annex tag fix. The captures of full-21 were not kept, so we did not
compare the outputs byte for byte across the two commits.
