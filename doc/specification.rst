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

Clock crossings
~~~~~~~~~~~~~~~

We treat every pair of domains as unrelated, ``core`` and ``tx`` included,
although they share the PLL reference. The one exception is ``clk_sram``,
which is a phase of ``core`` from the same PLL and is timed as a synchronous
path. Every other signal that crosses goes through one of the synchronizers
below, and nothing crosses through logic that mixes two source domains.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - crossing
     - from, to
     - count
     - synchronizer
   * - ``rx_frame_count``
     - ``rx<n>`` to ``core``
     - 4 x 13
     - Gray count of complete frames, two flops per bit (``mac_sync``)
   * - ``rx_error_count``, ``rx_overflow_count``
     - ``rx<n>`` to ``core``
     - 4 x 4 each
     - Gray counts, two flops per bit
   * - ``rx_read_pointer``
     - ``core`` to ``rx<n>``
     - 4 x 13
     - Gray read pointer, two flops per bit
   * - ``rx_clear_request``, ``rx_clear_ack``
     - both ways
     - 4 each
     - two-flop levels of the pointer clear handshake
   * - ``rx_want_clear``
     - ``rx<n>`` to ``core``
     - 4
     - two-flop level, the OR of ``rx_rst`` and ``need_clear``
   * - ``rx_up``
     - ``rx<n>`` to ``core``
     - 4
     - two-flop level, ``rx_rst`` inverted
   * - ``rx_frame_memory``
     - ``rx<n>`` to ``core``
     - 4 x 8 RAMs
     - dual-clock block RAM, read only behind the frame count
   * - ``tx_frame_count``, ``tx_read_pointer``
     - ``core`` to ``tx``, ``tx`` to ``core``
     - 2 x 14 each
     - Gray count and pointer, two flops per bit
   * - ``tx_clear_request``, ``tx_clear_ack``, ``tx_want_clear``
     - both ways
     - 2 each
     - two-flop levels, as in the RX FIFO
   * - ``tx_frame_memory``
     - ``core`` to ``tx``
     - 2 x 18 RAMs
     - dual-clock block RAM, read only behind the frame count
   * - ``config_request``, ``config_acknowledge``
     - ``mgmt`` to ``core``, back
     - 2 each
     - two-flop levels of ``config_crossing``
   * - ``config_data``
     - ``mgmt`` to ``core``
     - 2 x 437
     - shadow register, loaded by the destination behind the request
   * - ``counter_request``, ``counter_acknowledge``
     - ``mgmt`` to ``core``, back
     - 1 each
     - two-flop levels of ``counter_crossing``
   * - ``counter_select``, ``counter_value``
     - ``mgmt`` to ``core``, ``core`` to ``mgmt``
     - 128, 32 pins
     - counter index and sampled value, loaded behind the request or the
       acknowledge
   * - ``frame_toggle``
     - ``rx<n>`` to ``mgmt``
     - 4
     - toggle per good frame, two flops
   * - ``clock_presence``
     - ``rx<n>`` to ``mgmt``
     - 4
     - bit 3 of a free-running divider, two flops
   * - ``pll_lock``
     - PLL to ``mgmt``
     - 2
     - two flops
   * - ``domain_reset``
     - ``mgmt`` to the other six
     - 6 x 3
     - reset synchronizer, set asynchronously, released through two flops;
       a third flop alone drives the domain's reset, and in ``tx`` a fourth
       drives the TX MACs and FIFOs
   * - ``board_reset``
     - pin to ``mgmt``
     - 2
     - reset synchronizer
   * - ``sram_clock_enable``
     - ``core`` to ``clk_sram``
     - 2
     - synchronous path into the clock ODDR, 288 degrees of ``core`` later
   * - ``spi_inputs``, ``phy_interrupt``, ``mdio_input``
     - pins to ``mgmt``
     - 3, 2, 2
     - two flops
   * - ``rgmii_receive``, ``sram_data_in``
     - pins to ``rx<n>``, ``core``
     - 4 x 5, 2 x 36
     - I/O registers, timed by the interface budgets in the interface
       document

The names are those that ``flow/cdc_bounds.py`` reports. It reads a routed
netlist, finds every load pin whose fan-in reaches a flop or pin of another
domain, and fails when such a pin belongs to no crossing above, when a
crossing or one of its instances is missing, or when a bound below is missed.
The delays are those of the routed netlist as nextpnr writes them to a delay
file (clock to output, every routed net arc, every LUT, and the setup time of
the load).

Bounds
^^^^^^

- **Gray counts.** Every bit is driven by one flop with no logic, and its
  path must be at most one period of the faster clock of the pair. The
  spread between the slowest and the fastest bit must also be below that
  period, which is 8.0 ns for every Gray bus here. The spread keeps two
  successive changes in order, and the path bound lets the zeroed counts of
  a clear arrive during the four cycles that the core side waits in its hold
  state.
- **Levels.** The path must be at most one destination period, so a level is
  seen two or three destination cycles after it changes, which the reset and
  clear sequences assume. A level comes from one flop, except
  ``rx_want_clear`` and ``tx_want_clear``, which OR two flops of the source
  domain. That OR cannot glitch, because ``need_clear`` is set during the
  domain reset and falls only after the reset has ended.
- **Second stage.** Every first-stage flop drives exactly one flop of its
  own domain, with no logic between. That path must leave at least 5 ns for
  the first flop to settle, so it may take 3.0 ns in the ``rx`` and ``tx``
  domains, 6.1 ns in ``core`` and 15.0 ns in ``mgmt``. In a reset
  synchronizer the first stage is the flop whose data input comes from no
  other flop of the synchronizer; the path from the second flop to the third
  carries no bound.
- **Handshake data.** The data is loaded no later than the source cycle
  that raises its flag, and the destination loads the data two edges after
  the edge that first sees the flag. The data path must therefore be at
  most the flag's shortest path, less the first stage's hold time, plus two
  destination periods. With the flag paths of this design that is about 23 ns for the
  settings and the counter index and about 41 ns for the counter value.
- **Resets.** The release path of each reset synchronizer, with the recovery
  time, must be at most one destination period, so a domain leaves reset three
  or four of its cycles after the cause ends (the TX MACs and FIFOs one
  cycle later), and the management domain two or three.
- **SRAM clock enable.** ``clk_sram`` captures 4 VCO periods (8.89 ns) after
  the ``core`` edge that launches, which is the bound. The script derives it
  from the PLL's phase settings in the netlist.
- **Frame memories and pins.** A frame's last word is written no later than
  the source edge that changes the frame count, and the read side reads only
  behind the synchronized count, so the RAMs carry no routed bound. The pins
  to ``mgmt`` have the second-stage rule only, and their pin timing is part
  of the interface budgets.

The 5 ns of settling follow from the usual estimate MTBF = e^(t/tau) /
(T0 x f_clock x f_data). We hold no metastability figures for this device and
take tau = 100 ps and T0 = 100 ps (assumed). At f_clock = 125 MHz and
f_data = 62.5 MHz, 5 ns gives about 2 x 10^8 years for one synchronizer bit,
and about 9 x 10^5 years for the 244 first-stage flops of the design.

Note that nextpnr gives the global clock networks no delay, so clock skew is
in none of these figures. nextpnr does not time a crossing against any
constraint either. It prints only the worst path of each clock pair, and when
the script is given the log of the route, it fails if that path and its own
worst path for the pair differ. The
check covers the structure and the routed delays of the crossings, not the
order of events in the handshakes, which the top-level cases exercise.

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
reset. A packet that a line has started to deliver when it goes down is still
taken, because its RX FIFO delivers a started frame to its end, and the line
counts as down for the hole and start-up rules only once it is between
frames. A line that is up but silent is waited for like any other, so each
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

These figures hold for frames of 45 messages. A 9,018-byte input frame is
2,255 words, so the FIFO holds one such frame and most of a second. The next
frame on a line fits only if the one before starts to drain within about
59 us (5,300 core cycles), so with 9 KB input frames a gap wait longer than
that loses the waiting line's next frame. The B copy of a packet also stays
unread until the A copy has passed, so B overflows first.

