# Line coverage of the CI cases on both images

All 40 CI cases of `tests/ci_cases.txt` were run on the shipping and the
upgrade image with line coverage, by `tb/coverage.py OUT tests/ci_cases.txt
--jobs 4`, on a copy of commit f986b2f with the two RTL changes of run record
"Fast first clear in the CI simulation" (the simulation-only skip kept until
execute has seen its reset, and `tx_valid` gated by the tx reset). The script
runs `tb/run_case.sh --coverage` (Verilator `--coverage-line`) for each case
and image, merges the 80 coverage files with `verilator_coverage
--write-info` and counts a line of `rtl/` as hit when any run hits any point
on it. All 80 runs passed their checks.

| file | lines hit | lines | % |
| --- | --- | --- | --- |
| store/execute.v | 1,216 | 1,270 | 95.7 |
| store/dispatch.v, lookahead.v, engine.v, level_dir.v, stash.v, feistel.v | 704 | 704 | 100.0 |
| sram/sram_ctrl.v | 231 | 231 | 100.0 |
| sram/secded_dec.v | 13 | 24 | 54.2 |
| sram/secded_enc.v | 0 | 19 | 0.0 |
| flush/feed_packetizer.v, flush_walk.v | 288 | 291 | 99.0 |
| arb/ab_arbiter.v, ab_fifo.v | 135 | 135 | 100.0 |
| arb/ab_line.v | 97 | 105 | 92.4 |
| mac/* | 413 | 429 | 96.3 |
| mgmt/mgmt.v | 83 | 129 | 64.3 |
| mgmt/counter_crossing.v | 51 | 54 | 94.4 |
| mgmt/config_crossing.v, link_supervisor.v, mdio_master.v, spi_target.v | 223 | 223 | 100.0 |
| snapshot/snapshot_cycler.v | 308 | 338 | 91.1 |
| snapshot/frame_select.v, snapshot_framer.v, snapshot_unit.v | 176 | 178 | 98.9 |
| top/*, include/alt_mask.vh | 50 | 50 | 100.0 |
| total | 3,988 | 4,180 | 95.4 |

The release target of 90% of the lines of `rtl/` is met on this set. The
earlier measurement (91.8%) covered 2,710 lines of the old engine over
thirteen cases; the engine, the snapshot unit and the link supervision have
been rewritten or added since.

Least covered:

- `secded_enc.v` and lines 22 to 32 of `secded_dec.v` are the constant
  functions that build the parity masks. They run at elaboration, so a
  simulation never counts them, as before.
- `mgmt.v` lines 46 to 78 are the constant function of the register widths,
  for the same reason. Lines 255 to 272 and a few more are the software MDIO
  access register, which no top-level case writes. The management unit test
  was not measured.
- `snapshot_cycler.v`: the cycle restart path (lines 381 to 389) and some
  stash and queue branches are not reached by the two upgrade-image cases.
- `execute.v`: the slow lookup of the alternate pair (state E_SLOW), the
  write that fixes a corrected slot, and some displacement-walk branches.
- `ab_line.v` lines 137 to 148 (a frame that ends inside its header) and 205
  to 207, and in `tx_frame_fifo.v` (lines 236 to 241) and `rx_frame_fifo.v`
  (lines 284 to 289) the pop and the RAM return in one cycle with one entry
  already held.

Not run: the full-length cases, and the unit benches, which are not merged
into this figure. Line coverage says nothing about toggle or branch coverage.
