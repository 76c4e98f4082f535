# Order store models

We check the order store with two Murphi models in rumur. `store.m` follows the
store one engine operation at a time, and `pipeline.m` follows the SRAM
controller's read-modify-write path one core cycle at a time. Both are small
enough that requests collide on every slot and word.

Run them with

    model/run.sh build/murphi

The script builds every configuration with rumur, compiles it with
`gcc -O2 -mcx16`, runs it with a limit of 300 s and writes the models, logs and
`results.txt` under the given folder. It exits non-zero when a configuration
that should pass fails, when a planted fault is not caught by the property
named for it, or when anything does not build, crashes or times out.

## Store model

The table has two buckets of two slots, and every key may sit in either
bucket, so three keys fill it once hidden entries appear. The model holds:

- the slots with kind, state, interval bit, level, quantity, stamp and links,
  the stash, the directory heads and tails and the pending bits
- message operations (add, delete, amend) as single atomic steps, stalled
  while they need a slot and none is free
- the seal, one flush pop per step in level order, and the interval end
- moves in their visible steps (write the new place, relink the neighbours,
  free the old place), for an entry to a free slot of the other bucket, a
  clean order into the stash when the table is full, and a stash drain
- the snapshot cursor over the slots and then the stash, and its queue of
  orders that a move carried behind it
- a reference book at the open and the last boundary, the net change that the
  sealed interval must publish, and a joiner that starts with each cycle

Every move that a cuckoo path could make is allowed at any time between
operations, so the model covers more orderings than the engine produces.
Stamps are renumbered densely after each step, and the interval bits are
renamed at each seal so that the open interval is always 0.

Properties checked:

- every live order, open delete and unflushed sealed delete is found by
  exactly one lookup, and a move never leaves a live order unfound
- every record holds the reference state, and every open record the net
  change so far
- every list runs from head to tail with consistent links, the right level
  and interval, the head group first and the tail group in stamp order, and
  it holds every listed entry outside a move
- the flush publishes exactly the net change of each order, in price
  priority, head group first, tail group in stamp order
- a joiner holds the reference book at the first interval end after its
  cycle, which is the end of the interval that was open when the cycle ended
- no state is stuck, and in `store-live` the flush always completes

## Pipeline model

Cycles count from the controller cycle that issues an access.

| event | cycle |
| --- | --- |
| address at the SRAM pins, array read | 1 |
| write data at the pins, array written | 3 |
| read data in the controller (`RD_LAT`) | 4 |

The array is read before a write on the same edge lands, and the part is
assumed to have no read-after-write forwarding of its own. The controller
therefore forwards the data of writes issued in the last two cycles. Write-backs
take the port first, then the engine, the flush and the snapshot. A
read-modify-write whose read is already out takes the data of every later write
to its word, so its write-back is computed from the newest value. The engine and
the flush both make read-modify-writes, and the engine also makes blind writes.

Properties checked on two words with one-bit data:

- every read returns the last value written in request order
- every read-modify-write computes from the value current when it writes
- responses return in request order for each requester
- a waiting engine request is served within `RD_LAT` cycles, and the array
  matches the request order once no write is in flight

## Results

| run | keys | levels | quantities | snapshot | liveness | states | time (s) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| store-ship | 3 | 1 | 1 | no | no | 8,409,194 | 47 |
| store-upgrade | 2 | 1 | 1 | yes | no | 2,599,200 | 24 |
| store-levels | 2 | 2 | 1 | no | no | 993,965 | 7 |
| store-quantity | 2 | 1 | 2 | no | no | 1,403,005 | 8 |
| store-live | 2 | 1 | 1 | no | yes | 138,745 | 2 |
| pipeline | | | | | | 2,638,808 | 16 |

Times are from one shared machine with 15 threads and have been up to three times
longer under load. The
full size (three keys, two levels, two quantities and the snapshot together) did
not finish in 300 s, so it is split as above. `store-upgrade` lets clean orders
into the stash while the table has room (`EAGER_EVICT`), because two keys never
fill the table with clean orders. It also moves only clean orders
(`MOVE_LISTED`), because the cursor skips listed entries and the other runs
move them.

A message stalls only with three keys (a cover check found 3.8 M stalled
states in the `store-ship` space, none with two keys). The three-key run with
both liveness properties passed twice, in 235 s and 263 s, which is too close
to the limit, so `store-live` keeps two keys, where only the flush property has
something to prove.

Planted faults, each of which must fail on the named property:

| run | fault | caught by |
| --- | --- | --- |
| bug-no-queue | a move behind the cursor is not queued | joiner book |
| bug-no-relink | a move does not relink the neighbours | list walk |
| bug-delete-tail | a delete is appended at the tail | list walk |
| queue-copy | the queue sends the copy that the move saw | joiner book |
| bug-short-fwd | forwarding covers one cycle, not two | read data |
| bug-no-snoop | a read-modify-write ignores later writes | lost write |

`queue-copy` is a design we considered, not a slip. The order is queued when a
move carries it behind the cursor, is then deleted and flushed, and the stale
copy is sent afterwards, so the joiner holds a deleted order. The modelled
design queues the order ID and looks it up when sending, and sends it only if
it is still clean.

## Left out

- annexes and hidden annexes, which follow the same rules as their orders
- the partial-key hash, since both buckets form every key's pair here
- ECC, pressure thresholds and counters
- sides (a side is only a further set of levels), gaps and resets
- in `store.m`, interleaving of the flush or the engine inside another
  operation, which `pipeline.m` covers at word level
- liveness with the snapshot on, where the cursor advances on every step
- in `pipeline.m`, byte enables, tags beyond one bit, and any stall on a
  busy word, since the design forwards instead
