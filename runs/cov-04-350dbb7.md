# Line coverage of the CI cases at 350dbb7

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3`, the command of records
cov-02 and cov-03, ran on a clean clone of commit 9497630, whose RTL is that
of 350dbb7: the timing commits of records pnr-12 to pnr-16 and the walk's
registered decisions, each with its simulation-only checks. The 51 cases ran
on both images, 102 runs, beside four place-and-route runs of four seeds
each; it took about 20 minutes. All 102 runs passed their checks, so no run
was merged from a failure (cov-03 had two failing runs of `reset_board`).

| file | lines hit | lines | % |
| --- | --- | --- | --- |
| arb/ab_arbiter.v | 126 | 126 | 100.0 |
| arb/ab_fifo.v | 23 | 23 | 100.0 |
| arb/ab_line.v | 97 | 105 | 92.4 |
| flush/feed_packetizer.v | 199 | 199 | 100.0 |
| flush/flush_walk.v | 114 | 116 | 98.3 |
| include/alt_mask.vh | 5 | 5 | 100.0 |
| mac/clk_present.v | 23 | 23 | 100.0 |
| mac/mac_sync.v | 3 | 3 | 100.0 |
| mac/rgmii_rx.v | 63 | 65 | 96.9 |
| mac/rgmii_tx.v | 62 | 63 | 98.4 |
| mac/rx_frame_fifo.v | 170 | 177 | 96.0 |
| mac/tx_frame_fifo.v | 104 | 107 | 97.2 |
| mgmt/config_crossing.v | 31 | 31 | 100.0 |
| mgmt/counter_crossing.v | 51 | 54 | 94.4 |
| mgmt/link_supervisor.v | 110 | 110 | 100.0 |
| mgmt/mdio_master.v | 42 | 42 | 100.0 |
| mgmt/mgmt.v | 98 | 131 | 74.8 |
| mgmt/spi_target.v | 42 | 42 | 100.0 |
| snapshot/frame_select.v | 55 | 55 | 100.0 |
| snapshot/snapshot_cycler.v | 317 | 338 | 93.8 |
| snapshot/snapshot_framer.v | 116 | 118 | 98.3 |
| snapshot/snapshot_unit.v | 5 | 5 | 100.0 |
| sram/secded_dec.v | 13 | 24 | 54.2 |
| sram/secded_enc.v | 0 | 19 | 0.0 |
| sram/sram_ctrl.v | 236 | 236 | 100.0 |
| store/dispatch.v | 57 | 57 | 100.0 |
| store/engine.v | 98 | 98 | 100.0 |
| store/execute.v | 1594 | 1630 | 97.8 |
| store/feistel.v | 24 | 24 | 100.0 |
| store/level_dir.v | 168 | 168 | 100.0 |
| store/lookahead.v | 352 | 352 | 100.0 |
| store/stash.v | 63 | 63 | 100.0 |
| top/clocks.v | 16 | 16 | 100.0 |
| top/mbo_top.v | 6 | 6 | 100.0 |
| top/partition.v | 12 | 12 | 100.0 |
| top/sram_phy.v | 13 | 13 | 100.0 |
| total | 4508 | 4656 | 96.8 |

4,508 of 4,656 lines are hit (96.8%) against 4,362 of 4,518 (96.5%) in
cov-03, and the release target of 90% of the lines of `rtl/` is met.
`execute.v` misses 36 of 1,630 lines against 43 of 1,595; every other file
has the figure of cov-03. The kinds of lines still missed in `execute.v` are
those that cov-03 lists (fix flags of a corrected walk read, the second
write-back of a corrected completion, an annex walk with no free annex
slot, and the rarer walk failures); `mgmt.v` (74.8%) and the SECDED units are as in
cov-03, whose reading holds: their unreached lines are mostly constant
functions of parity masks and register widths, which run at elaboration and
which no simulation counts. Commit 1505b5c, which
came after this run, adds one register and its check to `execute.v`.
