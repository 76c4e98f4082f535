# Full-length runs on both images at 67ef168

`make full-images` ran the seventeen cases of `tests/full_cases.txt`
(`snap_live_gap` now among them) on both images on a clean clone of b61cfd3,
whose RTL is that of 67ef168 (the stash in block RAM), with four jobs
(8,264 s), beside the routes of record pnr-29, the coverage run of record
cov-08, the netlist smoke test and a clean-clone CI run.

    9 cases are known failures, listed in tests/known_failures.txt
    8 passed, 0 failed, 8264 s
    upgrade image: 0 cases failed their checks, 0 differ from the shipping image

The nine known failures are those of records full-11 and full-12, and
`snap_live_gap` passes on both images (record sim-12). The conflated
output of the two images is identical in all seventeen cases.

`tools/run_summary.py` on the shipping runs gives, for every case and
partition, the messages lost, engine cycles per message, bus busy in
traffic, controller occupancy under load and moves of record full-11's
table exactly (a script compared the five columns of all sixteen rows, no
difference), so that table stands for this
commit: the fills lose 5,355 to 5,580 of 200,000 messages per partition,
`r1_amend_all` 15,120 and 15,435, and every mix on a book of 200,000 orders
loses input. The output captures of record full-12 were on a machine that
has since been replaced, so they were not compared byte for byte with these.
The stash change moved no counter on these cases, which fits its reads
giving the same data in the same cycle as before.

| case | p | lost | engine cycles per message | stash peak | moves | insert stalls |
| --- | --- | --- | --- | --- | --- | --- |
| full_fill_random | 0 / 1 | 5,445 / 5,400 | 22.4 / 22.4 | 0 / 0 | 13,948 / 13,999 | 0 / 0 |
| r1_amend_all | 0 / 1 | 15,120 / 15,435 | 23.1 / 23.2 | 2 / 3 | 18,794 / 19,007 | 0 / 0 |
| snap_book_churn | 0 / 1 | 118,035 / 118,665 | 33.5 / 33.5 | 64 / 64 | 82,737 / 82,505 | 53 / 68 |
| snap_book_churn_drift | 0 / 1 | 126,090 / 128,160 | 34.6 / 34.8 | 64 / 64 | 84,359 / 85,507 | 137 / 148 |
| snap_live_gap | 0 / 1 | 0 / 0 | 23.8 / 24.6 | 0 / 0 | 0 / 0 | 0 / 0 |

The churn mixes on a book of 200,000 orders fill the stash (peak 64) and
stall inserts, so the stash's block RAM reads are exercised there on both
partitions and both images.
