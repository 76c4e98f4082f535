# Annex hints and link patches forwarded in the window

Record sim-15 left two CI cases losing input at the rated input,
`annex_outside_rate` and `annex_qty_rate` (45-message frames back to back on
both lines for 2.5 ms, 40 order IDs per partition, amend-heavy). Commit
683888f changes dispatch, lookahead and execute. This record gives what was
measured before and after.

## What the profiles of 75a6230 showed

We ran both cases at 75a6230 with a scratch copy of lookahead that counts,
for each operation when it first reaches the head of the window, its kind
and whether it is stale or a follower. On `annex_qty_rate` partition 0,
1,117 of 8,698 messages were stale there and 698 were followers. A second
count of the posts that made them stale found that all 1,117 came from link
patches: the orders of a level are each other's neighbours, so execute's
patches of an order's previous and next record hit the records of messages
waiting behind it. Each stale message and each follower is read again at
execute, 16 words and one latency (about 30 cycles of execute each). The
serial annex lookups (about 1,000 per partition, about 33 cycles each) came
from deletes and amends of annexed orders that dispatch could not tell from
their own terms.

## Changes (683888f)

- Annex hints (specification at 683888f, "Annex entries"): dispatch keeps a table of
  512 entries in one block RAM, indexed by the order ID's low nine bits,
  each with the other 23 bits and a flag. Execute writes it for every
  message that looked an annex up or needs one and for every pop that frees
  the annex of a record that was not hidden. Dispatch puts an annex entry
  ahead of any message on an order with a hint, unless the message follows
  an operation in the window.
- Link patches (specification at 683888f, "Link patches"): lookahead decides a patch a
  cycle after its post and keeps the operation current where it can. A slot
  not yet read is read after the patch, a completion not yet taken by the
  port reads word 0 as well, and a completion already taken gets the new
  link laid over it on its way to execute. The port is paused in the
  decision's cycle, and every operation that read in the bucket of a post is
  held from execute until it is decided.
- Annex tags are tested against the annex kind in an annex entry. Before,
  the near test compared them with the order's kind, so an annex tag with
  one flipped bit was two bits away, the entry reported no annex, and the
  message made a second one. The store bench's `random_outside` found this
  once hints put entries ahead of deletes: execute's check that a record
  with an annex stores the quantity 0xFFFFFF failed, and a flushed record
  carried the old annex's price and quantity. The bug was in 75a6230 too; no
  run of 75a6230 showed it.

## Results

From the `sim` check of the snapshot of 683888f (both images, identical
output and counters) through `tools/run_summary.py`; the figures of 75a6230
are those of record sim-15. Words per message are SRAM_BUSY over MSGS_IN
(the fast clear writes nothing).

| case | p | 75a6230 lost, cycles per message | 683888f lost, gaps, cycles per message | 683888f bus busy in traffic | 683888f words per message |
| --- | --- | --- | --- | --- | --- |
| `annex_outside_rate` | 0 | 3,510, 53.0 | 810, 18, 32.9 | 99% | 26.5 |
| `annex_outside_rate` | 1 | 1,080, 34.7 | 720, 16, 31.8 | 100% | 26.5 |
| `annex_qty_rate` | 0 | 495, 30.8 | 0, 0, 27.2 | 90% | 21.9 |
| `annex_qty_rate` | 1 | 360, 31.1 | 0, 0, 27.5 | 91% | 22.1 |
| `edge_annex_rate` | 0 and 1 | 0, 22.8 and 22.9 | 0, 0, 20.2 and 20.3 | 64% | 15.7 and 15.6 |
| `edge_level_rate` | 1 | 0, 23.6 | 0, 0, 20.7 | 65% | |

From the engine profiles of 683888f:

