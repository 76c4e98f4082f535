# Full-length runs with the deeper operation FIFO

`make full` ran the sixteen cases of `tests/full_cases.txt` on a clean clone
of commit f50a54d with five jobs (2,587 s). Against record full-07
(d014036) the commit holds the timing changes of records ooc-08 and pnr-11,
none of which adds a cycle to an operation, the skid register in the
engine's SRAM port, and an operation FIFO of 1,024 instead of 512 entries.
Two place-and-route runs of four seeds each and out-of-context runs
shared the machine. Per case and partition, from `tools/run_summary.py`:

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
| r1_amend_all | 1 | 14,355 | 23.1 | 61% | 88% | 2 | 18,882 | 0 |
| snap_book_churn | 0 | 118,035 | 33.5 | 62% | 89% | 64 | 82,737 | 53 |
| snap_book_churn | 1 | 119,025 | 33.6 | 61% | 89% | 64 | 82,761 | 58 |
| snap_book_amend | 0 | 54,000 | 27.6 | 66% | 89% | 10 | 50,655 | 0 |
| snap_book_amend | 1 | 52,110 | 27.4 | 67% | 89% | 12 | 49,740 | 0 |
| snap_book_build | 0 | 8,820 | 23.1 | 72% | 87% | 0 | 17,937 | 0 |
| snap_book_build | 1 | 8,235 | 23.0 | 72% | 87% | 0 | 17,553 | 0 |
| snap_book_hot_reprice | 0 | 1,845 | 20.1 | 68% | 90% | 1 | 18,056 | 0 |
| snap_book_hot_reprice | 1 | 1,935 | 20.1 | 68% | 90% | 0 | 18,192 | 0 |
| snap_book_churn_drift | 0 | 126,270 | 34.6 | 61% | 89% | 64 | 84,214 | 142 |
| snap_book_churn_drift | 1 | 128,385 | 34.8 | 61% | 89% | 64 | 85,562 | 145 |

Seven cases pass, `er3_sealed_amend` among them again: at d014036 it lost 90
messages on partition 1, and at 7f0c943, with the 512-entry FIFO, 45 (one
frame, run beside this one on the same case list). Partition 1 runs at 22.1
engine cycles per message in that mix, against the 24.35 of the rated input,
so only its bursts overflow, and 1,470 messages of buffer absorb them.

The fills lose 5,355 to 5,580 messages per partition (5,850 to 6,120 at
d014036). The deeper FIFO delays the first overflow but cannot take a
steady shortfall, which sets in near 200,000 orders, where walks are
frequent. `r1_amend_all` loses 14,355 and 15,120, more than at d014036
(10,980 and 12,060), at 23.1 cycles per message; this run does not tell
whether the skid register or the FIFO depth moved it, because no run of
that case was made at 7f0c943. On a book of 200,000 orders every mix still
loses input, the churn about 118,000 of 420,000 messages at 33.5 cycles per
message.

The bus is at most 72% busy in traffic (`snap_book_build`), so 13 points of
the 85% aim are left, and the controller is busy over pending 84 to 91%.

## Not done

The full-length cases were not run on the upgrade image at this commit. The
commits after f50a54d were not run at full length; the store unit bench
gives byte-identical logs for each of their engine changes.
