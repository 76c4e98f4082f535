# Live joiners at a conflated gap, on the RTL

In `snap_gap_join` (record sim-11) the tx reset falls in cycle 0, which no
joiner can take, so every joiner that started again at the gap was still
buffering. Step 6 of the late joiner (specification, "Why a late joiner
holds the full book"), in which a joiner that is already live goes back to
step 1 at a missing conflated number, was shown on emulated output only
(record sim-09). The new case `snap_live_gap` (upgrade image, 36.5 ms) puts
the gap after cycle 1, so that joiners are live when it comes, and lets two
whole cycles follow it.

The case is built by the same code as `snap_gap_join`, and both that case
and `snap_tx_reset` still generate byte for byte as committed. Each
partition gets 300 adds at the rated input and light churn (2 to 8 messages
every 40 to 80 us). The timer interval that opens 16 seals after the first
holds `reset_tx_gap`'s burst (2,000 adds on p0 and 970 on p1 at the rated
input). A 20 us tx reset marked `conflated_loss` asserts 156.2 us after the
later seal, during the flush of that burst. Then 900 churn messages come at
the rated input and light churn goes on to 35.35 ms, with a tail of 1.2 ms.

The reset time was placed from a run of the case without it on both images.
Cycle 1 ended at 14.1 ms and cycle 4 at 35.1 ms (p0) and 35.2 ms (p1). p0's
frame of sequence 2236 was on the wire from 18,265.9 to 18,278.1 us and p1's
frame of 1966 from 18,265.5 to 18,277.7 us. The first snapshot frame after
the seal left at 18,328.9 us on p0 and 18,409.4 us on p1, and from the seal
until then both images sent the same frames at the same times. The reset
asserts at 18,271.8 us, 5.9 us into p0's frame and 5.9 us before p1's ends,
so both images lose the same messages. The testbench reports one cut frame
per partition on both images and the tx release at 18,291.5 us:

    "tx_frames_cut": {"p0a": [[18265788, 715]], "p0b": [[18265788, 715]], "p1a": [[18265412, 762]], "p1b": [[18265412, 762]]}

## Run

    SIM_JOBS=2 tools/sim_cases.sh OUT one_case_list --images
    snap_live_gap pass
    snap_live_gap upgrade pass
    snap_live_gap images identical
    1 passed, 0 failed, 347 s

The RTL was that of e794043. The simulation took 279 s on the shipping image
and 344 s on the upgrade image (38.5 ms simulated at 112 us/s) beside other
work that kept the load near 10. An earlier version of the case, with the
burst two intervals sooner, took 248 s under a load near 5. Both are well
over 200 s on two jobs, so the case is in `tests/full_cases.txt` and not in
CI. It cannot be much
shorter, because it needs five cycles of about 7 ms each. Cycle 0 cannot be
taken by a joiner, cycle 1 makes joiners live, cycle 2 holds the gap, and
cycles 3 and 4 follow it whole.

We ran the case again on the RTL of 67ef168, which moves the stash entries
to block RAM. Both images pass, and every output file of each image is
byte-identical to the run on e794043 (399 s with both testbench builds,
under a load near 25).

| upgrade image | p0 | p1 |
| --- | --- | --- |
| messages lost at the tx reset | 2236 to 2280, no interval end | 1966 to 2010, no interval end |
| snapshot cycles ended | 5, 0 given up, 0 cut by the reset | 5, 0 given up, 0 cut by the reset |
| ends of cycles 1 to 4 | 14.11, 21.11, 28.12, 35.12 ms | 14.15, 21.14, 28.15, 35.16 ms |
| joiners live when the gap came (cycle 1) | 7 of 10 | 7 of 10 |
| joiners started again at the gap | 10 | 10 |
| joiners live at the end, all from cycle 3 | 10 of 10 (start tag 4567) | 10 of 10 (start tag 3384) |
| books compared with the full book at interval ends | 121 (21 before the gap, 100 after), 0 not compared | 121 (21 before the gap, 100 after), 0 not compared |
| orders still stale at the last interval end | 28 | 11 |

The checker's note counts the joiners that started again but not what they
were doing when the gap came. The split in the table comes from the
committed checker run outside the repository with its joiner class wrapped
to log each joiner's stage at the gap. The seven live joiners had taken
cycle 1 and had been compared at three interval ends each. Two were
collecting cycle 2, and the one that started at cycle 2's start was waiting
for cycle 3. The shipping image's checker notes give the same lost messages
and stale orders, and the conflated output of the two images is identical.

## Bad inputs

The checks were seen failing on copies of the upgrade output, the case and
the checker, none committed:

| bad input | result |
| --- | --- |
| p0's cycle-3 snapshot frame sent at 21,394.2 us (45 orders) taken out of both lines | `snapshot frame at 21510836: snapshot sequence 1819, expected 1774`, 1 check failed; every joiner drops cycle 3 and goes live from cycle 4 |
| in p0's cycle 3, order 3170 (named only in lost messages) replaced by a copy of order 1832 | 10 checks failed, one per joiner, for example `p0 joiner from 0 ns: interval end 28 (sequence 5188): 1 orders missing, first [3170]` |
| `joiners` set to 11 | `10 of 10 joiners completed a snapshot cycle, the case asks for 11`, on each partition |
| checker whose joiner does not start again at a conflated gap | 18 checks failed: the seven live joiners of each partition at the first interval end after the gap (`interval end 17 (sequence 3568): 45 orders missing` on p0, `(sequence 2486): 45 orders missing` on p1), and the two that were collecting cycle 2 at interval end 21 |

The last row is the one that needs this case. The same checker passes the
upgrade output of `snap_gap_join` on the RTL of e794043, because there
no joiner is live across the gap.

## Not covered

- Each partition lost only the frame on the wire. No queued frame, interval
  end or snapshot frame was lost at this reset.
- CI does not run the case. It runs with `make full` (upgrade image only) and
  `make full-images`.
- A gap after a core reset and before any interval end has covered input
  still fails the joiner check (record sim-09), and no case has one.
- The case was not run under coverage.
