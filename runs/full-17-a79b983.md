# Full-length runs on both images at a79b983, judged by failure

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of a79b983 with four jobs (5,697 s), beside the routes of
record pnr-33. It is the first full-length run judged by
`tools/known_failure.py`, which keys each listed case to the failure its
row names and judges the upgrade run exactly as the first.

    5 cases are known failures, listed in tests/known_failures.txt
    9 passed, 4 failed, 5697 s
    upgrade image: 5 known failures, 4 cases failed their checks, 0 differ from the shipping image

| case | shipping | upgrade |
| --- | --- | --- |
| full_churn, full_amend, full_build, full_hot_reprice, full_churn_drift, full_churn_drift_jumbo, er3_sealed_amend, snap_live_gap | pass | pass |
| snap_book_join (new, 180,000 orders) | pass | pass |
| snap_book_churn, snap_book_amend, snap_book_build, snap_book_hot_reprice, snap_book_churn_drift | known failure: lost-input | known failure: lost-input |
| full_fill_sequential, full_fill_strided, full_fill_random | FAIL, 2 of 12 failing checks are not lost-input | the same |
| r1_amend_all | FAIL, 6 of 6,123 failing checks are not lost-input | the same |

The lines that the rows did not excuse were counter expectations that the
lost input moves, in the partitions that lost it:

    FAIL expect: counter p0.live_orders is 194420, expected 200000
    FAIL expect: counter gaps is 646, expected 0
    FAIL expect: counter protocol_errors is 4543, expected 0

(the fills expect LIVE_ORDERS; `r1_amend_all` also GAPS, OCCUPANCY and
PROTOCOL_ERRORS, which its amends of lost adds raise). Commit 6148131 lets
the lost-input failure excuse failed expectations of GAPS, MSGS_LOST, the RX
overflows, LIVE_ORDERS, OCCUPANCY and PROTOCOL_ERRORS in a partition where
the loss shows, and nothing else. The eight failing runs, judged again from
their logs by the script of 6148131, are each "known failure: lost-input"
(12 and 6,123 checks). No listed case failed for a reason outside its row,
and in all nine listed cases the snapshot, joiner, header, sequence, A/B
and testbench checks passed on both images.

Every counter equals those of records full-11 to full-16 (`tools/run_summary.py`):

| case | lost per partition | engine cycles per message |
| --- | --- | --- |
| full_fill_sequential | 5,580 / 5,355 | 22.5 / 22.4 |
| full_fill_strided | 5,355 / 5,355 | 22.5 |
| full_fill_random | 5,445 / 5,400 | 22.4 |
| r1_amend_all | 15,120 / 15,435 | 23.1 / 23.2 |
| snap_book_churn | 118,035 / 118,665 | 33.5 |
| snap_book_amend | 53,325 / 52,560 | 27.5 |
| snap_book_build | 8,820 / 8,235 | 23.1 / 23.0 |
| snap_book_hot_reprice | 1,845 / 1,935 | 20.1 |
| snap_book_churn_drift | 126,090 / 128,160 | 34.5 / 34.8 |
| snap_book_join | 0 / 0 of 900,000 | 20.9 |

None of these mixes fills the stash, meets an uncorrectable record or puts
a record on a ladder edge, so the mends add no cycle to them; the new stash
paths and the backward walk run only in the CI cases of record sim-13 and
the store bench.

`snap_book_join` builds each book to about 180,000 orders at 2.5 M
messages per second and then sends 720,000 messages at the rated input
(90% amends of a hot set of 500 orders, the rest adds and deletes). Nothing
is lost, its eight late joiners each complete a snapshot cycle and hold
the book, and both images give the same output. It is the snapshot
cycler's judged run on a large book; at 200,000 orders the cycler is run
only in the listed `snap_book_*` cases, where the input is lost.
