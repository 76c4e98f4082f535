Conflation publisher specification
==================================

The unit takes two exchange partitions. Each partition arrives as a full
market-by-order feed on an A and a B line, and for each partition the unit
publishes a conflated feed on its own A and B outputs. One LFE5U-85F-8 in the
CABGA554 package carries two copies of the partition pipeline, one transmit
side shared by the four outputs, and a management block reached over SPI.

This file is the working specification. Numbers and bit positions given here
are normative for the RTL, the reference model and the testbench.

Clocks
------

============  ===========  ====================================================
clock         frequency    source and users
============  ===========  ====================================================
``mgmt``      50 MHz       board oscillator on D13 (PCLKT1_0); SPI, registers,
                           MDIO, supervision, reference of both PLLs
``core``      90 MHz       PLL 0 (VCO 450 MHz); partitions, SRAM controllers;
                           a phase-shifted copy forwards the SRAM clocks
``tx``        125 MHz      PLL 1 (VCO 500 MHz); four TX MACs; a 90 degree copy
                           forwards TXC
``rx0..rx3``  125 MHz      PHY RXC of p0 A, p0 B, p1 A, p1 B on H2, H3, H25, H24
============  ===========  ====================================================

Both PLLs share the 50 MHz reference, so ``core`` and ``tx`` are exactly
90:125. The receive clocks are independent and may drift by 100 ppm either way.

Full feed (input)
-----------------

A packet is an Ethernet II frame carrying IPv4 (IHL 5, no options) and UDP to
the line's multicast group and port, followed by a 16-byte feed header and
N messages of 32 bytes. All fields are big-endian.

Feed header:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       2     partition ID
2       2     message count N
4       8     sequence number of the first message
12      4     send time (ignored by the unit)
======  ====  ================================================================

Every message in a packet with N > 0 consumes one sequence number, so the
messages of a packet carry ``seq``, ``seq+1`` ... ``seq+N-1``. A heartbeat
packet has N = 0, carries the next sequence number the sender will use, and
holds exactly one unsequenced heartbeat message.

Messages:

======  ====  ================================================================
offset  size  field
======  ====  ================================================================
0       1     type: 0x01 add, 0x02 delete, 0x03 amend, 0x04 execute (reserved
              for partial execution), 0x0F heartbeat
1       1     side (add only): 0 bid, 1 ask
2       2     reserved, 0
4       4     order ID
8       4     price in ticks, signed (add, amend)
12      4     quantity (add, amend)
16      8     exchange time (ignored)
24      8     reserved, 0
======  ====  ================================================================

A sequenced message of any other type (0x04 included, until partial execution
is built) consumes its sequence number, is counted as unsupported and changes
nothing.

Conflated feed (output)
-----------------------

The output packet has the same framing. The destination MAC is the multicast
MAC of the output group (01:00:5E and the low 23 bits of the group), the
source MAC, source IP, group and UDP port come from registers, the IPv4 header
has TOS 0, identification 0, DF set, TTL 16, protocol 17 and a correct header
checksum, and the UDP checksum is 0. The A and B outputs of a partition carry
byte-identical frames.

Feed header: partition ID, message count, sequence number of the first
message, and in bytes 12 to 15 the interval number that the packet's messages
belong to. A heartbeat packet has count 0, the next conflated sequence number,
and one heartbeat message.

Messages (32 bytes, big-endian):

=====  =============  ========================================================
type   name           fields
=====  =============  ========================================================
0x11   add            order placed at the tail of its level
0x12   replace        order lost priority and goes to the tail of its level
0x13   reduce         order kept its place, quantity changed
0x14   delete         order removed
0x15   interval end   interval closed
0x16   status         gap or book reset
0x1F   heartbeat      unsequenced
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
1       1     flags: bit 0 pressure boundary, bit 1 boundary was deferred by
              a running flush, bit 2 pending-count boundary
4       4     interval number
8       4     conflated messages of the interval, this one excluded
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
4       4     gap: number of gaps merged in this message
8       8     gap: first missing sequence number
16      8     gap: messages lost
======  ====  ================================================================

