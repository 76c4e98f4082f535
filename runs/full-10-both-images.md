# Full-length runs on both images at 6dc0c63

`make full-images` ran the sixteen cases of `tests/full_cases.txt` on both
images on a clean clone of commit 6dc0c63 with five jobs (3,460 s of
simulation), beside eight place-and-route runs. Its synthesized netlist is
that of 97ce490 (record pnr-22): since 8753ac1 it adds the snapshot unit's
path changes of record ooc-10 (upgrade image only), the RX FIFO's four-stage
conversion, and a simulation-only lookup profile in lookahead.

On the shipping image seven cases pass and nine are the known failures of
`tests/known_failures.txt`; none failed outside that list. The upgrade image
failed no case outside the list either, and `tools/compare_outputs.py` found
the conflated output of the two images identical on both outputs of both
partitions in all sixteen cases. Per case and partition, from
`tools/run_summary.py` on the shipping runs, with the bus figure of the
upgrade runs beside it:

| case | p | lost | engine cycles per message | bus busy in traffic, shipping / upgrade | controller occupancy under load | stash peak | moves | insert stalls |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 | 0 | 19.2 | 62% / 74% | 84% | 0 | 22 | 0 |
| full_churn | 1 | 0 | 19.2 | 62% / 74% | 84% | 0 | 26 | 0 |
| full_amend | 0 | 0 | 19.6 | 65% / 84% | 87% | 0 | 39 | 0 |
| full_amend | 1 | 0 | 19.6 | 65% / 84% | 87% | 0 | 43 | 0 |
| full_build | 0 | 0 | 20.0 | 66% / 76% | 85% | 0 | 1,396 | 0 |
| full_build | 1 | 0 | 20.0 | 66% / 76% | 85% | 0 | 1,411 | 0 |
| full_hot_reprice | 0 | 0 | 17.7 | 60% / 80% | 91% | 0 | 0 | 0 |
| full_hot_reprice | 1 | 0 | 17.8 | 61% / 80% | 91% | 0 | 1 | 0 |
| full_churn_drift | 0 | 0 | 20.2 | 65% / 74% | 84% | 0 | 166 | 0 |
| full_churn_drift | 1 | 0 | 20.2 | 65% / 74% | 84% | 0 | 157 | 0 |
| full_churn_drift_jumbo | 0 | 0 | 20.2 | 65% / 77% | 84% | 0 | 146 | 0 |
| full_churn_drift_jumbo | 1 | 0 | 20.2 | 65% / 77% | 84% | 0 | 154 | 0 |
| full_fill_sequential | 0 | 5,580 | 22.5 | 69% / 79% | 88% | 0 | 14,036 | 0 |
| full_fill_sequential | 1 | 5,355 | 22.4 | 69% / 79% | 88% | 0 | 13,971 | 0 |
| full_fill_strided | 0 | 5,490 | 22.5 | 69% / 79% | 88% | 0 | 14,124 | 0 |
| full_fill_strided | 1 | 5,355 | 22.5 | 69% / 79% | 88% | 0 | 14,026 | 0 |
| full_fill_random | 0 | 5,445 | 22.4 | 69% / 79% | 88% | 0 | 13,948 | 0 |
| full_fill_random | 1 | 5,400 | 22.4 | 69% / 79% | 88% | 0 | 13,999 | 0 |
| er3_sealed_amend | 0 | 0 | 21.4 | 62% / 71% | 85% | 0 | 617 | 0 |
| er3_sealed_amend | 1 | 0 | 22.1 | 63% / 72% | 85% | 0 | 889 | 0 |
| r1_amend_all | 0 | 11,925 | 23.0 | 62% / 70% | 88% | 3 | 19,021 | 0 |
| r1_amend_all | 1 | 12,420 | 22.9 | 62% / 70% | 88% | 0 | 19,472 | 0 |
| snap_book_churn | 0 | 118,125 | 33.5 | 52% / 62% | 89% | 64 | 82,905 | 41 |
| snap_book_churn | 1 | 117,990 | 33.5 | 52% / 62% | 89% | 64 | 82,731 | 66 |
| snap_book_amend | 0 | 53,100 | 27.5 | 58% / 67% | 89% | 13 | 50,379 | 0 |
| snap_book_amend | 1 | 51,570 | 27.4 | 58% / 67% | 89% | 13 | 49,491 | 0 |
| snap_book_build | 0 | 8,820 | 23.1 | 61% / 72% | 87% | 0 | 17,937 | 0 |
| snap_book_build | 1 | 8,235 | 23.0 | 61% / 72% | 87% | 0 | 17,553 | 0 |
| snap_book_hot_reprice | 0 | 1,845 | 20.1 | 58% / 68% | 90% | 1 | 18,056 | 0 |
| snap_book_hot_reprice | 1 | 1,755 | 20.1 | 58% / 68% | 90% | 0 | 18,110 | 0 |
| snap_book_churn_drift | 0 | 128,610 | 34.9 | 51% / 60% | 89% | 64 | 85,672 | 130 |
| snap_book_churn_drift | 1 | 128,565 | 34.9 | 51% / 61% | 89% | 64 | 86,008 | 129 |

