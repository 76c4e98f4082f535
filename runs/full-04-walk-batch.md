# Walk batch with the lookup entries, less full bucket, re-read at execute

The fills still lost about 11,500 of 200,000 messages per partition after
record full-03. We first measured where execute's cycles go, with a
simulation-only profile that counts every state of execute and the outcome of
every walk and writes `engine_profile.txt` into the run's output folder. The
runs below used `tools/sim_cases.sh` with one case per list and
`tools/run_summary.py` for the counters.

## Cause

`full_fill_random` on the unchanged engine (commit c379c28, which adds only
the profile), partition 0:

    walks 14471 cycles 877461 wide1 12574 wide2 1759 single 138 fails 0 evictions 0 rereads 0 moves 16880
    state WALK_PICK 14471 wait 322177
    state MOVE_RD 16634 wait 0
    state MOVE_CHECK 16880 wait 283898

A walk cost 60.6 execute cycles. The tag batch waited 22.3 cycles, and then
the entry to be moved was read in full and waited another 17.1, in 87% of the
walks for an entry whose word 0 the lookup already held. Every add of a fill
is also popped once, so a message costs execute 10 cycles for the add, one
idle cycle and 5 for the pop before it walks. The walks added 4.7 cycles per
message over the whole fill and far more near its end, where the loss starts
(the first gap at sequence 158,671 of 200,000).

`er3_sealed_amend` and `r1_amend_all` lost input for a second reason. A stale
operation waited in execute while lookahead ran its tag phases and the
completion again, 46.5 cycles per re-read on `er3_sealed_amend` p1 (4,293
re-reads, 1,011 of them after a walk) and 54 on `r1_amend_all`.

## Fix

- Inserts take a free slot in the less full bucket of their pair, the primary
  on a tie, so fewer pairs fill up. Walks per fill fell from about 14,500 to
  about 11,500, and `full_build` moved 1,375 entries instead of 3,190.
- The first wide batch also completes (`1110`) the lookup entries that the
  window read only as tags, so the chosen entry is in execute when the path is
  picked. Execute's completion reads use the tags `1xx110`, which the pop lane
  leaves free, carry the raw word 0 kept from the window, and are written back
  and counted by execute when corrected.
- An add that finds all four slots taken starts that batch in its base state,
  four cycles before the walk.
- A moved entry's ID enters the inverse hash at the move check.
- Execute reads a stale operation's four slots in full itself, one latency
  instead of three. Lookahead no longer re-reads an entry, and its re-read
  logic is gone.

The store unit bench found a deadlock on the way, in `collide_pressure`: a
clear that execute posted while asking for a re-read reached the port after
lookahead had picked the entry's first read, marked it stale again, and
execute waited for a fresh head for ever. The re-read at execute removes that
wait altogether.

An ID computed at the wide pick from the chosen entry's key saved one more
cycle per move but put the key mux and the alternate-bucket hash in front of
`inverse_in`. Execute then reached 69.01 MHz out of context, so it was dropped.

## Results

Per partition (p0, p1). Before is commit c379c28. After is commit 587d602 for
the fills, `full_build` and `full_churn`, 2ba933f for `er3_sealed_amend` and
`r1_amend_all` (it differs from 587d602 only in that the ID entered the hash
one state later in a move), and 4f6e62a for the other four full-length cases.
Cases marked full-03 were not rerun on c379c28, so their before figures are
those of that record. Every case without loss passed its checks.

| case | lost before | lost after | cycles per message before | after | bus busy before | after | moves before | after | stash peak after | insert stalls after |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| full_fill_sequential | 11,610, 11,610 | 5,670, 5,670 | 23.9 | 22.3 | 66% | 69% | 17,069, 17,022 | 13,867, 13,865 | 0, 0 | 0 |
| full_fill_strided | 11,700, 11,745 (full-03) | 5,625, 5,625 | 23.8 | 22.3 | 66% | 69% | 16,800, 16,855 | 13,924, 13,907 | 0, 0 | 0 |
| full_fill_random | 11,430, 11,655 | 5,535, 5,625 | 23.8, 23.9 | 22.3 | 66% | 69% | 16,880, 17,062 | 13,775, 13,972 | 0, 0 | 0 |
| er3_sealed_amend | 0, 270 | 0, 0 | 21.5, 22.2 | 21.5, 21.8 | 62%, 63% | 62%, 63% | 886, 1,033 | 740, 735 | 0, 0 | 0 |
| r1_amend_all | 22,590, 22,995 | 12,420, 12,420 | 24.0 | 22.5, 22.6 | 59% | 61% | 22,808, 22,837 | 17,760, 17,389 | 0, 2 | 0 |
| full_build | 0, 0 (full-03) | 0, 0 | 20.6 | 20.0 | 66% | 66% | 3,190, 3,171 | 1,375, 1,400 | 0, 0 | 0 |
| full_churn | 0, 0 (full-03) | 0, 0 | 19.2, 19.3 | 19.2 | 62% | 62% | 99, 91 | 20, 25 | 0, 0 | 0 |
| full_amend | 0, 0 (full-03) | 0, 0 | 19.6 | 19.5 | 65% | 65% | 85, 94 | 34, 37 | 0, 0 | 0 |
| full_hot_reprice | 0, 0 (full-03) | 0, 0 | 17.9, 18.0 | 17.6 | 60% | 60% | 0, 1 | 0, 1 | 0, 0 | 0 |
| full_churn_drift | 0, 0 (full-03) | 0, 0 | 20.4, 20.5 | 20.2 | 66% | 65% | 676, 702 | 160, 152 | 0, 0 | 0 |
| full_churn_drift_jumbo | 0, 0 (full-03) | 0, 0 | 20.5 | 20.3 | 66% | 65% | 669, 665 | 143, 145 | 0, 0 | 0 |

