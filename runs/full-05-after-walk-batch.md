# Full-length runs after the walk batch and the fast-clear testbench

`tools/sim_cases.sh` ran the eleven cases of `tests/full_cases.txt` on a clean
clone of commit 12084de (the walk batch and less full bucket of record
full-04, the two enable changes of record ooc-03, the fast-clear testbench of
record sim-06) with 13 jobs on a shared machine, and `tools/run_summary.py`
tabulated them. Per case and partition:

| case | p | lost | engine cycles per message | bus busy in traffic | controller busy over pending | stash peak | moves | insert stalls | slip cycles |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 | 0 | 19.2 | 62% | 85% | 0 | 20 | 0 | 148549 |
| full_churn | 1 | 0 | 19.2 | 62% | 85% | 0 | 25 | 0 | 148549 |
| full_amend | 0 | 0 | 19.5 | 65% | 87% | 0 | 34 | 0 | 148549 |
| full_amend | 1 | 0 | 19.5 | 65% | 87% | 0 | 37 | 0 | 148549 |
| full_build | 0 | 0 | 20.0 | 66% | 87% | 0 | 1375 | 0 | 148549 |
| full_build | 1 | 0 | 20.0 | 66% | 87% | 0 | 1400 | 0 | 148549 |
| full_hot_reprice | 0 | 0 | 17.6 | 60% | 91% | 0 | 0 | 0 | 148568 |
| full_hot_reprice | 1 | 0 | 17.6 | 60% | 91% | 0 | 1 | 0 | 148580 |
| full_churn_drift | 0 | 0 | 20.2 | 65% | 85% | 0 | 160 | 0 | 148567 |
| full_churn_drift | 1 | 0 | 20.2 | 65% | 85% | 0 | 152 | 0 | 148579 |
| full_churn_drift_jumbo | 0 | 0 | 20.3 | 65% | 85% | 0 | 143 | 0 | 148560 |
| full_churn_drift_jumbo | 1 | 0 | 20.3 | 65% | 85% | 0 | 145 | 0 | 148563 |
| full_fill_sequential | 0 | 5670 | 22.3 | 69% | 88% | 0 | 13867 | 0 | 592872 |
| full_fill_sequential | 1 | 5670 | 22.3 | 69% | 88% | 0 | 13865 | 0 | 600554 |
| full_fill_strided | 0 | 5625 | 22.3 | 69% | 88% | 0 | 13924 | 0 | 591188 |
| full_fill_strided | 1 | 5625 | 22.3 | 69% | 88% | 0 | 13907 | 0 | 597132 |
| full_fill_random | 0 | 5535 | 22.3 | 69% | 88% | 0 | 13775 | 0 | 579901 |
| full_fill_random | 1 | 5625 | 22.3 | 69% | 88% | 0 | 13972 | 0 | 610143 |
| er3_sealed_amend | 0 | 0 | 21.5 | 62% | 85% | 0 | 740 | 0 | 221501 |
| er3_sealed_amend | 1 | 0 | 21.8 | 63% | 85% | 0 | 735 | 0 | 325732 |
| r1_amend_all | 0 | 12825 | 22.7 | 61% | 88% | 1 | 17831 | 0 | 653841 |
| r1_amend_all | 1 | 13005 | 22.7 | 61% | 88% | 2 | 17431 | 0 | 619247 |

The figures agree with record full-04 to within 5%, so the enable changes
cost no cycles. Seven mixes lose nothing. The fills and `r1_amend_all` lose
input near 200,000 orders, as before, and are listed in
`tests/known_failures.txt`. The busiest mixes keep the bus 69% busy in
traffic (an upper bound, see `doc/verification.rst`), 16 points below the
85% that the requirements allow, and the controller is busy in 85 to 91% of
the cycles in which a request waits. The slip cycles are the table clear's
148,576 except where input was lost or a mix filled the table, as in record
full-03.

Five cases also failed the new first-clear watch of the testbench with one
word each. That was a testbench fault, a pad write from random start values
before the reset, and is fixed in commit 49bc889 (record sim-06). Two of the 200,000-order snapshot cases of record snap-03 ran in the same
run on the upgrade image. Both still lose input, little less than at
e8674f1:

| case | p | sent | in | lost | engine cycles per message | bus busy in traffic | controller busy over pending | moves |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| snap_book_churn | 0 | 420000 | 311550 | 108450 | 32.2 | 63% | 89% | 82341 |
| snap_book_churn | 1 | 420000 | 310425 | 109575 | 32.4 | 63% | 89% | 83065 |
| snap_book_amend | 0 | 420000 | 375315 | 44685 | 26.8 | 67% | 89% | 49673 |
| snap_book_amend | 1 | 420000 | 374865 | 45135 | 26.9 | 67% | 89% | 49923 |

With the table near 200,000 orders the adds walk far more often than in
the fills (82,000 moves in the run against 13,900 in a fill), and the engine
needs 32 cycles per message against 24.35. This, not the fills, is the
largest rate miss. How the moves split between the build and the churn was
not counted.