The arbiter's operation FIFO holds 1,024 operations (ten block RAMs), of
which 1,020 are used because the room flag keeps a margin of four for
operations in flight. When the engine stalls, the operation FIFO fills first
and then the RX FIFOs, so with 45-message frames the unit absorbs 1,470
messages, 397 us of the rated input, before a frame overflows, and with 9 KB
frames 1,020 messages and less than one frame. A longer stall loses frames on
both lines, which the arbiter later reports as a gap. The depth covers the
bursts of the sealed-amend mix (ER3), in which the engine runs at 22.1 cycles
per message on average against the 24.35 of the rated input and a FIFO of
512 operations lost one frame.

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
8       4     messages of this interval before the interval end, status
              messages included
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
MAX_MSGS if that is smaller, or after a cycle end. A cycle start always opens
a new frame, so a frame carries messages of one cycle only.

Snapshot frames are built in a buffer of their own (512 words, room for one
frame of up to 375 words and the start of the next) and are offered to the
output only once complete. A frame selector in front of the TX FIFO takes a
conflated frame whenever one is waiting and starts a snapshot frame only at a
frame boundary, when no conflated word is waiting and its model of the line
(25 bytes every 18 core cycles, each frame with 24 bytes of preamble, FCS and
gap) shows the line idle. Conflated words
that arrive while a snapshot frame is being copied wait in a bypass FIFO of
512 words, so the packetizer never waits for a snapshot frame. The conflated
frames, their bytes, their pacing and the flush are therefore the same as in
the shipping image. A conflated frame can leave up to one snapshot frame time
(12.2 us) later than it would without the upgrade.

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
cycle). The cycler counts the numbers from the publisher's strobe, one per
message that the flush hands to the packetizer, from 0 after a reset. A cycle
walks slot 0 to slot 262,143, then the 64 stash entries, and sends one order
message for each clean order it reads. It skips empty, pending, hidden and
annex entries.

The cursor is the oldest position not yet finished: a slot, or a stash entry
after the slots (position 2^18 + i for entry i). A clean order that a displacement, an
eviction or a stash drain carries from a position at or after the cursor to
a position at or before it is queued by order ID, because the walk would
miss it. The queue holds 2,048 IDs. A queued order is served ahead of the
walk and looked up again when it is sent, in its four slots and then in the
stash, so it goes out with its state at that time or not at all. An order
that a move carries forward past the cursor can be sent twice in one cycle,
and the joiner keeps the last copy. If the queue is full when a move must be
queued, the cycle is given up: no cycle end is sent, and a new cycle starts
with the next cycle number. The restart is registered: it takes effect one
cycle after the cycler finds the walk quiet, or in the stash walk or the
drain, with the queue overflowed, and in that cycle no read is issued (a
simulation-only check).

A cycle ends only when the queue is empty and, after that, the interval then
open has been sealed and its flush has finished. Every order that was pending
or hidden when the cursor passed it has then been published below the cycle
end's tag. After a reset the first cycle starts at the first seal, because
the SRAM holds the last run's entries until the engine has cleared the
table, and the engine seals only after the clear.

A tx reset discards the snapshot frame on the wire and the one being written
behind it, if any, so at most two snapshot frames of a partition are lost.
The selector starts a snapshot frame only when its line model has sent the
last one, and the model runs ahead of the TX MAC by no more than the time
to write and cross one frame, which is shorter than the frame itself takes
on the line. The cycler and the framer are in the core domain and do not see
the reset. The cycle goes on, the lost messages are never sent again, and
the cycle end still counts the orders that they carried. A receiver sees a
gap in the snapshot sequence numbers, and that gap is how a late joiner
knows that the cycle is incomplete.

The cycler reads only in SRAM cycles that no other requester asks for, and
never stalls another requester. It keeps up to eight tag reads (mask
``0001``) out ahead of the cursor and reads a slot whose tag is within one
bit of a clean order in full with a completion read (``1110``). A slot that
is written after its tag read was taken, as the controller's ``wr_seen``
reports, is read again, and so is a queued order whose buckets are written
during its lookup.

At idle a cycle takes one SRAM word per empty slot and four per clean order,
so with 200,000 orders it needs 862,144 words, 9.6 ms of the bus. Its
messages need 6.8 MB of the output line (200,000 orders in frames of 45),
54 ms, so at idle the line sets the cycle time.

Under load the snapshot gets the line time and the bus cycles that are left.
At the rated input an input packet and a conflated frame of 45 messages take
the same 1,522 bytes of line time, so a mix that publishes a share p of its
input messages leaves the snapshot 1 - p of the line (the interval ends take
less than 0.01%). A cycle of 200,000 orders then lasts 54.1 ms / (1 - p),
plus the wait for the next seal and its flush. The shares below are those of
the reference model on a book of about 200,000 orders, 10 ms intervals and
the reset PENDING_CAP.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - mix at the rated input
     - published
     - line left
     - cycle of 200,000 orders
   * - repricing of 500 hot orders
     - 1.5%
     - 98.5%
     - 55 ms by the line, about 115 ms as built
   * - amend-heavy
     - 96.9%
     - 3.1%
     - 1.7 s
   * - add and delete churn
     - 97.9%
     - 2.1%
     - 2.6 s
   * - book build (to 200,000 orders)
     - 98.3%
     - 1.7%
     - 3.3 s, longer than the build
   * - churn that conflates nothing, input 200 ppm faster than the output
     - 100%
     - none
     - never, the output itself slips

On a book this large a delete or an amend rarely meets a change of the same
interval, so only a hot set conflates. Under the hot-set mix the walk, not the
line, set the rate in the full-length run: about 1.8 M orders per second, 48%
of the line, so a cycle of 200,000 orders lasts about 112 ms and the wait for
the seal. The walk keeps one completion read out at a time, for the entry at
the cursor, and each clean order waits for an idle bus cycle and a full read
latency. We take that to be the cause, but it has not been traced cycle by
cycle. The cycle's 862,144 words are then about 9% of the bus, so the bus is
not the limit in any mix.

The requirements let the snapshot use only what coalescing and the flush
leave, and that rule wins, because the conflated output must stay
byte-identical between the images. As built, no cycle of 200,000 orders
completes within 100 ms at the rated input in any of the five mixes, and none
completes while input that conflates nothing arrives at the rated input with
45-message frames. With 279-message frames such input leaves 4.5% of the
line, 5.6 MB/s, and a cycle takes 1.2 s. A joiner that starts during such
traffic waits until the input thins out.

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
in its messages, and is counted once per add or amend that puts it there; an
amend that keeps its place is not counted. The book stays exact, because a
subscriber places orders by price and stamp and every level's tail group is
in stamp order. Only the publication order among different prices on an edge
level is lost.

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
6. A book-reset status, or a missing conflated sequence number, sends it
   back to step 1.
7. A missing snapshot sequence number before the cycle end drops the orders
   held from the cycle and sends it back to step 2 with its buffer kept.
   After step 4 the joiner no longer needs the snapshot group, and a missing
   snapshot number is ignored.

Step 7 leaves the argument below intact, because the buffer still starts at
J and the cycle finally taken has a start tag of at least J - 1 and no
missing number.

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
started. A pending or hidden record of that time is flushed before the cycle
end, which waits for the next seal and its flush. If X is live at Q, the last
change to X was therefore popped after that time and numbered at or below Q,
so its message has a sequence number above S, carries X's whole state, and
the joiner applies it. If X is absent at Q, either the joiner never held it or the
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
2^24 or more is stored as 0xFFFFFF, and so is the quantity of a record with an
annex.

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
2^24 - 1 is stored compact when the flush pops it. A stash drain writes it
wide, and a move keeps its layout. Any other clean order is stored wide, which
keeps its full state without an annex.

