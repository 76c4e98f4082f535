Conflation publisher specification
==================================

The unit takes two exchange partitions. Each partition arrives as a full
market-by-order feed on an A and a B line, and for each partition the unit
publishes a conflated feed on its own A and B outputs. One LFE5U-85F-8 in the
CABGA554 package carries two copies of the partition pipeline, one transmit
side shared by the four outputs, and a management block reached over SPI. A
partition keeps its live orders in its own 1M x 36 ZBT SRAM as a cuckoo hash
table with ECC.

The numbers, encodings and bit positions given here are normative for the RTL,
the reference model and the testbench. Ports and registers are in
``interface.rst``. Where the RTL of this revision does not yet do what is
written here, ``design_review.rst`` says so.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - frequency
     - source and users
   * - ``mgmt``
     - 50 MHz
     - Board oscillator on D13 (PCLKT1_0). SPI target, registers, MDIO,
       supervision, and the reference of both PLLs.
   * - ``core``
     - 90 MHz
     - PLL 0, VCO 450 MHz. Partitions and SRAM controllers. A copy that lags
       by 288 degrees (2.2 ns ahead of the next core edge) forwards the SRAM
       clocks.
   * - ``tx``
     - 125 MHz
     - PLL 1, VCO 500 MHz. Four TX MACs. A copy 90 degrees late forwards TXC.
   * - ``rx0`` to ``rx3``
     - 125 MHz
     - PHY RXC of p0 A, p0 B, p1 A and p1 B on H2, H3, H25 and H24.

Both PLLs share the 50 MHz reference, so ``core`` and ``tx`` run at
exactly 90:125. The receive clocks are independent and may be 100 ppm off in either
direction.

Full feed (input)
-----------------

A packet is an Ethernet II frame carrying IPv4 and UDP to the line's multicast
group and port, followed by a 16-byte feed header and N messages of 32 bytes.
All fields are big-endian. One 1,500-byte IP packet holds 45 messages and
takes 1,522 bytes of line time (12.176 us) with preamble, FCS and gap, so a
line carries at most 3.696 million messages per second. That is the rated
input of a partition, written 3.70 M/s below.

Feed header:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       2     partition ID
2       2     message count N
4       8     sequence number of the first message
12      4     send time (ignored)
======  ====  ================================================================

The messages of a packet with N > 0 carry ``seq`` to ``seq+N-1``. A heartbeat
packet has N = 0, carries the next sequence number the sender will use, and
holds exactly one unsequenced heartbeat message.

Messages:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       1     type: 0x01 add, 0x02 delete, 0x03 amend, 0x04 execute
              (reserved for partial execution), 0x0F heartbeat
1       1     side, add only: bit 0 is the side (0 bid, 1 ask), bits 7..1
              ignored
2       2     reserved, 0
4       4     order ID
8       4     price in ticks, signed (add, amend)
12      4     quantity (add, amend)
16      8     exchange time (ignored)
24      8     reserved, 0
======  ====  ================================================================

A sequenced message of any other type, 0x04 included until partial execution
is built, consumes its sequence number, is counted as unsupported and changes
nothing.

A frame is accepted only if all of the following hold. Any other frame is
dropped, and counted as an RX error (the first two) or as filtered.

- The FCS is good and the frame is 60 to 9,018 bytes long without preamble and
  FCS.
- Ethertype 0x0800, IPv4 version and IHL byte 0x45, protocol 17. The IPv4
  checksum, flags and destination MAC are not checked.
- Destination address IN_GROUP_A on line A or IN_GROUP_B on line B, UDP
  destination port IN_UDP_PORT, feed-header partition ID PARTITION_ID.
- UDP length 8 + 16 + 32 max(N, 1). Bytes after the UDP payload are ignored.

Arbitration
-----------

The arbiter merges the accepted packets of both lines into one stream in
sequence order and hands the engine one operation per sequenced message. It
keeps E, the next sequence number it expects.

- A message below E is a duplicate. It is dropped and counted.
- A message equal to E is passed on, and E advances.
- When the lowest sequence number available on either line is above E, there
  is a hole. The arbiter hands the engine one gap operation for it (first
  missing number E, messages lost up to the lowest available number,
  saturated at 2^32 - 1) and sets E past the hole.
- A hole is declared at once when it cannot be filled, because both lines
  hold a packet beyond E or the line without one is down. Lines deliver in
  order, so a line whose next packet is beyond E will not fill the hole.
  Otherwise the arbiter waits up to GAP_TIMEOUT_CYCLES for the other line,
  reading it and leaving the line that is ahead unread.
- A heartbeat packet whose next number is above E opens a hole in the same
  way.
- When both lines offer the same sequence number in one decision, A is taken
  and the B copy is dropped as a duplicate.

A line is down while its RX domain is in reset, after a clock loss or a soft
reset. A line that is up but silent is waited for like any other, so each
hole on the other line then costs the full gap timeout before it becomes a
gap. Losing a line or its clock never stops the arbiter and loses only what
the remaining line has lost as well.

After a reset the first accepted packet does not set E at once. The arbiter
waits until the other line has also delivered an accepted packet, the other
line is down, or GAP_TIMEOUT_CYCLES have passed, and starts at the lower of the
two first sequence numbers. The wait is needed because the line whose first
packet arrives first may have lost earlier packets that the other line still
carries.

The operations are:

==================  ==========================================================
operation           fields
==================  ==========================================================
0 other             sequence number only (unsupported types and execute)
1 add               side, order ID, price, quantity, sequence number
2 delete            order ID, sequence number
3 amend             order ID, price, quantity, sequence number
5 gap               first missing sequence number, messages lost
==================  ==========================================================

Each line's RX FIFO holds 4,096 words of 32 bits (16 KB), which is 10 frames
of 45 messages (375 words each), or 121.8 us of the rated input. The gap wait
stops reading the line that is ahead, so GAP_TIMEOUT_CYCLES must stay below
9 frame times (9,862 cycles) to leave a frame of margin. The reset value,
9,000 cycles (100 us), does. The same depth bounds the A/B skew that loses
nothing to 121 us.

