# Line coverage of the CI cases at decf602

`tb/coverage.py OUT tests/ci_cases.txt --jobs 3` ran on a clean clone of
4a8e0c9, whose RTL is that of decf602: against record cov-05 it adds the
SRAM controller's registered head words, execute's later corrected
write-back, registered `cur_qty == 0` and own select for the posted data,
the cycler's registered restart and the stash's compare, and the RX FIFO
is back at its two-stage conversion. The 52 cases ran on both images, 104
runs, beside eight place-and-route runs and the netlist smoke test. All
104 runs passed their checks.

    total  4,626 of 4,779 lines (96.8%)

| file | cov-05 (97ce490) | here |
| --- | --- | --- |
| snapshot/snapshot_cycler.v | 329 of 343 (95.9%) | 337 of 351 (96.0%) |
| mac/rx_frame_fifo.v | 174 of 181 | 170 of 177 (96.0%), the two-stage form of cov-04 |
| store/execute.v | 1,601 of 1,648 | 1,601 of 1,648 (97.1%) |
| sram/sram_ctrl.v | 237 of 237 | 237 of 237 |
| store/stash.v | 64 of 64 | 64 of 64 |

The lines that the top-level cases do not reach are those of cov-05. In
execute they include the corrected write-back of a batch read (no CI case
returns a corrected word to execute's own batch), which the store bench
reaches: a copy of execute whose write-back test ignores the bit taken in
the same cycle fails two of its fourteen runs on the batch-request check.
In the cycler they include the queue's overflow (line 234) and the given-up
cycle, which the snapshot unit bench's overflow run reaches (8 cycles
given up). `mgmt.v` (74.8%) and the SECDED units are as in records cov-03
to cov-05.
