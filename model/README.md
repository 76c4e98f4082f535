# Order store models

We check the order store with two Murphi models in rumur. `store.m` follows the
store one engine operation at a time, and `pipeline.m` follows the overlapped
engine of the specification's "Engine pipeline" one core cycle at a time, from
dispatch to the SRAM array. Both are small enough that requests collide on
every slot.

Run them with

    model/run.sh build/murphi

The script builds every configuration with rumur, compiles it with
`gcc -O2 -mcx16`, runs it with a limit of 300 s and writes the models, logs and
`results.txt` under the given folder. Names after the folder select runs
(`model/run.sh build/murphi pipeline-stall bug-no-lane`). On a shared machine
`THREADS` caps the checker's threads and `LIMIT` raises the time limit. The
standard run keeps 300 s. It exits non-zero when a configuration
that should pass fails, when a planted fault is not caught by the property
named for it, or when anything does not build, crashes or times out. A cover
that is never reached fails its run.

`model/trace.py` prints a pipeline counterexample one cycle per line, which is
the form we write directed tests from.

## Store model

The table has two buckets of two slots, and every key may sit in either
bucket, so three keys fill it once hidden entries appear. `NBUCKET` and `NWAY`
shrink it to buckets of one way, and with three buckets each order ID hashes
to a pair of its own, which an add picks while the ID has no entry (with
`CHAIN` only neighbouring buckets form pairs). The model holds:

- the slots with kind, state, interval bit, level, quantity, stamp and links,
  the stash, the directory heads and tails and the pending bits
- message operations (add, delete, amend) as single atomic steps, stalled
  while they need a slot and none is free
- the seal, one flush pop per step in level order, and the interval end
- moves in their visible steps (write the new place, relink the neighbours,
  free the old place), for an entry to a free slot of the other bucket of
  its pair, a clean order into the stash when the table or the stalled
  message's pair is full, and a stash drain into its pair, which may also
  run beside a stalled message
- a stalled message on a stash order, with the stash full, that gives its
  entry to a clean order of its pair: the entry is removed, the evicted
  order is written into it, and the message takes the freed slot, holding
  its order alone from the removal to its placement
- with `TRIED`, drain steps beside a stalled message that fail although a
  free slot is in reach (a walk follows a single path), the marks they
  leave, which a freed slot clears, and the new round that the stalled
  message's retry timer starts once every entry is marked
- the snapshot cursor over the slots and then the stash, and its queue of
  orders that a move carried behind it
- a reference book at the open and the last boundary, the net change that the
  sealed interval must publish, and a joiner that starts with each cycle
- with `LOOKAHEAD`, a message that is read before the operations ahead of it
  in sequence have run, so that flush pops, moves, evictions and drain steps
  fall between its lookahead read and its decision

Every move that a cuckoo path could make is allowed at any time between
operations, so the model covers more orderings than the engine produces.
Stamps are renumbered densely after each step, and the interval bits are
renamed at each seal so that the open interval is always 0.

In `store-look` the message is decided from the store as it is at its turn,
which is what execute does after reading again whatever an earlier operation
wrote. The planted faults keep what lookahead saw instead: the sealed state of
the record when a flush pop wrote it, the stash search when the stash changed,
or the free slot when a drain outside the sequence filled it.

An add comes only while the live orders, the new one among them, fit into the
slots of their pairs and the stash. Beyond that a stall is the table's
capacity rather than a fault. With buckets of one way, three orders of one
pair fill its two slots and the stash, and a fourth add on that pair waits
for a delete however many other slots are free. For three buckets or fewer,
checking each pair and the whole table is the exact condition.

Properties checked:

- every live order, open delete and unflushed sealed delete is found by
  exactly one lookup, and a move never leaves a live order unfound, except
  the order that a message holds alone after giving its stash entry
- outside the order a move carries, every order is found exactly once or is
  held by its message, and a held order is in no other place and holds the
  book
- every record holds the reference state, and every open record the net
  change so far
- every list runs from head to tail with consistent links, the right level
  and interval, the head group first and the tail group in stamp order, and
  it holds every listed entry outside a move
- every sealed record and hidden entry is still owed to the running flush, so
  none is leaked