The arbiter's operation FIFO holds 512 operations. When the engine stalls,
the operation FIFO fills first and then the RX FIFOs, so the unit absorbs
962 messages, 260 us of the rated input, before a frame overflows. A longer
stall loses frames on both lines, which the arbiter later reports as a gap.

Conflated feed (output)
-----------------------

An output frame is built as follows, with the fields that the frame repeats in
every packet:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - offset
     - size
     - field
   * - 0
     - 6
     - destination MAC 01:00:5E and the low 23 bits of OUT_GROUP
   * - 6
     - 6
     - source MAC from OUT_SRC_MAC_HI and OUT_SRC_MAC_LO
   * - 12
     - 2
     - 0x0800
   * - 14
     - 20
     - IPv4 header: 0x45, TOS 0, total length 44 + 32 n, identification 0,
       flags and fragment 0x4000 (DF), TTL 16, protocol 17, header checksum,
       source OUT_SRC_IP, destination OUT_GROUP
   * - 34
     - 8
     - UDP: source and destination port both OUT_UDP_PORT, length 24 + 32 n,
       checksum 0
   * - 42
     - 16
     - feed header: partition ID (PARTITION_ID), message count, sequence
       number of the first message, interval number
   * - 58
     - 32 n
     - n messages

Here n is the message count, or 1 in a heartbeat packet. No frame is shorter
than 90 bytes, so no padding is ever added. The A and B outputs of a partition
carry byte-identical frames.

A frame holds the messages of one interval only. It is closed when it holds
MAX_MSGS messages or after the interval end and for no other reason, so the
frame boundaries and the bytes of the conflated feed depend only on the input
and the settings, not on timing. MAX_MSGS is 1 to 279. A value of
0 acts as 1 and a value above 279 as 279. With 279 messages the IPv4 packet is
8,972 bytes, inside a 9,000-byte MTU.

Bytes 12 to 15 of the feed header carry the number of the interval that the
packet's messages belong to. A heartbeat packet has count 0, the next
conflated sequence number, the number of the interval whose messages come
next, and one heartbeat message. A heartbeat is sent when no frame has
started for HEARTBEAT_CYCLES core cycles. A value of 0 turns heartbeats off.

Conflated sequence numbers start at 1 after a core reset or a partition
enable, and every message except the heartbeat consumes one. Interval numbers
start at 0.

Messages (32 bytes, big-endian):

=====  =============  ========================================================
type   name           meaning
=====  =============  ========================================================
0x11   add            order placed at the tail of its level
0x12   replace        order lost priority and goes to the tail of its level
0x13   reduce         order kept its place, quantity changed
0x14   delete         order removed
0x15   interval end   interval closed
0x16   status         book reset or gap
0x1F   heartbeat      unsequenced, zero after the type byte
=====  =============  ========================================================

Order messages (add, replace, reduce):

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       1     type
1       1     side: 0 bid, 1 ask
2       1     flags: bit 0 set when the price lies outside the side's ladder
3       1     reserved, 0
4       4     order ID
8       4     price
12      4     quantity
16      8     priority stamp (40 bits, zero-extended)
24      8     reserved, 0
======  ====  ================================================================

Delete carries the type and the order ID, and zero elsewhere.

Interval end:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       1     0x15
1       1     flags: bit 0 pressure boundary, bit 1 boundary deferred by a
              running flush, bit 2 pending-cap boundary
2       2     reserved, 0
4       4     interval number
8       4     messages of the interval before this one, status messages
              included
12      4     reserved, 0
16      8     last full-feed sequence number that the interval covers
24      8     reserved, 0
======  ====  ================================================================

Status:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       1     0x16
1       1     code: 1 book reset, 2 gap
2       2     reserved, 0
4       4     gap: gaps merged into this message
8       8     gap: first missing sequence number of the first gap
16      8     gap: messages lost, the sum of the gaps' counts
24      8     reserved, 0
======  ====  ================================================================

The fields after the code are zero in a book reset.

Snapshot group (upgrade image)
------------------------------

The upgrade adds a snapshot cycler to each partition. Its frames leave on the
partition's A and B outputs, to SNAP_GROUP and SNAP_UDP_PORT, with the framing
of the conflated feed. The feed header carries the snapshot sequence number of
the first message (1 after a reset, one per snapshot message) and, in bytes 12
to 15, the cycle number. A snapshot frame is closed at 45 messages, or at
MAX_MSGS if that is smaller, or after a cycle end.

Snapshot frames are queued in a FIFO of their own. The transmit side picks the
next frame at a frame boundary and takes a conflated frame whenever one is
waiting, so a snapshot frame only uses line time that the conflated feed
leaves free. The conflated frames, their bytes, their pacing and the flush are
therefore the same as in the shipping image. A conflated frame can leave up to
one snapshot frame time (12.2 us) later than it would without the upgrade.

================  ====  ======================================================
message           type  fields
================  ====  ======================================================
order             0x17  as a conflated order message, with the tag in bytes
                        24 to 31
cycle start       0x18  cycle number in bytes 4 to 7, tag in bytes 16 to 23
cycle end         0x19  cycle number in bytes 4 to 7, orders sent in the
                        cycle in bytes 8 to 11, tag in bytes 16 to 23
================  ====  ======================================================

The tag is the sequence number of the last conflated message that the
publisher had numbered when the cycler read the entry (or started or ended the
cycle). A cycle walks slot 0 to slot 262,143, then the stash, then the queue
of moved orders, and sends one order message for each clean order it reads.
It skips empty, pending, hidden and annex entries. A clean order that a
displacement or a stash drain carries from a place the cursor has not reached
(or from the stash) into a slot it has passed is queued by order ID. A queued
order is looked up again when it is sent, so it goes out with its state at
that time. An order that a move carries forward past the cursor can be sent
twice in one cycle.

The cycler reads only in SRAM cycles that no other requester asks for, and
never stalls another requester.

Conflation
----------

Order state is (side, price, quantity, stamp). The stamp is the low 40 bits of
the full-feed sequence number of the message that last put the order at the
tail of its level. It never wraps within a session, because 2^40 messages last
3.4 days at the rated input.

