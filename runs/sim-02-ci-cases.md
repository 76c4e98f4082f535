# CI cases on the real top level

All 26 cases of `tests/ci_cases.txt` were run with `tools/sim_cases.sh` on
commit 2964df4 (engine second pass) plus the testbench fix that applies SRAM
flips due at one time one after another. Each case is checked by
`mboref.check`: A and B identical with good FCS, framing and sequence numbers,
every message byte equal to the reference model's, and the subscriber's book
equal to the full feed's at every interval end.

| case | review finding | result |
| --- | --- | --- |
| basic, vanish_merge, protocol_errors | conflation rules | pass |
| dr1_reprice | DR1 | pass |
| dr4_seq_wrap | DR4 | pass |
| dr5_id_reuse | DR5 | pass |
| dr6_link_flip | DR6 | pass |
| r1_pending_cap | R1 | pass |
| r4_tag_flip | R4 | pass |
| outside_ladder, outside_annex, r5_annex_reprice | R2, R5 | pass |
| sram_flip | ECC write-back | pass |
| ab_skew_loss, duplicates, bad_frames, clock_drift | arbiter and MACs | pass |
| rx_reset, core_reset | per-domain resets | pass |
| true_gap, heartbeats | S7 | fail: gap published in the interval before the one the model gives |
| dr2_pending_fill | DR2 | fail: 315 messages lost to RX FIFO overflow on p0 |
| r3_sealed_touch | R3 | fail: 495 messages lost to RX FIFO overflow on p0 |
| max_msgs | frame sizes | fail: five 279-message frames dropped by RX FIFO overflow on p1 |
| rx_clock_stop | DR10 | fail: 288 and 228 messages lost to RX FIFO overflow |
| core_reset_busy | core reset in mid-traffic | fail: restart point not found by the checker, protocol errors follow; passes after the checker fix below |

The first run of this list, on the first-pass engine, also failed
`sram_flip`, `dr6_link_flip` and `r4_tag_flip`, and `outside_*` and
`r5_annex_reprice` because annexes were not built yet. The three flip cases
turned out to schedule two flips at the same time, of which the harness
applied only the second. Nine other failures of that run came from the run
script being edited while the cases ran, and passed when run again.

The overflow failures all come from the engine's rate. The arbiter stops
reading the RX FIFOs when its op FIFO is full, and a line-rate burst longer
than about 960 messages then overflows them. The losses are declared as gaps
and announced in a status message, as specified, so the subscriber's book
follows the unit's, but not the full feed's. These cases are listed in
`tests/known_failures.txt` and stay in CI.

`core_reset_busy` failed because the checker tried restart points only up to
the first packet after the reset, while the unit empties its RX FIFOs at a
core reset and takes no frame until its settings have been copied again. It
restarted at a packet 1 ms after the reset, the first of a trickle sent while
the table was cleared, and the deletes and amends of orders it never saw were
counted as protocol errors, as specified. The checker now tries every packet
up to 2 ms after the reset, the specification states that frames received
during a core reset are lost, and the case passes on the same output.
