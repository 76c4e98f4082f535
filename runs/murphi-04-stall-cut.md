# Murphi run 4: the three-ID stall run cut to fit

In murphi-03 `pipeline-stall` (three IDs, the operation in execute alone,
the pop lane, adds and deletes) was stopped at 12.1 M states after 2,709 s.
`make model` failed on it, and the lane's removal of the stall deadlock was
shown only for the part of the space explored. We cut that configuration
further and dropped two idle fields from every pipeline run.

## Changes

- `POP_AT_ONCE`: the flush asks for the next pop in the cycle in which its
  lane empties, not at any later cycle.
- `RD_LAT` 1: reads return in the next cycle. A patch then lands in the cycle
  after it issues, while the controller is busy, so no request is ever held
  by an open patch. The cover of a held request is waived when `RD_LAT` is
  below 2.
- `SEAL_IDLE`: the interval is sealed only in a cycle in which the window is
  empty.
- A hidden entry's key and state are undefined when it is hidden, in every
  configuration. Only the flush reads a hidden entry, and it frees the entry
  without using either field.

rumur fails a run that reads an undefined field, so the last change cannot
hide a use of the dropped fields. A copy in which the word 0 compare still
read the key of a hidden entry stopped after 54 states with `read of
undefined value in a.key`.

The first three are set only in `pipeline-stall` and `bug-no-lane`. The
shift of the read pipeline is now a loop over `Age`, because rumur rejects
`for a := RD_LAT to 2 by -1` as an infinite loop when `RD_LAT` is 1.
`model/trace.py` prints a hidden entry as `H` with its links.

## Sizes

Each change was first measured on the same configuration with two IDs,
which finishes, with one thread:

| model | states | seconds |
| --- | --- | --- |
| as in murphi-03 | 1,169,302 | 296 |
| three cuts | 252,337 | 73 |
| three cuts, hidden entry fields undefined | 129,261 | 36 |

At three IDs with two threads, every attempt before the last was stopped
by hand. The counts of stopped runs show only that each was still growing:

| model | states | seconds | outcome |
| --- | --- | --- | --- |
| `POP_AT_ONCE` | 2.87 M | 404 | stopped, 53,000 states queued |
| `POP_AT_ONCE`, `RD_LAT` 1 | 1.24 M | 235 | stopped |
| three cuts | 3.27 M | 611 | stopped, 33,000 states queued |
| three cuts, hidden entry fields undefined | 2,119,376 | 284 | pass |

Two other reductions were tried and not kept. Undefining the key of a
decided operation while its requests are posted left the two-ID count at
129,261. Letting execute take every waiting pop at once finished in 20,162
states, but the pops then always reached the sealed records before the
message did, so no hidden entry was made and the stall cover and three
others were not hit.

## The deadlock is still found

`bug-no-lane` in the stall configuration, with the hidden entry fields
undefined and one thread:

| cuts | states to the deadlock |
| --- | --- |
| none | 47,833 |
| `POP_AT_ONCE` | 43,933 |
| `RD_LAT` 1 | 31,635 |
| `SEAL_IDLE` | 32,603 |
| all three | 17,685 |

The last state of the trace with all three cuts has the shape that
murphi-03 found. K1 is clean, K0's add is sealed, slot 2 holds a hidden
entry and K2 has an open delete. A delete of K0 needs a new slot, finds none
and has no stash to evict to, and the pop of slot 1 waits behind it:

    ref K1 K0/ADDs(0<2>) H(1<4>) K2/DELo(4<4>) | mem K1 K0/ADDs(0<2>) H(1<4>) K2/DELo(4<4>) | dir open 3..3 sealed 1..2 | stash -
        window [DELETE K0 DONE read tFtt] | lane pop DONE@1 behind 1

With all three cuts `bug-head-unmarked` also fails the data check in the
stall configuration (46 states), so the cut run still sees a missing mark.
That run is not part of `make model`.

## Results

Every run of `model/run.sh` was made, in three parts at the same time and
from a copy of the model identical to this one:

- the store runs and the store variants, with `THREADS=3`
- `pipeline-stall` and the pipeline variants, with `THREADS=2`
- the four two-ID pipeline runs, with `THREADS=2` and `LIMIT=1800`

The five pipeline runs were then made again with `THREADS=4` and the
standard 300 s limit. The machine was shared with simulation and
place-and-route jobs. The one-minute load average on its 15 cores was 24 to 62 during the
attempts above and 10 to 23 during these runs, our own threads included.

| run | states, murphi-03 | states | seconds, 2 or 3 threads | seconds, 4 threads | result |
| --- | --- | --- | --- | --- | --- |
| store-ship | 8,409,194 | 8,409,194 | 167 (3) | - | pass |
| store-upgrade | 2,599,200 | 2,599,200 | 95 (3) | - | pass |
| store-levels | 993,965 | 993,965 | 24 (3) | - | pass |
| store-quantity | 1,403,005 | 1,403,005 | 28 (3) | - | pass |
| store-live | 138,745 | 138,745 | 5 (3) | - | pass |
| store-look | 611,133 | 611,133 | 11 (3) | - | pass |
| pipeline | 3,825,901 | 1,752,687 | 147 (2) | 69 | pass |
| pipeline-window | 2,372,393 | 2,372,393 | 347 (2) | 170 | pass |
| pipeline-pops | 12,420,887 | 5,481,061 | 392 (2) | 206 | pass |
| pipeline-prefetch | 3,308,766 | 1,307,648 | 88 (2) | 44 | pass |
| pipeline-stall | stopped at 12.1 M | 2,119,376 | 221 (2) | 101 | pass |

`pipeline-window` has no pops and so no hidden entries, and its count is
unchanged. With two threads it and `pipeline-pops` ran past 300 s and would
have failed the standard limit.

Every planted variant failed on its named property:

| run | states | seconds | threads |
| --- | --- | --- | --- |
| bug-no-queue | 577,138 | 19 | 3 |
| bug-no-relink | 37 | 0 | 3 |
| bug-delete-tail | 278 | 0 | 3 |
| queue-copy | 681,406 | 18 | 3 |
| bug-pop-unseen | 368 | 0 | 3 |
| bug-stash-search | 1,920 | 0 | 3 |
| bug-drain-unseen | 15,507 | 0 | 3 |
| bug-no-mark | 993 | 0 | 2 |
| bug-early-reread | 352,994 | 46 | 2 |
| bug-alloc-unmarked | 96 | 0 | 2 |
| bug-no-hold | 39,489 | 6 | 2 |
| bug-forward | 97,554 | 14 | 2 |
| bug-patch-behind | 427 | 0 | 2 |
| bug-ends-from-links | 1,232,461 | 100 | 2 |
| cover-one-key | 2,168 | 1 | 2 |
| bug-no-lane | 28,919 | 2 | 2 |
| bug-head-unmarked | 755 | 0 | 2 |

Every cover was hit in each passing run. In `pipeline-stall` a pop can pass
a message stalled for space in 7,416 states, a hidden entry waits in
1,513,388 and execute reads the head for a pop in 948,938.

## Not checked

- `make model` was not run as one invocation with its default thread
  count, because the machine was shared. The times above are from the split
  runs, and an idle machine was not available.
- With three IDs the model no longer has a flush that waits between pops,
  the hold on a slot with a patch open, a read latency of 2 or a seal while
  a message is being read. The two-ID runs keep all four.
- The three-ID gaps listed in murphi-03 remain: walks, the stash, amends,
  the prefetch and lookahead are never combined with three IDs.