- the flush publishes exactly the net change of each order, in price
  priority, head group first, tail group in stamp order
- a joiner holds the reference book at the first interval end after its
  cycle, which is the end of the interval that was open when the cycle ended
- no state is stuck, and in `store-live` the flush always completes
- in `store-give` and `store-drain`, from every state a state can be
  reached in which no message stalls, and one in which the flush is idle

## Pipeline model

The table is the same two buckets of two slots. Every order ID has bucket 0 as
its primary and bucket 1 as its alternate. One rule is one core cycle, in which
the stages act in this order:

| stage | modelled |
| --- | --- |
| engine port | one request a cycle into the controller queue, from execute (a post or its own read) or from lookahead, either first when both want it, and in lookahead the pop lane first |
| execute | retires the operation whose requests are all accepted, seals between two operations, decides a waiting pop, reads a marked or same-ID operation again, or decides the operation in position 0 and lists its requests |
| controller | returns read data after `RD_LAT` cycles, writes a link patch back as soon as its read returns, ahead of the queue, and issues the queue head unless a patch to its slot is open |
| pop lane | takes the prefetched record if it is the head and not stale, otherwise reads the head, and prefetches the record that the head's next link names |
| dispatch | one operation into the window whenever it has room (a message, or a drain step while the stash holds an order and none is in the window), and a pop request into the lane while the flush is busy and the lane is empty |

The window holds the operation in execute and `NLOOK` in lookahead. Lookahead
reads the tags of bucket 0, then of bucket 1 unless bucket 0 holds the order,
then completes the slot that holds it. A drain step reads both tag pairs.
The stash is searched when an operation enters the window and again at execute
if it has changed. A message on an ID already in the window issues no reads.

Flush pops wait in a lane of their own beside the window. The lane reads the
sealed head in full and, with `PREFETCH`, then reads the slot that the head's
next link named when it was read, so the next pop can start from that record.
Execute decides a pop between two operations in either order with the
message at the head, as long as that message is not being read again or
walked. A message that stalls for space therefore lets pops through. The pop
uses the lane's record only if it is the sealed head now and not stale,
otherwise execute reads the head itself and decides once it is back.

Execute applies one row of the entry state table to the store in sequence order
and lists the writes and link patches that carry it to the SRAM, in the order
of the changes. Each posted request marks, by bucket, every undecided
operation in the window (the one at the head included) and each lane record
whose read has gone out, and lookahead reads nothing more for a marked
operation. A move
reads the entry to displace and waits, writes it into a free slot of its other
bucket, patches its neighbours or the directory, and only then rewrites the
old slot with the new record. A write of word 0 alone keeps the links in the
array, and a link patch computes its check bits from the word 0 it read.

What the model abstracts:

- A read samples the array when it is issued, because the controller forwards
  words still in the SRAM's write pipeline. That forwarding is checked by the
  SRAM unit testbench, not here.
- An operation keeps, for each slot it read, one bit that says whether that
  read still equals the store. A decision clears it on every slot it changes.
  Execute decides from the store once the data check has passed, so the data
  check carries the whole data property.
- The check bits are one bit per slot: good, or wrong for the words in the
  array.
- A walk may displace any entry into a free slot of its other bucket, or
  evict any clean order, whenever a message needs a slot. A two-bucket table
  never needs a walk, so this stands in for a path through other buckets.
- Quantities, stamps, levels and sides are left out. With one level only the
  op, interval and links change in a record.
- A hidden entry keeps only its kind and links. Only the flush reads it, and
  the flush frees it without looking at its contents, so its key and state
  are undefined when it is hidden. This removes states and loses nothing.
- `RD_LAT` is 2 (1 in `pipeline-stall`) and the queue holds 3, against about
  9 cycles and 8 in the design.
- There is one level, so every pop is of the same list. The lane's copy of
  the directory entry is the directory itself, without the read latency of
  the second port and the retry when a write hits it.
- The flush asks for a pop at any cycle while it is busy and the lane is
  empty, and execute takes a waiting pop before or after the message at the
  head in any order. The design alternates the two when both are ready,
  which is one of the orders checked.