Record full-09 ran `make full`, which runs each case on the image that its
case file names, so its rows for the five `snap_book_*` cases were upgrade
runs; they agree with the upgrade figures above (62%, 67%, 72%, 68% and
61%). The snapshot's reads take 9 to 11 points of the bus in those cases.
In the shorter cases the cycler goes on reading in the idle tail, which
this figure counts against the traffic window, so there the upgrade figure
overstates the bus in traffic. The engine's figures are the same on both
images in every case.

Against record full-09 the passing cases and the fills give the same
figures, except `full_fill_strided` p0, which loses 5,490 against 5,355.
Where input is lost, the cycle in which a frame finds the RX FIFO or the
operation FIFO full decides which frames are dropped, and the RX FIFO's
writer now sees the read pointer two cycles later. `r1_amend_all` loses
11,925 and 12,420 against 15,120 and 15,435, and the book mixes move by up
to 2,520 messages per partition. The rate miss at high fill stands.

## Lookup latency

The lookahead profile gives, for partition 0, the cycles from an
operation's entry into the window to its last read, and of those the cycles
it spent as the oldest entry of the ring before that read returned, which
bounds execute's wait for it. Partition 1 is within 1.2 cycles of these.

| case | primary only: lookups, mean, at head, max | alternate read: lookups, mean, at head, max | extra phase: lookups, mean, at head, max |
| --- | --- | --- | --- |
| full_churn | 73,952, 47.6, 2.2, 77 | 122,532, 48.9, 3.9, 110 | 3,504, 71.7, 16.3, 110 |
| full_amend | 128,795, 51.1, 2.3, 91 | 59,803, 54.0, 6.3, 124 | 11,381, 78.7, 17.2, 123 |
| full_build | 24,725, 49.1, 2.8, 76 | 149,739, 49.8, 2.9, 109 | 5,521, 75.2, 16.5, 107 |
| full_hot_reprice | 159,538, 46.2, 1.5, 100 | 26,187, 50.0, 7.1, 130 | 12,944, 76.1, 11.0, 129 |
| full_churn_drift | 53,312, 48.2, 1.6, 83 | 137,084, 48.8, 3.7, 111 | 9,604, 72.0, 12.7, 118 |
| full_churn_drift_jumbo | 53,505, 48.2, 1.6, 81 | 136,949, 48.9, 3.7, 113 | 9,546, 72.0, 12.6, 116 |
| full_fill_sequential | 0 | 194,420, 47.2, 2.4, 92 | 0 |
| full_fill_strided | 0 | 194,510, 47.3, 2.4, 110 | 0 |
| full_fill_random | 0 | 194,555, 47.1, 2.4, 98 | 0 |
| er3_sealed_amend | 178,684, 52.8, 2.2, 92 | 61,841, 56.8, 9.9, 126 | 18,475, 79.9, 16.3, 132 |
| r1_amend_all | 26,598, 50.6, 0.7, 83 | 260,331, 53.2, 3.5, 111 | 101,149, 75.0, 6.8, 113 |
| snap_book_churn | 4,547, 44.9, 0.0, 78 | 274,516, 47.7, 2.2, 106 | 22,876, 67.3, 0.9, 118 |
| snap_book_amend | 16,715, 47.0, 0.0, 86 | 278,147, 51.0, 2.5, 107 | 72,048, 69.5, 2.1, 114 |
| snap_book_build | 11,402, 48.5, 1.3, 77 | 217,127, 48.1, 2.4, 107 | 12,651, 72.3, 8.2, 107 |
| snap_book_hot_reprice | 118,755, 44.7, 0.8, 85 | 404,310, 57.1, 4.0, 120 | 151,514, 68.7, 5.4, 123 |
| snap_book_churn_drift | 5,616, 44.9, 0.0, 77 | 261,282, 47.5, 2.4, 105 | 24,558, 67.3, 0.8, 106 |

