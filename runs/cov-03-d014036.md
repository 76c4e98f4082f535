# Line coverage of the CI cases at d014036

We ran line coverage again on the RTL of commit d014036, which holds the
timing changes of records ooc-06 and ooc-07 and the engine's registered
response. The command was that of record cov-02,
`tb/coverage.py OUT tests/ci_cases.txt --jobs 3`, on a copy of the commit
made with `git archive`. The list now has 51 cases against 40 in cov-02, so
102 runs were made. The two coverage builds took 50 and 52 s, and the runs
took 3,234 s of wall time and 8,678 s of simulation, the longest being
`snap_queue_copy` on the upgrade image (382 s). The machine was shared with
place-and-route and full-length runs, and our own processes were held to
four cores beside the netlist smoke test of record netlist-02.

100 of the 102 runs passed their checks. `reset_board` failed on both
images (see below), and its coverage files were merged with the rest, as
the script does.

| file | cov-02 (f986b2f), hit of lines | % | d014036, hit of lines | % |
| --- | --- | --- | --- | --- |
| store/execute.v | 1,216 of 1,270 | 95.7 | 1,552 of 1,595 | 97.3 |
| store/dispatch.v, lookahead.v, engine.v, level_dir.v, stash.v, feistel.v | 704 of 704 | 100.0 | 698 of 698 | 100.0 |
| sram/sram_ctrl.v | 231 of 231 | 100.0 | 236 of 236 | 100.0 |
| sram/secded_dec.v | 13 of 24 | 54.2 | 13 of 24 | 54.2 |
| sram/secded_enc.v | 0 of 19 | 0.0 | 0 of 19 | 0.0 |
| flush/feed_packetizer.v, flush_walk.v | 288 of 291 | 99.0 | 300 of 303 | 99.0 |
| arb/ab_arbiter.v, ab_fifo.v | 135 of 135 | 100.0 | 135 of 135 | 100.0 |
| arb/ab_line.v | 97 of 105 | 92.4 | 97 of 105 | 92.4 |
| mac/* | 413 of 429 | 96.3 | 412 of 425 | 96.9 |
| mgmt/mgmt.v | 83 of 129 | 64.3 | 98 of 131 | 74.8 |
| mgmt/counter_crossing.v | 51 of 54 | 94.4 | 51 of 54 | 94.4 |
| mgmt/config_crossing.v, link_supervisor.v, mdio_master.v, spi_target.v | 223 of 223 | 100.0 | 225 of 225 | 100.0 |
| snapshot/snapshot_cycler.v | 308 of 338 | 91.1 | 317 of 338 | 93.8 |
| snapshot/frame_select.v, snapshot_framer.v, snapshot_unit.v | 176 of 178 | 98.9 | 176 of 178 | 98.9 |
| top/*, include/alt_mask.vh | 50 of 50 | 100.0 | 52 of 52 | 100.0 |
| total | 3,988 of 4,180 | 95.4 | 4,362 of 4,518 | 96.5 |

The release target of 90% of the lines of `rtl/` is met, and no file is
covered less than in cov-02. Without the two failing runs the figure is
4,357 of 4,518 lines (96.4%). The five lines that only `reset_board` reaches
are a failed move in `E_MOVE_WR` of `execute.v`, which ends the walk and
clears the stale copy (lines 2281 to 2288). We did not trace which move of
that case fails.

## Lines not hit

`execute.v` has 325 more lines with coverage points than in cov-02 and
misses 43 of them, against 54. The slow lookup of the alternate pair (`E_SLOW`) and the write-back of a
corrected completion (`E_FIXCOMP`) are now reached. The lines still missed
are:

- the memory unit's fix flags (lines 532, 537, 618 and 623), set when a
  wide batch read or a completion read returns a corrected word, and the
  fatal count of a completion read (1392). A single-bit flip in a slot that
  a displacement walk reads would reach them;
- in `E_FIXCOMP`, the second write-back and the branch for an uncorrectable
  completion (1585 to 1591), which a flip in both completion slots, or two
  bits of one, would reach;
- in `E_COMMIT`, a walk for an annex when no annex slot is free (1782,
  1783), which needs an add outside the ladder or of 2^24 or more into a full
  bucket pair;
- in `E_UNLINK`, the directory entry taken from the read that arrives in the
  same cycle (1835 to 1838);
- in `E_WALK_WIDE2`, the turn to the other lookup bucket when the first leads
  to no movable entry (2083 to 2087);
- in `E_MOVE_WR`, a failed move during a wide walk and the re-read at its tip
  (2282, 2284, 2285);
- in `E_POP_EVAL` and `E_POP_OUT`, a popped record that cannot be trusted
  (2434 to 2443, 2550 to 2553), which a double-bit flip in a listed record
  before its flush would reach;
- the default arm of the state case (2579, 2580) and three names in the
  simulation-only `state_name` function (2645, 2702, 2707).

The other files miss what they missed in cov-02, or less:

- `secded_enc.v` and lines 23 to 33 of `secded_dec.v` are the constant
  functions of the parity masks, and lines 47 to 81 of `mgmt.v` are the
  constant functions of the register widths and reset values. They run at
  elaboration, so no simulation counts them.
- `mgmt.v` line 205 is the write of the scratch register, which no case
  makes. The software MDIO access register is now reached.
- `snapshot_cycler.v` misses the queue overflow (224), a queue read while
  the cycle drains (557 to 559) and the search of the stash for a queued
  order (643 to 645, 661 to 676). The cycle restart path is now reached.
- `ab_line.v` lines 137 to 148 (a frame that ends inside its header) and 205
  to 207, as in cov-02.
- In `rx_frame_fifo.v` (283 to 288) and `tx_frame_fifo.v` (238 to 240), the
  pop and the RAM return in one cycle with one entry held, as in cov-02, and
  an RX overflow (159). `rgmii_rx.v` 82 and 83 take an SFD without preamble.
  `rgmii_tx.v` 120 ends a padded frame, because every frame is longer than
  the minimum.
- `counter_crossing.v` 71 to 73 queue a counter sample asked for while one
  is under way. `feed_packetizer.v` 47 clamps MAX_MSGS above 279.
  `flush_walk.v` 185 and 186 are a default arm, and `snapshot_framer.v`
  136 and 137 close an open frame when a cycle start arrives.

## reset_board fails at d014036

Both runs of `reset_board` report two transfers on partition 1's TX FIFO
write side in the first cycles of the board reset:

    tb: t=782857ns transfer on p1 TX FIFO write side during reset
    tb: t=782868ns transfer on p1 TX FIFO write side during reset
    FAIL testbench error: ['t=15933800ns 2 transfers during reset, listed in sim.log']

Every other check of the case passes. The plain RTL run of the same commit
(`tb/run_case.sh`, shipping image, no coverage) fails in the same way, and
the parent commit b71e672 passes. Commit d014036 changes only `engine.v`,
and a read costs the engine one cycle more, so the output moves. At b71e672
partition 1's frame was already on the wire when the reset came and was cut
(`tx_frames_cut` 782,756 ns, 14 bytes). At d014036 that frame is still being
written into the TX FIFO.

A probe in a scratch copy of the testbench printed the resets and the port
at each core edge around the reset:

| core edge (ns) | `rst_core` | `partition_rst` | `run_rst`, `tx_fifo_rst` | `tx_valid`, `tx_ready` |
| --- | --- | --- | --- | --- |
| 782,846 | 0 | 0 | 0 | 1, 1 |
| 782,857 | 1 | 0 | 0 | 1, 1 |
| 782,868 | 1 | 1 | 0 | 1, 1 |
| 782,879 | 1 | 1 | 1 | 0, 0 |

The core domain's reset reaches the publisher and the TX FIFO's write side
through two flip-flops, `partition_rst` in `mbo_top.v` and then `run_rst`
in `partition.v` or `tx_fifo_rst` in `mbo_top.v`. For two cycles after
`rst_core` asserts, the port can therefore still take words, which the
specification's rule that no port accepts a transfer while the logic behind
it is in reset forbids. That path is the same at b71e672, so the fault is
older than d014036, and the case now happens to write a frame in that
window. The fix it needs lies in the RTL: the TX FIFO's write ready (and the
packetizer's valid) must fall in the first cycle of `rst_core`, for example
by a term of `rst_core` itself in `tx_frame_fifo`'s `ready`, as the RX
FIFO's `valid` already has (`!rst` on `rst_core`), with its timing checked
against the core's worst paths. The RX FIFO read side is safe for that
reason. Easing the check to allow the two cycles would go against the
specification and is not proposed.

The CI figure of 51 of 51 cases on both images (commit 35f2769) therefore
does not hold at d014036. This record does not change the RTL.

### Resolved afterwards by record sim-10

The reading above was wrong about the rule. The publisher and the TX FIFO's
write side both take the core reset through `partition_rst`, in the same
cycle, so in the two cycles the probe shows neither side of the port is in
reset, and the words moved there break no rule of the specification: the
FIFO discards the cut frame when its own reset comes. The watch had counted
`rst_core` itself as a reset of that port. Record sim-10 changed the watch
to the partition's own resets (commit abfab41); `reset_board` then passes,
and the changed watch still fails on a planted FIFO whose ready ignores its
reset. No RTL change was made for it.

## Not run

The unit benches and the full-length cases were not run with coverage, and
their lines are not in this figure. Line coverage says nothing about toggle
or branch coverage.
