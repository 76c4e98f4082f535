# Line coverage of the CI cases at 68002f0

`tb/coverage.py OUT tests/ci_cases.txt --jobs 4` ran on a clean clone of
2b11bcb, whose RTL is that of 68002f0: against record cov-06 (decf602) it
adds execute's annex need from registered inputs (d127b63) and registered
early wide-batch test (79712d0), and the snapshot cycler's registered
move-queue empty test (68002f0). The 52 cases of that commit's list ran on
both images, 104 runs, beside three place-and-route runs and the netlist
smoke test; `snap_gap_join` came later and is not included. All 104 runs
passed their checks.

    104 runs (52 cases on shipping and upgrade), 0 failed their checks
    | total | 4642 | 4797 | 96.8 |

| file | cov-06 (decf602) | here |
| --- | --- | --- |
| snapshot/snapshot_cycler.v | 337 of 351 (96.0%) | 346 of 362 (95.6%) |
| store/execute.v | 1,601 of 1,648 (97.1%) | 1,608 of 1,655 (97.2%) |
| mgmt/mgmt.v | 98 of 131 (74.8%) | 98 of 131 (74.8%) |
| total | 4,626 of 4,779 (96.8%) | 4,642 of 4,797 (96.8%) |

The cycler's lines not reached are the overflow flag's set (line 251), the
move queue's service from the stash and drain states (lines 596 to 628) and
the stash scan of a queued order (lines 707 to 733): no CI case overflows
the queue, moves an order across the cursor once the walk has reached the
stash, or queues an order that then sits in the stash. The snapshot unit
bench reaches the overflow (its overflow run gives up 8 cycles) and the
queue copy; record ooc-12 lists the mutants it caught.