Each message is applied against the order's state at the last boundary (the
order is *existing* if it was live then) and its pending record in the open
interval, if any:

- Add of an absent ID: pending add, stamp = this message, appended at the tail
  of its level.
- Add of an ID whose pending record is a delete of an existing order: the
  delete becomes a replace at the new side and level, stamp = this message,
  appended at the tail. This is how a reused ID is handled.
- Add of a live ID, delete or amend of an ID that is not live, or a quantity
  of zero in an add or amend: protocol error, counted, no change.
- Delete of a pending add: the record is unlinked and freed, and nothing is
  published.
- Delete of an existing order (clean, or pending replace or reduce): pending
  delete. A reduce is already in the head group and keeps its position. A
  clean order or a replace is unlinked if listed and inserted at the head of
  its current level.
- Amend with the same price and a quantity not above the current one: the
  quantity changes and the record keeps its position and stamp. A clean order
  becomes a pending reduce inserted at the head of its level. A pending add,
  replace or reduce keeps its kind.
- Any other amend (price changes or quantity rises): stamp = this message, and
  the record is unlinked if listed and appended at the tail of the new level.
  A pending add stays an add. A clean order or a pending replace or reduce
  becomes a replace.

Every level keeps one list per interval. Its head group (reduce, delete) comes
before its tail group (add, replace). A head-group record is inserted at the
head and a tail-group record appended at the tail, so the tail group is in
stamp order.

The flush of an interval publishes, in this order:

1. A book-reset status, if the interval is the first after a core reset or a
   partition enable.
2. One gap status, if the interval contains gap operations.
3. The bid levels from index 0 (best) to 4,095, then the ask levels from
   index 0 to 4,095, each level's list from head to tail.
4. The interval end.

A pending add, replace, reduce or delete record publishes an add, replace,
reduce or delete with the order's state at the end of the interval.

Levels and ladder
-----------------

Each side has a ladder of 4,096 levels. Bid index ``i`` holds price
``BID_BASE - i`` and ask index ``i`` holds ``ASK_BASE + i``, so ascending
index is price priority. The level number is ``{side, index[11:0]}``. The
bases are signed 32-bit prices. They are taken when the partition is enabled
and do not change while it runs.

A price whose index would fall below 0 or above 4,095 lies outside the ladder.
Its order sits on index 0 or 4,095, keeps its true price, carries flag bit 0
in its messages, and is counted once per add or amend that puts it there. The
book stays exact, because a subscriber places orders by price and stamp and
every level's tail group is in stamp order. Only the publication order among
different prices on an edge level is lost.

Intervals and boundaries
------------------------

The open interval collects changes. At a boundary the engine seals it between
two operations, the flush publishes it, and a new interval opens at the next
operation. Only one sealed interval exists at a time, so a boundary that
falls due while the flush still runs waits for it (a deferred boundary).

A boundary is taken when the flush is idle and any of these holds:

- Timer. INTERVAL_CYCLES core cycles have passed since the last seal.
- Pressure. The open interval has a pending record, and occupancy has reached
  OCC_THRESHOLD or the stash has reached STASH_THRESHOLD.
- Cap. The open interval's pending records have reached PENDING_CAP.

The interval end's flags show each reason that held at the seal: bit 0
pressure, bit 2 cap, and bit 1 when the timer expired while the previous
flush still ran. A threshold of 0 turns its test off. The timer restarts at each seal,
whatever its reason, so a deferred boundary moves all later ones. The cycles
during which the timer has expired but no seal has happened are counted
(slip cycles). The engine seals only between operations and never in the
middle of a displacement. An insert that has stalled for space does not hold
a boundary back: the engine returns to idle between retries and can seal
there, and the stalled message then belongs to the new interval.

The interval end carries the last sequence number that the interval covers:
that of the last message applied, or the last number declared lost by a gap
operation if that comes later. A gap belongs to the interval that is open
when its operation reaches the engine. An interval end sent before any
message has been covered carries 0.

Why a subscriber holds the full book
------------------------------------

A subscriber that applies the conflated feed from a book-reset status holds
exactly the full feed's book at the last covered sequence number of every
interval end. We show this by induction over intervals. Interval 0 starts
from the empty book that the book-reset status announces.

Let B0 be the full feed's book at an interval's start and B1 the book at its
last covered sequence number, and assume the subscriber holds B0. Orders not
touched in the interval are unchanged in both. For a touched order the
pending record holds its net change against B0:

- Absent in B0 and in B1 (added, then deleted). The record was freed and
  nothing is sent.
- Absent in B0, live in B1. An add with the final state and the stamp of the
  message that last put it at a tail.
- Live in B0, absent in B1. A delete.
- Live in both, same price and a quantity that was not raised. A reduce,
  which keeps the order's place.
- Live in both otherwise, or deleted and added again under the same ID. A
  replace with the final state and stamp.

An ID has at most one pending record per interval, so no two messages of one
interval refer to the same order, and messages for different orders commute
except for the order of arrival at a level's tail. Within a level the tail
group is published in stamp order, and stamps are the full feed's own
sequence numbers, so each level's tail in the subscriber's book has the time
priority it has in B1. Head-group messages only shrink or remove orders in
place, so their position among other messages does not matter.

A record of the sealed interval that a new message touches before the flush
reaches it becomes a hidden entry and keeps its place on the sealed list. The
sealed flush therefore still publishes the sealed net change, and the new
change is published by the next flush against that state. A pressure or cap
boundary is an ordinary boundary, so the book is exact there too.

A gap breaks the premise, because messages the unit never received are not in
its book either. The gap status tells the subscriber that from then on its
book matches the unit's arbitrated stream, not the exchange's.

Why a late joiner holds the full book
-------------------------------------

A joiner that starts from the snapshot group and the conflated feed does the
following:

1. It buffers the conflated feed from its first message, sequence number J.
2. It waits for a cycle start whose tag S is at least J - 1, and clears its
   book.
3. For each order message of that cycle it holds the order with the state
   and stamp given, replacing a copy already held, and records the order's
   tag.
4. At the cycle end it applies the buffered messages above S in order,
   skipping a message for an order whose recorded tag is at or above the
   message's sequence number, then goes on with the live feed.
