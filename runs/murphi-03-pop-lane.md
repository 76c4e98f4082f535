# Murphi runs with the pop lane

The engine as built decides flush pops from a lane of their own beside the
window, and a message that stalls for space lets them through. The pipeline
model still dispatched each pop into the window in sequence, so it could not
show that the lane ends the stall deadlock of murphi-02. We added the lane to
`model/pipeline.m` cycle by cycle: the pop request, the full read of the
sealed head, the prefetch of the record that the head's next link names, a
stale bit for each of the two records, execute taking a waiting pop before or
after the message at the head, and execute reading the head itself when the
lane's record is stale or no longer the head. Lane reads go first in
lookahead. A pop is not decided while execute reads the head message again or
walks for it, because execute posts nothing until those reads are back.

## Cause and fix

Writing the lane exposed a gap in the specification's stale-read rule. A
posted write was compared with the operations in lookahead and the records of
the lane, but a pop can now be decided while a message waits at the head of
the window. In the shortest trace (`bug-head-unmarked`, 440 states) order K1
is added into slot 0 and sealed, an add of K0 reads the tags of both buckets
and reaches the head, and the pop of K1 is decided first:

    19 "cycle", d: 0, lookahead_first: false, w: 0, seal: false, pop: true
        ref K1 - - - | mem K1/ADDs(4<4>) - - - | dir open 4..4 sealed 4..4 | stash -
        window [ADD K0 DONE read txttt] [DELETE K1 COMP read Fxt.. waiting] | lane -
        post ['WRITE@0=K1 w0'] | queue [] | out ['2:read for 1']
    20 ...
        window [ADD K0 DONE read txttt] [DELETE K1 COMP read Fxt.. waiting stale] | lane -

The pop's write marks the delete behind the add but not the add, which then
decides from a tag of slot 0 that still shows a sealed add (`x` marks a read
that no longer equals the store). With an amend of K1 at the head instead,
execute would hide a record that the flush had already published, the leak
of review row ER2. The model now marks every undecided operation in the
window, the head included, as the lookahead module does for all its entries.
The finding is written into the specification beside the pipeline model, and
the rule under Stale reads needs the same words.

Without the lane, `bug-no-lane` (each pop waits for the operations dispatched
before it) deadlocks at three IDs as murphi-02 did, here after 24,755 states
in the `pipeline-stall` configuration. The last state of its trace:

    70 "cycle", d: 0, lookahead_first: false, w: 0, seal: false, pop: false
        ref K1 H:K0/ADD(4<2>) K2/ADDs(1<4>) K0/DELo(4<4>) | mem ... | dir open 3..3 sealed 1..2 | stash -
        window [DELETE K2 DONE read ttFt] | lane pop DONE@1 behind 1

The delete of K2 finds K2's record sealed, so it needs a slot for its new open
delete. The table holds a clean K1, K0's hidden add, K2's sealed add and K0's
open delete, and without the stash the clean order cannot be evicted. The pop
of slot 1, which would free the hidden entry, waits behind the delete. With the
lane the same state lets the pop go.

## Results

All runs were made with `model/run.sh` or with the same rumur and gcc options
and `--counterexample-trace full`, with `THREADS` of 2 to 4 and raised limits,
on a machine shared with place-and-route and simulation jobs (load average 40
to 76 on 15 cores). The times are therefore about ten times those of an idle
machine. murphi-02's runs reached about 54,000 states a second with 15
threads, at which every passing run below except `pipeline-pops` takes less
than two minutes, but that was not measured here.

With the lane, none of murphi-02's pipeline sizes finished. Each was stopped
with no error in the part it had explored, which proves nothing:

| IDs | window | prefetch | walks | stash | states explored | seconds |
| --- | --- | --- | --- | --- | --- | --- |
| 2 | 2 | yes | yes | yes | 6.1 M | 837 |
| 2 | 2 | no | yes | yes | 8.9 M | 3,231 |
| 2 | 3 | no | no | no | 10.0 M | 3,169 |
| 2 | 2 | yes | no | no | 9.3 M | 3,194 |
| 3 | 2 | no | no | yes | 8.4 M | 3,270 |
| 3 | 1 | no | no | yes | 2.4 M | 1,451 |
| 3 | 1 | no | no | no | 7.3 M | 1,750 |

With three IDs every one of these had amends. The bug-no-lane deadlock in the
same configurations is found within about 520,000 states, and none of them reached a
deadlock in millions more, but an unfinished search is not a pass.

The configurations kept in `make model`:

| run | configuration | states | seconds | threads | result |
| --- | --- | --- | --- | --- | --- |
| pipeline | 2 IDs, window 1, lane, walks, stash | 3,825,901 | 1,191 | 3 | pass |
| pipeline-window | 2 IDs, window 3, whole flush, walks, stash, both amends | 2,372,393 | 1,048 | 3 | pass |
| pipeline-pops | 2 IDs, window 2, lane | 12,420,887 | 3,667 | 3 | pass |
| pipeline-prefetch | 2 IDs, window 1, lane with prefetch | 3,308,766 | 941 | 3 | pass |
| pipeline-stall | 3 IDs, window 1, lane, adds and deletes | 12.1 M explored | 2,709 | 3 | stopped, not finished |

