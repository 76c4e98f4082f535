Design review
=============

Each row is a failing case found by working a concrete example through the
plan or the specification, with its severity, the fix we took, and the test or
run that covers it. Where that test does not exist yet, or has not been run on
the RTL, the row says so. Severity is serious when the book or the input can
be lost or a requirement is broken, moderate when it fails only in a narrower
case or is seen and counted, and minor when two parts of the project read a
rule differently without a wrong output yet.

Architecture findings
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An order re-priced five times in one interval left a dead record and a
       copy in its bucket pair each time, until the pair was full and the
       engine stalled. Walking dead records also cost the flush more cycles
       than the bus has.
     - serious
     - Pending lists are doubly linked through the records. A change unlinks
       and relinks the record, so no change takes a second slot.
     - ``dr1_reprice`` case (one order and a hot set re-priced), passing,
       and the full-length ``full_hot_reprice`` run, which loses input to
       the engine's rate (record full-01-rated-input).
   * - DR2
     - Listed records could not move. Filling to 200,000 orders with an
       interval of adds pending left inserts with all four slots pinned, and
       one-step eviction sent 13% of inserts to the stash.
     - serious
     - Every entry can move, with its neighbours relinked, and the walk
       searches up to 31 buckets.
     - Store unit fill tests to 200,000 orders with sequential, strided and
       random IDs (stash peak 11, 7 and 17, no stalls, passing). The
       ``dr2_pending_fill`` case passes on both images, and its listed
       entries make the 32 and 18 moves that the bucket model counts with
       the less full placement. The ``full_fill_*`` runs lose input to the
       engine's rate (record full-04-walk-batch), a known issue.
   * - DR3
     - An eviction carried a clean order from a slot the snapshot cursor had
       not reached into one it had passed, so a joiner never saw it.
     - serious
     - A move across the cursor queues the order for the snapshot, and the
       cycler walks the stash before its end marker.
     - Store Murphi model (snapshot cursor and move queue). Joiner checks
       under displacement-heavy churn need the upgrade image, not built yet.
   * - DR4
     - A 32-bit stamp wrapped every 19 minutes at the rated input, so a
       joiner placed an old resting order behind newer ones.
     - serious
     - Stamps are 40 bits, good for 3.4 days at the rated input.
     - ``dr4_seq_wrap`` case, with sequence numbers crossing 2^32.
   * - DR5
     - An existing order was deleted and its ID added again at a better
       price in the same interval. The add was published before the delete
       and the subscriber lost the order.
     - moderate
     - The add turns the pending delete into a replace at the new level.
     - ``dr5_id_reuse`` case on both sides, with the new level ahead of and
       behind the old one in flush order.
   * - DR6
     - An append recomputed the check bits from the old tail's link as read,
       so a soft error in that link became a valid wrong link.
     - moderate
     - Check bits come from complete corrected data, or by a link patch
       from the value the link is known to hold, never from a field as read.
     - ``dr6_link_flip`` case (single-bit flip in a tail's ``prev`` link
       before an append, flush order and one corrected error checked).
   * - DR7
     - The flush needed two writes per record and an add eleven cycles, so
       churn needed more bus than the 70% figure allows.
     - serious
     - The budget is given per path with displacement, and the rated input
       needs the bus 78% to 84% busy. Occupancy under load is measured.
     - ``full_churn``, ``full_amend`` and ``full_build`` runs
       (``make full``), reporting cycles per message and occupancy. Run: 60
       to 91 engine cycles per message against 24, so the rated input is not
       met (record full-01-rated-input).
   * - DR8
     - A 10 ms interval of full-rate churn that conflates to nothing still
       needs more than 10 ms of output line, so every boundary slips.
     - moderate
     - Output frames up to 279 messages. At 45 the slip is counted and the
       sustained limit is stated.
     - ``full_churn_drift`` and ``full_churn_drift_jumbo`` runs
       (``make full``), which lose nothing, and ``long_churn_drift``
       (1.1 s, ``make long``) timed with ``tools/interval_timing.py``: with
       45-message frames the seals are deferred from the 49th and 39th
       interval on, each about 2.6 us later than the one before, 5.0 and
       8.0 ms in all, as SLIP_CYCLES counts; nothing is lost (record
       long-02).
   * - DR9
     - A boot address alone writes no dual-boot jump table, so an
       interrupted upgrade write left the device unconfigured.
     - serious
     - The flash image is assembled with ecpmulti, golden image included,
       and checked with a corrupted upgrade.
     - Release flow step. Not built yet, because the upgrade image does not
       exist yet.
   * - DR10
     - A lost RX clock reset the gray write pointer asynchronously, so the
       core read stale data as frames.
     - moderate
     - The RX reset is synchronized into the core domain, the read side is
       held empty and both pointers are zeroed by handshake.
     - MAC unit test (clock stopped mid-frame and idle), passing, and the
       ``rx_reset`` case, passing. In the ``rx_clock_stop`` case the unit
       counts no RX error and no filtered frame, but it loses input to the
       engine's rate on the remaining line, and the case is listed as a
       known failure.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 200,000 live orders all amended once, no occupancy threshold
       trips. The sealed flush of 200,000 records takes 54 ms, and amends of
       the records it reaches last each need a hidden entry plus a new slot,
       so the table fills in 17 ms and input is lost.
     - serious
     - The open interval also closes when its pending records reach
       PENDING_CAP, derived in the specification as 16,384.
     - ``r1_pending_cap`` case (PENDING_CAP of 40, many distinct orders
       amended) and store unit test ``collide_pressure``. The full-size
       amend-all run is the full-length case ``r1_amend_all`` (200,000
       orders, each amended once at the rated input, the sealed records in
       reverse flush order first).
   * - R2
     - 70,000 of 200,000 live orders drift outside the ladder. Each kept an
       annex for its price, so the table needed 270,000 slots.
     - serious
     - A clean order that does not fit the compact layout keeps its full
       price and quantity in its own slot. An annex exists only while the
       order is pending and is freed by the flush.
     - ``outside_ladder`` and ``outside_annex`` cases. The engine of this
       revision has no annexes yet (S14).
   * - R3
     - Copying a sealed record to a hidden entry costs about 24 cycles per
       message plus the sealed neighbours' links, more than the bus has.
     - serious
     - The sealed record becomes the hidden entry in its own slot (one write
       of word 0, links untouched), and the open record is inserted instead.
       Order and hidden entry share a bucket pair.
     - ``r3_sealed_touch`` case (records touched again while their
       interval's long flush runs, with deletes and ID reuse). It failed
       first through a stuck room flag of the operation FIFO (run record
       sim-04). With that fixed it still loses 270 messages on one
       partition, because the one-at-a-time engine takes about 45 cycles
       per message and 32 per pop. Listed as a known failure until the
       overlapped engine runs it.
   * - R4
     - An add trusted tag reads that ECC cannot correct. One flipped bit
       could make a live order look empty, or hide a pending delete so that
       the ID got a second entry.
     - serious
     - Empty is coded at least two bits from every occupied state, a near
       match of a tag is read in full, and nothing else is decided before
       the whole slot is read and corrected.
     - ``r4_tag_flip`` case (single-bit errors in the kind and key bits of
       word 0 met by inserts into the same bucket pair), passing on both
       images. The generator checks with the bucket model that each add
       beside a flipped slot is placed in way 1 of that slot's bucket. Each
       partition reads ECC_CORRECTED 7, ECC_FATAL 0, MOVES 0 and OCCUPANCY
       equal to LIVE_ORDERS (25). ``r6_annex_tag_flip`` flips a key bit of
       twelve annex tags per partition before amends that need the annexes
       again, and passes on both images since 45ccba1 (record sim-17).
   * - R5
     - An order outside the ladder pending in the sealed interval was
       re-priced outside the ladder again. Its sealed and open annexes had
       the same key.
     - serious
     - A hidden annex is a kind of its own (annex with the interval bit
       set), made when the hidden entry is made.
     - ``r5_annex_reprice`` case. Not meaningful on the RTL until annexes
       are built (S14).
   * - R6
     - A late joiner saw a reduce of an order it did not know and could not
       place it, because a reduce carried only the ID and quantity.
     - serious
     - Reduce carries side, price, quantity and stamp from the shipping image
       on. A joiner treats a reduce of an unknown order as an add placed by
       stamp.
     - Reference model joiner unit tests. The RTL joiner check needs the
       upgrade image, not built yet.

Engine pipeline review
----------------------

The overlapped engine (specification, "Engine pipeline") was read against the
requirements at a read latency of about six cycles, with operations in flight.
The fixes below are in the specification, and some differ from the first
proposal because the flush's pops became operations of the engine.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - Message n deletes pending add X and posts a patch of the link of its
       neighbour P. Message n+1 reduces P, and its write reaches the SRAM
       before the patch's write, which then lays check bits computed for
       P's old quantity over it. With a delete of P's other neighbour
       instead, the second patch reads P's word 0 before the first one has
       written it. P is left a bad codeword.
     - serious
     - The controller holds any request to a slot whose patch has been read
       and not yet written until that write has been issued.
     - Pipeline model (variant ``bug-no-hold`` caught, record murphi-02);
       controller unit bench (delete then reduce, delete then delete, and
       a check on every issued word); top-level case
       ``er1_neighbour_pair``, passing on the overlapped engine.
   * - ER2
     - Lookahead reads sealed record R for an amend. The flush then reads
       R, publishes it and writes it clean. Execute, from its old read,
       hides R and relinks R's sealed neighbours to the hidden entry, which
       is never published or freed. At 37,000 amends every 10 ms that leaks
       about 400 slots a second.
     - serious
     - The flush's pop is an operation in the engine's sequence, so a
       message and a pop on one record are decided in execute order, and
       the pop's write marks the message's read stale.
     - Store model with lookahead (variant ``bug-pop-unseen`` caught) and
       pipeline model with the pop lane (variant ``bug-head-unmarked``
       caught, record murphi-03). Top-level cases ``er2_flush_edge`` and
       ``pop_head_race`` (row PR11), passing. The store model decides pops
       in the sequence, and the pipeline model in a lane beside it, as the
       RTL does.
   * - ER3
     - 37,000 orders, half on each side, are amended once per 10 ms. While
       the flush walks the sealed bids every ask amend touches a sealed
       record. A hidden entry under its own hash with the sealed neighbours
       relinked costs about 27 bus cycles a message (32 with the flush)
       against 24.35.
     - serious
     - The sealed record is hidden in place (one write of word 0) and the
       new state goes into a free slot that the lookup's tag reads found,
       so the sealed list is untouched. The cycle budget carries the path
       and the walk policy.
     - Full-length case ``er3_sealed_amend`` at the rated input, in
       ``make full``. With the walk batch and the re-read at execute it
       loses nothing on either partition, at 21.5 and 21.8 cycles per
       message with the bus 62 and 63% busy (records full-04 and full-05).
       Before them it lost 360 and then 225 messages on one partition
       (records full-02 and full-03).
   * - ER4
     - Hot order X is in slot 1,000. Message n reduces X, n+1 adds B and its
       walk moves X away and writes B into slot 1,000, and n+2 amends X from
       the in-flight state without a lookup, over B. A delete of a pending
       add, an add into the freed slot and a re-add of the first ID fail in
       the same way.
     - serious
     - Every write that execute posts is compared by bucket with the
       operations in lookahead, and a match is read again when it reaches
       execute. An operation on an order already in the window issues no
       reads of its own.
     - Pipeline model (variants ``bug-forward`` and
       ``bug-alloc-unmarked`` caught); top-level case ``er4_slot_reuse``,
       passing on both images with 16 moves per partition. Each of the
       eight displacing adds moves the hot order, the only entry of its
       pair with room elsewhere, and each of the eight re-adds moves one
       entry.
   * - ER5
     - The stash drain reads the tags of a bucket, lookahead for an add to
       that bucket reads them too, the drain writes order S into the free
       slot, and execute writes the new order over S. A walk that evicts
       an order to the stash after a later message's stash search hides it
       from that message too.
     - serious
     - Each drain step is an operation in the sequence, and a stash search
       is repeated at execute when the stash changed since it began.
     - Store model (variants ``bug-stash-search`` and
       ``bug-drain-unseen`` caught); top-level case ``er5_drain_race``,
       passing.

A second reading of the pipeline as specified, against the requirements
only, found the faults below. Each row says which fix is built.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - The flush asks for one pop at a time and each pop waits behind the
       four messages in lookahead. During a frame's burst the flush gets one
       record per four messages, about 31 records per 45 messages or
       2.5 M records/s against 3.70 M. The open interval then reaches about
       23,760 records before it can seal, and 200,000 + 2 x 23,760 slots is
       above the 233,308 at which inserts fail.
     - serious
     - Pops run in a lane of their own beside the window, so they never
       wait behind messages, and the lane reads the next record of the list
       as soon as the previous one's next link is known. A pop takes 17.8
       cycles from request to record on the unit bench.
     - ``full_build`` and the drift runs at the rated input, no loss (record
       full-02). Records per second and deferred boundaries are not
       reported separately. With pops waiting for the messages dispatched
       before them (pipeline model variant ``bug-no-lane``) three IDs
       deadlock once a message stalls for space, and the three-ID run with
       the lane passes after three cuts, 2,119,376 states, while
       ``bug-no-lane`` still deadlocks in the same configuration (record
       murphi-04). In the
       ``stall_pop_lane`` case a closed bucket pair holds two hidden
       entries and two open records, and an add of its third ID stalls
       for about 70 us while the lane pops 210 to 237 records, then takes
       the slot that the pop of a hidden entry frees. Passing on both
       images, with INSERT_STALLS 2 on each partition and no input lost.
       With pops held while a message stalls the add never completes, and
       the case fails (one interval end of four, input covered to 240 of
       976). With the head left out of the stale compare it fails on MOVES
       (4 against 0), because the add retries from its old read and walks.
   * - PR2
     - The budget counted only words, but the controller idles one cycle at
       every read-to-write switch, a patch write in the middle of read
       traffic costs a switch of its own, and the lookup repeated after a
       walk was not counted. The book build then needs 94% to 102% of the
       bus.
     - serious
     - The insert after a walk takes the slot that the walk freed. Serving
       reads ahead of posted writes is not built: the controller stays in
       order with one idle cycle per switch.
     - Controller unit bench: a saturated 62:38 mix idles 6.8% of cycles on
       switches. The full-length runs show the bus at 57 to 67% busy in
       traffic, so switches do not limit the rate yet (record full-02).
   * - PR3
     - Execute runs the walk and waits for each of its reads, behind a
       queue that lookahead keeps full. At a wait of 12 cycles per walk read
       the book build needs about 26 execute cycles per message against
       24.35.
     - serious
     - Execute's requests go first at the engine port, and the walk keeps
       its entries so a plain add needs no second lookup. Capping
       lookahead's share of the queue is not built.
     - Not met. The walk batch now brings the chosen entry with the
       lookup's tags and a stale operation is read again by execute in one
       latency, so a walk costs 51.4 execute cycles and 1.20 moves (record
       full-04). The fills still lose about 5,600 messages per partition at
       22.3 cycles per message, ``r1_amend_all`` about 12,900, and on a
       book of 200,000 orders the churn runs at 32.2 cycles per message
       (record full-05).
   * - PR4
     - After a pop the new sealed head's prev still points at the popped
       slot. A move of that head took it as a neighbour and patched the
       slot, which a later add may hold, breaking that entry's code word and
       list.
     - moderate
     - A move decides from the directory whether its entry is a list end,
       and updates the directory there instead of a neighbour.
     - Pipeline model (variant ``bug-ends-from-links`` caught), and the
       ``pr4_head_move`` case. A tx reset holds the packetizer while a sealed
       level of 40 records is flushed, so the flush stops a few records in
       with a head whose prev names the slot just popped, and adds then move
       every record of the level in list order. On p0 the popped records
       stay in place and the add that moves each record takes its slot. On
       p1 they are deletes, and before each move an add takes the freed slot
       of the record popped before it. Passing on both images. It fails with
       list ends taken from the links (a stray record published, orders
       missing) and with only the neighbour patch taken from them (the same,
       and two fatal ECC errors on p1). A move that falls between two pops at
       line rate is not aimed at.
   * - PR5
     - Two list neighbours on one walk path. The first move patches the
       second's link in the SRAM, and the second move then writes its
       older copy, so its link points at its own slot and the list breaks.
     - moderate
     - A move applies its own link patches to the copies the walk holds.
     - Store unit bench checks every patch's old value against the stored
       link, and the ``pr5_path_neighbours`` case. Its 16 walks per partition
       find every wide step's buckets full and follow a single path of three
       moves, and the entries of the two middle buckets are neighbours on one
       level list for most of the path's choices. Passing on both images with
       the expected 48 moves per partition. Without the patch of the kept
       copies it fails (a stray record published, orders missing). Paths
       longer than the four kept entries are not covered.
   * - PR6
     - Execute's write waits for a queue place while an operation on the
       same bucket enters lookahead. If the lookahead read takes the place
       first, it returns the old word and the stale bit is never set.
     - moderate
     - Execute's requests go first at the engine port, and the bucket
       compare is made when a write is accepted, against every operation
       whose buckets are known, dispatch included.
     - Execute first at the port is built. The ``pr6_port_race`` case adds
       two IDs of one bucket five messages apart on closed bucket pairs,
       which never displace, with moves of pending records between them to
       keep the bus busy, and a link patched twice just before the first add
       so that the controller holds its queue. With a full window the second
       add enters lookahead as the first leaves execute, whose record write
       is its last request. Passing on both images, and failing with the
       stale marks removed (records out of order, 27 orders missing, fatal
       ECC errors). With lookahead given the port first and the compare made
       when the write is posted it still passes: a count added to that copy
       found same-bucket reads passing waiting link patches only, never a
       record write, so the race of this row is not shown. No unit test
       holds the queue full while an operation enters lookahead yet.
   * - PR7
     - A pop that reaches execute while the flush cannot take its record
       (TX FIFO full, tx reset) stops every message behind it.
     - moderate
     - The flush sequencer asks for a pop only when it can take the record
       at once. Built: the request waits for a registered room flag of the
       packetizer, which only the flush's own writes can clear.
     - ``pr7_pop_hold`` case. The first interval, 800 adds, seals inside a
       tx reset of 495 us, on p0 with frames of 45 messages (the payload
       ring fills after 512 records) and on p1 with frames of one message
       (the descriptors fill after 16, and the flush then waits for the line
       on almost every record). 1,620 messages at the rated input follow the
       seal on each partition. Passing on both images with no input lost,
       and no record held (probe copy). The stall of this row was not seen
       before the fix either: execute leaves the popped record in its output
       register and returns to idle, so one record on p0 and 1,701 on p1
       waited for the packetizer (up to 472 us) while execute retired 1,063
       and 1,596 operations. A simulation-only check in the flush sequencer
       stops the testbench when a record is not taken in the cycle it
       arrives. With the request gate removed it stops this case at 665 us
       and ``pr4_head_move`` at 1,266 us (record sim-07).
       An engine that holds the record in its own state, which would show
       the stall, is not built, so the row's failing case itself has no
       test. A full TX FIFO with the tx domain running is not produced.
   * - PR8
     - A lookup that finds its order in the alternate bucket makes three
       dependent reads, not two, so the window was sized on too short a
       latency.
     - moderate
     - The latency is restated (about 35 cycles) and the window depth
       derived from it.
     - Measured by a simulation-only profile in lookahead over every
       full-length case (record full-10). An operation takes 45 to 53
       cycles from entering the window to its last read when the primary
       bucket decides it, 47 to 57 when it reads the alternate tags and 67
       to 80 with the extra phase. Of those it spends 0 to 3, 2 to 10 and
       up to 17 cycles as the oldest entry, which bounds execute's wait.
       The window is deep enough that most of the latency is hidden, but
       not all of it; no deeper window was tried after record full-07.
   * - PR9
     - A corrected error in words 1 to 3 was never written back, because
       the planned write covers only word 0. A second upset in that slot
       is then a double error.
     - moderate
     - A requester that uses a corrected result writes the whole slot.
       Built in execute.
     - ``sram_flip`` passes. In ``pr9_word_flip`` single-bit errors in
       words 1, 2 and 3 are met by a flush pop, by an amend of a pending add
       (words 0 and 2 written) and by a delete of a pending reduce (word 0
       written), and a second error then goes into another word of the same
       slot. Passing on both images, with 16 corrected errors and no fatal
       one per partition. It fails without the write-back of a corrected
       completion (10 fatal errors, orders lost) and with a pop that writes
       only its planned words (12 fatal errors). Wide records, annexes and
       hidden entries are not covered.
   * - PR10
     - Lookahead skips the alternate bucket when a raw tag shows the order
       in the primary. A flipped bucket bit in a neighbour's tag can fake
       that, and a delete of the order is then taken for an absent ID.
     - moderate
     - When the alternate tags were not read and no completed slot holds
       the order, execute reads all four slots in full before it decides.
       Built in execute. Lookahead still skips the alternate on an exact
       raw match.
     - ``pr10_fake_primary`` case. Orders A and B share a remainder and each
       sits in its alternate bucket, B in A's primary bucket (alone, beside
       another entry or behind one). A single-bit flip of B's bucket bit
       makes its raw tag equal to A's primary key. A delete, a reduce, a
       move or a repeated add of A follows, with A clean or an open add,
       eight instances per partition, each message sent alone. Passing on
       both images, with 8 corrected errors and 2 protocol errors per
       partition, no moves and the book checked at every interval end.
       Without execute's full read when no completed slot holds the order
       it fails on every instance (6 protocol errors per partition, and the
       repeated adds placed as second entries). A as a sealed record or a
       pending reduce, more than two near tags, a drain step and a message
       on A that follows another in the window are not covered.
   * - PR11
     - With the pop lane a pop can be decided while a message waits at the
       head of the window. Posted writes were compared only with the
       operations in lookahead and the lane's records, so the pop's write
       of A clean did not mark the message at the head, which then decided
       from a read that still showed A sealed. An amend or delete of A hid
       a record that the flush had already published, the leak of ER2.
       Found by the pipeline model.
     - serious
     - Every posted write is compared with every undecided operation in
       the window, the one at the head included. The lookahead module
       built already marks all its entries.
     - Pipeline model (variant ``bug-head-unmarked`` caught, record
       murphi-03). In the ``pop_head_race`` case order A is alone on its
       level, flushed first or after one better record, and an amend, a
       delete, a reduce or an add of A's bucket-pair partner comes 0 to 8
       places into the eleven messages after the cap-th record, in 144
       rounds. Passing on both images. In 16 rounds the pop was decided
       while the message waited at the head, 8 of them with its reads
       complete, and each time the message was read again. With the head
       left out of the compare those 16 decide from their old reads, and
       the case fails on occupancy (4 hidden entries leaked on p0, 8 on
       p1). The 4 partner adds among them come to no harm. The meetings
       were counted with a copy of the RTL that prints execute's
       decisions.