Conflated sequence numbers start at 1 after a core reset, and every message
except the heartbeat consumes one. Interval numbers start at 0.

Conflation
----------

Order state is (side, price, quantity, stamp). The stamp is the low 40 bits of
the full-feed sequence number of the message that last put the order at the
tail of its level.

Per message, against the state at the last boundary (the order is *existing*
if it was live at that boundary):

- add of an absent ID: pending add, stamp = this message, appended at the
  tail of its level.
- add of an ID whose pending record is a delete of an existing order: the
  delete becomes a replace at the new level and side, stamp = this message,
  appended at the tail.
- add of a live ID, delete or amend of an ID that is not live, or a quantity
  of zero in an add or amend: protocol error, counted, no change.
- delete of a pending add: the record is unlinked and freed, nothing is
  published.
- delete of an existing order (clean, or pending replace or reduce): pending
  delete. A record that is already in the head group keeps its position;
  otherwise it is unlinked and inserted at the head of its current level.
- amend with the same price and a quantity not above the current one: the
  quantity changes and the record keeps its position and stamp. A clean order
  becomes a pending reduce inserted at the head of its level; a pending add,
  replace or reduce keeps its kind.
- any other amend (price changes or quantity rises): stamp = this message, the
  record is unlinked and appended at the tail of the new level. A pending add
  stays an add; a clean order or a pending replace or reduce becomes a
  replace.

Every level keeps one list per interval. Its head group (reduce, delete) comes
before its tail group (add, replace). A head-group record is inserted at the
head, a tail-group record is appended at the tail, so tail movers are in stamp
order.

The flush of an interval publishes, in this order: a book-reset status if the
interval is the first after a core reset, one gap status if the interval
contains gaps, then every bid level from best to worst, then every ask level
from best to worst, each level's list from head to tail, and last the interval
end. Pending add, replace, reduce and delete records publish add, replace,
reduce and delete.

Levels and ladder
-----------------

Each side has a ladder of 4,096 levels. Bid index ``i`` holds price
``BID_BASE - i`` and ask index ``i`` holds ``ASK_BASE + i``, so ascending index
is price priority. A price whose index would fall below 0 or above 4,095 sits
on index 0 or 4,095 with its true price kept, is flagged in its messages and
counted. The level number is ``{side, index[11:0]}``. The bases are taken when
the partition is enabled and never change while it runs.

Order store
-----------

The SRAM holds 262,144 slots of four 36-bit words. SRAM address is
``{slot[17:0], word[1:0]}``. A slot is one SECDED codeword of 135 data bits
and 9 check bits.

Data bits ``d[134:0]`` map to words as follows, check bits ``c[8:0]`` sit in
``w0[35:27]``:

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

==========================  ==============================  =================
entry                       w1                              w2
==========================  ==============================  =================
pending order, hidden       {next[17:0], prev[17:0]}        {index[11:0],
                                                            qty[23:0]}
clean order                 {price[31:0], 4'b0}             {4'b0, qty[31:0]}
annex, hidden annex         {price[31:0], 4'b0}             {4'b0, qty[31:0]}
empty                       0                               0
==========================  ==============================  =================

A pending order or hidden entry whose price lies outside the ladder or whose
quantity is 2^24 or more keeps its true price and quantity in an annex (for a
hidden entry, a hidden annex). Annexes are freed by the flush.

Kind and state, ``ks = {kind[1:0], iv, op[2:0]}``:

==========  ======  ===================================================
kind        code    meaning
==========  ======  ===================================================
empty       00      only ``ks = 000000``
order       01      op 001 clean, 010 add, 011 replace, 100 reduce,
                    101 delete; iv is the interval parity when pending
hidden      10      op as above, iv 0; a sealed record that a new
                    message touched before the flush reached it
annex       11      iv 0 annex, iv 1 hidden annex, op 000
==========  ======  ===================================================

Every occupied code has at least two bits set, so one flipped bit never makes
an occupied slot read as empty. Every code not listed is invalid and handled
as an uncorrectable error.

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
``P = {b1 (kind-corrected), r}`` and the ID is the inverse permutation of P.

ECC
---