`pipeline-window` has exactly murphi-02's state count, as it must, since
without pops the lane and the new bits never change. Every cover was reached
in each passing run. In `pipeline`, for example, a
pop found its lane record stale in 1,016,931 states, execute read the head
for a pop in 645,644 and a request waited for an open patch in 61,528. In
`pipeline-prefetch` a prefetched record was stale in 964,020 states and a
pop found the prefetched record waiting at the head in 55,906.

Planted variants, each of which must fail on the named property:

| run | variant | caught by | states |
| --- | --- | --- | --- |
| bug-no-queue | a move behind the cursor is not queued | joiner book | 523,189 |
| bug-no-relink | a move does not relink the neighbours | list walk | 75 |
| bug-delete-tail | a delete is appended at the tail | list walk | 132 |
| queue-copy | the queue sends the copy that the move saw | joiner book | 1,132,130 |
| bug-pop-unseen | a flush pop's write does not mark lookahead (ER2) | sealed record and hidden entry wait for the flush | 316 |
| bug-stash-search | the stash search is not repeated after a change (ER5) | lookup misses a live order | 1,895 |
| bug-drain-unseen | a drain outside the sequence does not mark lookahead (ER5) | lookup finds every live order exactly once | 11,341 |
| bug-no-mark | no posted request marks lookahead | data | 666 |
| bug-early-reread | lookahead reads a marked operation again during a walk | data | 239,306 |
| bug-alloc-unmarked | an allocation marks nothing | data | 792 |
| bug-no-hold | no hold on a slot with a patch open (ER1) | every codeword is good | 48,623 |
| bug-forward | same-ID record taken from an in-flight table (ER4) | data | 94,815 |
| bug-patch-behind | a patch write-back waits for the queue to empty | deadlock | 4,426 |
| bug-ends-from-links | a move finds list ends from its links | link patch to a listed entry | 1,182,755 |
| cover-one-key | one order ID | a request held by an open patch, not reached | 2,168 |
| bug-no-lane | a pop waits for the operations dispatched before it | deadlock | 47,855 |
| bug-head-unmarked | a posted request does not mark the operation at the head | data | 668 |

Each `.out` file was read for the property, not only the exit status.

The state counts of failing runs depend on the thread count, since the search
stops at the first error any thread finds. `queue-copy`, `bug-early-reread`
and `bug-ends-from-links` ran past 300 s with two threads under this load and
were repeated with a limit of 2,400 s.

Each new check was also seen to fail on a mutated copy in the build folder
(not kept), with two IDs and no walks or stash:

| mutation | caught by | states |
| --- | --- | --- |
| the pop ignores its record's stale bit | data | 4,572 |
| lane records are never marked | data | 4,446 |
| a prefetched record is taken with its stale bit cleared | data | 89,054 |

With one order ID (3,169 states) the cover of a pop passing a stalled
message, with its three-ID escape removed, was not hit, nor were the two
prefetch covers and the open-patch cover, and the run failed as it must.

A fourth mutation, taking a stale prefetched record but keeping its stale bit,
ran 900 s without an error. It is equivalent, because the pop then finds its
own record stale and execute reads the head, so the prefetch check only saves
a read.

## Not checked

- `pipeline-stall` did not finish, so the absence of the three-ID deadlock
  with the lane is shown only for the 12.1 M states explored. The same
  configuration with a controller queue of two was stopped at 10.1 M states
  after 2,112 s. `make model` fails on this run until it is cut further. A
  pop request issued as soon as the previous pop is decided, or a read
  latency of one with the patch cover adjusted, are the next cuts to try.
  Both, with seals only between operations and the key and state of hidden
  entries dropped, made it finish in murphi-04.
- `pipeline-pops` passed with 12.4 M states, which at murphi-02's rate of
  about 54,000 states a second is near 230 s, close to the limit. Its time on
  an idle machine was not measured.
- Amends that keep their place together with the lane.
- The prefetch together with walks or the stash, so a move of a record that
  the lane has prefetched.
- Three IDs with walks, with the prefetch, or with more than two operations in
  the window.
- The lane's two-cycle directory read and its retry when a write hits it. The
  model gives the lane the directory as it is in each cycle.
- Alternation of pops and messages in execute. The model lets either go
  first, which includes the alternation.
- A prefetch of an arbitrary slot after a read that returned an entry without
  links.

No directed top-level test exists yet for either counterexample. We propose
two:

- `stall_pop_lane`: three order IDs chosen through the Feistel permutation so
  that all three share one bucket pair, and several hundred orders on better levels
  so that the flush reaches the pair's level late. Add A and B, seal, then
  amend both as the first messages of the next interval so that each is hidden
  and gets a new record (four slots used), and add C at once. C must stall
  until the flush pops A's and B's hidden entries, then land in the freed
  slot. The checker holds the book at both interval ends, INSERT_STALLS reads
  1, and nothing is lost.
- `pop_head_race`: order A alone on its level, sealed, and an amend (then in a
  second pass a delete) of A sent as the first message after the boundary,
  repeated with the amend 0 to 8 messages after it, so that the amend reaches
  the head while A's pop waits in the lane. The checker holds the book, A's
  add is published once in the sealed interval and its change once in the
  next, and occupancy returns to the live count after the flush, so no hidden
  entry is leaked.
