# CI cases on the third-pass engine

The 26 cases of `tests/ci_cases.txt` were run by `make ci` in a clean clone of
commit 59b4db2 (engine third pass, checker restart window of 2 ms): 24 pass
and the two cases listed in `tests/known_failures.txt` fail.

| case | second pass (sim-02) | third pass |
| --- | --- | --- |
| true_gap, heartbeats | fail, gap rule | pass |
| rx_clock_stop | fail, 288 and 228 messages lost | pass |
| dr2_pending_fill | fail, 315 messages lost | pass |
| core_reset_busy | fail, restart point | pass (checker fix) |
| r3_sealed_touch | fail, 495 messages lost | fail, 21 checks |
| max_msgs | fail, last interval end covers 1395 of 1953 | fail, 1 check |
| the other 19 | pass | pass |

The engine's cycles per message fell by about a third (an add from 38.8 to
29.9 cycles, a delete or amend from 59.5 to 36.7, on the unit bench with a
4-cycle memory), and the overflow in `dr2_pending_fill` went from 315 lost
messages to 180 after the first steps and to none at the end. The losses in
`r3_sealed_touch` and `max_msgs` did not change at any step, so the engine's
rate is probably not their cause. Not yet found; both stay listed.

In the same run the four-state smoke check failed to compile: Icarus rejects
the use of a register before its declaration, which the third pass had
introduced in `engine.v` and Verilator accepts. Commit 00e5931 moved the
declaration.