Entry states and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Execute applies one operation at a time in sequence order, and each row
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
     - clean compact (wide if its stored quantity is 0xFFFFFF), or freed if
       X is delete
     - directory head moves to next
     - w0 (w0, w1, w2 when wide)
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
sealed lists from the head (from the tail after an uncorrectable record, see
ECC) and leaves the new head's ``prev`` pointing at the
popped slot. That link is never followed, because nothing is linked at the
head of a sealed list and a sealed entry is never unlinked. A move therefore
finds whether its entry is a list end from the directory (the head and tail
slot of the entry's level and interval), not from the links, and points the
directory at the new slot there.

Placement and displacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A new entry is placed in the less full bucket of its pair, in the primary
bucket when both hold as many entries, and there in way 0 if it is free, else
in way 1. A slot is free only when it was read, its read was not
uncorrectable, and it holds the empty code. Every other kind of entry, a slot
whose full read is uncorrectable and a slot that was not read all count as
taken. The alternate bucket is not read when a tag of the primary bucket
matches the order exactly, unless the record found there is pending and the
primary bucket is full (see Window). A sealed record found in a primary bucket
with a free way therefore has its new open record placed in that bucket,
whatever the alternate bucket holds.

An annex is placed by a lookup of its own, which reads all four slots of its
pair in full. It takes the first empty way in the order primary way 0, primary
way 1, alternate way 0, alternate way 1, or the last empty way in that order
when the first one is the slot that the order's new record takes.

When all four slots are taken the engine searches for a displacement path
breadth first. It reads the other bucket of each of the four entries, and an
empty slot there gives a path of one move. If there is none, it reads the
other buckets of the four entries found in the other buckets of one lookup
bucket's two entries, and then of the other lookup bucket's, and an empty slot
there gives a path of two moves. Only when these reads fail does it follow a
single path of up to 31 buckets, reading ahead until it finds an empty slot.
The entries are then moved back along the path starting from the far end. Each
move writes the entry to its new slot with the bucket bit flipped, points its
neighbours' links (or the directory's head or tail) at the new slot, and only
then lets the old slot be overwritten, so every entry can be found by a lookup
at each step. The engine then repeats the lookup from the start, except for a
plain add, a drain step and a message whose own stash entry took the evicted
order (below), which take the freed slot at once.

If no path is found and the path passed a clean order, the first clean order
on it goes to the stash and the path up to it is shifted, which frees a slot.
A message on an order held in the stash leaves its stash entry when it is
placed, so when the stash is full and the message needs no annex, the
evicted order takes that entry. The entry is removed once the evicted order
has been read and found clean, three cycles before the evicted order is
written, so the write still goes to a free entry, and until the message is
placed it holds its order in execute alone. If the stash is full and the
message has no entry to give up, or the path holds no clean order, the
message stalls. It is retried after the next slot is freed, after a drain
step beside it has placed its order, or after 1,024 cycles, and the stall is
counted.

The stash holds 64 clean orders on chip, by order ID with side, price,
quantity and stamp. It is searched on each lookup. When the engine has
nothing else to do it drains the first stash entry into a free slot of its
bucket pair, displacing if needed. A drain step that finds no path does
nothing and marks its entry as tried, and the first entry is the lowest one
not tried. Every mark is cleared when a slot is freed, and after a failed
drain step no further drain step enters the window until then.

While the message at the head of the window is stalled for space and no
flush runs, dispatch offers drain steps to execute beside the window, one
entry after another. Execute takes one only while the message waits for its
retry and no pop waits, reads its four slots in full and searches the stash
itself. A step that places its order retries the message at once, because
the freed stash entry lets the message evict. When every entry has been
tried, the next retry period of the stalled message starts a new round,
because a walk that followed a single path may find another one. No drain
step goes beside a message that holds its order in execute alone.

The entries and their IDs are kept in block RAM (four blocks in the shipping
image, eight in the upgrade, per partition). Every read is registered, so
execute presents the entry's index at least a cycle before it takes the data.
The first ID for a drain is read in every cycle at a registered index, the
lowest of a register of the valid entries not yet tried, so it follows that
register two cycles late. A drain is therefore offered no earlier than three
cycles after a stash write, a removal, a failed drain, a freed slot or a
retry expiry, and a first ID read that met a write is never taken. A write
always goes to a free entry, so no read by execute meets a write to its own
entry. A message that gives its entry to an evicted order removes it first. The
ID search keeps its own copy of the IDs in eight small banks of distributed
RAM, and so does the snapshot's ID compare.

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
A record with an annex stores the quantity 0xFFFFFF, whatever its true
quantity, because the annex holds that. A message looks an annex up only for
a pending record whose stored quantity is 0xFFFFFF, and the flush only for
such a record that is not a delete. Either takes the record's own fields when
no annex is found, as for an order of quantity 2^24 - 1 inside the ladder. A
record at index 0 or 4,095 with another quantity has no annex and costs no
lookup, however many annexes its side holds.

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
it runs past five minutes, so it is checked in six cut-down configurations:
three IDs with one level and one quantity, two IDs with the snapshot, two IDs
with two levels, two IDs with two quantities, two IDs with liveness, and two
IDs with lookahead. Stamps, levels and quantities therefore never vary
together with three IDs, and liveness with the snapshot is not checked. It
has engine messages applied atomically, stalls for space, seals, flush pops in
publication order, moves of any entry into a free slot of its other bucket at
any time between operations (written, relinked and freed as three steps),
eviction to the stash and drains, hidden entries, the snapshot cursor with its
move queue, and a joiner. It checks that a lookup finds every live order
exactly once, that a move never hides an order, that every record holds the
book, that the open record matches the net change, that lists run from head
to tail, that no sealed record or hidden entry outlives its flush, and that
the flush completes. With two IDs a message never stalls for space, so the
liveness run shows only that the flush completes.

In the lookahead configuration a message is read before the flush pops,
moves, evictions and drain steps ahead of it have run, and is decided at its
turn. It shows that a message on a sealed record decided in execute order
never leaks a hidden entry (ER2), and that a stash search repeated after the
stash changed finds an order that an eviction or a drain moved (ER5).

Three further store configurations check the stash rules with buckets of
one way. With two buckets and three IDs, a delete or amend of the stash order
finds only clean orders and a full stash and gives its entry to the order it
evicts. The run checks that the order it then holds is in no entry and holds
the book, that every other order is found exactly once and that a stalled
message can always be taken, and with the snapshot on that the joiner holds
the book. With three buckets, four IDs and a pair for each ID, an add stalls
while the only free slot lies outside its pair, and a drain step beside it
that moves the stash order there lets it evict. This run leaves out amends,
moves of listed entries and the snapshot. Without the give step, with drain
steps held back while a message waits, or without the new round of the
retry timer, the stalled message waits for ever. The liveness of a stalled
add holds only while the live orders of every pair fit into its slots and
the stash; beyond that an add waits for a delete, which is the table's
capacity and not a hang. A message gives up its stash entry only once the
eviction is certain, because a message that gave its entry and then stalled
would hold its order while a seal passes, and a joiner whose cycle ran
meanwhile would miss an order that was live at the boundary.

Writing it settled three points that are now part of this specification: a
message needs at most one free slot, lookups skip hidden entries, and a
queued order is looked up again when the cycler sends it. It leaves out
annexes, ECC, gaps, the ladder and the arbiter, and it abstracts the SRAM
into atomic slot accesses.

The engine pipeline is modelled in ``model/pipeline.m`` one core cycle at a
time, at the same two buckets of two slots: dispatch with the same-ID rule,
the window with its stale bits, execute deciding in sequence order and posting
its writes and link patches, walks of one move, eviction and drain steps as
operations, the pop lane with its head read, its prefetch of the next record
and a stale bit for each, and the controller's in-order queue with link
patches, the hold on a slot with a patch open and a read latency of two
cycles. Execute takes a waiting pop between two operations, before or after
the message at the head, and while that message stalls for space. The model
checks that every value execute uses equals the store at its turn, that a
lookup finds every live order and no order is in two places, that reads and
decisions keep sequence order, that every codeword stays good, and that
nothing deadlocks. It decides a message that evicts into its own stash entry
in one step and has no drain steps beside the window, because with one
bucket pair an add never stalls while a slot is free.

The lane adds up to two reads in flight beside the window. With it, none of
the earlier sizes finished (two operations in the window with flush pops,
walks and the stash stopped unfinished after 8.9 million states), so
``make model`` checks five cut-down configurations:

- two IDs, the operation in execute alone beside the lane, walks and the
  stash, no prefetch
- two IDs, three operations in the window, the flush done whole between two
  operations and amends that keep their place
- two IDs, two operations in the window and the lane, without the prefetch,
  walks or the stash
- two IDs, the operation in execute alone and the lane with its prefetch,
  without walks or the stash
- three IDs, the operation in execute alone and the lane, without the
  prefetch, walks, the stash or amends, and with three further cuts: the
  flush asks for each pop in the cycle in which the lane empties, reads
  return after one cycle, and the interval is sealed only while the window
  is empty

The prefetch is therefore never checked together with walks, so a move of
the record that the lane has prefetched is not covered, and lookahead's stale
bits meet the lane only in the third. With three IDs the model leaves out a
flush that waits between pops, the hold on a slot with a patch open, and a
seal while a message is being read. Every configuration drops the key and
state of a hidden entry, which only the flush reads and which it frees
without looking at them. Amends that keep their place are
checked only with the flush done whole. Forwarding inside the controller is
left to the SRAM unit testbench.

Writing it settled these points:

