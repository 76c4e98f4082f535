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
       ``dr2_pending_fill`` case and the ``full_fill_*`` runs lose input to
       the engine's rate and are listed as known failures.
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
       (``make full``). Run, but the slip cannot be measured while the
       engine loses input at the rated rate.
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
       amend-all run is not written.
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
       interval's long flush runs, with deletes and ID reuse). It fails:
       495 messages are lost on one partition through RX FIFO overflow, the
       symptom this row predicts, and the loss did not change when the
       engine became a third faster. Listed as a known failure.
   * - R4
     - An add trusted tag reads that ECC cannot correct. One flipped bit
       could make a live order look empty, or hide a pending delete so that
       the ID got a second entry.
     - serious
     - Empty is coded at least two bits from every occupied state, a near
       match of a tag is read in full, and nothing else is decided before
       the whole slot is read and corrected.
     - ``r4_tag_flip`` case (single-bit errors in the kind and key bits of
       word 0 met by inserts into the same bucket pair).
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
       a frame it had started when its reset came.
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
     - ``tb_resets`` resets tx between bursts only. A mid-traffic tx reset
       case does not exist yet.
