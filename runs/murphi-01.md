# Murphi runs of the store and pipeline models

`model/run.sh` builds each configuration with rumur, compiles it with
`gcc -std=c11 -O2 -mcx16`, and runs it with a 300 s limit. The store model at
full size (three keys, two levels, two quantities and the snapshot together)
did not finish within five minutes, so it is checked as five cut-down
configurations.

| run | keys, levels, quantities, snapshot | states | seconds | result |
| --- | --- | --- | --- | --- |
| store-ship | 3, 1, 1, no | 8,409,194 | 47 | pass |
| store-upgrade | 2, 1, 1, yes | 2,599,200 | 24 | pass |
| store-levels | 2, 2, 1, no | 993,965 | 7 | pass |
| store-quantity | 2, 1, 2, no | 1,403,005 | 8 | pass |
| store-live | 2, 1, 1, no, liveness | 138,745 | 2 | pass |
| pipeline | 2 words, read latency 4, forwarding depth 2 | 2,638,808 | 16 | pass |

Six planted variants must fail on a named property, and each did: a move
behind the cursor not queued, a move that does not relink its neighbours, a
delete appended at the tail, a snapshot queue that sends the copy the move saw,
forwarding of one cycle instead of two, and a read-modify-write that ignores
later writes. The machine was loaded (load average about 27) during the run.

One counterexample was found against a possible reading of the design. A
clean order is evicted to the stash after the cursor has passed every slot,
drained into a passed slot and queued with its values, then deleted and
flushed; the cycler then sends the queued copy and the joiner holds a deleted
order. The snapshot queue must therefore hold order IDs and look each one up
when it is sent. The snapshot cycler belongs to the upgrade image and is not
built yet, so the directed test for this trace is not written yet.

Not covered: liveness with three keys (it passed twice on an earlier revision
in 235 and 263 s, too close to the limit to keep in the standard run),
liveness with the snapshot, annexes, ECC, gaps, resets and the partial-key
hash.