An operation waits about 47 to 57 cycles from entry to its last read when
it reads the alternate tags, and 45 to 53 when the primary bucket decides
it, against the 40 cycles (three latencies and seven words) on which the
specification sized the four-deep window. The extra phase takes 67 to 80.
The time spent at the head is what the window does not hide: 0 to 3 cycles
per primary lookup, 2 to 10 per alternate one and up to 17 per extra phase.
At the fills it is 2.4 cycles per lookup, against the specification's
estimate of about four idle cycles per message in execute there.

## Snapshot cycles

`tools/snapshot_cycles.py` lists every cycle whose start and end messages
both left on output A of an upgrade run, with the times at which their
frames left, and the input rate over that span from the case's arrival
times. Cycles of 0 orders whose start and end left in the same 0.1 ms walked
an empty table before the first orders, and their frames waited for the
line.

| case | p | cycle | start ms | end ms | length ms | orders | input M messages/s in the cycle |
| --- | --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 | 0 | 17.1 | 75.5 | 58.4 | 7028 | 3.09 |
| full_churn | 1 | 0 | 17.1 | 75.5 | 58.4 | 7311 | 3.09 |
| full_amend | 0 | 0 | 17.1 | 48.2 | 31.1 | 5002 | 3.70 |
| full_amend | 0 | 1 | 48.2 | 75.6 | 27.4 | 10998 | 2.39 |
| full_amend | 1 | 0 | 17.0 | 48.1 | 31.1 | 5077 | 3.70 |
| full_amend | 1 | 1 | 48.2 | 75.6 | 27.4 | 11043 | 2.40 |
| full_build | 0 | 0 | 19.0 | 79.7 | 60.7 | 43856 | 2.53 |
| full_build | 1 | 0 | 18.9 | 79.7 | 60.8 | 44914 | 2.53 |
| full_hot_reprice | 0 | 0 | 17.1 | 46.5 | 29.4 | 11100 | 3.70 |
| full_hot_reprice | 0 | 1 | 46.6 | 76.3 | 29.7 | 19603 | 2.41 |
| full_hot_reprice | 1 | 0 | 17.1 | 46.5 | 29.4 | 11274 | 3.70 |
| full_hot_reprice | 1 | 1 | 46.6 | 76.3 | 29.7 | 19605 | 2.41 |
| full_churn_drift | 0 | 0 | 22.8 | 81.7 | 58.9 | 6834 | 2.71 |
| full_churn_drift | 1 | 0 | 22.8 | 81.8 | 59.0 | 7017 | 2.70 |
| full_churn_drift_jumbo | 0 | 0 | 22.6 | 75.9 | 53.3 | 3535 | 3.01 |
| full_churn_drift_jumbo | 1 | 0 | 22.5 | 75.9 | 53.4 | 3677 | 3.01 |
| full_fill_sequential | 0 | 0 | 17.0 | 79.7 | 62.7 | 26507 | 2.88 |
| full_fill_sequential | 1 | 0 | 16.9 | 79.7 | 62.8 | 27121 | 2.88 |
| full_fill_strided | 0 | 0 | 17.0 | 79.7 | 62.7 | 27069 | 2.89 |
| full_fill_strided | 1 | 0 | 17.0 | 79.7 | 62.7 | 26864 | 2.89 |
| full_fill_random | 0 | 0 | 17.0 | 79.7 | 62.7 | 26712 | 2.89 |
| full_fill_random | 1 | 0 | 17.0 | 79.7 | 62.7 | 27285 | 2.88 |
| er3_sealed_amend | 0 | 0 | 31.6 | 52.7 | 21.1 | 5493 | 3.67 |
| er3_sealed_amend | 0 | 1 | 53.8 | 113.3 | 59.5 | 20057 | 2.36 |
| er3_sealed_amend | 1 | 0 | 31.7 | 52.7 | 21.0 | 5516 | 3.67 |
| r1_amend_all | 0 | 0 | 23.1 | 23.1 | 0.0 | 0 | 0.00 |
| r1_amend_all | 0 | 1 | 23.2 | 65.9 | 42.8 | 14895 | 3.27 |
| r1_amend_all | 1 | 0 | 23.2 | 23.2 | 0.0 | 0 | 0.00 |
| r1_amend_all | 1 | 1 | 23.2 | 66.0 | 42.8 | 15065 | 3.27 |
| snap_book_churn | 0 | 0 | 22.8 | 35.9 | 13.1 | 5560 | 2.50 |
| snap_book_churn | 0 | 1 | 36.0 | 167.5 | 131.5 | 165767 | 2.74 |
| snap_book_churn | 1 | 0 | 22.8 | 35.9 | 13.1 | 5756 | 2.50 |
| snap_book_churn | 1 | 1 | 36.0 | 167.3 | 131.3 | 165427 | 2.74 |
| snap_book_amend | 0 | 0 | 22.8 | 35.9 | 13.1 | 5667 | 2.50 |
| snap_book_amend | 0 | 1 | 36.0 | 175.5 | 139.6 | 157032 | 2.58 |
| snap_book_amend | 1 | 0 | 22.8 | 35.9 | 13.1 | 5736 | 2.50 |
| snap_book_amend | 1 | 1 | 36.0 | 174.1 | 138.1 | 157051 | 2.60 |
| snap_book_build | 0 | 0 | 22.8 | 35.9 | 13.1 | 5543 | 2.50 |
| snap_book_build | 1 | 0 | 22.8 | 35.9 | 13.1 | 5673 | 2.50 |
| snap_book_hot_reprice | 0 | 0 | 22.8 | 35.9 | 13.1 | 5445 | 2.50 |
| snap_book_hot_reprice | 0 | 1 | 35.9 | 171.4 | 135.4 | 156309 | 3.20 |
| snap_book_hot_reprice | 1 | 0 | 22.8 | 35.9 | 13.1 | 5893 | 2.50 |
| snap_book_hot_reprice | 1 | 1 | 36.0 | 161.5 | 125.5 | 156458 | 3.16 |
| snap_book_churn_drift | 0 | 0 | 28.4 | 28.4 | 0.0 | 0 | 0.00 |
| snap_book_churn_drift | 0 | 1 | 28.4 | 160.9 | 132.5 | 118185 | 2.86 |
| snap_book_churn_drift | 1 | 0 | 28.5 | 28.5 | 0.0 | 0 | 0.00 |
| snap_book_churn_drift | 1 | 1 | 28.5 | 161.0 | 132.5 | 118876 | 2.85 |

A cycle lies wholly inside the rated input in the amend-heavy and hot
re-price mixes (`full_amend` and `full_hot_reprice` cycle 0, 31.1 and 29.4
ms at 3.70 M messages/s) and in `er3_sealed_amend` (21.1 ms at 3.67). In
the churn, drift and build mixes and in the fills, the one cycle that ends
spans the whole rated input and ends in the idle tail, so no cycle completes
while the rated input lasts. On the book of 200,000 orders a cycle of about
131 to 140 ms spans the build and the mix, where the engine lost input. The
requirements' yield rule leaves the snapshot only the line time that the
conflated feed does not take, and these runs do not show a cycle that
completes inside the churn or build mix at the rated input.
