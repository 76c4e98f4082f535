# Nine top-level cases for six RTL defects

Each case below was written from the specification, without reading the
RTL, and run first on the RTL of 2b63d49, where it fails for the cause it
names. The mends are 19695dd (arbiter and link supervisor), 9611d2f (flush
and annex lookups) and a79b983 (stash). On a79b983 all nine pass on both
images with identical conflated output (`tools/sim_cases.sh OUT LIST
--images`, runs `sim2` and `sim4` of this session, and the CI run of that
commit).

| case | defect | on 2b63d49 | on a79b983 |
| --- | --- | --- | --- |
| `arb_core_reset_started` | first frame lost after a core reset, parked or partly read | 130 duplicates of 170 on both partitions, p1 took 130 of 170, 11 orders missing from the book | pass |
| `arb_hole_rx_reset` | packet parked during a hole wait lost at an rx reset or clock stop of its line | status lost=8 where 4 are lost, 28 taken, 4 filtered | pass |
| `arb_start_rx_reset` | first packet lost at an rx reset or clock stop during the start-up wait | first message id 1006 where 1002 is due, 4 orders missing | pass |
| `link_silence_phase` | line down up to 1 us before LINK_SILENCE_US | 7 of 8 falls 92 to 842 ns early | pass |
| `stash_full_delete` | delete of a stash order with the stash full stalls for ever | last interval end covers 96 of 112, STALL_CYCLES 111,500 | pass |
| `stash_full_drain` | add whose pair cannot reach the freed slot stalls for ever | last interval end covers 97 of 112, STALL_CYCLES 242,112 | pass |
| `edge_level_rate` | annex lookup on every edge-level record loses input at the rated input | 1,710 messages lost in 38 gaps, 80 and 82 RX overflows, 37.4 engine cycles per message | pass, nothing lost |
| `flush_fatal_links` | uncorrectable pending record (link word) published as type 0 | simulation error in flush_walk: a popped record has type 0 | pass |
| `flush_fatal_fields` | the same with the index and quantity word | the same error | pass |

The 1a case checks both partitions: p0 resets during a hole wait with line
A's packet parked, p1 while a 279-message frame is partly read. Its p0 half
fails only on DUPLICATES, because B's copy of the frame is taken. The 1b case
has no kd on line A, so its counts do not depend on which stored frames a
reset drops, and its gap timeout runs out 1.6 us before line A's reset ends;
the other order is not run. The silence case's round 0 passes on the old
RTL too, because the free tick lands between the frame's end on the wire and
its arrival in the unit; the latest allowed fall includes 200 ns for the
receiver and the crossing, which the documents do not give.

The flush cases flip two bits of the third record of a level of six. On
a79b983 the flush publishes nothing for that record and the three records
behind it from the tail backwards, and ECC_FATAL reads 3: the pop lane reads
the damaged slot again for each pop of the level until the backward walk
ends and the slot is freed. The checker was first written to expect exactly
one and failed on that; ECC_FATAL counts uncorrectable reads (interface,
counters), so it now requires at least one per damaged record.

The stash cases seal batches by PENDING_CAP 16 with a 1 s timer rather than
INTERVAL_CYCLES 3,000, so that every batch is sealed whole and the eviction
of the chosen order is certain; `stash_full_delete` ends with 15 adds so
that the cap seals its last interval. `stash_full_drain` hangs at its first
packet by construction. The final stash contents are not checked, because
where a drain goes is not fixed. The edge case's mix came out at 84.5%
amends, 7.6% adds and 7.0% deletes, because the pool of 40 IDs fills.

| case | wall time on a79b983, shipping / upgrade |
| --- | --- |
| `arb_core_reset_started` | 41.7 s / 41.2 s |
| `arb_hole_rx_reset` | 8.7 s / 8.6 s |
| `arb_start_rx_reset` | 9.5 s / 10.0 s |
| `link_silence_phase` | 16.0 s / 19.2 s |
| `edge_level_rate` | 34.3 s / 41.1 s |
| `flush_fatal_links`, `flush_fatal_fields` | 8.6 to 12.7 s |
| `stash_full_delete`, `stash_full_drain` | 12.5 to 14.3 s |

All nine are in `tests/ci_cases.txt`.
