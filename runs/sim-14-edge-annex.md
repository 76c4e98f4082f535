# Edge levels beside annexed orders at the rated input

`edge_level_rate` showed in record sim-13 that edge-level records kept the
rated input once their lookups were skipped while their side had no annex.
The new case `edge_annex_rate` runs the same traffic on both partitions and
adds, in the first frame of each, a bid and an ask outside the ladder that
no later message touches. On partition 0 they lie beyond index 0, on the
level of the traffic (BID_BASE + 3, ASK_BASE - 3). On partition 1 they lie
beyond index 4,095 (BID_BASE - 5,000, ASK_BASE + 5,000). Each has an annex
until the first seal, so every side holds one for the whole 2.5 ms of
traffic. The case was written from the specification and expects nothing
lost, OUTSIDE_LADDER 2 and the live orders of the reference model on each
partition.

On a0c02c7 every message on an edge record looked its annex up while its
side's count of live annexes was not zero. Commit 245194f stores the
quantity 0xFFFFFF in every record that has an annex and looks one up only
for such a record.

| partition | a0c02c7 (both images alike) | e5d1473, clean-clone CI |
| --- | --- | --- |
| 0 | 1,485 lost in 33 gaps, RX overflows 66 and 69, 36.9 engine cycles per message taken, LIVE_ORDERS 41 for 42 | nothing lost, 22.8 cycles per message, controller occupancy under load 91% |
| 1 | 1,440 lost in 32 gaps, RX overflows 67 and 67, 36.4 cycles per message taken, LIVE_ORDERS 39 for 41 | nothing lost, 22.9 cycles per message, 91% |

The old figures come from `tb/run_case.sh` on a clone of a0c02c7 with the
case copied in, on both images, where the checker failed 23 checks. The
cycles per message there are over the messages taken, so they run a little
high. The new figures are from `tools/run_summary.py` over the `sim` check
of the clean-clone CI run of e5d1473, which passed on both images with
identical conflated output. `edge_level_rate` ran in the same CI at 23.6
cycles per message on partition 1, nothing lost. Its conflated output is
the same as before, and only the time of its one output frame moved (5 us
earlier), because the flush no longer looks up an annex for edge records
without one. The other 62 CI cases' output captures are byte-identical to
those of the clean-clone CI of 2004b4c.

The clean-clone CI of 81c43ba, which registers the stash's first-ID
index and so lets a drain start one cycle later after a stash change,
gave the same figures for both edge cases and passed all 64 cases on both
images with identical conflated output. Against the captures of 2004b4c
the output of `er5_drain_race`, `stash_full_delete`, `snap_join_churn`,
`snap_queue_copy`, `snap_settings` and `stash_full_drain` moved in time,
and in the last four some frames differ in content (snapshot frames, and
on `stash_full_drain` partition 1 94 frames against 93), because drains
beside a stalled message and snapshot reads fall in other cycles. The
checker passes them all, joiners included.

The traffic mix came out at 8.2% and 7.9% adds, 7.5% and 7.2% deletes and
83.4% and 83.9% amends, because the pool of 40 IDs fills. The case runs
for 10.4 ms of simulated time (52 to 63 s of wall time per image) and is
in `tests/ci_cases.txt`. The 22.8 to 23.6 cycles per message leave 3 to 6%
against the 24.35 that the rated input allows.