- A message on a stash order that finds the table full evicts a clean order
  into its own entry at its decision, in one step. The cycles in which the
  design holds the order in execute alone belong to the store model, and
  the stash's block RAM timing is not modelled.
- A prefetch is issued only when the head's next link, as read, names a slot.
  A read that returned an entry without links would make the design prefetch
  an arbitrary slot, which it takes only if that slot is the head and not
  stale.

Properties checked:

- every value that execute uses equals the store at its turn in sequence
  (data)
- a lookup finds every live order, and no order is in two places at once
  (ownership)
- reads are answered to the operation waiting for them, and the book in
  dispatch order equals the store after the undecided messages in the window
  (order)
- every codeword in the array is good, and the array holds the store whenever
  the controller has no write in hand
- a link patch goes only to a listed entry
- no sealed or hidden entry remains once the flush is idle
- no state that every rule leaves unchanged (deadlock)
- each of the covers is reached: a request held by an open patch, a marked
  operation, a same-ID operation, a move with two copies in the array, an
  order in the stash, a drain step writing its order, a hidden entry, a
  marked pop record, a marked prefetch, a prefetched record found at the
  head, a pop read again by execute, and (with three IDs) a pop that can go
  while the message at the head stalls for space

The pipeline is checked in five cut-down configurations. "Window" counts the
operation in execute and those in lookahead, and the pop lane comes on top.

| run | IDs | window | flush | prefetch | walks | stash | amends |
| --- | --- | --- | --- | --- | --- | --- | --- |
| pipeline | 2 | 1 | lane | no | yes | yes | moving |
| pipeline-window | 2 | 3 | whole, between two operations | - | yes | yes | both kinds |
| pipeline-pops | 2 | 2 | lane | no | no | no | moving |
| pipeline-prefetch | 2 | 1 | lane | yes | no | no | moving |
| pipeline-stall | 3 | 1 | lane, cut further | no | no | no | none |

In `pipeline-window` a seal flushes the whole open interval at once while the
controller holds no write, and marks every operation in the window as the pops'
writes would. Without it no order would ever be clean, and eviction, drains
and the clean rows of the table would not be reached.

The lane roughly doubles what is in flight, and none of the murphi-02 sizes
finished with it. Each was stopped unfinished on a machine shared with other
jobs (load average 40 to 76), with no error in the part explored. These runs
still kept the key and state of hidden entries:

| IDs | window | prefetch | walks | stash | states explored | seconds |
| --- | --- | --- | --- | --- | --- | --- |
| 2 | 2 | yes | yes | yes | 6.1 M | 837 |
| 2 | 2 | no | yes | yes | 8.9 M | 3,231 |
| 2 | 3 | no | no | no | 10.0 M | 3,169 |
| 2 | 2 | yes | no | no | 9.3 M | 3,194 |
| 3 | 2 | no | no | yes | 8.4 M | 3,270 |
| 3 | 1 | no | no | yes | 2.4 M | 1,451 |
| 3 | 1 | no | no | no | 7.3 M | 1,750 |

So the lane is checked with the operation in execute alone, except in
`pipeline-pops`, and lookahead's stale bits meet the lane only there. With
three IDs amends are left out as well (`MOVE`), because the stall needs only
adds and deletes.

Even so, `pipeline-stall` was stopped at 12.1 M states, so it has three more
cuts. Each was seen to keep `bug-no-lane` deadlocking in the same
configuration, alone and with the others, so the run can still find the stall
deadlock.

| setting | cut | left out |
| --- | --- | --- |
| `POP_AT_ONCE` | the flush asks for the next pop in the cycle in which its lane empties | a flush that waits between pops, so a lane read issued late, after writes that would have marked an earlier one. Execute can still hold a waiting pop for any number of cycles |
| `RD_LAT` 1 | reads and patch reads return in the next cycle | the hold on a slot with a patch open, because a patch lands in the cycle after it issues, while the controller is busy. The cover of a held request is waived for this run. Writes that fall between the issue and the return of a read are fewer |
| `SEAL_IDLE` | the interval is sealed only in a cycle in which the window is empty | a seal while a message is being read. A seal changes no stored bit, so the message decides the same way at its turn, and the pops of the new sealed list still overlap the message dispatched in the seal's cycle |

