Verification
============

The top-level testbench runs ``mbo_top`` in Verilator with our own models of
the PLL, DDR I/O cells and the two ZBT SRAMs. It drives the four RGMII inputs
from a case, records the four outputs, and hands both to the checker, which
runs the reference model and compares every conflated byte.

Case format
-----------

A case is a directory under ``tests/cases/``, written by the case generator.

``case.json``::

    {
      "description": "short text",
      "seed": 1,
      "run_us": 2000,
      "registers": [[address, value], ...],
      "rx": {"p0a": {"ppm": 80,  "file": "p0a.txt"},
             "p0b": {"ppm": -60, "file": "p0b.txt"},
             "p1a": ..., "p1b": ...},
      "events": [
        {"t_ns": 500000, "type": "rx_clock_stop", "line": "p0a", "for_ns": 40000},
        {"t_ns": 900000, "type": "reset", "domain": "core"},
        {"t_ns": 700000, "type": "sram_flip", "sram": 0, "word": 1234, "bit": 7}
      ],
      "expect": {"ecc_corrected": 1},
      "expect_registers": [["0x0044", "0x00020001"], ["0x001C", "0x100", "0x103"]],
      "expect_irq": [[500000, 510000]],
      "fast_clear": true
    }

Registers are written over SPI in the listed order after the board reset is
released and the PLLs lock, before the first frame. With ``fast_clear`` the
SRAMs start as a cleared table and the engine skips the writes of its first
clear (see Fast first clear below). Line names are ``p0a``,
``p0b``, ``p1a``, ``p1b`` for partition 0 input A and so on. A missing line
file means the line is idle.

An event acts at ``t_ns``:

====================  =======================================================
type                  action
====================  =======================================================
``rx_clock_stop``     ``line``'s clock is held low for ``for_ns``. The frame
                      on the wire is cut, and frames due meanwhile are never
                      sent.
``rx_frames_stop``    ``line``'s clock runs on, and frames due within
                      ``for_ns`` are not sent. A frame already started is
                      finished.
``phy_link``          The PHY of ``line`` reports ``up`` (true or false).
                      With ``"port": "tx"`` it is the output PHY of that line.
``reset``             ``domain`` (``board``, ``core``, ``tx``, ``rx0`` to
                      ``rx3``) is reset for ``for_ns`` (1,000 unless given),
                      the board by its pin and the others by two SPI writes
                      of RESET.
``write``             An SPI write of ``value`` to ``address``.
``sram_flip``         One bit of one word of an SRAM model is inverted.
====================  =======================================================

A reset with ``"first_access": true`` also makes an access in the first cycle
after the domain leaves reset, as seen on its reset net in the design. After
``rx<n>`` or ``core`` the frames that fell due during the reset wait, and the
next frame of each waiting line starts its preamble in the first RX cycle
after the release. After ``board`` an SPI read given by ``"first_read":
[address, low, high]`` drops its chip select in the same instant as the
management reset releases, so the target samples it in its first cycle. After
a soft reset the SPI port is still ending the write that released it, so the
read starts after the chip select has been high for 400 ns (about 0.3 us after
the release). The value read must lie between ``low`` and ``high``. The times
of the release, the read, the first frame of each line, the first output frame
and the first engine operation are written to ``first_access`` in
``OUT/summary.json``.

The testbench holds a PHY model on each MDIO bus (``tb/models/phy_mdio.v``),
with four PHYs at addresses 0 to 3 whose links start up. Register 1 follows
clause 22, with a link bit that latches low. A link change pulls the bank's
``phy_int_n`` low until the changed PHY's register 1 is read, which stands in
for the vendor interrupt register of a real part. A PHY answers no MDIO frame
for 1 ms after its reset ends, at power-up too. A nonzero register 18 makes it
hold its interrupt until register 19 is read, and bit 10 of register 19 shows
that the link changed and clears on the read.

