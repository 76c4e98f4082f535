# Units timed alone

Each unit was synthesized with `synth_ecp5 -nowidelut` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static`, aiming about a third above its clock so
that the full device can take that margin back. The scripts are each unit's
own (`tests/unit/store/synth.sh`, `tests/unit/mac/timing.sh`, `flow/ooc.sh`).

| unit | clock, target | achieved | LUT4 | CCU2C | FF | DP16KD |
| --- | --- | --- | --- | --- | --- | --- |
| engine, first pass | core, 120 MHz | 74.7 (seed 1) | 9,345 | | 4,527 | 34 |
| engine, second pass | core, 120 MHz | 98.4, 94.9, 96.8, 99.1 (seeds 1 to 4) | 11,642 | | 5,619 | 34 |
| engine, third pass | core, 120 MHz | 95.2, 101.0, 88.1, 89.0 (seeds 1 to 4) | 12,297 | | 5,643 | 34 |
| publisher | core, 120 MHz | 141.0, 140.4, 151.9, 140.7 | 1,516 | 392 | 1,736 | 8 |
| ab_arbiter | core, 120 MHz | 121.3, 127.2 (seeds 1, 2) | 1,785 | 478 | 1,985 | 5 |
| sram_ctrl | core, 120 MHz | 141.4 (seed 1) | 1,427 | 48 | 1,509 | 0 |
| rx_frame_fifo | core 120, rx 165 MHz | core 128, rx 204 | 536 | 91 | 516 | 8 |
| tx_frame_fifo | core 120, tx 165 MHz | core 219, tx 194 | 200 | 42 | 298 | 18 |
| rgmii_rx | rx, 165 MHz | 239 | 92 | 23 | 106 | |
| rgmii_tx | tx, 165 MHz | 207 | 247 | 14 | 102 | |
| mgmt block | mgmt, 120 MHz | met | 2,455 | | 3,218 | |

Only the engine misses its out-of-context target. The first pass was limited
by the path from the stored record through the conflation decision into the
registers of the decision state. In the second pass the decision inputs, the
stash encoders, the walk comparison, the find-first-set word and the seal
tests were registered, and finally the decision itself was registered before
it is applied. What remains is the dispatch fan-out (seal, accept, operation
registers) and the find-first-set word, with routing about 80% of each path.

| engine step | seed 1 | seed 2 |
| --- | --- | --- |
| first pass | 74.9 | 73.8 |
| decision inputs registered | 74.8 | 75.7 |
| stash encoders registered | 80.4 | |
| walk comparison registered | 82.7 | 75.4 |
| annexes, find-first-set word and seal tests registered | 88.2 | 87.5 |
| tag reads, compact clean entries | 84.6 | 89.1 |
| decision registered before it is applied | 97.3 | 99.3 |
| stash flags and search matches registered | 99.8 | 97.2 |
| directory summary bit a cycle later (kept) | 102.6 | 99.1 |

A later run of the final tree on seeds 1 to 4 gave 98.4, 94.9, 96.8 and 99.1 MHz,
the figures in the first table.

The MAC modules with pins (rgmii_rx, rgmii_tx) were placed on the partition 0
pins of `constraints/mbo.lpf`. Their stream ports have no pins, so that unit
run used `--lpf-allow-unconstrained`; no release run uses it.

The third pass cut cycles per message (prefetch for deletes and amends,
posted writes, tags screened as they return) and lost some of that margin:
every worst path now runs from the state register through the sequencer's
enable, including the gate that waits for a write not yet issued, into wide
register enables. Registering that gate is the next step; it was not tried.
