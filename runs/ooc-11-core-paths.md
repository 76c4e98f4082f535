# The engine and the snapshot unit out of context at f41e600

`flow/ooc.sh` (`--out-of-context`, `--placer static`, 120 MHz) ran on the
working tree of commit f41e600 before it was committed, beside CI and the
device routes of record pnr-24:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v
    SEED=1 flow/ooc.sh OUT snapshot_unit 120 rtl/snapshot/*.v rtl/store/feistel.v

| unit | seed 1 MHz | seed 2 MHz | LUT4, FF (yosys, before packing) |
| --- | --- | --- | --- |
| engine | 93.14 | 92.50 | 19,571, 10,764 |
| snapshot unit | 132.00 | not run | 2,805, 2,037 |

The engine's changes of 66405e9 (corrected write-back tested from this
cycle's counters, `cur_qty == 0` registered) are for device paths between
the engine and the SRAM controller, and the engine alone stays inside the
91 to 97 MHz of records ooc-08 and ooc-09; the aim of 120 MHz is missed.
Its worst paths:

    seed 1  execute cur_type -> dec_error -> keeps_place -> base_outside -> dec_needs_annex
            -> last_clash -> dq_an_walk, 10.74 ns, 2.38 ns of logic
    seed 2  lookahead head -> e_st_hit -> execute retry_ok (six LUTs) -> cnt_engine_busy,
            10.81 ns, 1.84 ns of logic

The snapshot unit rose from 124.18 MHz (record ooc-10, 849bd4d) to 132.00
MHz with the registered restart and the stash's own ID compare of f41e600;
its worst path is now the framer's read pointer into its reopen test (a
carry chain) and the word register's enable, 7.58 ns. The stash's compare
is outside this run, which does not include the stash.