- A move finds whether its entry ends a list from the directory, never from
  the entry's links. The flush leaves a sealed head's prev pointing at the
  slot it popped, and a move that followed it would patch a slot that is empty
  or holds another entry.
- A drain step that finds no free slot does nothing and marks its entry as
  tried. A drain that waited in execute would hold up the flush pops behind
  it.
- Lookahead issues no further reads for a marked operation, and execute reads
  it again from its tags.
- The requests of one operation are posted in the order of its changes. When
  one operation patches the same link twice (the tail record moved to the
  tail again), both patches are posted and the hold orders them.
- A seal changes no stored bit, so it marks no operation.
- The prefetch reads the slot that the head's next link named when the head
  was read, and that link may be out of date by then. The pop takes the
  prefetched record only if its slot is the head that the directory shows
  now and its stale bit is clear, and nothing more is needed.

Before the pop lane it found one case that the design did not handle. With
three IDs the table fills with hidden entries and sealed or open records. A
message that needs a new slot (an add, or a delete of a sealed record, whose
new open delete needs one) finds no free slot and no clean order to evict, so
it stalls in execute, and the only operation that can free a slot, the next
flush pop, was behind it in sequence. The pop lane resolves it. The pop is
decided while the message stalls, its write marks the message, and the
message is read again and takes the freed slot. The planted variant
``bug-no-lane``, in which a pop waits for the operations dispatched before
it, deadlocks as the design did, within 50,000 states at three IDs. With the
lane the three-ID run (``pipeline-stall``) completes with about 2.1 million
states and no deadlock, and it reaches a pop that passes a message stalled
for space. It needed the three further cuts above to finish, and
``bug-no-lane`` still deadlocks with each of them, so the run can still find
the stall deadlock.

With the lane it found a gap in the stale-read rule as written under Stale
reads. A posted write is compared with the operations in lookahead and the
records of the pop lane, but a pop can be decided while a message waits at
the head of the window, and that message is in neither. In the shortest trace
(two IDs), order A is added into slot 0 and the interval is sealed. An add of
B reads the tags of both buckets and reaches the head, the pop of A is decided
first and writes A clean, and the add then decides from a tag of slot 0 that
still shows a sealed add. Had the message been an amend of A, it would have
hidden a record that the flush had already published, which is the leak of
review row ER2. Every posted write must therefore be compared with every
undecided operation in the window, the one at the head included. The
lookahead module already marks all its entries, the head among them, and the
model does the same. The planted variant ``bug-head-unmarked`` keeps the rule
as written and fails the data check.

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
- ``e = 0`` and ``s != 0``: double error, not corrected and counted in
  ECC_FATAL, its only report. A message on an order whose slot is
  uncorrectable changes nothing and is counted as a protocol error.

A read of word 0 alone (a tag read) is not corrected and is only a hint.
Nothing is decided on a slot before the whole slot has been read and
corrected, with two exceptions that a single flipped bit cannot mislead:

- A slot whose tag shows ``ks = 000000`` is empty, because each occupied code
  is two bits away.
- An ID is absent from a bucket pair when no tag of it is within one bit of
  the ID's key and kind and no tag holds an invalid code. Any such near match
  is read in full first.

When the flush pops a pending or hidden record whose full read is
uncorrectable, it publishes nothing for it. The record's next link cannot be
trusted, so the flush pops the rest of that level from its tail backwards
along the prev links, down to the record whose prev is the damaged slot,
then writes the damaged slot empty, so no record of the sealed interval
stays behind, and goes on with the next level. The slot is freed only then,
because a move of the record behind it may still patch its next link. A second uncorrectable record met on that
walk ends the level, and the records between the two stay in the table
unpublished. A subscriber therefore misses the damaged order's change for
that interval and receives the records behind it in reverse order within
their level, which leaves its book as the full feed's apart from that order,
because it places orders by price and stamp. The damaged order is gone from
the store, so a later message on it counts as a protocol error. LIVE_ORDERS
still includes it.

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
   * - flush, record with quantity 0xFFFFFF
     - 23 or 24
     - 5, an annex lookup of 16, the wide write of w1 and w2, and an annex
       found is freed
   * - annex lookup read ahead by an annex entry
     - 4 or 7
     - 4 tag reads, 3 completing the annex
   * - annex lookup by execute
     - 16
     - four full reads
   * - annex write
     - 1 to 4
     - w0 to free it, w0 and w1 or w2 to change it, all four to make it
   * - snapshot, per slot
     - 1 or 4
     - tag read, and 3 more words of a clean order
   * - table clear, per slot
     - 4
     - four writes

Lookups average 6 cycles because half of the entries sit in their alternate
bucket. For the displacement term we take, at 200,000 orders, 38% of inserts
displacing, 1.3 moves per displacing insert, and 20% of moved entries listed,
which is 0.38 x 1.3 x 10.2 = 5.0 cycles per insert. The listed share is an
assumption. The fills measure 1.20 moves per walk, with the less full bucket
taken first (record full-04), so the bus term holds; what the fills miss is
execute's time per walk, not bus cycles.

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
at 5 cycles per record. A record at index 0 or 4,095 costs no more than
any other unless it has an annex. A message on an order with an annex
(outside the ladder, or of quantity 2^24 or more) adds an annex lookup and an
annex write, and so does a pop of such a record.

Two CI cases put most messages of a rated input on orders with annexes
(record sim-15). At the costs above, the mix of ``annex_outside_rate``, where
90% of the messages meet a record with an annex, needs 17.2 words per
message without annexes and 26.7 with them (an add 8 more, a delete 8, an
amend 10). That is 110% of the 24.35 cycles that a message may take, so no
schedule of the engine keeps that input while every annex lives in a slot of
its own. The mix of ``annex_qty_rate``, where 43% of the messages meet one,
needs about 21.8 words, 90% of the bus and above the 85% we take as the
controller's limit below. Both cases lose input and are listed as known
failures.

The rated input
therefore needs the bus 78% to 84% busy, and the book build leaves the least
margin. The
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
churn receives 36,958 messages, and its interval end takes
32 + 82 (45 - r) / 45 bytes more of line time if it fits into a last frame of
r messages, or a frame of its own, 114 bytes (0.912 us), if not. The figure
assumes PENDING_CAP raised above the interval's message count. At the reset
value of 16,384, input that conflates nothing closes an interval every
4.4 ms by the cap, and the timer never slips. With the input 100 ppm fast and the output 100 ppm slow,
the output needs 2.91 us more than 10 ms. The output line then carries each
interval's messages during the next interval, so an interval end leaves
about one interval after its seal, and that lag grows by about 2.9 us per
interval. The flush is idle as soon as it has handed the interval end to the
packetizer, so the backlog first fills the TX FIFO (32,768 bytes, 262 us of
line time). Once the FIFO can no longer take the rest of a flush before the
timer expires, the seal waits for the flush; because the timer restarts at
the seal and a longer interval holds more messages, each seal then comes
about 2.9 us later than the one before, and the boundary's delay adds up.

The 1.1-second drift run (record long-02) measured this. The lag of the
interval end behind its seal grew by 123 us (partition 0) and 100 us
(partition 1) before the first seal was deferred, at the 49th and the 39th
interval (0.49 and 0.39 s), not after about 90 as the FIFO's depth alone
suggests: part of the FIFO already holds the previous interval's tail at
each seal. Each later seal came about 2.6 us later than the one before, and
the seals' delays added up to 5.0 and 8.0 ms over the run, which
SLIP_CYCLES counts.

The sustained limit with 45-message frames, 10 ms intervals and both clocks
100 ppm off is 99.97% of the rated input for traffic that conflates nothing,
3.6947 M messages per second. Frames of 279 messages take 9,010 bytes of line
time and carry 3.871 M messages per second, 4.7% above the rated input, so
the output keeps up with any input and any clock offset.

Engine pipeline
---------------

A read through the registered pads, the ZBT pipeline, the decoder and the
response register at the engine's port takes about ten core cycles from the
engine's request to the corrected slot, and a
message needs two or three dependent reads (the tags of one or both buckets,
then the rest of one slot). One
message at a time therefore costs about 30 cycles however fast the decisions
are, against the 24.35 of the rated input. The engine overlaps the reads of
later operations with the decisions of the current one and keeps every
decision in sequence order.

=============  ===============================================================
stage          job
=============  ===============================================================
dispatch       takes the next operation, hashes its ID, starts its stash
               search, checks it against the window, and hands it to
               lookahead