## Results

| run | states | time (s) | threads |
| --- | --- | --- | --- |
| store-ship | 8,409,194 | 160 | 3 |
| store-upgrade | 2,599,200 | 85 | 3 |
| store-levels | 993,965 | 23 | 3 |
| store-quantity | 1,403,005 | 26 | 3 |
| store-live | 138,745 | 4 | 3 |
| store-look | 611,133 | 8 | 3 |
| store-give | 54,137 | 2 | 3 |
| store-give-snap | 3,600,024 | 70 | 3 |
| store-drain | 3,359,409 | 160 | 3 |
| pipeline | 1,752,687 | 74 | 3 |
| pipeline-window | 2,372,393 | 176 | 3 |
| pipeline-pops | 5,481,061 | 202 | 3 |
| pipeline-prefetch | 1,307,648 | 48 | 3 |
| pipeline-stall | 2,119,376 | 110 | 3 |

These times are from one machine shared with other jobs (load average 14 to
18 on 15 cores), with three threads rather than the script's default of one
thread a core. With two threads `pipeline-window` took 246 s to 347 s and
`pipeline-pops` 282 s to 392 s, so on a loaded machine the pipeline runs need
at least three threads to stay within the five-minute limit. `store-drain`
and the planted faults that must fail its liveness property spend about half
their time proving liveness, which runs on one thread.

The store's full size (three keys, two levels, two quantities and the
snapshot together) did not finish in 300 s, so it is split as above. `store-upgrade` lets clean orders into the stash while the table has
room (`EAGER_EVICT`), because two keys never fill the table with clean orders.
It also moves only clean orders (`MOVE_LISTED`), because the cursor skips
listed entries and the other runs move them. `store-look` evicts eagerly for
the same reason.

A message stalls only with three keys (a cover check found 3.8 M stalled
states in the `store-ship` space, none with two keys). The three-key run with
both liveness properties passed twice, in 235 s and 263 s, which is too close
to the limit, so `store-live` keeps two keys, where only the flush property has
something to prove.

`pipeline-stall` runs three IDs, the smallest number at which a message can
stall for space. The table fills with two hidden entries and two open
records, and a message that needs a new slot finds none and no clean order
to evict. Without the lane the flush pop that would free a slot was behind
that message in sequence and the engine stopped. With the lane the pop is
decided while the message stalls, and its write marks the message, which is
read again and takes the freed slot. The run must pass and must reach the
stall. `bug-no-lane` keeps each pop behind the operations dispatched before
it, which is the engine without the lane, and must deadlock.

With its cuts `pipeline-stall` finishes, and a pop passes a message that
stalls for space in 7,416 of its states.

`store-give` and `store-drain` check the two stash rules, each with the
liveness of a stalled message, and `store-give-snap` checks the give step with
the snapshot and the joiner. In `store-give` two buckets of one way and the
stash hold three orders, so a delete or amend of the stash order can find only
clean orders and a full stash. Without the give step (`bug-no-give`) it stalls
for ever. In `store-drain` two orders of one pair fill both its buckets, a
third order waits in the stash, and an add on that pair stalls while the slot
of the third bucket is free. Only a drain of the stash order into that slot
lets the add evict, so with drain steps held back while a message waits
(`bug-drain-held`) the add stalls for ever, and so it does after one failed
drain step if the retry timer starts no new round (`bug-no-round`).
`store-drain` needs four IDs and is cut to adds and deletes, moves of clean
orders only and pairs of neighbouring buckets to finish in the limit. The
marks cost little there, because a failure is modelled only beside a stalled
message and only while a free slot is in reach, and a mark is dropped once no
message stalls, which with one stash entry acts like a single failed step.

`bug-give-seal` lets a seal pass while the message holds its order, as a
message would that gave its entry before the evicted order was known to be
clean and then stalled. The joiner's cycle runs while the order is in no
entry, the message changes it after the seal, and at the interval end the
joiner lacks an order that was live at the boundary. In the design the entry
is removed only once the eviction is certain and the message is placed in the
same operation, so no seal, pop or other message falls inside the hold, and
the joiner holds the book in `store-give-snap`. `bug-give-late` leaves the
entry valid until the evicted order is written over it, and the order is then
found in the stash while its message holds it.

