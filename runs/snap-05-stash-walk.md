# Snapshot unit bench: moves queued in the stash walk, and the stash scan

Record cov-10 found that no CI case queues a moved order while the cycler
walks the stash or waits in S_DRAIN, and that the stash scan of a queued
order's lookup (S_Q_SCAN) never matched. A mutant that sends S_DRAIN back to
S_SETTLE after serving the queue survived the snapshot unit bench at
aaa6a0b. The bench gets a run, `stash_walk`, that drives those branches on
purpose and fails unless it sees each of them at least five times:

- halfway through the slot walk, three clean orders that the walk has not
  reached are evicted into stash entries 40, 41 and 63;
- once the walk is in the stash and past entry 20, the first is drained
  into a passed slot and evicted at once into a passed entry, so that its
  move is queued and only the lookup's stash scan can find it; the second
  is drained, deleted and flushed, so that the scan must not find it;
- the third is moved out of entry 63 just as the walk reads it, so that the
  move is queued at the walk's end;
- background operations move and drain orders throughout, so that moves
  are queued during the stash walk as well.

The bench watches the cycler's SRAM port and stash index to follow the
walk, the cycler's queued-move counter to see each move queued, and the
snapshot frames to see which queued orders were sent. The twelve joiners of
`check_events.py` check the book as in every run.

    tests/unit/snapshot/run.sh OUT

On aaa6a0b (5 M cycles, 9.8 s):

    S stash_walk_moves 16
    S stash_end_moves 8
    S scan_found 7
    S scan_missed 7
    PASS stash_walk (282 snapshot frames, 7 cycles ended, 0 given up, 12554 order messages; 12 of 12 joiners live, 1593 book comparisons)
    11 of 11 snapshot unit runs as expected

The bench's other runs changed only in code that `stash_walk` alone uses
(the eviction and drain were moved into functions), and their seven event
files are byte-identical (`cmp`) to those of the unchanged bench.

## Mutants

Each was run through the whole bench on a copy of aaa6a0b:

| copy | change | result |
| --- | --- | --- |
| a | S_DRAIN sets `resume` to S_SETTLE | caught in `stash_walk`: the simulation check "a return state outside S_WALK, S_STASH, S_STASH_NEXT and S_DRAIN" stops the run |
| b | S_STASH sets `resume` to S_WALK | not caught, and equivalent: with every slot issued and the window empty, S_WALK goes straight back to S_STASH with the stash cursor unchanged, one cycle later |
| c | a match in S_Q_SCAN returns without sending the order | caught in `stash_walk`: 0 orders found by the stash scan, and the joiners miss one order after each affected cycle |

Copies b and c passed every other run of the bench, and copy a passed every
run but `stash_walk`, so before this run none of the three was caught.