lookahead      up to four operations ahead of execute: issues their tag reads
               and completion reads and holds the results
execute        one operation at a time in sequence order: applies the
               conflation rules, updates the directory and the bitmaps, and
               posts its writes and link patches without waiting
controller     serves the engine's requests in the order it accepted them,
               runs link patches internally, forwards words still in the
               SRAM's write pipeline, and gives the snapshot the cycles that
               nobody else asked for
=============  ===============================================================

Each stage is its own module. Hand-offs between stages are registered, and no
enable wider than one stage's own registers comes from one state register.
The engine's port to the controller holds two requests, the register that
the controller reads and a skid register behind it. Execute and lookahead
enter a request whenever the skid register is empty (execute first), so the
controller's ready reaches no stage; a request that enters an empty port
reaches the controller in the next cycle as before, and the order of
requests is kept. Execute's sequencer waits on the level directory's room
for an update through a flip-flop of its own, loaded from the directory's
room of the next cycle, so the gate's net starts beside execute and not at
the directory.

Operations
~~~~~~~~~~

Everything that reads or writes the store is an operation that execute
decides, one at a time:

- a message from the arbiter (add, delete, amend, gap, other);
- a flush pop, requested by the flush sequencer for a sealed level;
- a stash drain step, issued by dispatch when no message is waiting, the stash
  is not empty and no drain step is in the window, or beside the window while
  the message at the head is stalled for space and no flush runs.

Messages and drain steps in the window are decided in sequence order. A pop waits in a lane
of its own and is decided between two of them (see Window). A seal happens in
execute between two operations. The flush therefore reads and writes sealed
records only through execute, and whether a message finds a sealed record
already flushed is decided by the order of the two decisions in execute, not
by a cursor. The flush sequencer still asks for one pop at a time and waits
for its record. It asks only while the packetizer has room for one more
message, so the record is taken in the cycle it arrives. The room flag is
registered in the packetizer from the ring and descriptor counts plus the
message written in that cycle, and only the flush writes there, so room that
is shown stays until the record comes. The packetizer's ready is this flag
itself, so no count compare lies between a message and the frame
registers; the flag is never set on a full ring or full descriptors, and it
sees the ring's free mark a cycle late. While the TX FIFO is full or the tx
domain is in reset, the flush therefore waits before its next pop, and
execute never holds a decided record for the output.

Window
~~~~~~

The window holds the messages and drain steps that have left dispatch and
not yet left execute, at most five: four in lookahead and the one in execute.
A flush pop waits in a lane of its own beside them. Its order against the
messages is free (a message that reaches a sealed record first hides it), and
a message that stalls for space must not hold up the flush that frees the
space. For each operation the window holds the operation, the two buckets it
depends on, the raw word 0 of each slot whose tag was read, the corrected
slot of each completion read, its stash search result and a stale bit.

============  ==================================================  ===========
operation     buckets                                             reads
============  ==================================================  ===========
message       primary and alternate bucket of its order ID        tags, then
                                                                  completion
flush pop     the bucket of the level's head slot, read from the    one full
              directory's second port when the pop enters its       read
              lane
drain step    both buckets of the first stash entry's ID          tags, then
                                                                  completion
annex entry   both buckets of the annex of the message behind it  four tags,
                                                                  then
                                                                  completion
============  ==================================================  ===========

A tag is near when it is within one bit of the wanted key and kind or holds
an invalid code. Each entry goes through these read phases:

===========  ==============================================  ==================
phase        reads                                           next
===========  ==============================================  ==================
primary      tags of both ways of the primary bucket         completion if a
                                                             tag matches the
                                                             order exactly,
                                                             else alternate
alternate    tags of both ways of the alternate bucket       completion, or
                                                             done when no tag
                                                             is near
completion   ``1110`` for the first two near tags in way     extra, or done
             order, each with its raw word 0
extra        tags of the alternate bucket                    done
===========  ==============================================  ==================

The extra phase runs only when the completion found the order pending in a
full primary bucket, because a sealed record needs a free slot for the new
open record. A drain step always reads both buckets. An annex entry starts
in the alternate phase with all four tags to read.

Tags are read raw, so an exact match in the primary bucket can come from a
flipped bit of a neighbour's tag. When the alternate tags were skipped and
no completed slot holds the order, execute reads all four slots in full
before it decides.

The pop lane reads its level's head, tail and pending bit from the
directory's second port and then the head record in full. It keeps that
directory entry current by applying every directory write of execute to it,
and as soon as a record is in it reads the record that follows on the list.
The flush asks for the pops of one level one after another, so the next pop
usually finds its record waiting, and a pop then takes about 18 cycles from
request to record instead of about 33. Each of the two records has its own
stale bit, kept like those of the window.

The reads of the pop lane go first, then those of the entry in execute, then
those of the entry after it, then those of the lowest ring index. A message
whose order ID equals that of an operation already in the window (a follower)
issues no reads, because the earlier operation will change what it would
read, and is read at execute like a stale one.

Annex entries
~~~~~~~~~~~~~

An annex lookup after the message's own lookup would cost execute one read
latency and 16 words in series. Dispatch therefore puts an annex entry into
the window just ahead of a message whose own terms need an annex:

- an add whose price lies outside the ladder of its side,
- an amend whose price lies outside both ladders, because an amend carries
  no side,
- an add or amend of quantity 2^24 or more.

The entry takes one of the window's five places, carries the message's order
ID and reads the annex's bucket pair (primary bucket ``b1 ^ 17'h1A5A5``). Its
tags are tested against the annex kind and the order's key, so an annex tag
with one flipped bit is near and the completion phase reads it in full. An
entry follows an earlier message on its order like any operation, but no
message follows an entry, its own message included. Dispatch sends the pair
only when the window has room for both, and waits for that room, because a
message on an annexed order that goes alone keeps the window full. While the
head is stalled the message goes alone, because the pops and drain steps that
free its space leave dispatch only between operations.

Execute takes an annex entry in three states (``E_LOAD``, ``E_APRE`` and
``E_AEVAL``) and an idle cycle. It keeps the annex, the free slots and the
walk victim of the pair as ``E_AEVAL`` does after its own lookup, and retires
the entry. While the annex waits for its message no pop starts, and nothing
else writes in between. The message then skips its own annex lookup. The entry's reads are used only
when they are current (no stale bit, no follower), all four tags were read,
at most two tags were near and no completion carries an ECC flag. Otherwise,
and for a message that met an annex without an entry (a delete, an amend
whose price lies inside the other side's ladder, an amend below 2^24 of an
order with an annex), execute looks the annex up itself.

The window is four deep because a message's reads take about 40 cycles at a
bus of one word per cycle (three latencies and seven words) and execute takes
about ten cycles for a message whose reads are complete. Four operations
ahead hide the reads of a burst, and at the rated input the bus, not execute,
sets the pace.

Stale reads
~~~~~~~~~~~

The controller serves the engine in the order it accepted the requests, so a
read accepted after a write returns the written data. A read accepted before
a later write returns old data, and the window must not use it. Every write
and link patch that execute posts is therefore compared, by bucket
(``slot[17:1]``), with the two buckets of every undecided operation in the
window, the one waiting at its head included, and with the records of the pop
lane. A match sets that operation's stale bit,
unless the operation has issued no read yet, because its reads will then see
the write. This compare is the engine's write log. It covers every
allocation, free, move, hide, pop and patch, because each of them is a write
to a slot of some bucket.

When a stale operation or a follower reaches execute, execute reads the four
slots of its two buckets in full itself, 16 words in one batch that goes
ahead of lookahead's reads at the port, and posts nothing until they are
back. No engine write is accepted between these reads and their use, so the
data is current. A re-read costs one latency and 16 words. Lookahead does not
read a stale entry again, because its own re-read ran the tag phases and the
completion one after the other, three latencies that held execute for about
47 cycles in ``er3_sealed_amend`` and 54 in ``r1_amend_all``. Buckets are
spread uniformly over 131,072, so an unrelated write hits one of the eight
watched buckets with a probability of about 1 in 16,000, and re-reads come
from real dependences, such as a later message on an order whose record an
earlier one changed, moved or linked to.

Dispatch starts a stash search for an operation as it enters lookahead, when
the stash is not empty and the search unit is idle, and the result arrives in
the entry about ten cycles later. A count of stash changes is kept with it.
Execute uses the result only if that count has not moved since the search
began, and searches again otherwise, so an order that an earlier operation
evicted to the stash or drained from it is found where it is. The
stash changes only on an eviction, a drain and a message on a stash order,
which are rare below the occupancy threshold. A drain step whose stash entry
is gone by the time it executes does nothing.

