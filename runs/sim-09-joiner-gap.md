# Late joiners after a gap in the conflated sequence

On the upgrade image `check_joiners` replays late joiners from the snapshot
group and the conflated feed and compares each live joiner's book, at every
interval end, with a reference book. The reference was built from the
conflated messages received. Since the checker accepts a conflated gap inside
a tx reset (record sim-08), that reference can lack the lost messages, so
after a gap it is the book of a subscriber that did not start again. The
joiner itself follows step 6 of the specification's late joiner (a missing
conflated number sends it back to step 1), and the tests below confirm that.
The comparison was wrong, in both directions:

- A joiner that started again and took a cycle that began after the gap
  holds the full book, and was reported as failing in every order whose last
  message was lost ("90 orders extra").
- A joiner that ignores the gap holds exactly the reference, and passed.
- A cycle after the gap that leaves out an order added by a lost message
  passed, because the reference lacks that order as well.

No committed case exercised this. `reset_tx_gap` ends no snapshot cycle,
and `snap_tx_reset` loses only snapshot frames.

## Fix

`joiner.Reference` keeps the received book until the first conflated gap
after a book reset. At the gap it takes the book of the last interval end
before it (changes received since that end are undone), and from then until
the next book reset it applies the input's operations (the case's lines
through the arbiter, from the sequence after that end's last covered number)
up to each interval end's last covered number. That is the full book that
the conflated checker also judges by. After a core reset an empty interval
covers sequence 0, which does not place the restart, so a gap before any
interval end of the segment has covered input leaves the book unknown. A
core reset between two received messages (a lost book reset) does the same.
Joiners are then not compared, and that fails, because the check cannot
run.

`LateJoiner` counts the times it started again at a conflated gap (a book
reset does not count), and the partition note gives that count and the
books not compared. A gap that the reference follows is noted, for example:

    note p0: conflated messages 903 to 992 not received, joiners compared after them with the full book, taking the input from sequence 1
    note p0: 5 snapshot cycles ended, 0 given up, 0 cut by a tx reset, 6560 order messages; 10 of 10 joiners live, 0 cycles dropped by joiners, 5 joiners started again at a conflated gap, 25 books compared at interval ends, 0 not compared

## Test inputs

The emulator writes conflated frames only, so `refmodel/tests/test_joiner_gap.py`
adds snapshot frames to its output. A cycle is given as conflated frame rows.
It starts after the first, reads one slice of the order IDs after each
further row and ends after the last, and an order read after a row carries
the state of every message numbered up to it, lost ones included, as the
real cycler reads the store. p0's conflated frames are then dropped and a tx
reset event placed around them, as in the conflated gap tests.

| input | what is lost on p0 | cycles around the gap |
| --- | --- | --- |
| `reset_tx_gap`, inside | rows 21 and 22, messages 903 to 992 (90 adds of interval 1) | one ends before, one spans it, three follow |
| `reset_tx_gap`, end | rows 44 and 45, the end of interval 1 with it | three end before, two follow |
| `reset_tx_gap`, first frame | row 0, the book reset and the end of interval 0 | none |
| `core_reset`, segment 1 | row 12, messages 138 to 182, after an interval end that covered sequence 577 | one ends before, one follows |
| `core_reset`, before any input | row 9, messages 3 to 47, before any interval end covered input | one spans it, one follows |
| `core_reset`, book reset | row 8, the book reset after the core reset | two follow |

## Results

Checks failed by `check.run(..., "upgrade")`. The checker before is
`joiner.py` as of c53a51b (last changed in 9dd3a4d), run from a copy of the
package, and the checker after is 73e8148.

| input | before | after |
| --- | --- | --- |
| `reset_tx_gap`, no gap | 0 | 0 |
| `reset_tx_gap`, inside | 10 (`interval end 1 (sequence 2003): 90 orders extra`) | 0 |
| `reset_tx_gap`, end | 10 (`interval end 2 (sequence 2800): 45 orders extra`) | 0 |
| `core_reset`, segment 1 | 9 | 0 |
| `core_reset`, before any input | 9 | 1, `joiners are not compared after conflated messages 3 to 47, because no interval end since the core reset had covered any input, so the book is not known` |

After the fix, in the inside case two joiners live before the gap started
again at 993 and went live again from the cycle starting at tag 1487. Three
more that were collecting the spanning cycle started again and took that
cycle too. Five joiners that joined after the gap went live and were
compared. In the end case six joiners live before the gap started again at
2004, and two joined after it.

Bad inputs:

| bad input | before | after |
| --- | --- | --- |
| joiner that ignores conflated numbers, inside | 8, but the joiners live before the gap pass | 4, `p0 joiner from 0 ns: interval end 1 (sequence 2003): 90 orders missing` |
| same, end | 4, the joiners live before the gap pass | 6, `interval end 2 (sequence 2800): 45 orders missing` |
| same, `core_reset` segment 1 | 2, the joiners live before the gap pass | 7, `interval end 2 (sequence 191): 36 orders missing` |
| order 2784 (added at a lost number, named by no later message) left out of the cycle after the gap | 10, only the false `89 orders extra` and `52 orders extra`, the order itself not reported | 6, `interval end 1 (sequence 2003): 1 orders missing, first [2784]` |
| replace of order 2620 changed after the gap | 13, the conflated checker's `model gives`, and joiner failures that start with the false `orders extra` | 12, `model gives`, and nine joiners fail with `interval end 2 (sequence 2800): order 2620 held as` |

Seven mutants of `joiner.py` were each caught by `run_tests.py`: no switch
to the input's book (12 tests fail), a lost book reset not seen (1),
an unplaced restart taken as placed (1), the changes since the interval end
not undone (1, the direct test of `Reference`, where an amend of an order
not yet added must stay ignored), the input taken one number late (5), the
joiner not starting again (4) and an unknown book compared (2).

Without a gap the reference is unchanged. Every CI case's emulated output
was checked as upgrade-image output with the checker before and after, and
the failures were identical in all 53 (four `snap_*` cases fail on both,
because emulated output has no snapshot frames), as were the notes apart
from the two new counts. `python3 refmodel/run_tests.py` passes 127 of 127,
13 of them new, in about 35 s.

## Not checked

- No simulator run was made. No RTL output has a conflated gap with a
  snapshot cycle ending after it, so the fix is exercised only on emulated
  output with added snapshot frames.
- The added cycles read the published book. They never send an order that
  is pending when read, which the real cycler skips, so the cycle end's wait
  for the next seal and its flush is not exercised here.
- A gap after a core reset and before any interval end that covered input
  fails the joiner check. The conflated checker places such a restart from
  its candidates, but those are not passed to `check_joiners`.
- A tx reset that loses conflated and snapshot frames together is not in
  these tests.
- `joiners` in `case.json` still counts the joiners live at the end of the
  run, so a case with a conflated gap needs a complete cycle after it.
