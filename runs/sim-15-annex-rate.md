# Messages on orders with annexes at the rated input

Two CI cases, written from the specification by an engineer who did not
write the change, run amend-heavy traffic at the rated input on both
partitions: 45-message frames back to back on both lines for 2.5 ms, 40 order
IDs per partition, inside the first interval. About 7.5% adds, 7.5% deletes,
83% amends (4% keeping their place, the rest moving between the two prices
of their side or raising the quantity by 1 to 100) and 2% errors and
unsupported types. The generator replays the traffic through the reference
model and checks its own book against it.

- `annex_outside_rate`: every order outside the ladder of its side, beyond
  index 0 on partition 0 (BID_BASE + 9 and + 10, ASK_BASE - 9 and - 10) and
  beyond index 4,095 on partition 1 (5,000 and 5,001 ticks out). 90% of the
  messages meet a pending record with an annex.
- `annex_qty_rate`: ladder indexes 1 and 2 on partition 0 and 2,000 and
  2,001 on partition 1, with add quantities drawn from 0xFFFFFE, 0xFFFFFF,
  2^24 to 2^24 + 999 and 2^32 - 3 to 2^32 - 1. 43% of the messages meet a
  record of stored quantity 0xFFFFFF.

## Cause

Execute looked an annex up only after the message's own lookup and decision:
`E_DECIDE` sent the message to `E_ALOOK`, which read the four slots of the
annex's bucket pair in full and waited, and the message then went through
`E_AEVAL`, `E_BASE` and `E_PREP` again. Each lookup waited about 32 cycles
(`state AEVAL 4690 wait 148480` on `annex_outside_rate` partition 0).

## Mend

Commit 75a6230 lets dispatch put an annex entry into the window ahead of an
add whose price lies outside the ladder of its side, an amend whose price
lies outside both ladders, and an add or amend of quantity 2^24 or more. The
entry reads the annex's four tags at once and completes it, and execute takes
what it found in three states before the message (specification, "Annex
entries"). Deletes, amends whose price lies inside the other side's ladder,
amends below 2^24 of an annexed order and the flush's pops still look the
annex up in series.

## Results

Both images gave the same counters and identical conflated output in every
run below. The figures before come from `tb/run_case.sh` on 524e5b1, those
after from the `sim` check of the clean-clone CI run of 75a6230 through
`tools/run_summary.py`. Cycles per message are ENGINE_BUSY / MSGS_IN.

| case | p | 524e5b1 lost, gaps, cycles per message | 75a6230 lost, gaps, cycles per message | 75a6230 bus busy in traffic |
| --- | --- | --- | --- | --- |
| `annex_outside_rate` | 0 | 3,645, 63, 55.2 | 3,510, 63, 53.0 | 81% |
| `annex_outside_rate` | 1 | 3,780, 60, 61.3 | 1,080, 24, 34.7 | 100% |
| `annex_qty_rate` | 0 | 2,205, 48, 42.2 | 495, 11, 30.8 | 91% |
| `annex_qty_rate` | 1 | 2,205, 48, 42.6 | 360, 8, 31.1 | 93% |

From the engine profiles of 75a6230 (annex entries taken, serial lookups):

| case | p | annex entries | serial lookups |
| --- | --- | --- | --- |
| `annex_outside_rate` | 0 | 472 | 4,416 |
| `annex_outside_rate` | 1 | 7,524 | 1,044 |
| `annex_qty_rate` | 0 | 3,529 | 1,004 |
| `annex_qty_rate` | 1 | 3,645 | 1,022 |

- On partition 0 of `annex_outside_rate` the testbench's bases (bid 100,000,
  ask 96,000) put BID_BASE + 9 inside the ask ladder, so its amends, which
  carry no side, get no annex entry.
- Partition 1 of `annex_outside_rate` keeps the bus busy for the whole input.
  At the specification's costs this mix needs 26.7 words per message, 110%
  of the bus at the rated input, so it cannot be met while each annex has a
  slot of its own ("SRAM cycle budget").
- `annex_qty_rate` needs about 21.8 words per message at those costs, 90% of
  the bus. Its remaining serial lookups (about 1,000 per partition) and the
  re-reads of stale operations and followers (1,815 and 1,880) are what
  stand between 31 cycles and 24.35.
- `edge_annex_rate` and `edge_level_rate` kept their figures (22.8, 22.9 and
  23.6 cycles per message, nothing lost), and the store bench's messages
  without an annex cost what they did.

Both cases stay in `tests/known_failures.txt` as lost input. The generator's
checks were each seen failing once (a ladder check forced inside, the
reference cut to 24-bit quantities, the first seal moved into the traffic).
The clean-clone CI run of 75a6230 passed all 15 checks and caught all 10
active faults in 737 s beside eight place-and-route runs.
