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
      "expect": {"ecc_corrected": 1}
    }

Registers are written over SPI in the listed order after the board reset is
released and the PLLs lock, before the first frame. Line names are ``p0a``,
``p0b``, ``p1a``, ``p1b`` for partition 0 input A and so on. A missing line
file means the line is idle.

Line file, one frame per line::

    <t_ns> <flags> <hex>

``t_ns`` is the earliest time at which the frame's preamble may start; a frame
whose line is still busy starts after the previous frame and a 12-byte gap.
``flags`` is ``.`` or a comma list of ``badfcs`` (FCS inverted) and ``runt``
(frame cut to 40 bytes). ``hex`` is the frame from the destination MAC to the
end of the UDP payload, without preamble, SFD or FCS.

Testbench output
----------------

For each of ``p0a``, ``p0b``, ``p1a``, ``p1b`` the testbench writes the frames
seen on the corresponding TX port to ``OUT/<line>.txt``::

    <t_ns> <fcs_ok> <hex>

``t_ns`` is the time of the first byte after the SFD, ``fcs_ok`` is 1 when the
FCS was right, and ``hex`` runs from the destination MAC to the end of the
payload without FCS. ``OUT/summary.json`` holds the simulated time, the largest
A/B skew per partition in ns, the register values read back at the end
(counters included) and any testbench error.

Checker
-------

``python3 -m mboref.check CASE OUT`` exits 0 only if every check passes, and
prints one line per failure. For each partition it checks that:

- A and B carry the same frames, each with a good FCS and a correct IPv4
  checksum, with A/B skew under 1 us;
- conflated sequence numbers run without gaps and packets are framed as
  specified (at most ``MAX_MSGS`` messages, a frame closes after each interval
  end);
- the reference model, given the case's input and the interval ends that the
  unit sent (their last covered sequence numbers and flags), produces exactly
  the unit's message bytes, heartbeats excepted;
- a subscriber applying the conflated feed holds exactly the book that the
  full feed gives at each interval end's last covered sequence number.

CI checks
---------

``make ci`` runs every check of ``tools/checks.py`` five at a time, then the
planted faults. Each check writes its log under ``build/ci`` and the run ends
with one summary line.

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
``unit-*``     each unit's own testbench (store, flush, arb, sram, mac, mgmt)
``sim``        every case of ``tests/ci_cases.txt`` on the real top level,
               checked by ``mboref.check``
``smoke4``     a short four-state run of the real top level in Icarus
``synth``      ``synth_ecp5 -nowidelut`` of the whole design and a
               ``nextpnr-ecp5 --pack-only`` for the LFE5U-85F-8 CABGA554
=============  ==============================================================

A case that fails for a reason already in the known issues is listed with that
reason in ``tests/known_failures.txt``. It is still simulated on every run, its
failure is reported as known, and a pass is an error until the list is
updated, so the list never hides a change.

Planted faults
--------------

``faults/table.csv`` holds the planted faults. ``faults/draw.py`` draws new
rows (a file line and an operator from a fixed list: negated condition,
swapped equality, swapped logic operator, constant off by one, stuck-at-zero
assignment, and for the constraints a changed I/O type, moved site, halved
frequency, dropped line, or a changed flow option) and only appends to the
table. ``faults/run.py`` plants each active row in a scratch copy of the tree,
following its line by content if it has moved or been rewritten, and runs the
checks for its path, cheapest first. It first confirms that those checks pass
on the unmodified tree, and it fails unless every row is caught.