The review also found the churn budget's 1.1 moves per displacing insert
optimistic: a walk whose next bucket is full with the same 62% chance
averages about 2.6 moves, which would put the churn mix near 88% of the bus
with the flush. The walk policy is stated in the specification, and the
full-length fill runs report the measured mean.

Review of the specification
---------------------------

We worked the cases below through the specification and through the RTL that
had landed when it was written. The RTL rows name the module as read, not a
simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Counted with OE#, an SRAM bus has 65 signals. Banks 7 and 0 have 64
       pins, so SRAM 0 cannot be placed.
     - serious
     - OE# is tied low on the board and each bus has 64 pins. The
       requirement's 64-pin buses are the external figure.
     - ``flow/make_lpf.py`` bank check and ``doc/pin_table.py --check``,
       both run: 197 pins, 64 per SRAM bus.
   * - S2
     - The engine writes word 0 of a slot and the next lookup reads it one
       cycle later. The write data reaches the SRAM two cycles after its
       address, so without help the read returns the old tag and the
       lookup misses the entry it just wrote.
     - serious
     - The controller forwards any word still in its six-deep write history
       (write latency 2 plus read latency 4), as built in ``sram_ctrl``. Any
       access to a slot with a link patch outstanding waits for the patch's
       writes.
     - SRAM unit testbench (random traffic on a small pool of slots counts
       forwarded reads) and the pipeline Murphi model. Neither run for this
       document.
   * - S3
     - At start-up line A has lost packet 1 (sequence 1 to 45) and line B
       runs 6 us behind. A's packet 46 arrives first and sets the expected
       number, and B's packet 1 is then dropped as a duplicate. Messages 1
       to 45 are lost without a gap status.
     - serious
     - After a reset the arbiter waits for the other line's first packet,
       for the other line to be down, or for the gap timeout, and starts at
       the lower first number. The reference model must follow the same
       rule.
     - Arbiter unit scenario ``start_up`` (three starts, each with A's
       first packet lost). No top-level case yet.
   * - S4
     - If a frame were closed by a timeout, the upgrade's snapshot traffic
       would move frame boundaries, and the conflated bytes would differ
       between images.
     - serious
     - Frames close only at MAX_MSGS messages or after an interval end, as
       built in ``feed_packetizer``.
     - The checker's framing check in every case. A comparison of the two
       images needs the upgrade image.
   * - S5
     - In ``sram_ctrl`` as built a snapshot slot read, once taken in an idle
       cycle, issues four words back to back. An engine request in the next
       cycle waits up to three cycles, so a timer boundary can fall after a
       different message, and the conflated output of the upgrade differs
       from the shipping image's.
     - serious
     - The snapshot takes single words in cycles no one else asks for, with
       gather registers of its own, and reads a slot again if it was written
       in between.
     - Needs the upgrade image and a byte comparison of both images on one
       case. Not built yet.
   * - S6
     - A 279-message snapshot frame (9,010 bytes, 72 us of line) is written
       into the shared TX FIFO just before a conflated frame is ready. The
       packetizer waits for the FIFO's write port, loses pacing credit that
       is capped at one frame, and the flush and later boundaries run
       differently from the shipping image.
     - serious
     - Snapshot frames have a FIFO of their own and at most 45 messages. The
       transmit side chooses at frame boundaries, conflated first, so the
       packetizer never waits for a snapshot frame and a conflated frame
       waits on the line for at most 12.2 us.
     - As S5. Not built yet.
   * - S7
     - A heartbeat on an idle line shows that 100 to 109 were lost, and the
       gap operation is the last one before the next timer boundary. The
       engine as built keeps 99 as the last covered number but puts the gap
       status into the sealed interval. The checker applies operations up
       to the interval end's number, so its model puts the gap status into
       the next interval, and the bytes of both intervals differ.
     - moderate
     - A gap advances the last covered number to the last number it
       declares lost. Engine change.
     - ``heartbeats`` case (a gap shown by a heartbeat on an idle line), and
       ``true_gap``. Both fail on the real top level while the engine keeps
       the old rule, and are listed as known failures.
   * - S8
     - The table is at its fill limit, an insert stalls, and the interval
       timer expires. If the engine held the insert, no seal would happen,
       no flush would free the slots of pending deletes and hidden entries,
       and the engine would wait for ever.
     - serious
     - The engine returns to idle between retries and seals there, as built.
       The stalled message belongs to the new interval.
     - Store Murphi model (liveness of the stalled message and the flush)
       and store unit test ``collide_pressure``.
   * - S9
     - After a core reset or a partition enable the engine clears the table
       for 11.65 ms, and the RX FIFO holds 10 full frames. Every CI case
       disables, configures and enables each partition and sends its first
       frame at 300 us, so frames overflow and the checker, which assumes
       every frame was taken, fails on the real RTL. The same holds for the
       clear after power-up.
     - serious
     - The specification states the clear and when a partition accepts its
       first operation. The case generator now derives the first frame time
       from the setup writes and the clear (11.82 ms for two partitions of
       three writes each).
     - The regenerated CI cases. Not yet run on the real top level.
   * - S10
     - A partition is disabled while its packetizer writes a frame into the
       TX FIFO. The packetizer drops the rest, the TX FIFO (reset only by
       the core reset) keeps the partial frame, and after the enable the
       next frame is appended to it, which sends one malformed frame. The
       RX side does not have the fault, because ``ab_line`` skips the rest of
       a frame it had started when the disable came, and the core reset
       empties the RX FIFO.
     - moderate
     - The core side of the partition's TX FIFO is reset with the
       partition's own reset, enable included, so the clear handshake drops
       the partial frame.
     - Fixed in ``mbo_top``. No case yet; it needs a disable during
       output.
   * - S11
     - The engine computes published prices from BID_BASE and ASK_BASE at
       every pop. A write of BID_BASE while the partition runs shifts the
       price of every pending record of that side.
     - moderate
     - The bases are latched while the partition is held in reset
       (``partition.v``).
     - No case yet.
   * - S12
     - With the clean layout that R2 introduced, every flush pop rewrites
       three words (7 cycles per record). At output line rate the flush
       takes 25.9 M cycles a second instead of 18.5 M, and the book-build
       mix needs 92% of the bus.
     - serious
     - A clean order that fits is stored compact (``ks`` 011001) and the pop
       writes word 0 only. The wide layout stays for orders that need it.
     - ``full_build`` run (``make full``), not yet run on the RTL.
   * - S13
     - Relinking a neighbour by reading, correcting and rewriting it costs 6
       cycles, so add and delete churn needs about 95% of the bus.
     - serious
     - Link patches of 3 cycles that update the check bits from the value
       the link is known to hold, with self-links at the list ends so that
       the value is always known. Controller and engine change.
     - ``full_churn`` run for the budget, ``dr6_link_flip`` for the ECC
       rule. Neither run on the RTL yet.
   * - S14
     - ``engine.v`` of this revision reads all four slots in full on every
       lookup (16 word cycles) and waits for each batch, so an add costs
       26 word cycles plus two read latencies against 24.35 core cycles per
       message for everything. It also counts and drops every message that
       needs an annex.
     - serious
     - Tag reads, completion reads and link patches as in the cycle table,
       messages overlapped, and annexes built as specified.
     - Store unit test ``measure`` and the ``make full`` runs for the rate,
       ``outside_ladder`` and ``outside_annex`` for annexes. Not yet run
       for this document.
   * - S15
     - The first register reset values were OCC_THRESHOLD 235,000, above
       the 233,308 slots at which inserts start to fail, and PENDING_CAP
       100,000, which lets 200,000 + 2 x 100,000 slots be needed.
     - serious
     - Reset values 216,900 and 16,384, derived in the specification and
       now in ``mgmt.v``.
     - Reset values read back in the management unit testbench. Not run
       for this document.
   * - S16
     - An RX FIFO of 8 KB holds 5 full frames (61 us). During a 100 us gap
       wait the line that is ahead is not read and overflows.
     - moderate
     - The RX FIFO is 16 KB (10 frames, 121.8 us), as built, and
       GAP_TIMEOUT_CYCLES stays below 9,862. The MACs then take 64 block
       RAMs instead of 32, and the images need 174 and 182 of 208.
     - ``true_gap`` waits out the timeout below the rated input. A case at
       the rated input does not exist yet.
   * - S17
     - An order moved forward across the snapshot cursor is sent twice in
       one cycle. The reference model's joiner places the second copy
       beside the first and keeps a stale level entry.
     - minor
     - A joiner replaces an order it already holds.
     - Reference model joiner unit tests do not send an order twice yet.
   * - S18
     - At the rated churn the engine makes about 0.9 M moves a second, so
       MOVES wraps to a small value after 78 minutes, because the engine's
       event counters (moves, protocol errors, outside ladder, pressure,
       insert stalls) do not stop at 0xFFFF_FFFF. SRAM_BUSY, on the other
       hand, stops after 47.7 s while CORE_CYCLES wraps, so the bus
       occupancy read after a minute is wrong.
     - minor
     - Event counters saturate and the five cycle counters wrap.
     - No test yet. A counter unit test with a preset value is needed.
   * - S19
     - Both lines lose the same packet at the rated input. Each line's next
       packet is beyond the hole, so neither can fill it, yet an arbiter
       that waits the full 100 us before it declares the gap stalls. Each such
       gap stalls the input for 100 us (8.2 frames), and with the bus 84%
       busy the engine drains that backlog at under a fifth of line rate, so
       true gaps every few hundred microseconds overflow the RX FIFOs.
     - moderate
     - A hole is declared at once when both lines hold a packet beyond it or
       the line without one is down. Lines deliver in order, so the result
       is the same as after the wait.
     - Arbiter unit scenarios ``gap_both_ahead`` (both lines drop every
       sixth packet at full rate), ``gap_line_down`` and ``gap_timeout``,
       and the ``true_gap`` case for the result. A top-level case with
       frequent true gaps at the rated input does not exist yet.
   * - S20
     - A tx reset in mid-traffic, which the reset tests require, discards
       the frames waiting in the TX FIFO, so the conflated sequence numbers
       on the wire have a hole. The checker requires them to run without
       gaps and fails every such case.
     - moderate
     - The specification states the loss. The checker accepts one hole per
       tx reset and checks the frames after it.
     - ``reset_tx_gap``: a 20 us tx reset during a flush loses the frame on
       the wire on p0 and the last queued frame with its interval end on
       p1. The checker before the change fails it with 89 checks per image,
       and the unit tests of the checker show every other gap rejected. The
       case marks both partitions with ``conflated_loss``, so a timing change
       that lets the reset miss the frames fails it. Snapshot frames in a tx
       reset: ``snap_tx_reset``. Late joiners that take whole cycles after
       such a gap and are compared with the full book: ``snap_gap_join``
       (record sim-11). Joiners that are live when the gap comes and must
       start again: ``snap_live_gap``, a full-length case (record sim-12).
   * - S21
     - With the stash in distributed RAM the upgrade image needed 98% of the
       LUT cells and its committed seed did not route. In block RAM every
       read is registered, so a read that meets a write of its own entry, or
       an index that changes in the cycle before the data is taken, would
       give stale data.
     - serious
     - Entries and IDs in block RAM, the snapshot's ID compare on a copy in
       distributed RAM. Execute holds the index a cycle before E_EVAL, and a
       write only goes to a free entry, which the first ID's read relies on.
     - Two simulation-only checks, one in execute and one in the stash, each
       seen failing on a broken copy; store bench logs byte-identical to the
       RTL before; every CI case on both images and every full-length case
       with unchanged counters (record full-13).
   * - S22
     - On upgrade seed 1 of 67ef168 the second flop of p0 rx A's reset
       synchronizer is placed 3.29 ns from the first, which leaves 4.71 ns
       to settle against 5 ns. That flop drives the whole domain's reset, so
       the placer draws it towards the logic.
     - moderate
     - A third flop that alone drives the domain, so the two synchronizer
       flops drive nothing else (3d52ea9); the domain
       leaves reset one cycle later. ``flow/cdc_bounds.py`` bounds the first
       stage of the three and still fails on the upgrade seed 1 netlist of
       67ef168.
     - ``make cdc`` passes on the routes of 3d52ea9, and the same script
       on every other routed seed of both images, the worst rx or tx first
       stage at 2.36 ns (record pnr-30).
   * - S23
     - Three of the four worst upgrade core paths of 3d52ea9 ran through the
       decode of the snapshot cycler's 5-bit state register, which synthesis
       left binary because two states were entered from the ``resume`` and
       ``after_emit`` registers.
     - moderate
     - Both return states pass through a four-way compare, so every state
       entered is a constant and synthesis encodes the register one-hot
       (aaa6a0b). A simulation-only check fails on a return state outside
       the four.
     - The check, seen failing on a broken copy; snapshot bench events, the
       CI cases' captures of both images and all full-length captures
       byte-identical to those before (records ooc-15, full-15); the
       recoded netlist simulated in ``basic`` with outputs byte-identical to
       the RTL (record netlist-07); the routes of record pnr-31.
   * - S24
     - No test queued a moved order while the cycler walked the stash or
       waited for the walk's last moves, and no lookup found its order by
       the stash scan. A copy whose S_DRAIN returned to S_SETTLE after a
       queued order passed the whole snapshot bench.
     - moderate
     - The bench's ``stash_walk`` run drives those branches on purpose and
       fails unless each is seen at least five times.
     - ``stash_walk`` catches that copy and one whose stash scan drops the
       order it finds; a third copy (S_STASH returning to S_WALK) is
       equivalent (record snap-05). No top-level case reaches these
       branches (record cov-10).

