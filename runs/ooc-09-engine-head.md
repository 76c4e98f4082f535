# The engine out of context at ff335b3 and 50582e9

`flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v
rtl/sram/secded_dec.v` (`--out-of-context`, `--placer static`, 120 MHz) ran
on seeds 1 and 2 of commits ff335b3 and 50582e9, beside the device routes of
records pnr-14 and pnr-15 on a shared machine.

| commit | seed 1 MHz | seed 2 MHz | LUT4, FF (yosys, before packing) |
| --- | --- | --- | --- |
| ff335b3 | 96.89 | 93.20 | 19,628, 10,779 |
| 50582e9 | 91.17 | 95.22 | not taken |

Against 97.23 and 99.42 MHz at b1b1a99 (record ooc-08), the engine has not
moved outside the spread between seeds and commits; the device-level
changes since then (skid register, seal enables, level directory ready) were
made for paths between the engine and its neighbours, which this run does
not see. The worst paths:

    ff335b3, seeds 1, 2  execute state -> sequencer gate and decode -> step_data[0] CE
                         10.32 and 10.73 ns
    50582e9, seed 1      execute mu_busy -> batch gate -> eight LUTs -> step_data[0] CE
                         10.97 ns
    50582e9, seed 2      lookahead e_issue -> read pick over eight entries -> issue_grant -> e_issue
                         10.50 ns, eleven LUTs

Commit 7d7f1c8 loads the walk's kept copies (step_data) outside the gated
case, so their enables no longer start at the gates. The lookahead pick is
a round trip through the oldest-first select of eight entries and was not
changed; it has not been a worst path in the device. The aim of 120 MHz
out of context is missed by 25 to 29 MHz.

## LUTs per unit

A hierarchical synthesis of the upgrade image at ff335b3 (`synth_ecp5
-nowidelut -noflatten`, then `stat`; yosys's counts before packing, LUT4
only, carry cells and distributed RAM left out) gives per partition:

| unit | LUT4 | FF |
| --- | --- | --- |
| execute | 13,324 | 6,566 |
| lookahead | 2,556 | 2,036 |
| SRAM controller (with its SECDED encoders and decoder) | 1,923 + 537 | 1,564 + 372 |
| stash | 1,590 | 249 |
| level directory | 1,462 | 787 |
| dispatch | 384 | 232 |
| engine glue (port, response register) | 373 | 781 |
| Feistel hash, both directions | 200 | 128 |
| snapshot cycler, framer, frame select | 1,981 + 792 + 199 | 975 + 672 + 138 |
| packetizer, flush walk | 1,176 + 459 | 1,431 + 476 |
| arbiter, operation FIFO, two line units | 1,028 + 197 + 534 | 665 + 529 + 844 |

The whole upgrade design is 64,989 LUT4 and 45,365 FF in that count. The
engine's stages together are 19,889 LUT4 in this count (19,628 in the
flattened out-of-context synthesis above) against the requirements'
estimate of 5,500 per engine; execute alone is more than twice the
estimate. It holds four 135-bit slot images of the walk, four of the
lookup, the record and annex images, and a 135-bit write register fed from
fifteen sources, each behind selects of the sequencer state. Neither padded
nor cut to the estimate.