Planted faults, each of which must fail on the named property:

| run | fault | caught by |
| --- | --- | --- |
| bug-no-queue | a move behind the cursor is not queued | joiner book |
| bug-no-relink | a move does not relink the neighbours | list walk |
| bug-delete-tail | a delete is appended at the tail | list walk |
| queue-copy | the queue sends the copy that the move saw | joiner book |
| bug-pop-unseen | a flush pop's write does not mark lookahead (ER2) | hidden entry leaked |
| bug-stash-search | the stash search is not repeated after a change (ER5) | lookup misses a live order |
| bug-drain-unseen | a drain outside the sequence does not mark lookahead (ER5) | lookup finds every live order exactly once |
| bug-no-mark | no posted request marks lookahead | data |
| bug-early-reread | lookahead reads a marked operation again during a walk and trusts it | data |
| bug-alloc-unmarked | a write into a free slot marks nothing, so two inserts take one slot | data |
| bug-no-hold | no hold on a slot with a patch open (ER1) | every codeword is good |
| bug-forward | a same-ID operation takes the earlier one's record from an in-flight table, not compared with allocations and frees (ER4) | data |
| bug-patch-behind | a patch write-back waits for the queue to empty | deadlock |
| bug-ends-from-links | a move finds the ends of a list from its links | link patch to a listed entry |
| cover-one-key | one order ID, so no link is ever patched | a request held by an open patch, not reached |
| bug-no-lane | a pop waits for the operations dispatched before it, as without the lane | deadlock |
| bug-head-unmarked | a posted request does not mark the operation at the head of the window, as the stale-read rule was written | data |
| bug-no-give | a message on a stash order does not give its entry to the order it evicts | stalled message is taken |
| bug-drain-held | no drain step runs while a message waits | stalled message is taken |
| bug-no-round | the retry timer starts no new round of drain steps | stalled message is taken |
| bug-give-seal | a seal passes while a message holds its order alone | joiner book |
| bug-give-late | the given entry stays valid until the evicted order is written | every order is found exactly once or held by its message |

`queue-copy` is a design we considered, not a slip. The order is queued when a
move carries it behind the cursor, is then deleted and flushed, and the stale
copy is sent afterwards, so the joiner holds a deleted order. The modelled
design queues the order ID and looks it up when sending, and sends it only if
it is still clean. `bug-ends-from-links` is a reading of the specification's
self-links: the flush leaves a sealed head's prev pointing at the slot it
popped, so a move of that head patches a slot that is empty or holds another
entry.

## Left out

- annexes and hidden annexes, which follow the same rules as their orders
- the partial-key hash, since both buckets form every key's pair here
- ECC beyond one good-or-bad bit per slot, pressure thresholds and counters
- sides (a side is only a further set of levels), gaps and resets
- in `store.m`, interleaving of the flush or the engine inside another
  operation, which `pipeline.m` covers at slot level
- liveness with the snapshot on, where the cursor advances on every step,
  so the give step meets the snapshot and the joiner only in
  `store-give-snap`, which checks no liveness
- one-way buckets with more than one level or quantity, and in
  `store-drain` amends, moves of listed entries, the snapshot and a pair of
  buckets 0 and 2
- drain marks with more than one stash entry, marks left by failures that
  are not beside a stalled message or not in reach of a free slot, and the
  lowest-entry order of drain steps
- in `pipeline.m`, drain steps beside a stalled message (one bucket pair
  cannot stall an add while a slot lies outside it), so a drain step beside
  the message that takes a slot a pop freed before the message is read
  again, and the cycles in which a message holds its order in execute alone
- in `pipeline.m`, walks of more than one move, drain steps that walk, three
  IDs outside `pipeline-stall` and three IDs with walks, the stash, amends,
  lookahead, the read latency of 2, a flush that waits between pops or a
  seal while a message is read, amends that keep their place together with
  the pop lane, the prefetch together with walks or the stash (so a move of
  a prefetched record), lookahead with the lane except in `pipeline-pops`, the
  read-to-write turnaround cycle, the snapshot port, and word and lane
  timing inside the controller