5. It places adds, replaces and reduces by price and stamp. A reduce of an
   order it does not hold is placed like an add, and a delete of an order it
   does not hold is ignored.
6. A book-reset status, or a missing sequence number in either feed, sends it
   back to step 1.

Take any order X and a conflated sequence number Q at or after the cycle end.
We show that the joiner holds X as a strict subscriber does at Q.

If the cycler read X, let T be the tag of the last read. X was clean when read,
so every change to X had been popped by the flush and written back. Every
message about X numbered up to T is reflected in the state read. A message
popped but not yet numbered can get T + 1, and the joiner applies it again.
That is harmless, because an order message carries the whole state and the
stamp, so it places X where it already is. Every later message about X is a
later change and is applied in order, so X ends as the subscriber holds it.

If the cycler never read X, then X was not a clean entry at any place when the
cursor passed it. A clean order that stays clean is read in its slot, in the
stash (walked after the slots), or from the move queue (a move across the
cursor). So X was absent, pending or hidden at some time after the cycle
started. If X is live at Q, the last change to X was popped after that time,
so its message has a sequence number above S, carries X's whole state, and the
joiner applies it. If X is absent at Q, either the joiner never held it or the
last message about X is a delete above S. Either way the joiner agrees with
the subscriber.

Stamps are the full feed's sequence numbers, so orders placed by stamp take
the same time priority in each level whatever order their messages arrive
in. This is why a message that the joiner has already seen, or sees out of
order with the snapshot, does no harm.

Order store
-----------

The SRAM holds 262,144 slots of four 36-bit words. The SRAM address is
``{slot[17:0], word[1:0]}``. A slot is one SECDED codeword of 135 data bits and
9 check bits. A slot holds one entry: an order, a hidden entry or an annex.

Data bits ``d[134:0]`` map to words as follows. The check bits ``c[8:0]`` sit
in ``w0[35:27]``, which is byte lane 3 of word 0.

====  ==========  ==========================================================
word  bits        content
====  ==========  ==========================================================
w0    35:27       c[8:0]
w0    26:0        d[134:108] = {ks[5:0], key[15:0], side, stamp[39:36]}
w1    35:0        d[107:72]
w2    35:0        d[71:36]
w3    35:0        d[35:0] = stamp[35:0]
====  ==========  ==========================================================

