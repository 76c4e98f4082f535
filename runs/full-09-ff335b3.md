# Full-length runs of ff335b3

`make full` ran the sixteen cases of `tests/full_cases.txt` on a clean clone
of commit ff335b3 with five jobs (1,735 s of simulation). Against record
full-08 (f50a54d) the commit holds the timing changes d6f5443, b8b169f,
9b4c59c, 490af0b and 3ac3aa3, none of which adds a cycle to an operation;
490af0b lets the RX FIFO's write side see the read pointer a cycle later.
Eight place-and-route runs shared the machine. Seven cases pass and nine
are the known failures of `tests/known_failures.txt`; none failed outside
that list. Per case and partition, from `tools/run_summary.py`:

| case | p | lost | engine cycles per message | bus busy in traffic | controller occupancy under load | stash peak | moves | insert stalls |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 | 0 | 19.2 | 62% | 84% | 0 | 22 | 0 |
| full_churn | 1 | 0 | 19.2 | 62% | 84% | 0 | 26 | 0 |
| full_amend | 0 | 0 | 19.6 | 65% | 87% | 0 | 39 | 0 |
| full_amend | 1 | 0 | 19.6 | 65% | 87% | 0 | 43 | 0 |
| full_build | 0 | 0 | 20.0 | 66% | 85% | 0 | 1,396 | 0 |
| full_build | 1 | 0 | 20.0 | 66% | 85% | 0 | 1,411 | 0 |
| full_hot_reprice | 0 | 0 | 17.7 | 60% | 91% | 0 | 0 | 0 |
| full_hot_reprice | 1 | 0 | 17.8 | 61% | 91% | 0 | 1 | 0 |
| full_churn_drift | 0 | 0 | 20.2 | 65% | 84% | 0 | 166 | 0 |
| full_churn_drift | 1 | 0 | 20.2 | 65% | 84% | 0 | 157 | 0 |
| full_churn_drift_jumbo | 0 | 0 | 20.2 | 65% | 84% | 0 | 146 | 0 |
| full_churn_drift_jumbo | 1 | 0 | 20.2 | 65% | 84% | 0 | 154 | 0 |
| full_fill_sequential | 0 | 5,580 | 22.5 | 69% | 88% | 0 | 14,036 | 0 |
| full_fill_sequential | 1 | 5,355 | 22.4 | 69% | 88% | 0 | 13,971 | 0 |
| full_fill_strided | 0 | 5,355 | 22.5 | 69% | 88% | 0 | 14,045 | 0 |
| full_fill_strided | 1 | 5,355 | 22.5 | 69% | 88% | 0 | 14,026 | 0 |
| full_fill_random | 0 | 5,445 | 22.4 | 69% | 88% | 0 | 13,948 | 0 |
| full_fill_random | 1 | 5,400 | 22.4 | 69% | 88% | 0 | 13,999 | 0 |
| er3_sealed_amend | 0 | 0 | 21.4 | 62% | 85% | 0 | 617 | 0 |
| er3_sealed_amend | 1 | 0 | 22.1 | 63% | 85% | 0 | 889 | 0 |
| r1_amend_all | 0 | 15,120 | 23.1 | 61% | 88% | 2 | 18,794 | 0 |
| r1_amend_all | 1 | 15,435 | 23.2 | 61% | 88% | 3 | 19,007 | 0 |
| snap_book_churn | 0 | 118,035 | 33.5 | 62% | 89% | 64 | 82,737 | 53 |
| snap_book_churn | 1 | 118,665 | 33.5 | 61% | 89% | 64 | 82,505 | 68 |
| snap_book_amend | 0 | 53,325 | 27.5 | 67% | 89% | 13 | 50,428 | 0 |
| snap_book_amend | 1 | 52,560 | 27.5 | 67% | 89% | 9 | 49,896 | 0 |
| snap_book_build | 0 | 8,820 | 23.1 | 72% | 87% | 0 | 17,937 | 0 |
| snap_book_build | 1 | 8,235 | 23.0 | 72% | 87% | 0 | 17,553 | 0 |
| snap_book_hot_reprice | 0 | 1,845 | 20.1 | 68% | 90% | 1 | 18,056 | 0 |
| snap_book_hot_reprice | 1 | 1,935 | 20.1 | 68% | 90% | 0 | 18,192 | 0 |
| snap_book_churn_drift | 0 | 126,090 | 34.6 | 61% | 89% | 64 | 84,359 | 137 |
| snap_book_churn_drift | 1 | 128,160 | 34.8 | 61% | 89% | 64 | 85,507 | 148 |

The passing cases and the fills give the same figures as record full-08 to
the message. Five lossy cases differ by up to 1,080 messages per partition:
`r1_amend_all` p1 loses 15,435 against 14,355, `snap_book_churn` p1 118,665
against 119,025, `snap_book_amend` 53,325 and 52,560 against 54,000 and
52,110, and `snap_book_churn_drift` 126,090 and 128,160 against 126,270 and
128,385. Where input is lost, the cycle in which a frame finds the RX FIFO
or the operation FIFO full decides which frames are dropped, and 490af0b
moves the RX FIFO's room by a cycle. This run does not show which of the
five commits moved these figures, and no run tells it apart.

Every figure of the rate miss stands: the fills lose 5,355 to 5,580 of
200,000 messages per partition at 22.4 to 22.5 engine cycles per message,
and every mix on a book of 200,000 orders loses input. The bus is at most
72% busy in traffic (`snap_book_build`), and the controller 84% to 91%
busy over its pending cycles.

## Again at 8753ac1

`make full` ran again on a clean clone of commit 31242ca, whose RTL is that
of 8753ac1 (the path commits of records pnr-15 to pnr-21), with three jobs
beside two routes (2,952 s of simulation). The same seven cases pass and
the same nine are known failures, and every figure of the table above (lost
messages, engine cycles per message, bus and controller figures, stash peak,
moves, insert stalls) is the same for every case and partition.