Displacement and annexes in execute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Execute places an order, a drain step's order or a new open record by the rule
in Placement and displacement, which keeps the two buckets of a pair level.
That leaves fewer pairs with all four slots taken, so fewer inserts walk. In
the full-length fills of 200,000 orders the walks per partition fell from
about 14,500, when the primary bucket was filled first, to about 11,500. An
entry placed in its alternate bucket costs a later lookup the alternate tags,
which lookahead reads ahead of execute.

A displacement walk runs inside execute, which issues the walk's reads itself
and waits for them. Each move writes the moved entry's new slot before its old
slot is rewritten, and every write of the walk marks the operations in
lookahead whose buckets it touches. Those operations are re-read only when
they reach execute, after the walk has ended, so a lookup never uses a read
taken in the middle of a move.

The walk starts with up to three wide steps, each one batch of reads that
costs a single read latency. The first reads both ways of the other bucket of
each of the four entries of the lookup, whose remainders the lookup's tags
already hold, and in the same batch completes each of those entries that the
window read only as a tag. An add that finds all four slots taken and needs
no annex issues this batch in its base state, so that the batch runs while
the add is decided. An empty way there is taken at once, and an entry that
sits in its alternate bucket is preferred, because the move takes it back to
its primary bucket. The entry is already in execute, so the move waits for no
read of its own. Otherwise the second step takes the lookup bucket chosen by
a free-running 16-bit LFSR, computes the other buckets of the two entries in
the other bucket of each of its entries from the first step's tags, and reads
those four buckets as tags. The third step does the same for the other lookup
bucket. A path from any wide step is moved from the far end. The far entry of
a second-step path is read in full just before it moves, and the lookup's
entry then comes from the first batch, with the link patches of the first
move applied to it.

Completion reads of a wide batch carry the tags ``1xx110``, with the lookup
way in bits 4 and 3, a code that the pop lane's ``000110`` and ``001110``
leave free. Their word 0 is the raw tag that the window returned, kept with
its check bits. The controller counts no errors on completion reads, so
execute strobes ``ecc_used_corrected`` or ``ecc_used_fatal`` for each one
that returns corrected or uncorrectable, and writes a corrected slot back in
full before the walk goes on. Tags of a wide batch are kept apart from the
lookup slots, so the lookup entries stay in place for the move. After an
annex lookup the lookup slots are no longer held, and the batch carries tags
only.

When no wide step finds an empty way, the walk follows a single path of up to
31 buckets from one of the lookup's entries, and in each further full bucket
it takes a way whose entry is not already on the path, both choices from the
same LFSR. The first four entries of that path are read in full while the
walk looks for an empty slot and are kept, with the link patches of earlier
moves applied to the kept copies, so only longer walks read their entries
again before moving them. After any walk a plain add takes the slot that the
walk freed at once, and so do a drain step and a message that gave its stash
entry to the evicted order. Any other operation is read again.

A wide step chooses its path from tags, which are not checked, so the full
read of each entry is checked against its path before the move. If that
check fails, the operation is read again and walks the single path, because
the wide step would pick the same entry again.