``key = {bucket_bit, remainder[14:0]}``. The layout of w1 and w2 depends on
kind and state:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - entry
     - w1
     - w2
   * - pending order, hidden entry
     - ``{next[17:0], prev[17:0]}``
     - ``{index[11:0], qty[23:0]}``
   * - clean order, compact
     - not used, any value
     - ``{index[11:0], qty[23:0]}``
   * - clean order, wide
     - ``{price[31:0], 4'b0}``
     - ``{4'b0, qty[31:0]}``
   * - annex, hidden annex
     - ``{price[31:0], 4'b0}``
     - ``{4'b0, qty[31:0]}``
   * - empty
     - any value
     - any value

The words of an empty slot other than word 0 may hold anything, but the slot
is always a valid codeword. In the pending and compact layouts a quantity of
2^24 or more is stored as 0xFFFFFF.

Kind and state, ``ks = {kind[1:0], iv, op[2:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - kind
     - code
     - meaning
   * - empty
     - 00
     - only ``ks = 000000``
   * - order
     - 01
     - op 001 clean (iv 0 wide, iv 1 compact), 010 add, 011 replace,
       100 reduce, 101 delete. For a pending op, iv is the parity of its
       interval.
   * - hidden
     - 10
     - op 010 to 101 as above, iv 0. A sealed record that a new message
       touched before the flush reached it.
   * - annex
     - 11
     - op 000. iv 0 annex, iv 1 hidden annex.

Every occupied code has at least two bits set, so one flipped bit never makes
an occupied slot read as empty. Every code not listed is invalid and is
handled as an uncorrectable error.

A clean order whose price lies in the ladder and whose quantity is below
2^24 - 1 is stored compact. Any other clean order is stored wide, which keeps
its full state without an annex.

Entry states and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine is sequential. It applies one operation at a time, and each row
below is atomic with respect to all other requesters. "Open X" and "sealed
X" are pending records of the open and of the sealed interval. The SRAM
writes are counted in words and assume the entry was just read and corrected.
A link patch is defined under ECC below.

.. list-table::
   :header-rows: 1
   :widths: 16 17 16 27 24

   * - from
     - event
     - to
     - list action
     - SRAM writes
   * - absent
     - add
     - open add
     - append at tail of new level
     - 4 words in a new slot, old tail patched
   * - open delete
     - add
     - open replace
     - unlink, append at tail of new level
     - w0 to w3, neighbours patched
   * - clean
     - delete
     - open delete
     - insert at head of its level
     - w0, w1, w2, old head patched
   * - open add
     - delete
     - absent (freed)
     - unlink
     - w0, neighbours patched
   * - open replace
     - delete
     - open delete
     - unlink, insert at head
     - w0, w1, neighbours patched
   * - open reduce
     - delete
     - open delete
     - none
     - w0
   * - clean
     - amend, keeps place
     - open reduce
     - insert at head
     - w0, w1, w2, old head patched
   * - open add, replace, reduce
     - amend, keeps place
     - same op
     - none
     - w0, w2
   * - clean
     - amend, moves
     - open replace
     - append at tail of new level
     - w0 to w3, old tail patched
   * - open add
     - amend, moves
     - open add
     - unlink, append at tail of new level
     - w0 to w3, neighbours patched
   * - open replace, reduce
     - amend, moves
     - open replace
     - unlink, append at tail of new level
     - w0 to w3, neighbours patched
   * - sealed X
     - any message
     - hidden X, and a new open record
     - The hidden entry keeps its place on the sealed list. The open record
       is handled as from clean, or from absent if X is a delete.
     - w0 of the sealed slot, and the new record as in the rows above
   * - stash order
     - any message
     - open record in a slot
     - as from clean
     - 4 words in a new slot, stash entry removed
   * - open X
     - seal
     - sealed X
     - none, the open parity flips
     - none
   * - sealed X, no annex
     - flush pop
     - clean compact, or freed if X is delete
     - directory head moves to next
     - w0
   * - sealed X with annex
     - flush pop
     - clean wide, or freed if X is delete
     - directory head moves to next
     - w0, w1, w2, and the annex freed (w0)
   * - hidden X
     - flush pop
     - freed, with its hidden annex
     - directory head moves to next
     - w0, and w0 of the hidden annex
   * - any entry
     - displacement move
     - same entry in its other bucket
     - neighbours or directory pointed at the new slot
     - 4 words in the new slot and neighbours patched. The old slot is reused by the path.
   * - clean order
     - evicted to stash
     - stash order
     - none
     - old slot reused by the path
   * - stash order
     - drain
     - clean wide
     - none
     - 4 words in a new slot

A message that gives a protocol error changes nothing. The base state of an
order whose record is sealed is the state the sealed record will leave:
absent after a sealed delete and clean otherwise.

Lists
~~~~~

Pending and hidden entries are linked into doubly linked lists, one per level
and interval, through ``next`` and ``prev``. The directory holds each list's
head and tail slot and a pending bit per level. At the head, ``prev`` points
at the entry itself, and at the tail ``next`` points at the entry itself. When
the head or tail is unlinked, the new end's link is patched to point at
itself, and a move rewrites a self-link to the new slot. The flush pops
sealed lists from the head and leaves the new head's ``prev`` pointing at the
popped slot. That link is never followed, because nothing is linked at the
head of a sealed list and a sealed entry is never unlinked.

Placement and displacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A new entry takes the first empty slot in this order: primary bucket way 0,
primary way 1, alternate way 0, alternate way 1. When all four are taken the
engine searches a displacement path of up to 31 buckets. It reads ahead until
it finds an empty slot, then moves the entries back along the path starting
from the far end. Each move writes the entry to its new slot with the bucket
bit flipped, points its neighbours' links (or the directory's head or tail)
at the new slot, and only then lets the old slot be overwritten, so every
entry can be found by a lookup at each step. The engine then repeats the
lookup from the start.

If no path is found and the path passed a clean order, the first clean order
on it goes to the stash and the path up to it is shifted, which frees a slot.
If the stash is full or the path holds no clean order, the message stalls. It
is retried after the next slot is freed or after 1,024 cycles, and the stall
is counted.

The stash holds 64 clean orders on chip, by order ID with side, price,
quantity and stamp. It is searched on each lookup. When the engine has
nothing else to do it drains the first stash entry into a free slot of its
bucket pair, displacing if needed. A drain that finds no path waits for the
next freed slot.

Hidden entries and annexes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sealed record that a new message touches before the flush reaches it turns
into a hidden entry in its own slot (one write of w0, links untouched), and
the new state goes into a new open record. An order has at most one hidden
entry, because only one sealed interval exists. Lookups for messages skip
hidden entries, and only the flush reaches them, through the sealed list.

A pending or hidden record whose price lies outside the ladder or whose
quantity is 2^24 or more keeps its true price and quantity in an annex. The
annex exists only while its order is pending. It is made or updated with the
record and freed by the flush pop of that record. When a record with an annex
becomes hidden, its annex becomes a hidden annex in the same write step (w0 of
the annex), and the new open record gets a new annex if its state needs one.
A record may have an annex only if its index is 0 or 4,095 or its stored
quantity is 0xFFFFFF. The flush looks the annex up for such a record and
takes the record's own fields when none is found.

Hidden entries and annexes are hashed under the order ID like orders (annexes
with another primary bucket, see Hashing), so they are found, inserted and
displaced in the same way.

Table clear
~~~~~~~~~~~

After a core reset or a partition enable the SRAM still holds old entries.
The engine writes every slot empty (four words each) before it accepts its
first operation: 1,048,576 core cycles, or 11.65 ms. The input backs up in the
RX FIFOs meanwhile, 10 full frames per line, and later frames overflow and are
counted. The interval timer runs during the clear, so with INTERVAL_CYCLES
below 1,048,576 interval 0 is sealed as soon as the clear ends and holds only
the book-reset status and its interval end.

Model-checked protocol
~~~~~~~~~~~~~~~~~~~~~~

The store's message-level protocol is modelled in ``model/store.m`` (Murphi,
``make model``) at two buckets of two slots with a one-entry stash. At its full
size (three order IDs, two levels, two quantities and the snapshot together)
it runs past five minutes, so it is checked in five cut-down configurations
(``model/README.md`` lists them): three IDs with one level and one quantity,
two IDs with the snapshot, two IDs with two levels, two IDs with two
quantities, and two IDs with liveness. Stamps, levels and quantities therefore
never vary together with three IDs, and liveness with the snapshot is not
checked. It has engine messages applied
atomically, stalls for space, seals, flush pops in publication order, moves
of any entry into a free slot of its other bucket at any time between
operations (written, relinked and freed as three steps), eviction to the
stash and drains, hidden entries, the snapshot cursor with its move queue,
and a joiner. It checks that a lookup finds every live order exactly once,
that a move never hides an order, that every record holds the book, that the
open record matches the net change, that lists run from head to tail, and
that the flush completes. With two IDs a message never stalls for space, so
the liveness run shows only that the flush completes.

Writing it settled three points that are now part of this specification: a
message needs at most one free slot, lookups skip hidden entries, and a
queued order is looked up again when the cycler sends it. It leaves out
annexes, ECC, gaps, the ladder and the arbiter, and it abstracts the SRAM
into atomic slot accesses.

The word-level path is modelled in ``model/pipeline.m``, cycle by cycle, at
two words: the controller's issue, the registered pads, the part's read and
write latencies, forwarding of recent writes, and read-modify-writes (the
link patch, which the controller does not implement yet) whose write-back
takes the bus ahead of new requests. Requests
are served in the order write-back, engine, flush, snapshot. It checks that
every read returns the last value written in request order, that a
read-modify-write never loses a write, that responses come back in request
order, and that an engine request never waits as long as a read latency.

Hashing
-------

The order ID goes through a four-round Feistel permutation on 16-bit halves
with round keys ``K = {0x3A5C, 0xC96B, 0x5E1F, 0x91D7}``::

    L0 = id[31:16]; R0 = id[15:0]
    round i: y = R(i) ^ K[i]
             F = (y + rotl16(y, 5)) ^ rotl16(y, 11)     (addition mod 2^16)
             L(i+1) = R(i); R(i+1) = L(i) ^ F
    P = {L4, R4}

``P[31:15]`` is the primary bucket ``b1`` and ``P[14:0]`` the remainder
``r``. Annex kinds use ``b1 ^ 17'h1A5A5`` as their primary bucket, so an order
and its hidden entry share a bucket pair and annexes use another. The
alternate bucket is ``b2 = b1 ^ h(r)`` with::

    t = {r[1:0], r[14:0]} ^ {r[9:0], r[14:8]}     (17 bits each)
    h = (t == 0) ? 17'h00001 : t

The bucket bit is 0 in ``b1`` and 1 in ``b2``. A slot is ``{bucket[16:0],
way}``. From a stored slot, ``b1 = bucket_bit ? bucket ^ h(r) : bucket``,
``P = {b1 (kind-corrected), r}``, and the ID is the inverse permutation of P.

There are 131,072 buckets of two slots, and 200,000 orders load them to 76%.
At that load about 38% of inserts find all four slots taken and about half of
the entries sit in their alternate bucket, so displacement is a normal path.
A bucketized cuckoo table with two ways fills to about 89% before inserts
start to fail. Cuckoo hashing was chosen for its memory use at high fill, as
the comparison of hash schemes in the report "Sondy pro monitorování provozu"
(probes for traffic monitoring), FIT VUT technical report, section 2.2,
figure 5, also finds.

ECC
---

Extended Hamming code. Data bit ``i`` takes code position ``p(i)``, the
``(i+1)``-th integer at or above 3 that is not a power of two, so positions
run to 143. ``c[j]`` for ``j`` in 0..7 is the XOR of every data bit whose
position has bit ``j`` set. ``c[8]`` is the XOR of all data bits and
``c[7:0]``. On a full read, the syndrome ``s`` is the XOR of the stored and
the recomputed ``c[7:0]`` and ``e`` is the XOR of all 144 stored bits:

- ``s = 0`` and ``e = 0``: no error.
- ``e = 1``: single error at position ``s`` (``s = 0`` means ``c[8]``),
  corrected, counted, and written back by the requester that owns the slot.
  A position above 143 is uncorrectable.
- ``e = 0`` and ``s != 0``: double error, counted and raised, no correction.

A read of word 0 alone (a tag read) is not corrected and is only a hint.
Nothing is decided on a slot before the whole slot has been read and
corrected, with two exceptions that a single flipped bit cannot mislead:

- A slot whose tag shows ``ks = 000000`` is empty, because each occupied code
  is two bits away.
- An ID is absent from a bucket pair when no tag of it is within one bit of
  the ID's key and kind and no tag holds an invalid code. Any such near match
  is read in full first.

Check bits are computed in one of two ways, and never from a field value as
read:

- A slot write carries complete data, which the requester has read and
  corrected or is writing new. The controller computes the check bits from it.
- A link patch changes one link of a neighbour whose value is known: it points
  at the entry being linked or unlinked, or at the neighbour itself. The
  controller reads word 0, takes ``c' = c ^ H(old ^ new)`` over the link's
  positions (``c[8]`` follows by parity), and writes byte lane 3 of word 0 and
  the two byte lanes of word 1 that hold the link (lanes 3 and 2 for
  ``next``, 1 and 0 for ``prev``). A single error elsewhere in the slot stays
  a single error, and an error in the link itself is overwritten.

A patch costs three word cycles where a read, correction and two-word rewrite
cost six, which the budget below needs.

SRAM cycle budget
-----------------

A word cycle is one read or one write of one 36-bit word. A ZBT bus has no
turnaround, so every cycle the controller issues carries a word. At 90 MHz
and the rated input there are 24.35 core cycles per message for everything.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - path
     - word cycles
     - notes
   * - lookup, found in the primary bucket
     - 5
     - 2 tag reads, 3 reads completing the slot
   * - lookup, found in the alternate bucket
     - 7
     - 4 tag reads, 3 reads
   * - lookup, ID absent
     - 4
     - 4 tag reads, free slot taken from the tags
   * - link patch
     - 3
     - read w0, write w0 lane 3 and one link
   * - add, no displacement
     - 11
     - lookup 4, record 4, old tail 3
   * - delete of a clean order
     - 12
     - lookup 6, record 3, old head 3
   * - delete of a pending add
     - 13
     - lookup 6, neighbours 6, free 1
   * - amend keeping place, clean order
     - 12
     - lookup 6, record 3, old head 3
   * - amend keeping place, pending record
     - 8
     - lookup 6, record 2
   * - amend that moves, clean order
     - 13
     - lookup 6, record 4, old tail 3
   * - amend that moves, pending record
     - 19
     - lookup 6, neighbours 6, old tail 3, record 4
   * - message touching a sealed record
     - 15
     - lookup 7, hide 1, new record 4, link 3
   * - one displacement move
     - 9 to 15
     - 2 tag reads, 3 completing, 4 writes, 6 for a listed entry's neighbours
   * - stash drain
     - 8
     - 4 tag reads, 4 writes
   * - flush, per record
     - 5
     - 4 reads, then w0 (clean compact, or freed)
   * - flush, record on an edge level or with quantity 0xFFFFFF
     - 9 or 15
     - 5, and an annex lookup of 4 (none found) or 7, and for an annex the
       wide write of w1 and w2 and the annex freed
   * - snapshot, per slot
     - 1 or 4
     - tag read, and 3 more words of a clean order
   * - table clear, per slot
     - 4
     - four writes

Lookups average 6 cycles because half of the entries sit in their alternate
bucket. For the displacement term we take, at 200,000 orders, 38% of inserts
displacing, 1.3 moves per displacing insert, and 20% of moved entries listed,
which is 0.38 x 1.3 x 10.2 = 5.0 cycles per insert. The move count and the
listed share are assumptions, to be replaced by the figures that the
full-size fill runs report.

The three rated mixes at 3.70 M messages per second per partition:

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 14 14

   * - mix
     - messages
     - engine cycles per message
     - engine + flush, M cycles/s
     - bus busy
   * - add and delete churn
     - 50% add, 50% delete, 40% of deletes hitting a pending add
     - 14.2
     - 52.5 + 18.5
     - 79%
   * - amend-heavy
     - 15% add, 15% delete, 70% amend (3 of 8 keep place, half of them on
       pending records)
     - 13.9
     - 51.4 + 18.5
     - 78%
   * - book build
     - 80% add, 10% delete, 10% amend
     - 15.4
     - 57.0 + 18.5
     - 84%

The churn row combines the displacement of a full table with the deletes of
a 20,000-order book, where 40% of deletes hit an order added in the same
interval. In a book of 200,000 orders that share is about 5%, and the average
moves by 0.2 cycles.

The flush term assumes it runs at output line rate, 3.70 M records per second,
at 5 cycles per record. Records on the edge levels cost more and are not part
of the rated mixes. The rated input therefore needs the bus 78% to 84% busy,
and the book build leaves the least margin. The
controller issues one word per cycle and the engine must overlap messages to
keep it that busy. The measured target for the controller's occupancy under
load is 85%, reported by the full-length Verilator runs of the three mixes
(``make full``), which have not been run on the RTL yet.

The requirements state 10 cycles per message (37 M of 63 M usable, taking 70%
of 90 MHz) and about 15 M for the flush. The 90 MHz clock and the line rate
are external figures and we keep them. The per-message figure is internal. It
leaves out displacement (5.0 cycles per insert) and the neighbour patches that
a doubly linked list needs, so we replace it by the table above and require
the higher occupancy instead.

Pressure and cap thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inserts start to fail at about 89% of 262,144 slots, 233,308 slots. The
table must hold 200,000 live orders plus everything that a sealed interval and
its flush can add. A sealed record adds at most one slot beyond its live
order (a pending delete that still holds its slot). A message that arrives
during the flush adds at most one more (a hidden entry, or a pending delete in
the open interval). The flush of K records at output line rate lasts as long
as K messages take to arrive, so

    200,000 + 2K <= 233,308, K <= 16,654.

We take PENDING_CAP = 16,384, which gives 232,768 slots at the worst.
OCC_THRESHOLD leaves room for one more flush of K records:
233,308 - 16,384 = 216,924, and we take 216,900. STASH_THRESHOLD is 48 of 64,
which leaves 16 entries for inserts that fail while a pressure boundary waits
for the flush. Below OCC_THRESHOLD the stash is rarely used, so reaching 48
means the key set fills its bucket pairs unevenly. Orders outside the ladder
or above 2^24 hold an annex as well, so a book full of them reaches the
occupancy threshold early. That case is counted, not budgeted.

With PENDING_CAP at 16,384, a book build at the rated input closes an
interval by the cap every 4.4 ms.

Output rate and slip
~~~~~~~~~~~~~~~~~~~~

With 45-message frames the output carries exactly the input's 45 messages per
1,522 bytes of line time. An interval that conflates nothing therefore needs
one message more than it received, its interval end. A 10 ms interval of such
churn receives 36,958 messages, and its interval end takes 32 bytes more of
line time if it fits into the last frame, or a frame of its own, 114 bytes
(0.912 us), if not. With the input 100 ppm fast and the output 100 ppm slow,
the output needs 2.91 us more than 10 ms. The boundary slips by that much
every interval, and because the timer restarts at the seal the slip adds up.

The sustained limit with 45-message frames, 10 ms intervals and both clocks
100 ppm off is 99.97% of the rated input for traffic that conflates nothing,
3.6947 M messages per second. Frames of 279 messages take 9,010 bytes of line
time and carry 3.871 M messages per second, 4.7% above the rated input, so
the output keeps up with any input and any clock offset.

Figures that disagree
---------------------

Where two figures disagree we keep the external one and record the
arithmetic:

- An SRAM bus of 20 address, 36 data, clock, CE#, WE#, ADV/LD#, OE# and four
  byte writes is 65 signals, against the requirement's 64-pin buses and the
  64 pins of banks 7 and 0. OE# is tied low on the board, because a ZBT part
  turns its outputs off in the data cycle of a write, so each bus has 64
  pins.
- The requirements estimate about 240 of 259 I/O. The design uses 197: eight
  RGMII ports of 6 pins (48), two sets of PHY management pins of 7 (14), two
  SRAM buses of 64 (128) and 7 management pins. 62 pins stay free.
- The requirements allot 10 SRAM cycles per message at 70% of the bus. The
  90 MHz clock and the line rate are kept, and the budget above needs 78% to
  84%.
- The resource table gives the MACs 32 block RAMs. Each RX FIFO is 4,096
  words and each TX FIFO 8,192 words of 35 bits, 64 block RAMs in all,
  because a FIFO of half that depth holds only 5 full frames (61 us), less
  than the 100 us gap wait. The images then need 174 and 182 of the device's
  208 block RAMs.

Internal interfaces
-------------------

All are in the ``core`` domain. A transfer happens on a cycle where valid and
ready are both high.

RX frame stream (RX FIFO to arbiter), per line:

===============  ===  =========================================================
signal           dir  meaning
===============  ===  =========================================================
``data[31:0]``   out  frame bytes in wire order, first byte in [31:24]
``bytes[1:0]``   out  valid bytes in a last word, 0 means 4
``last``         out  last word of the frame
``valid``        out
``ready``        in
===============  ===  =========================================================

The frame starts at the destination MAC and ends before the FCS. Only frames
with a good FCS and a length of 60 to 9,018 bytes are delivered, and a frame
is visible only once it is complete.

TX frame stream (packetizer to TX FIFO), per partition: the same signals. The
TX FIFO adds preamble, SFD and FCS and sends each frame on A and B from one
buffer in the same cycle.

Engine operations (arbiter to engine):

==================  ===  ======================================================
signal              dir  meaning
==================  ===  ======================================================
``op_valid/ready``
``op_type[2:0]``    in   0 other, 1 add, 2 delete, 3 amend, 4 execute
                         (reserved), 5 gap
``op_side``         in
``op_id[31:0]``     in
``op_price[31:0]``  in
``op_qty[31:0]``    in   for a gap, messages lost (saturated)
``op_seq[63:0]``    in   message sequence number, the first lost for a gap
==================  ===  ======================================================

Boundary and flush (engine and flush sequencer):

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - signal
     - dir
     - meaning
   * - ``bnd_timer``
     - in
     - interval timer expired, held until sealed
   * - ``seal``
     - out
     - one-cycle pulse, the open interval is sealed
   * - ``seal_last_seq[63:0]``
     - out
     - last sequence number covered
   * - ``seal_flags[2:0]``
     - out
     - as in the interval end
   * - ``seal_gap_count[31:0]``, ``seal_gap_first[63:0]``,
       ``seal_gap_lost[63:0]``
     - out
     - gaps of the sealed interval
   * - ``flush_busy``
     - in
     - the sealed interval is not fully flushed yet, and the engine seals
       only when it is low
   * - ``ffs_req``, ``ffs_side``
     - in
     - find-first-set on the sealed pending bitmaps
   * - ``ffs_valid``, ``ffs_found``, ``ffs_index[11:0]``
     - out
     - its answer
   * - ``frec_req_valid/ready``, ``frec_req_level[12:0]``
     - in
     - pop the head record of a sealed level list
   * - ``frec_valid/ready``
     - out
     - the record popped
   * - ``frec_type[2:0]``
     - out
     - 1 add, 2 replace, 3 reduce, 4 delete, or 0 when the level is empty
   * - ``frec_side``, ``frec_id``, ``frec_price``, ``frec_qty``,
       ``frec_stamp[39:0]``, ``frec_outside``, ``frec_level_empty``
     - out
     - fields of the record, and whether it was the level's last

Engine to SRAM controller (slot level):

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - signal
     - dir
     - meaning
   * - ``req_valid/ready``
     -
     -
   * - ``req_write``
     - in
     -
   * - ``req_slot[17:0]``
     - in
     -
   * - ``req_mask[3:0]``
     - in
     - Read: 1111 is a full slot, corrected. 0001 is a tag read of word 0,
       not corrected. 1110 completes the slot whose tag was read last and
       corrects it with that word 0. Write: the words to write, word 0
       always included because it holds the check bits.
   * - ``req_patch``, ``req_link``, ``req_old[17:0]``, ``req_new[17:0]``
     - in
     - link patch of ``next`` (link 1) or ``prev`` (link 0) from a known
       old value to a new one
   * - ``req_data[134:0]``
     - in
     - complete slot data for a write
   * - ``req_tag[3:0]``
     - in
     -
   * - ``rsp_valid``, ``rsp_data[134:0]``, ``rsp_tag[3:0]``
     - out
     - responses in request order
   * - ``rsp_corrected``, ``rsp_uncorrectable``
     - out
     -

A read issued after a write or patch to the same slot returns the written
data, because the controller forwards words still in the SRAM's write
pipeline. Any access to a slot with a patch outstanding waits until the
patch's two writes have been issued, so a patch never works from a stale
word 0. The
snapshot port has the read signals only and is served in cycles in which the
engine port has no request.

Reset and clock loss
--------------------

Each domain has its own reset, asserted asynchronously and released
synchronously two cycles of its own clock after its cause ends. The causes
are a soft reset bit, the loss of the domain's clock (PLL lock or RX clock
presence), and the board reset, which resets the management domain and with
it all other domains. No port accepts a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - domain
     - reset of that domain alone
     - ports during the reset and in the first cycle after it
   * - ``rx<n>``
     - The line's MAC restarts and the frame on the wire is dropped. Frames
       stored but not yet started by the core are discarded when the
       pointers are zeroed by handshake. A frame the core has started is
       delivered to its end first. The arbiter runs on the other line.
     - RGMII input ignored. In the first cycle after the reset the receiver
       waits for the line to go idle, so a frame already under way is
       skipped. The core side shows no new frame until the handshake ends.
   * - ``core``
     - Both partitions, the core sides of all FIFOs and the counters restart.
       After the reset the settings are copied again and each enabled
       partition clears its table, then starts at conflated sequence number
       1 and interval 0 with a book-reset status. The frames received
       during the reset are lost, and the arbiter starts again at the first
       packet accepted afterwards, under the start-up rule.
     - The SRAM clocks stop and CE# is high. The RX FIFOs keep receiving and
       are emptied by handshake when the reset ends. The TX FIFOs finish the
       frame on the wire and discard the frames behind it. Register writes
       are taken by the management block and copied when the reset ends.
       Counter reads return 0. From the first cycle after the reset, a partition accepts
       nothing until its settings have arrived, and takes no operation until
       its table is clear.
   * - ``tx``
     - The TX MACs and the read side of the TX FIFOs restart. The frame on
       the wire is cut, and frames waiting in the TX FIFO are discarded.
     - TX_CTL low on all four outputs. The packetizer is not accepted until
       the pointers are zeroed by handshake, so its flush waits and no
       message is dropped inside the core, but the discarded frames leave a
       gap in the conflated sequence numbers on the wire.
   * - ``mgmt``
     - Only the board reset. It holds all domains in reset, returns the
       registers to their reset values and holds the PHYs in reset.
     - SPI ignored and MISO low, ``irq_n`` released, MDC low and MDIO
       released, PHY resets low. After the reset the SPI target ignores the
       rest of a frame that was cut and starts at the next chip select, and
       no partition starts before its settings have been copied.

A partition whose P_CTRL enable bit is 0 is held in reset, as if the core
reset applied to it alone. Its RX FIFOs keep receiving and overflow. The core
side of its TX FIFO is reset with it, so its output stops after the frame on
the wire. Enabling it clears its table and starts it like a core reset.

A lost RX clock (no edge for 2 us) holds its domain in reset, and the arbiter
runs on the other line. A lost PLL lock holds the core or tx domain in reset.
Each of these sets its sticky interrupt bit.