Link supervision and reset tests
--------------------------------

These rows come from building the link supervision and from the top-level
cases that reset one domain at a time.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A PHY that is missing, or still in reset after the board reset, does
       not drive MDIO, and the pull-up makes register 1 read as 0xFFFF with
       the link bit set. A poll that looks only at the data reports that
       line up.
     - moderate
     - A read counts only when the PHY drove the second turnaround bit low,
       and a PHY held in reset by PHY_RESET is reported down without a read.
     - ``link_phy_down`` holds one PHY in reset and checks LINK_STATUS, the
       down event and ``irq_n``. In ``l1_no_answer`` the PHY model answers no
       frame for 1 ms after its reset ends. A PHY released from PHY_RESET is
       then read without an answer and must come up only once it answers, and
       a second one is still silent at the read-back. Passing on both images.
       With a poll that takes only the data it fails (the line up at the
       first read, LINK_STATUS, LINK_EVENTS and the up count wrong, no
       interrupt in the window). A PHY missing for the whole run is not
       modelled.
   * - L2
     - The four PHYs of a bank share one interrupt line, and their own
       interrupt registers are vendor specific. A round started by the line's
       level would repeat for as long as one PHY holds it low and keep the
       MDIO bus from software. Taken on its edge instead, a held line hides a
       later change at another PHY of the bank.
     - moderate
     - The falling edge starts a round of the bank, the periodic rounds find
       what a held line hides within LINK_POLL_US, and software clears the
       PHY's interrupt over MDIO.
     - ``link_phy_down`` sees each change through the interrupt within
       285 us with a 5 ms period. In ``l2_int_held`` one PHY of partition 0
       holds the line until software reads its status register over MDIO.
       A change at another PHY of the bank meanwhile must be seen by the next
       periodic round (1 ms period) and not before it, the software read must
       get through while the line is held, and after the release each change
       must be seen within 285 us. The 285 us is the specification's bound
       for a change signalled on the interrupt. Both cases had windows of
       260 us, shorter than that bound, until record mdio-02. Passing on both
       images. A round started by
       the line's level fails it, both when the level is taken every cycle
       (the bank's first PHY is read over and over) and when it starts a
       round each time the last one ends (the hidden change is seen too
       early). How many rounds run is not checked, because the testbench
       does not read the MDIO register back.
   * - L3
     - A line whose frames all go to another group still ends good frames,
       so supervision calls it up while the arbiter gets nothing from it.
     - minor
     - None in supervision. FILTERED counts those frames.
     - ``l3_other_group`` case. Line B of p0 and line A of p1 send every
       frame, heartbeats included, to a group that no register names. Both
       lines are reported up, FILTERED counts each of their frames, no
       duplicate is counted and the feed is taken whole from the other line.
       Passing on both images. Without the group compare it fails (1,800
       duplicates, FILTERED 0). FILTERED is one count per partition, so the
       case does not show which line the filtered frames came from.
   * - L4
     - After a board reset in mid-traffic the outputs restart at conflated
       sequence number 1, as after a core reset, but the checker splits the
       output only at core resets. ``reset_board`` fails on output that
       follows the restart rules.
     - minor
     - The checker takes a board reset as a core reset when it splits the
       output. The TX FIFO also offered a word to the MAC while the tx
       domain was in reset, which the reset-transfer check then caught; it
       now offers none in reset.
     - ``reset_board`` in CI, passing on both images with its first-cycle
       read, its supervision counts, the reset-transfer check and the output
       comparison.
   * - L5
     - A soft reset of the core, tx or an RX domain ends when the SPI write
       of RESET ends, so the SPI port is still busy in the first management
       cycle after the release and a register read cannot start there.
     - minor
     - None. The first-cycle access of those domains is made at their own
       ports (a frame, an engine operation), and the register read follows
       once the chip select has been high for 400 ns.
     - ``core_reset_busy`` reads CORE_CYCLES 287 ns after the release. The
       first-cycle register read is made after the board reset in
       ``reset_board``.
   * - L6
     - The management unit testbench counts MDC edges on both buses. Its PHY
       interrupt check starts a round on bus 1 that is still running at its
       first MDIO transaction, which then sees 104 edges against 64.
     - minor
     - The testbench counts the edges of its own bus only and waits 120 us
       for the round to end before its first transaction.
     - ``unit-mgmt``, passing every check (424 of 424 in the shipping
       image's bench, record mdio-02).
   * - L7
     - LINK_POLL_US can be set below one round of eight reads (226 us). The
       supervisor read the lowest pending PHY first and a round that fell
       due marked all eight pending, so at 200 us every round started again
       at p0's PHY 0 and p1's tx B PHY was read 4 times in 6 ms, with gaps of
       2.4 ms. An interrupt of partition 0 every two reads held partition 1's
       PHYs off for as long as it lasted.
     - moderate
     - The next PHY read is the first pending one after the last PHY read,
       so a pending PHY is read by the eighth read that starts after it was
       asked for, at any period. The specification states the bounds.
     - ``unit-mgmt`` polls at 200 us and requires every PHY in every eight
       reads, then pulls partition 0's interrupt line every two reads and
       requires each asked-for PHY by the eighth read after the request. The
       old order fails both checks. ``l1_no_answer`` polls at 200 us and
       must see p1's tx B PHY drop and regain its link within 485 us each
       time, and ``link_frames_stop``, ``rx_clock_stop`` and
       ``reset_board`` poll at 200 us again. Record mdio-02.