``expect`` names counters, checked by ``mboref.check``. ``expect_registers``
and ``expect_irq`` are checked by the testbench, which fails the run on a
mismatch. A register entry is ``[address, value]`` or ``[address, value,
mask]`` and is compared with the value read back at the end. A window
``[from_ns, to_ns]`` needs a falling edge of ``irq_n`` inside it.

The testbench also fails a run in which a port between domains transfers while
the logic on either side of it is in reset. The ports watched are the RX FIFO
write and read sides, the TX FIFO write and read sides, the register bus and
SPI target, and the settings and counter handshakes into the core domain.
Each such transfer is listed in ``OUT/sim.log``.

Line file, one frame per line::

    <t_ns> <flags> <hex>

``t_ns`` is the earliest time at which the frame's preamble may start; a frame
whose line is still busy starts after the previous frame and a 12-byte gap.
``flags`` is ``.`` or a comma list of ``badfcs`` (FCS inverted) and ``runt``
(frame cut to 40 bytes). ``hex`` is the frame from the destination MAC to the
end of the UDP payload, without preamble, SFD or FCS.

Fast first clear
----------------

After its enable a partition writes all 262,144 slots empty, which takes
1,048,576 core cycles (11.65 ms, see the specification, Table clear). That
clear used to be about three quarters of a CI case. In simulation only, a case
can skip it. The testbench then fills every word of both SRAM models with the
image of an empty slot before the first clock (``+sram_preload``), and execute
starts its first clear at the last slot (``+fast_clear``). ``tb/run_case.sh``
passes both plusargs when ``case.json`` has ``"fast_clear": true``. The first
clear then lasts only as long as the level directory's own clear, 16,385
cycles from the partition's reset release. Every later clear, after a core or
board reset, runs in full.

- The image is what the controller writes for the all-zero slot that execute
  posts. The testbench builds it from the RTL encoder and the controller's word
  order. With this code every word is zero.
- A case without the preload checks the image. The models record the first
  write to each word after time zero, and the harness fails the run unless
  each partition whose clear ended wrote all 1,048,576 words of its SRAM, each
  a whole word equal to the image.
- The harness also fails a fast-clear case in which a partition's first
  clear lasts 524,288 cycles or more or starts and never ends, or in which no
  clear ends at all, and a full-clear case whose first clear is shorter.
- The generator sets ``fast_clear`` for every CI-size case except ``basic``,
  which keeps the full clear so that the clear itself stays tested. The
  full-length cases keep it because DR8's slip figure counts it.
- The generator and the emulator time the traffic start (clear end plus
  50 us) and the first seal from the clear that the case runs. The interval
  timer starts at the enable and the first seal also waits for the clear, so
  with the short clear the first seal falls one INTERVAL_CYCLES after the
  enable whenever INTERVAL_CYCLES exceeds 16,384.

