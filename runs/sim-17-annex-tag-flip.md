# Annex tag with one flipped bit

The case `r6_annex_tag_flip` (commit 720d637) gives each partition twelve
orders with annexes: partition 1 outside both ladders (bids 94,000 - i,
asks 102,000 + i), partition 0 at ladder indexes 1 to 12 with quantities of
2^24 and more. It flips one key bit (word 0, bits 20 to 5) in each annex's
tag, then amends every order to terms that again need an annex and ends the
interval by writing INTERVAL_CYCLES. The generator checks that each order
and its annex sit in way 0 of their primary buckets, so each flip hits a
live annex tag.

## Before the fix

On 75a6230's lookahead (HEAD's RTL before 45ccba1) both images fail the
case, 1,252 check lines each:

    FAIL p0: interval 0 message 1: unit sent add id=482749414 side=0 flags=0 price=99999 qty=16876515 stamp=13, model gives add id=482749414 side=0 flags=0 price=99999 qty=16876566 stamp=13
    FAIL p1: interval 0 message 1: unit sent add id=1526878544 side=0 flags=1 price=94000 qty=454 stamp=13, model gives add id=1526878544 side=0 flags=1 price=93000 qty=454 stamp=13
    FAIL p1: interval 0 (to sequence 24): book differs: 12 orders differ in all
    FAIL expect: counter p0.occupancy is 25, expected 13
    FAIL expect: counter p1.occupancy is 25, expected 13

The same input without the flips passes on that RTL. ECC_CORRECTED is 12
on both trees, so the counter does not show the defect. The published
terms and the occupancy do.

## Cause and fix

The lookahead's tag screen compared every tag with kind 01 (an order) and
the entry's key. An annex tag (kind 11) is one bit from that, and with one
key bit flipped it is two bits away. The annex entry therefore saw no near
tag, did not read the annex in full and reported none. Execute made a
second annex, the flush's pop (which reads in full) took the first one's
stale terms, and one annex per order stayed at rest.

Commit 45ccba1 makes an annex entry want kind 11 in the registered tag
difference `rsp_diff` and in its simulation twin. The other tag tests were
read for the same cause. The completion compare works on corrected data,
the snapshot cycler's screen looks for clean orders only, and execute's
own lookups and the walk read whole slots, so none needed the change.

## After the fix

At 45ccba1 the case passes on both images, and the conflated outputs are
byte-identical. It runs in about 10 to 20 s of wall time per image. The CI
checks `lint`, `unit-store`, `smoke4`, `sim` and `known-failures` passed on
a clean clone of 45ccba1 (383 s for `sim`). The three annex rate cases
give 75a6230's figures to the last digit: `edge_annex_rate` loses nothing
at 22.8 and 22.9 engine cycles per message, `annex_outside_rate` still
loses 3,510 and 1,080 messages and `annex_qty_rate` 495 and 360, as
listed. We did not compare the other cases' figures.

## Not covered

Key bits 7, 11, 14 and 18 are never flipped. The amends go in one packet,
so an annex entry made stale by a conflicting write is not met here. The
annex buckets hold nothing else, so the placement is the simple case.