Stash peaks before were 0 or 1 and insert stalls 0 in every run. Walk figures
of `full_fill_random` p0, from the profile:

| figure | before | after |
| --- | --- | --- |
| walks | 14,471 | 11,497 |
| moves per walk (mean walk length, whole fill) | 1.17 | 1.20 |
| end in wide step 1, wide step 2, single path | 87%, 12%, 1% | 85%, 14%, 1% |
| execute cycles per walk | 60.6 | 51.4 |
| wait for the first batch | 22.3 | 31.3 |
| full reads of one entry before a move | 16,634 | 2,206 |
| execute cycles per re-read (`er3_sealed_amend` p1) | 46.5 | 34.0 |

`er3_sealed_amend` now loses nothing on either partition and passes its
checks. The fills lose half as much, and the first gap moved from sequence
158,671 to 177,526 (`full_fill_random` p0). `r1_amend_all` loses 12,420 instead
of about 22,800, all of it while its 200,000 orders are built up (first gap at
sequence 185,958), and its checks then fail on the missing orders.

The less full bucket alone is worth about 3,500 messages per partition on a
fill: the same engine with the primary bucket filled first (one line changed,
run outside the commits) lost 9,000 and 9,090 on `full_fill_random` at 23.3
and 23.4 cycles per message, with 15,390 and 15,490 walks.

## CI cases

All 36 CI cases ran on both images (`tools/sim_cases.sh` in three lists of
about twelve, two jobs each, and `snap_queue_copy` by hand), on 4f6e62a
except the shipping runs of `snap_queue_copy`, `snap_join_churn`,
`core_reset` and `core_reset_busy`, which ran on 587d602. 35 pass on both
images, and the conflated output of the two images is identical in all 36.
`dr2_pending_fill` fails on both images:

    FAIL expect: counter p0.moves is 8, expected 32
    FAIL expect: counter p1.moves is 4, expected 18

The case plans clusters of IDs that force a known number of moves under the
reference bucket model, which fills the primary bucket first. With the less
full bucket most of those inserts find a free slot. `er4_slot_reuse` passes,
but its inserts that should displace the amended order made no move (moves 0
and 0), so it no longer covers that path. Both cases and the reference model
must follow the new placement before they test displacement again.

## What still loses input

Near the end of a fill a message still costs execute about 16 cycles for its
add and pop, the walks' share, and about four idle cycles per message while
an operation waits for its reads. The batch is now 20 words, so it waits 31
cycles instead of 22 plus 17. Taking the walk's first batch into lookahead, so
that it is read while earlier messages execute, is the step that remains; it
was not tried.

## Out of context

`flow/ooc.sh` at 120 MHz, execute alone (with the inverse hash) and the whole
engine, default seed unless stated. Execute's LUT4 count is from the synthesis
statistics.

| unit, commit | MHz | LUT4 | FF |
| --- | --- | --- | --- |
| execute, e8674f1 | 87.15; seed 2 89.80 | 13,429 | 6,141 |
| execute, 587d602 | 75.60; seed 2 76.68 | 14,069 | 6,195 |
| execute, 4f6e62a | 78.75 | 13,921 | 6,205 |
| engine, e8674f1 | 78.63 | 19,853 and 533 DPR16X4 | 9,807 |
| engine, 4f6e62a | 76.44 | 20,219 and 541 DPR16X4 | 9,889 |

The engine is 2.8% slower and 1.8% larger, within a few percent. Execute
alone is 10% slower and 3.7% larger, which is more than that. Its worst path
runs from the state register through the sequencer's gates into the enables
of the walk's kept copies, about 80% routing, where the path before the change
ended in `post_data`. Registering the compares of the kept copies a state
ahead (4f6e62a) gave back 3 MHz. Loading the kept copies in a block of their
own, outside the gates, reached 79.95 MHz with 14,019 LUT4 and was not kept.
In the whole engine the worst path is the one it was before, from
`move_step` through the moved entry's key into `inverse_in`, now 13.08 ns
instead of 12.72.

## Not run or not checked

- The pipeline Murphi model was not changed or rerun. It still re-reads a
  stale operation in the window and does not model the wide batch.
- The fills, `er3_sealed_amend` and `r1_amend_all` were not rerun on the final
  commit. The commits after them change no function, and the store unit bench
  gave the same move counts on each.