| case | p | annex entries taken (`E_APRE`) | serial annex lookups (`E_ALOOK`) | re-reads at execute |
| --- | --- | --- | --- | --- |
| `annex_outside_rate` | 0 | 6,991 | 1,126 | 1,057 |
| `annex_outside_rate` | 1 | 8,390 | 556 | 1,506 |
| `annex_qty_rate` | 0 | 4,285 | 482 | 1,447 |
| `annex_qty_rate` | 1 | 4,352 | 527 | 1,461 |

At 75a6230 the serial lookups were 4,416, 1,044, 1,004 and 1,022.

- `annex_qty_rate` passes on both images and leaves
  `tests/known_failures.txt`.
- `annex_outside_rate` still loses input and stays listed. Its messages
  take 26.5 SRAM words each, which the specification's SRAM budget gives as
  26.7: 109% of the 24.35 cycles that a message may take at the rated
  input. The bus is busy for the whole input on both partitions, so this
  case cannot be met while each annex has a slot of its own, whatever the
  engine's schedule.
- The serial lookups left come from followers (a message behind another
  on the same order, whose annex entry execute reads again) and from
  orders whose hint was not yet written when dispatch read it.
- The flush's pops still look an annex up in series (`E_POP_ALOOK`); this
  commit does not change them.
- Messages and pops on orders without an annex cost what they did: the
  store bench's `measure` and `measure_bus` rows for adds, amends, deletes
  and pops are unchanged (12.0 cycles and 10.9 words for an add, 9.4 and
  18.4 cycles from request to record for a pop). With annexes, `measure`
  gives 34.0 cycles for an amend outside the ladder (47.9 at 75a6230) and
  32.0 for a delete outside (46.0).
- Link patches: the store bench's `edge_rate` amends on a level of 32
  orders fall from 46.9 to 15.0 cycles each, and with an annexed order on
  the edge level from 48.4 to 16.5.

## Where the words go

A scratch copy of 683888f counted the words that the engine's port takes,
by request (a patch as its read of word 0 and its two writes, a read of
word 0 alone as one word). Per message taken:

| case | p | link patches | writes | execute's reads (re-reads, serial annex lookups) | window completions | window tags | all |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `annex_outside_rate` | 0 | 7.0 | 5.4 | 4.0 | 4.7 | 5.3 | 26.5 |
| `annex_outside_rate` | 1 | 7.2 | 5.5 | 3.0 | 5.1 | 5.7 | 26.5 |
| `annex_qty_rate` | 0 | 7.0 | 4.7 | 2.9 | 3.6 | 3.7 | 21.9 |

The pops' reads are under 0.02 words per message. The link patches of
amends that move (two to unlink, one to link at the tail, three words each)
are the largest share. Execute's own reads are the re-reads of followers and
of operations still stale (16 words each) and the serial annex lookups (16
words each): carrying the record and annex that execute has just written
into the next operation on the same order would save about 3 to 4 words per
message here, which is not built.

## Checks

The new simulation checks were each seen failing on a broken copy of the
RTL run on the store bench (`collide`, `random_outside`, `edge_rate`,
`random_small`):

- a forwarded patch must find the link it replaces in an answered
  completion: fails when operations already stale may forward;
- a fresh head's completion carries every link forwarded to it: fails with
  the previous and next overrides swapped;
- the port takes no read in a patch's post or decision cycle: fails without
  the pause;
- the registered near test follows the response: fails with the design's
  near test back on the order kind for annex entries.

The `sim` check of the snapshot passed: 65 of the 66 CI cases passed on
both images with identical output, and `annex_outside_rate` failed as its
listed known failure. `unit-store`, `smoke4` and `lint` passed.

## Outcome

The layout of 683888f missed the 90 MHz core clock on every shipping seed
that finished (record pnr-40), so its RTL was taken out of main again and
HEAD's RTL is 75a6230's in logic. There `annex_qty_rate` loses input as
record sim-15 gives and is listed again in `tests/known_failures.txt`, and
the annex entry's near test is the one that misses an annex tag with one
flipped bit (README, known issues).