The full-length fills of 200,000 orders at the rated input give the walk
figures below (``full_fill_random``, partition 0, counted over the whole fill
by the simulation-only profile of execute, which writes
``engine_profile.txt`` into the run's output folder). The mean walk length at
200,000 orders is 1.20 moves, and 99% of the walks end in a wide step.

===================================  ==============  ===============
figure                               primary first,  less full
                                     tag batch       bucket, batch
                                                     with entries
===================================  ==============  ===============
walks                                14,471          11,497
moves per walk                       1.17            1.20
ending in wide step 1, step 2, path  87%, 12%, 1%    85%, 14%, 1%
execute cycles per walk              60.6            51.4
wait for the first batch, cycles     22.3            31.3
full reads of an entry to move it    16,634          2,206
wait for each of those, cycles       17.1            17.2
===================================  ==============  ===============

The first batch now carries up to 12 more words, which costs about nine
cycles of issue, and saves the move's own read and its latency. The single
path alone took 3.9 read steps, 3.9 moves and 94 cycles per walk on the fill
test of the store unit bench.

Annex writes are issued by execute and waited for, and so are the annex
lookups that no annex entry read ahead (see Annex entries) and those of the
flush's pops. A lookup by execute reads the four slots of the pair in full
and costs about 32 cycles.

Controller ordering
~~~~~~~~~~~~~~~~~~~

The controller holds up to eight accepted requests, the one whose words are
being issued included, and issues them in order. A link patch reads word 0 of
its slot, computes the new check bits from the known old and new link, and
writes byte lane 3 of word 0 and then the link's two lanes of word 1. The
patch leaves the queue when its read is issued and stays open until its
second write has been issued. At most four patches are open, and a patch at
the head of the queue waits while four are. The writes of an open patch go
out as soon as its read returns, ahead of the queue.

A request to a slot with an open patch waits at the head of the queue, and
the requests behind it wait too. The wait starts when the patch's read is
issued, not when it returns, because a write issued in between would be
overwritten by check bits built from the older word 0. A second patch or a
write therefore never works from the word as it was before the first patch.

Forwarding takes each byte lane from the youngest write to the same word in
the last six issue cycles (write latency 2 and read latency 4). A patch's
word 0 write is recorded in all four lanes, because its read returned the
whole word, and its word 1 write only in the link's two lanes. The other lanes
of word 1 come from the SRAM, which holds the same value there before and
after the patch.

A completion read (``1110``) carries the raw word 0 that the requester's tag
read returned. The controller reads words 1 to 3, decodes the slot with that
word 0 and returns the corrected data with its flags. If the slot was written
in between, the operation is stale and its result is never used, so the
controller does not count errors on completion reads. Execute counts the
errors of the completion results that it uses. ECC_CORRECTED and ECC_FATAL
therefore add the engine's full reads (``1111``) and the strobes
``ecc_used_corrected`` and ``ecc_used_fatal``. Tag reads, completion reads
and snapshot reads are never counted by the controller.

The controller turns the bus around from a read to a write with one idle
cycle. Posted writes are grouped by the queue, so a message costs one or two
turnarounds.

A snapshot word is issued only in a cycle in which the queue is empty, no
patch is open and the engine offers no request (``req_valid`` low). A
request offered in the next cycle is issued two cycles later at the earliest,
as it would be without the snapshot, so a snapshot read never delays an
engine request. The snapshot port takes a new request once every word of the
previous one has been issued. ``wr_seen`` is asserted in the cycle after the
write or patch is accepted.

We measure occupancy under load as the cycles in which an engine or patch
word is issued (``occupancy_busy``) over the cycles in which the engine has a
request queued or a patch open (``occupancy_pending``). Both are one-cycle
outputs of the controller for the full-length runs, and neither is a
register.

How the review findings are met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ================================
failing case                                 rule above
===========================================  ================================
a patch and a later write on one slot        a request waits for the open
(ER1)                                        patch's write
flush and execute on a sealed record (ER2)   the flush pop is decided in
                                             execute and its writes mark
                                             stale reads
a record moved or freed under a later        bucket compare, re-read at
message (ER4)                                execute
a drain racing an add (ER5)                  drain steps are operations, the
                                             stash is searched at execute
a lookup during a move                       re-read after the walk
===========================================  ================================

Execute cycles
~~~~~~~~~~~~~~

With its reads complete, a message spends one cycle in each of seven steps
(load, slot tests, lookup result, base state, preparation, decision, commit),
one cycle per directory write and per request it posts, and one idle cycle in
which the boundary tests catch up. The slot tests are registered apart from
the lookup result, which costs a cycle and keeps the wide compare of four
slots out of the path into the record registers. A pop needs no idle cycle,
because no seal can come while the flush runs.

The directory answers a read in two cycles and takes a write at once.
Execute reads the level that a record leaves during the base
state and the level that it joins during the preparation, so neither read
costs a cycle of its own, and every later directory write to a level it has
read is applied to its copy. Sets and clears of the pending bits wait in a
queue of 16 for the bitmap words, and a find-first-set waits until that queue
is empty.

A pop whose record is waiting in its lane spends five cycles in execute
(check, record, price, write, directory) with the inverse hash of the order
ID running alongside.

The profile of the full-length runs gives these execute cycles per step. The
earlier figures are those of the engine before the wide batch carried the
lookup entries and before execute read stale operations itself.

==========================================  ========  =====
step                                        earlier   now
==========================================  ========  =====
add with its reads complete, idle included  11        11
flush pop with its record waiting           5         5
walk, mean over a fill                      60.6      51.4
re-read of a stale operation or a follower  47 to 54  33
==========================================  ========  =====

In a fill at the rated input every add is also popped once, so a message
costs execute 16 cycles before it walks, and execute stands idle about four
more per message with an operation in the window whose reads are not back.
The walks add about three cycles per message over the whole fill, and more
near its end, where most of them fall.

On the unit bench with one word per cycle and a ten-cycle latency at the
engine's port (eleven with its response register), a stream of adds takes
12.0 cycles each for 10.9 words, deletes of clean orders 12.1 for 9.9, and
amends that move a pending record 15.6 for 15.3. Execute and the bus
are close, and both stay well inside the 24.35 cycles that a message may take
with its share of the flush.

A sealed record touched by a message is hidden in place with one write of word
0, and the new open record goes into a free slot that the message's own tag
reads found. If the lookup is incomplete (more than two near tags, or the
alternate bucket skipped on a tag that did not hold the order), execute reads
all four slots in full. If neither bucket has a free slot, the new record is
placed like an add, with a walk. A message that stalls for space stays at the
head of the window while pops, seals and drain steps beside it go on, and is
tried again after the next freed slot, a drain step beside it that placed its
order, or 1,024 cycles.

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
is visible only once it is complete. A frame whose first word has been taken
is delivered to its end, even while the line's RX domain is in reset. Only
the core reset empties the FIFO with such a frame in it.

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
       only when it is low; a flip-flop that the publisher's reset sets and
       that falls in the first cycle after the reset, so no reset term
       follows it
   * - ``ffs_req``, ``ffs_side``
     - in
     - find-first-set on the sealed pending bitmaps
   * - ``ffs_valid``, ``ffs_found``, ``ffs_index[11:0]``
     - out
     - its answer
   * - ``frec_req_valid/ready``, ``frec_req_level[12:0]``
     - in
     - pop the next record of a sealed level list, asserted only while the
       packetizer has room for the record
   * - ``frec_valid/ready``
     - out
     - the record popped, taken in the cycle it is valid
   * - ``frec_type[2:0]``
     - out
     - 1 add, 2 replace, 3 reduce, 4 delete, or 7 when the answer carries no
       record and only ends the level. The flush walk publishes types 1 to 4
       and takes any other answer without a message.
   * - ``frec_side``, ``frec_id``, ``frec_price``, ``frec_qty``,
       ``frec_stamp[39:0]``, ``frec_outside``, ``frec_level_empty``
     - out
     - fields of the record, and whether it was the level's last

Engine to SRAM controller (slot level). Reads are answered in request order,
writes and patches are posted and have no answer.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - signal
     - dir
     - meaning
   * - ``req_valid/ready``
     -
     - ready is low while the eight-entry queue is full or the controller
       is in reset
   * - ``req_kind[1:0]``
     - in
     - 0 read, 1 write, 2 link patch
   * - ``req_slot[17:0]``
     - in
     -
   * - ``req_mask[3:0]``
     - in
     - Read: ``1111`` full slot, corrected. ``0001`` tag read, word 0 raw.
       ``1110`` completion, words 1 to 3 decoded with ``req_word0``. Write:
       the words to write, word 0 always included because it holds the
       check bits.
   * - ``req_data[134:0]``
     - in
     - complete slot data of a write
   * - ``req_word0[35:0]``
     - in
     - raw word 0 for a completion read, as the tag read returned it
   * - ``req_link``, ``req_old[17:0]``, ``req_new[17:0]``
     - in
     - link patch of ``next`` (1) or ``prev`` (0) from a known old value to
       a new one
   * - ``req_tag[5:0]``
     - in
     - returned with the answer
   * - ``rsp_valid``, ``rsp_tag[5:0]``
     - out
     -
   * - ``rsp_data[134:0]``
     - out
     - corrected slot for ``1111`` and ``1110``
   * - ``rsp_word0[35:0]``
     - out
     - raw word 0 for ``0001``
   * - ``rsp_corrected``, ``rsp_uncorrectable``
     - out
     - decoder flags for ``1111`` and ``1110``
   * - ``ecc_used_corrected``, ``ecc_used_fatal``
     - in
     - one-cycle strobes from execute for a completion result it used, added
       to the controller's error counters
   * - ``wr_seen``, ``wr_seen_slot[17:0]``
     - out
     - a write or patch to this slot was accepted, for the snapshot

The controller's reset is the partition's ``run_rst`` registered once, and
``run_rst`` also enters the controller as ``rst_next``. Both readies and both
response valids are flip-flops cleared a cycle ahead by ``rst_next``, so no
reset term lies between the controller and the engine, and no port is ready
or valid in a cycle in which the controller is in reset.

The engine registers the whole response at its port before any stage decodes
it. The controller's decoder sits by the SRAM pads, and its flags and tag
would otherwise cross the die into the engine's tag decode, near test and
write-back select in one cycle. The register adds a cycle to every read. The
stale tests stay exact, because an entry is marked by every write offered from
the cycle it starts until it retires, and execute uses its own reads only when
all of them are in.

Two parts of the tag test are made in the cycle in which the engine registers
the response, from the controller's tag word and the remainder of the entry
that the response's tag names: the 18-bit difference of the tag's kind, bucket
bit and key remainder from the wanted ones, and the empty, valid-code and
order-kind tests of the kind and state field. The near test (at most one bit of
the difference set, tested in groups of four bits joined in a balanced tree,
five LUTs deep) and the exact test then start at
these flip-flops in the next cycle, as before, and no cycle is added. Only the
tail entry's remainder is written, and it has no read outstanding.

The snapshot port has the read signals only (``snp_req_*``, ``snp_rsp_*``,
tag of 4 bits). Its words are issued one at a time, each in a cycle in which
the engine's queue is empty and no patch write is waiting, so a snapshot read
never delays an engine request by more than the cycle already issued.

Engine to snapshot cycler (upgrade image):

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - signal
     - dir
     - meaning
   * - ``mv_valid``, ``mv_id[31:0]``
     - out
     - one-cycle strobe for every move of a clean order: a displacement, an
       eviction to the stash or a drain
   * - ``mv_from[18:0]``, ``mv_to[18:0]``
     - out
     - the places: bit 18 set is stash entry ``[5:0]``, otherwise slot
       ``[17:0]``
   * - ``stash_rd_index[5:0]``
     - in
     - stash entry to read
   * - ``stash_rd_key[31:0]``
     - in
     - an order ID to compare with the entry read (the cycler's queued order)
   * - ``stash_rd_valid``, ``stash_rd_id[31:0]``, ``stash_rd_data[104:0]``
     - out
     - that entry one cycle later: valid, order ID and ``{side, price, qty,
       stamp}``
   * - ``stash_rd_match``
     - out
     - one cycle later: the entry is valid and its ID equals
       ``stash_rd_key``. The compare is made in the stash, before the
       register, so that the cycler's scan decides on one flip-flop after
       the route between the two units

The strobe must come no earlier than the write of the new place and no later
than the write that overwrites the old place (for the stash, its own update),
so that the order is in one of the two places whenever the cycler looks.

A read accepted after a write or patch to the same slot returns the written
data, because the controller forwards words still in the SRAM's write
pipeline, lane by lane. A request to a slot with a patch read but not yet
written waits until the patch's two writes have been issued.

Reset and clock loss
--------------------

Each domain has its own reset, released synchronously three cycles of its
own clock after its cause ends (the management domain two cycles after the
board reset). Every domain but the management domain enters its reset
asynchronously. The causes
are a soft reset bit, the loss of the domain's clock (PLL lock or RX clock
presence), and the board reset, which resets the management domain and with
it all other domains. No port accepts a transfer while the logic behind it is
in reset.

Each partition and the core side of its TX FIFO take the core reset through
two flip-flops, so they enter it two cycles after ``rst_core`` and in the
same cycle. A frame word written in those two cycles is discarded with the
rest of its frame. The core sides of the RX FIFOs take ``rst_core`` directly.
The TX MACs and the read sides of the TX FIFOs take ``rst_tx`` through one
more flip-flop, set asynchronously with it and released one TX cycle after
it. Each partition has its copy in the RTL, and synthesis merges the two.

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
       A frame whose preamble starts in the first cycle after the reset is
       received, because the receiver saw the idle line during the reset and
       the handshake ends before the preamble does.
   * - ``core``
     - Both partitions, the core sides of all FIFOs and the counters restart.
       After the reset the settings are copied again and each enabled
       partition clears its table, then starts at conflated sequence number
       1 and interval 0 with a book-reset status. The frames received
       during the reset are lost, and so is the rest of a frame the arbiter
       was reading. The arbiter starts again at the first packet accepted
       afterwards, under the start-up rule.
     - The SRAM clocks stop and CE# is high. The RX FIFOs keep receiving and
       are emptied by handshake when the reset ends. The TX FIFOs finish the
       frame on the wire and discard the frames behind it. Register writes
       are taken by the management block and copied when the reset ends.
       Counter reads return 0. From the first cycle after the reset, a partition accepts
       nothing until its settings have arrived, and takes no operation until
       its table is clear. A frame that starts in the first cycle after the
       reset is kept in its RX FIFO, and its first message reaches the engine
       in the first cycle after the table clear.
   * - ``tx``
     - The TX MACs and the read side of the TX FIFOs restart. The frame on
       the wire is cut, and frames waiting in the TX FIFO are discarded,
       together with the rest of a frame that the core side is writing. A
       reset that begins with the TX FIFOs empty loses no frame. On the
       upgrade image the discarded frames can be snapshot frames, at most
       two per partition, and the cycle in progress goes on without them
       (see Snapshot group).

       Lost conflated messages are never sent again, and interval ends can
       be among them. A partition loses at most what its TX FIFO holds
       (32,768 bytes, or 1,024 messages) and two frames, which are the part
       of the frame on the wire already read out and the rest of the frame
       being written. A subscriber that misses a conflated sequence number
       no longer holds the full book. On the upgrade image it must join
       again from the snapshot group as a late joiner does (step 6 under
       Why a late joiner holds the full book). The shipping image has no
       other source of the book, so there the subscriber must wait for the
       next book-reset status. If it goes on applying the feed meanwhile and
       places orders as a joiner does (step 5), its book differs from the
       full book only in orders whose last message it missed, because every
       order message carries the whole state of its order.
     - TX_CTL low on all four outputs. The packetizer is not accepted until
       the pointers are zeroed by handshake, so its flush waits and no
       message is dropped inside the core, but the discarded frames leave a
       gap in the conflated or the snapshot sequence numbers on the wire.
   * - ``mgmt``
     - Only the board reset. It holds all domains in reset, returns the
       registers to their reset values and holds the PHYs in reset. Link
       supervision starts again with every line down and its counts at 0.
     - The board reset takes effect at the next rising edge of ``clk50``:
       the management pins are in their reset state and the other domains'
       resets assert there, TX_CTL is low within 40 ns and CE# high with the
       SRAM clocks stopped within 80 ns of ``board_rst_n`` falling. SPI
       ignored and MISO low, ``irq_n`` released, MDC low and MDIO released,
       PHY resets low. After the reset the SPI target ignores the
       rest of a frame that was cut and starts at the next chip select, and
       no partition starts before its settings have been copied. A frame
       whose chip select falls in the first cycle after the reset is served.

A partition whose P_CTRL enable bit is 0 is held in reset. Its RX FIFOs keep
receiving and overflow. A frame that the arbiter had partly read when the
partition was disabled is skipped to its end after the enable and is not
counted as filtered. A packet parked in a hole wait has had its header read,
so it is skipped in the same way. The core side of its TX FIFO is reset with it, so its
output stops after the frame on the wire. Enabling it clears its table and
starts it like a core reset, with one difference. Its RX FIFOs are not
emptied, so after the enable the arbiter starts, under the start-up rule,
from the frames they kept (up to ten of 45 messages per line).

A lost RX clock (no edge for 2 us) holds its domain in reset, and the arbiter
runs on the other line. A lost PLL lock holds the core or tx domain in reset.
Each of these sets its sticky interrupt bit, and link supervision reports a
lost RX clock as its line going down.

Link supervision
----------------

The management block tells the board controller which of the eight lines
are up. It only reports. Nothing in the core, the arbiter or the transmit side
reads its state, so a line that it calls down is still used, and nothing it
does can stall or drop a message. Its registers are in ``interface.rst``.

Line ``l`` is ``4p + a``, with ``a`` the PHY address on partition ``p``'s bus:
rx A, rx B, tx A, tx B. An input line is up while all of the following hold:

- Its RX clock is present, by the same 2 us test that resets its domain.
- A frame with a good FCS has ended on it within LINK_SILENCE_US.
- Its PHY answered the last read of register 1 with the link bit (bit 2) set
  and is not held in reset by PHY_RESET.

An output line is up while the last of these holds for its PHY. Every line is
down after the board reset, so its first rise counts as an up event.

Silence limit
~~~~~~~~~~~~~

We take the slowest heartbeat of the full feed to be 1 s, the conflated
feed's own default, so the sender puts a heartbeat on a line that has been
quiet for 1 s. A live line therefore ends a frame at least once a second,
and one lost or damaged heartbeat stretches the silence to 2 s. LINK_SILENCE_US
resets to 2,500,000, which rides out one lost heartbeat with 0.5 s to spare
and reports a dead line within 2.5 s. Silence is counted in whole
microseconds from the end of the last good frame, which the count sees at
most 200 ns after the frame's last byte at the pins (the FCS check and the
crossing to ``clk50``), so a line goes down between the limit and 1 us after
it. A soft reset of an RX domain shows only as silence.