Extended Hamming code. Data bit ``i`` takes code position ``p(i)``, the
``(i+1)``-th integer at or above 3 that is not a power of two, so positions
run to 143. ``c[j]`` for ``j`` in 0..7 is the XOR of every data bit whose
position has bit ``j`` set. ``c[8]`` is the XOR of all data bits and
``c[7:0]``. On read, the syndrome ``s`` is the XOR of the stored and the
recomputed ``c[7:0]`` and ``e`` is the XOR of all 144 stored bits:

- ``s = 0`` and ``e = 0``: no error.
- ``e = 1``: single error at position ``s`` (``s = 0`` means ``c[8]``),
  corrected, counted and written back by the requester that owns the slot.
  A position above 143 is uncorrectable.
- ``e = 0`` and ``s != 0``: double error, counted and raised, no correction.

Check bits are always computed by the SRAM controller from the complete data
that the requester supplies, which is data it has read and corrected or that
it is writing, never from a word as read.

Internal interfaces
-------------------

All are in the ``core`` domain unless stated. A transfer happens on a cycle
where valid and ready are both high.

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
with a good FCS and a length of 60 to 9,018 bytes are delivered, and a frame is
visible only once it is complete.

TX frame stream (packetizer to TX FIFO), per partition: the same signals. The
TX FIFO adds preamble, SFD, padding and FCS and sends each frame on A and B
from one buffer in the same cycle.

Engine operations (arbiter to engine):

==================  ===  ======================================================
signal              dir  meaning
==================  ===  ======================================================
``op_valid/ready``
``op_type[2:0]``    in   0 other (only advances the covered sequence number),
                         1 add, 2 delete, 3 amend, 4 execute (reserved),
                         5 gap
``op_side``         in
``op_id[31:0]``     in
``op_price[31:0]``  in
``op_qty[31:0]``    in   for a gap, messages lost (saturating)
``op_seq[63:0]``    in   message sequence number; for a gap, the first lost one
==================  ===  ======================================================

Boundary and flush (engine and flush sequencer):

=========================  ===  ==============================================
signal                     dir  meaning
=========================  ===  ==============================================
``bnd_timer``              in   interval timer expired, held until sealed
``seal``                   out  one-cycle pulse, the open interval is sealed
``seal_last_seq[63:0]``    out  last sequence number covered
``seal_flags[2:0]``        out  as in the interval end
``seal_gap_count[31:0]``   out  gaps in the sealed interval
``seal_gap_first[63:0]``   out  first missing sequence number
``seal_gap_lost[63:0]``    out  messages lost
``flush_busy``             in   the sealed interval is not yet fully flushed;
                                the engine seals only when it is low
``ffs_*``                  --   find-first-set on the sealed pending bitmaps:
                                ``ffs_req``, ``ffs_side`` in; ``ffs_valid``,
                                ``ffs_found``, ``ffs_index[11:0]`` out
``frec_req_valid/ready``   in   pop the head record of a sealed level list
``frec_req_level[12:0]``   in
``frec_valid/ready``       out  the record popped
``frec_type[2:0]``         out  1 add, 2 replace, 3 reduce, 4 delete
``frec_side``, ``frec_id``, ``frec_price``, ``frec_qty``, ``frec_stamp[39:0]``,
``frec_outside``, ``frec_level_empty``    out
=========================  ===  ==============================================

Engine to SRAM controller (slot level):

=====================  ===  =================================================
signal                 dir  meaning
=====================  ===  =================================================
``req_valid/ready``
``req_write``          in
``req_slot[17:0]``     in
``req_mask[3:0]``      in   read: 1111 full slot, corrected; 0001 word 0 only,
                            uncorrected. write: words to write; word 0 is
                            always written because it holds the check bits
``req_data[134:0]``    in   complete slot data for a write
``req_tag[3:0]``       in
``rsp_valid``          out  responses in request order
``rsp_data[134:0]``    out
``rsp_tag[3:0]``       out
``rsp_corrected``      out
``rsp_uncorrectable``  out
=====================  ===  =================================================

A read issued after a write to the same slot returns the written data. The
controller forwards words still in the SRAM's write pipeline.