A run with ``+fast_clear`` and without the preload reads random SRAM contents
as slots, and the case fails (run record "Fast first clear in the CI
simulation").

Testbench output
----------------

For each of ``p0a``, ``p0b``, ``p1a``, ``p1b`` the testbench writes the frames
seen on the corresponding TX port to ``OUT/<line>.txt``::

    <t_ns> <fcs_ok> <hex>

``t_ns`` is the time of the first byte after the SFD, ``fcs_ok`` is 1 when the
FCS was right, and ``hex`` runs from the destination MAC to the end of the
payload without FCS. A frame on the wire when the tx domain enters reset (a tx
or board reset) is cut, as the specification states for a tx reset. Such a
frame is not written out. ``tx_frames_cut`` in ``OUT/summary.json`` lists it
per output with the time of its first byte and the bytes seen. ``OUT/summary.json`` holds the simulated time, the largest
A/B skew per partition in ns, the register values read back at the end
(counters included) and any testbench error. It also holds the length of each
partition's first clear in core cycles (``first_clear_cycles``) and the SRAM
controller's occupancy per partition (``sram_occupancy``):

=============  ==============================================================
key            content
=============  ==============================================================
``cycles``     core cycles from the first order message (add, delete, amend
               or execute) that the engine takes to the last, cycles of a
               table clear left out
``busy``       cycles among them with ``occupancy_busy`` set (an engine or
               link patch word issued, snapshot reads not included)
``pending``    cycles among them with ``occupancy_pending`` set (an engine
               request queued or a patch open)
=============  ==============================================================

The idle tail after the last message is not counted, so the figures describe
the traffic itself. ``busy`` over ``pending`` is the controller's occupancy
under load as the specification defines it (SRAM controller), whose target
is 85%.

Checker
-------

``python3 -m mboref.check CASE OUT`` exits 0 only if every check passes, and
prints one line per failure. For each partition it checks that:

- A and B carry the same frames, each with a good FCS and a correct IPv4
  checksum, with A/B skew under 1 us;
- conflated sequence numbers run without gaps and packets are framed as
  specified (at most ``MAX_MSGS`` messages, a frame closes after each interval
  end). A gap is accepted only where a tx reset explains it: the frame before
  it started before the reset, the frame after it started at least 2 us after
  the release, and at most 1,024 + 2 x ``MAX_MSGS`` messages are missing. One
  lost interval end is placed where it reproduces both intervals' messages,
  and orders named in lost messages are stale until their next message, so
  the book may differ from the full book only in them. A reset event marked
  ``conflated_loss`` fails when it leaves no gap;
- the reference model, given the case's input and the interval ends that the
  unit sent (their last covered sequence numbers and flags), produces exactly
  the unit's message bytes, heartbeats excepted;
- a subscriber applying the conflated feed holds exactly the book that the
  full feed gives at each interval end's last covered sequence number.

With ``--image upgrade`` (``tb/run_case.sh`` passes the case's image) the
frames to SNAP_GROUP and SNAP_UDP_PORT are taken out first, and the checks
above apply to the rest. The snapshot frames must be the same on A and B and
framed as specified (header fields, snapshot sequence numbers without gaps
except inside a tx reset, marked ``snapshot_loss`` where a case expects one,
at most 45 messages, one cycle per frame, cycle numbers in order, a cycle end
whose count matches the order messages). Late joiners that follow the
specification's steps then start at several moments: before the first cycle,
at each cycle start, halfway through each cycle and just after the first
interval ends. From the end of its first complete cycle, each joiner's book
must equal, at every interval end, the book of a subscriber that has applied
the feed from its start. After a gap in the conflated sequence that a tx
reset explains, a joiner must start again at the missing number, and the books
are compared with the full book, which the checker takes from the last
interval end before the gap and the input's operations after it. After a core
reset that book is known only once an interval end has covered input, and a
gap before that fails the check, because the joiners cannot be compared.
``joiners`` in ``case.json`` is the number of joiners
that must complete a cycle. A shipping-image run must send no snapshot frame.

CI checks
---------

``make ci`` runs every check of ``tools/checks.py`` and every planted fault
side by side on one budget of cores. Each check writes its log under
``build/ci``, each fault under ``build/faults``, and the run ends with a
summary line for the checks and one for the faults, each with its wall and
CPU seconds.

=============  ==============================================================
check          what it runs
=============  ==============================================================
``lint``       Verilator ``-Wall`` on the whole design, waivers in
               ``lint/waivers.vlt``; any message fails
``lpf``        ``flow/make_lpf.py --check``: pin table against the Trellis
               database and the committed constraints
``pins``       ``doc/pin_table.py --check``: the interface's pin table
               against the constraints
``refmodel``   the reference model's unit tests
``known-``     ``tools/known_failure.py --self-test``: the judge of listed
``failures``   cases on emulated and planted runs of ``basic``
``unit-*``     each unit's own testbench (store, flush, arb, sram, mac, mgmt,
               snapshot)
``sim``        every case of ``tests/ci_cases.txt`` on the real top level
               and both images, checked by ``mboref.check``
``smoke4``     a short four-state run of the real top level in Icarus
``synth``      ``synth_ecp5 -nowidelut`` of the whole design and a
               ``nextpnr-ecp5 --pack-only`` for the LFE5U-85F-8 CABGA554
=============  ==============================================================

A case that fails for a reason already in the known issues is listed in
``tests/known_failures.txt`` with that reason, its run record and the failures
it may show. A failure is defined once in the file, by patterns for the check
lines of ``mboref.check`` that show it (``shows``) and that follow from it
(``then``). The case is still simulated on every run and image, and
``tools/known_failure.py`` judges every run of it alike. A run is a known
failure only if each failure of its row shows, and each failing check line
shows one or follows from it in the same partition, from the interval where
it first showed. A failed counter expectation belongs to its partition, or
to either partition for a sum of both. The checker is run again with every line shown where its
output was cut short. Any other failing check, a testbench failure (crash,
watchdog, time-out or design assertion), a checker that does not finish and a
pass all fail the run. ``tools/known_failure.py --self-test OUT`` must give the
expected verdict on emulated and planted runs of ``basic``.

Jobs start longest first, by each check's wall time in an earlier CI run
(the check table of ``tools/checks.py``), whenever a core of the budget is
free. The simulation is the largest job. It takes its cores one run at a time
from a FIFO of core tokens, and once no other job waits, the checks hand
every core that frees up to it. ``CHECK_JOBS`` (cores for the checks and faults) and
``SIM_JOBS`` (simulation runs at the start) set the budget. By default they
share the machine 2 to 3, which is roughly how the CPU time divides.

``tools/sim_cases.sh`` builds each image's testbench once, both side by side,
and then runs every case on each image as a job of its own, longest first by
the case's ``run_us``, so that no long case starts last. The byte comparison
of the two images follows once both runs of every case are done. Each run
writes the wall, user and system seconds of its simulation and its checker to
``time.txt`` in its folder, and each build does the same in the build folder.

A check that exceeds its time limit is killed together with every process
below it, including those that GNU ``timeout`` moves to a process group of
their own, and fails.

Planted faults
--------------

``faults/table.csv`` holds the planted faults. ``faults/draw.py`` draws new
rows (a file line and an operator from a fixed list: negated condition,
swapped equality, swapped logic operator, constant off by one, stuck-at-zero
assignment, and for the constraints a changed I/O type, moved site, halved
frequency, dropped line, or a changed flow option) and only appends to the
table. ``faults/run.py`` plants each active row in a scratch copy of the tree,
following its line by content if it has moved or been rewritten, and runs only
the checks that read the changed file, cheapest first:

- a file in a unit's folder of ``rtl/``: ``lint``, that unit's bench, then the
  short top-level list ``tests/fault_cases.txt`` (the snapshot unit has no
  top-level fallback, because the shipping image does not contain it)
- any other file of ``rtl/``: ``lint``, then the short top-level list
- constraints and flow scripts: ``lpf``, then ``synth``

The first check that fails catches the fault, and the rest are not run. The
store and MAC benches end each test's log with its exit status, so a fault run
stops them at the first finished test that fails, because the bench's verdict
can no longer change. A fault counts as caught only if the same check passes
on the unchanged tree in the same run (the whole CI case list stands for the
short one). ``make faults`` alone runs the missing checks on the unchanged
tree itself. The runner fails unless every row is caught.

Pipeline cases
--------------

These cases aim at the hazards of an engine that overlaps messages, each found
by the review of the engine pipeline (rows ER1 to ER5). Bucket pairs are
chosen with the reference model's hash. Except in ``er2_flush_edge``, each
burst starts 30% into a timer interval, so that no seal falls inside it. The
margin covers the error of the predicted seal times and an engine that lags
its input. Each directed case
ends with every interval flushed and expects no ECC event, no protocol error,
no gap, an empty stash, and an occupancy equal to the live orders, which a
leaked hidden entry or a lost stash order would break.

``er1_neighbour_pair`` lists a pending add between pending neighbours, at the
head, in the middle and at the tail of a level, on both sides. One packet then
deletes the add and, in the very next message, reduces, moves or deletes a
neighbour whose link patch is still open. Some lists are led by the pending
reduce of a clean order, and some are built and changed in a single packet.
Each partition has 88 such pairs.

``er2_flush_edge`` seals one level of 1,200 adds (900 on p1) by PENDING_CAP
and amends records around the flush cursor at seven times during its flush.
The cursor is predicted from the line rate (one record per 270.6 ns after a
2 us start), and at two of the times from 60% and 40% of it, so that a flush
that lags also meets amends at its edge. Each packet amends records from 12
behind to 18 ahead of the cursor, with reduces, raises and moves to another
level. The expected intervals and cap boundaries are counted.

``er4_slot_reuse`` fills the four slots of a pair with a hot order and three
IDs of that same pair. The three have no bucket outside the pair, so an add
into the pair moves exactly the hot order, into its own other bucket. One
packet amends the hot order, adds the displacing order and amends the hot
order again, with the hot order in each of the four slots. Because an insert
takes the less full bucket, a blocker in the hot order's other bucket, where
needed, lets it enter a bucket that already holds one entry, and the blockers
are deleted before the packets. A second group deletes a pending add that
holds the last free slot of its pair, adds an order that takes the freed slot
(one sharing the pair, one sharing only the bucket) and adds the first ID
again, which must displace one entry. The generator replays every step with
the bucket model and expects 16 moves per partition, one for each of the eight
displacing adds and the eight re-adds, with no stash use and no insert stall.

``er5_drain_race`` builds closed groups of three buckets that only their own
eight IDs map to. Six clean orders fill a group, and a seventh insert finds no
path and evicts a clean order to the stash. The insert is then deleted, which
frees one slot, and an order of the same group is added in the same packet, in
the next frame, or 1, 2.5 or 5 us later, so that the stash drain and the add
compete for that slot. Two more groups amend half of their members right
behind the evicting insert, one of which has just gone to the stash. A delete
at the next interval lets the stash drain before the next group.

Later rows of the review and the pipeline model have directed cases of their
own, written from the specification: ``pr4_head_move`` (records of a level
moved in list order while the flush is held on it), ``pr5_path_neighbours``
(single-path walks through buckets whose entries are list neighbours, 48 moves
per partition), ``pr6_port_race`` (adds into one bucket while link patches
hold the controller's queue; it reaches the stale marks but not the row's
read-before-write race), ``pr9_word_flip`` (single-bit errors in words 1 to 3
met by operations that leave those words alone), ``pop_head_race`` (a flush
pop and a message meeting at every distance from the boundary, row PR11) and
``stall_pop_lane`` (an add that stalls for space while the pop lane frees its
slot, INSERT_STALLS 2). Each was seen to fail with its fault planted in a copy
of the RTL, except ``pr6_port_race``. The supervision rows have
``l1_no_answer`` (reads that no PHY answers), ``l2_int_held`` (an interrupt
line held low, so a change must be found by the next poll) and
``l3_other_group`` (a line whose frames go to another group). All but
``pr6_port_race`` and ``l3_other_group`` run in CI.

``er3_sealed_amend`` (full length) holds 37,000 orders, half on each side, and
amends every one once per 10 ms interval at the rated input for six intervals.
On p0 the asks are amended first, so each ask amend meets a sealed record while
the flush walks the bids. On p1 each side is amended from its far end, against
the flush. PENDING_CAP is raised to 60,000 so that the timer closes the
intervals, which the table can afford with 37,000 orders.

``r1_amend_all`` (full length) builds 200,000 orders with the cap boundaries
falling exactly on the last add, then amends every order once at the rated
input. The sealed records come first, in reverse flush order, so the first
amends meet records that the flush reaches last. It checks that PENDING_CAP
keeps the hidden entries within the table.

``full_churn_drift`` and ``full_churn_drift_jumbo`` (full length) send churn
that conflates nothing. Each order is deleted at least 46,000 messages (12.4 ms)
after its add, so every message is published. One input line of each partition
runs 200 ppm fast against the exact core and output clocks of the testbench,
which stands for an input 100 ppm fast and an output 100 ppm slow.
PENDING_CAP is raised to 100,000 so that only the timer closes intervals. With
45-message frames a correct unit slips by 2.5 us more at each seal, and with
279-message frames it does not slip.

``tools/run_summary.py OUT --list LIST`` tabulates the counters of full-length
runs per case and partition. It derives the bus occupancy during traffic from
SRAM_BUSY over the cycles between the first and last message of the case, the
inserts that displace from a bucket model, and the expected slip from a replay
of a correct unit, and it states how each derived figure was obtained. Beside
the bus figure it prints the testbench's ``sram_occupancy``: busy and pending
cycles over the traffic cycles, and busy over pending. A run without
``sram_occupancy`` is reported as missing.

Snapshot group and upgrade image
--------------------------------

``tests/unit/snapshot/run.sh`` tests the snapshot unit (cycler, framer and
frame selector) in Verilator against a behavioural store, SRAM port, stash
and publisher written in C++. The store uses all 262,144 slots. Its IDs come
in groups of eight buckets closed under the alternate-bucket function, 56 IDs
to 16 slots, so inserts displace, evict to the stash and drain. Its moves
strobe ``mv_valid`` between the write of the new place and the write that
frees the old one, a pop is numbered before or after its write, and single
bit errors are put on raw tag reads. Random conflated frames share the output
with the snapshot frames. ``check_events.py`` checks the snapshot framing and
runs twelve late joiners against the subscriber's book. The runs:

=================  ==========================================================
run                what it shows
=================  ==========================================================
``random``         40 M cycles with the bus half busy
``busy``           the bus 90% busy
``frames``         MAX_MSGS of 7
``queue_copy``     the store model's counterexample: after the cursor has
                   passed every slot, an order is evicted to the stash,
                   drained into a passed slot and queued, then deleted and
                   flushed while the bus is held; it must not be sent after
                   its delete
``stash_walk``     moves queued while the cycler walks the stash, at its
                   last entry and while it drains, and a queued order that
                   only the stash scan of its lookup finds (an order
                   drained into a passed slot and evicted at once into a
                   passed entry) or that is deleted and flushed first; the
                   run fails unless each of the four is seen at least five
                   times
``overflow``       a two-entry queue and long bus holds, so cycles are given
                   up, and the joiners still hold the right book
``unreported``     moves not reported to the cycler, which must fail the
                   joiner check (DR3)
``lost_frame``     a snapshot frame removed from the output, which must fail
``stale_copy``     the deleted order of ``queue_copy`` sent again, which must
                   fail
=================  ==========================================================

The selector is checked in every run: each conflated frame must come out
unchanged and in order, the packetizer side must never wait while the TX FIFO
has room, and the largest delay of a conflated frame is reported.

``snap_join_churn`` and ``snap_queue_copy`` are top-level cases of the
upgrade image (``"image": "upgrade"``), each about 20 ms of traffic after the
table clear. The first mixes random churn, closed bucket groups whose members
are added and deleted so that inserts evict and the stash drains, and resting
orders that are only ever reduced, so that joiners meet reduces of orders
they do not hold yet. The second evicts members of closed groups to the
stash, frees a slot so that they drain back, and deletes them a few intervals
later, at every phase of the cycle. ``snap_cycle_time`` (full length) builds
200,000 orders at the rated input, churns them at the rated input and then
idles for two cycles. ``snap_settings`` writes SNAP_GROUP and SNAP_UDP_PORT
values other than their reset values on both partitions and runs late joiners
under displacing churn; the checker and ``tools/compare_outputs.py`` take the
snapshot address from the case's own register writes. The unit bench has a
matching pair of runs, ``settings`` (must pass) and ``old_address`` (the same
output checked against the reset address, must fail). The full-length cases
``snap_book_churn``, ``snap_book_amend``, ``snap_book_build``,
``snap_book_hot_reprice`` and ``snap_book_churn_drift`` build a book of about
200,000 orders at 2.5 M messages per second and then run each rated mix.
``snap_book_join`` (full length) stops its build at 180,000 orders, below the
first loss of input, and then reprices a hot set of 500 orders at the rated
input, with one message in ten an add or a delete. Eight late joiners must
complete a snapshot cycle, and those that start during the cycle that spans
the build take one of the full book. The input counters must show no
overflow and no gap.
``snap_live_gap`` (full length, 36.5 ms) cuts conflated frames with a tx
reset after cycle 1, when joiners are live, and lets two whole cycles follow,
so that a joiner must start again at the missing conflated number.

``tools/sim_cases.sh OUT LIST --images`` runs every case on both images and
compares their outputs with ``tools/compare_outputs.py SHIPPING UPGRADE``,
which fails on any difference in the conflated frames of either output of
either partition, byte for byte, after taking the snapshot frames out of the
upgrade's output. Send times are not compared.

``flow/compare_images.py SHIPPING UPGRADE`` reads the synthesized netlist,
the routed netlist and the timing report of both images and fails unless
every port bit has the same site, I/O type, drive, slew and pull, every
clock the same constraint, VERSION the same value and IMAGE_ID the value of
its image. ``flow/flash.sh`` assembles the flash image with ecpmulti and
checks it with ``flow/flash_image.py``, then checks a copy whose upgrade
write was cut off (the device must fall back to the golden image) and a copy
whose jump table points elsewhere (the check must fail).

Line coverage
-------------

``tb/coverage.py OUT LIST`` runs every case of a list on both images with
``tb/run_case.sh --coverage`` (Verilator ``--coverage-line``), merges the
coverage files with ``verilator_coverage --write-info`` and prints the lines
of ``rtl/`` hit per file, the total, and the least-covered files with their
missed lines. A line counts as hit when any run hits any of its points. The
script fails when a run leaves no coverage file or the merge holds no line of
``rtl/``, and it reports a run that fails its checks. The release target is
90% of the lines of ``rtl/``. The run record "Line coverage of the CI cases on
both images" holds the figures for the CI cases.

Netlist smoke test
------------------

``tb/netlist/smoke.sh OUT [CASE]`` runs one case on the synthesized shipping
image. It synthesizes the design with ``flow/synth.sh``, the flow's own
script and options, converts the result with ``write_verilog -noattr`` and
builds the testbench around the netlist in Verilator. The output is judged by
``mboref.check``, as on the RTL. ``--json FILE`` takes an earlier synthesis
result instead, and ``--check-only`` runs the checker again on the last
output. ``--image upgrade`` synthesizes and checks the upgrade image instead
(``make netlist-upgrade``); synthesis names that top module after its
parameter, and the script renames it ``mbo_top`` for the testbench. The
default case is ``basic``, which is the one CI case with the full
first clear. Execute's clear skip is left out of synthesis, and a case with
``fast_clear`` is refused. The run record "Netlist smoke test of the shipping
image" holds the figures of the first run, which took about 56 minutes
against 86 seconds on the RTL.

The netlist holds yosys's ECP5 cells, the design's own I/O, DDR and PLL
primitives, and DP16KD block RAMs. They are simulated with:

- the installed yosys models, read in place: ``common_sim.vh`` and
  ``ccu2c_sim.vh`` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4, and
  ``simcells.v`` for the two tri-state buffers of the MDIO pins;
- ``tb/netlist/ecp5_cells.v``, which reads those files without
  ``cells_sim.v`` (whose DP16KD is a blackbox) and gives its own TRELLIS_IO,
  because Verilator rejects the library's comparison of T with z;
- ``tb/models/ecp5_prims.v`` for IDDRX1F, ODDRX1F and EHXPLLL, as in the RTL
  run;
- our DP16KD model, ``tb/models/dp16kd.v``.

The netlist's flip-flops start at their configured values, as on the
device. A second run with other random start values (``--xcheck``) would
change nothing and is not made.

What the netlist run checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harness and ``tb_top`` are built with ``TB_NETLIST`` defined. Every check
that reads the design's internal signals is then left out, and the run is
judged by what is seen at the ports.

========  ========  ===========================================================
RTL run   netlist   check
========  ========  ===========================================================
yes       yes       conflated frames of both outputs of both partitions
                    against the reference model, with framing, sequence
                    numbers and A/B skew
yes       yes       subscriber's book at every interval end
yes       yes       registers and counters read back over SPI (``expect``,
                    ``expect_registers``), PLL lock, ``expect_irq``
yes       yes       SRAM model errors, RGMII output timing
yes       yes       the first write to every word of each SRAM equal to the
                    empty slot image, watched from time zero in the netlist
yes       no        length of the first clear (``first_clear_cycles``)
yes       no        transfers during reset
yes       no        first access after a domain reset, frames cut by a tx
                    reset
yes       no        SRAM occupancy figures (``sram_occupancy`` reads zero)
========  ========  ===========================================================

The checks left out need execute's ``init_done``, the domain resets and the
FIFO handshakes, which do not exist by name in a flattened netlist. Without
the domain resets the harness can neither time a first access nor set aside
a frame cut by a tx reset, so a case with reset events can fail on the
netlist for that reason alone. The smoke test runs one without them.

Block RAM model
~~~~~~~~~~~~~~~

The shipping netlist of 67ef168 uses DP16KD in five configurations, each
with RST tied low, REGMODE ``NOREG``, chip selects at ``0b000``, one width on
both ports and zero contents:

=====  ==================  ======  ============================================
width  write mode          blocks  memories
=====  ==================  ======  ============================================
36     port A writes,      28      pending bitmaps, packetizer banks, stash
       port B reads                entries and IDs
18     read-before-write   20      operation FIFOs
9      read-before-write   96      RX frame FIFOs, directory heads and tails
2      read-before-write   34      TX FIFO slices
1      read-before-write   4       TX FIFO slices, directory listed bits
=====  ==================  ======  ============================================

The model is our own, written from the DP16KD primitive's ports and
parameters as Lattice names them (ECP5 and ECP5-5G Memory Usage Guide). The
guide's text was not at hand when it was written, and the behaviour below is
our reading of the primitive, not taken from the guide:

- the 36-bit mode is 512 words, ``ADA[3:0]`` enable the 9-bit lanes of the
  write, ``DIA`` carries bits 17:0 and ``DIB`` bits 35:18, and the read gives
  bits 17:0 on ``DOA`` and 35:18 on ``DOB``;
- a read is registered at the clock edge that takes its address, and
  ``OUTREG`` adds one edge enabled by ``OCE``;
- RST clears the output and leaves the array alone;
- a port whose chip selects differ from its ``CSDECODE`` does nothing.

A setting outside these, or ports of different widths, stops the simulation
at time zero. A read of bits that the other port writes at the same instant
returns the old data, and the number of such collisions is printed at the
end of the run and counted by the script. In ``basic`` they occur only in the
level directory's RAMs, and a run with random data in their place gave the
same output. A pass of the smoke test shows that the model agrees with the
mapping that synthesis assumed, not that either agrees with the device.

``tb/netlist/model_test.sh OUT [MODEL]`` checks the model on its own in the
four configurations: lanes and halves of the 36-bit word, the read latency,
read-before-write, and the placement of 1-, 2- and 9-bit words.