Polling
~~~~~~~

The PHYs are read in rounds, addresses 0 to 3 on partition 0's bus and then
on partition 1's, skipping a PHY held in reset. A read is a clause 22 frame of
64 MDC periods of 440 ns, and the next read starts four management cycles
after it ends, so a read takes 28.24 us and a round 226 us. A round starts
every LINK_POLL_US, which resets to 10,000, and keeps the bus 2.3% busy. A
falling edge of a partition's ``phy_int_n`` asks at once for a read of that
partition's four PHYs.

A round or an interrupt marks its PHYs pending. The next PHY read is the
first pending one after the last PHY read, in the order above, with
partition 0's PHY 0 following partition 1's PHY 3. The last PHY is
partition 1's PHY 3 after the board reset, so the first round reads the PHYs
in order. A round that falls due while another runs goes on from where that
one stopped, and an interrupt's PHYs take their turn in the same order. No
PHY is therefore read twice while another one is pending, which gives these
bounds at any LINK_POLL_US, 1 us included:

- A pending PHY is read by the eighth read that starts after it was asked
  for. With LINK_POLL_US below 226 us a round falls due before the last one
  ends, so the reads go round the PHYs in order and every PHY not held in
  reset is read once in every eight reads.
- A PHY that a round or its interrupt asks for is read within 282.4 us. That
  is ten reads: the read on the bus, one waiting software transaction, seven
  other PHYs and its own. With the interrupt's synchronizer and the cycles to
  LINK_EVENTS we take 285 us.
- A change signalled on ``phy_int_n`` is therefore seen within 285 us, and a
  change that only the periodic rounds find within LINK_POLL_US plus 285 us,
  10.29 ms at the reset value, about one interval at the shortest.

The polls also follow these rules:

- The link bit latches low, as clause 22 requires, so a drop shorter than the
  period is still seen, as a down event followed by an up event.
- The pull-up makes a missing PHY read as 0xFFFF, link bit included. A read
  whose second turnaround bit no PHY drove low therefore counts as no
  answer, and the line is down.
- Supervision does not clear the PHYs' own interrupt registers, which are
  vendor specific, and the interrupt is taken on its falling edge. While one
  PHY holds its bank's line low, a change at another PHY of the bank is seen
  at the next periodic round. Software clears the PHY's interrupt over MDIO.
- Software transactions and the polls share one MDIO master. A software write
  waits for the frame on the bus, at most 28.2 us, and goes ahead of the next
  poll.

Events
~~~~~~

A fall of a line's up bit sets its down bit in LINK_EVENTS and adds one to its
down count, and a rise does the same for the up bit and count. The bits stay
set until they are written with 1, and the counts stop at 0xFFFF and restart
only with the board reset. IRQ_STATUS bit 8 is set while an event enabled in
LINK_IRQ_ENABLE is set, and ``irq_n`` follows it when IRQ_ENABLE bit 8 is set.
The delay from the cause to ``irq_n`` is about 2 us for a lost clock, 1 us
past the limit for silence, and the end of the read that sees the change for
a PHY, plus four management cycles in each case.
