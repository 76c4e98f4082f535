# Line coverage of the real top level

Thirteen of the CI cases (basic, bad_frames, core_reset_busy, dr2_pending_fill,
dr5_id_reuse, heartbeats, max_msgs, outside_annex, protocol_errors,
r3_sealed_touch, r4_tag_flip, rx_reset, true_gap) were run with
`tb/run_case.sh --coverage` (Verilator `--coverage-line`) on commit ba957af,
and the coverage files were merged with `verilator_coverage --write-info`.
Lines of `rtl/` only:

| file | lines hit | lines | % |
| --- | --- | --- | --- |
| store/engine.v | 1,010 | 1,095 | 92.2 |
| store/level_dir.v, stash.v, feistel.v | 195 | 199 | 98.0 |
| flush/feed_packetizer.v, flush_walk.v | 288 | 291 | 99.0 |
| arb/ab_arbiter.v, ab_fifo.v, ab_line.v | 232 | 240 | 96.7 |
| sram/sram_ctrl.v | 105 | 113 | 92.9 |
| sram/secded_dec.v | 13 | 24 | 54.2 |
| sram/secded_enc.v | 0 | 19 | 0.0 |
| mac/* | 404 | 429 | 94.2 |
| mgmt/mgmt.v | 55 | 89 | 61.8 |
| mgmt/mdio_master.v | 18 | 39 | 46.2 |
| mgmt/spi_target.v, config_crossing.v, counter_crossing.v | 124 | 127 | 97.6 |
| top/* | 45 | 45 | 100.0 |
| total | 2,489 | 2,710 | 91.8 |

The release target of 90% is met on this set. The encoder's lines, and the
uncovered half of the decoder's, are constant functions that build the parity
masks; they run only when the design is elaborated, so a simulation never
counts them. Every write goes through the encoder, and the SRAM unit test
checks its check bits at every position. The MDIO master and the interrupt registers of
`mgmt.v` are exercised by the management unit test, not by the top-level
cases. The other thirteen CI cases were not included in this merge.
