# Fast first clear in the CI simulation

Every CI case spent 11.65 ms (1,048,576 core cycles) of its 14 to 16 ms of
simulated time in the engine's first table clear. The run of the 36 CI cases
on both images (`tools/sim_cases.sh OUT tests/ci_cases.txt --images`, six
jobs) took 4,497 s on commit e8674f1, and CI as a whole had reached 29 minutes.

## Fix

Execute's simulation-only skip of the first clear (`+fast_clear`) is now used
by the testbench. With `+sram_preload` the testbench fills every word of both
SRAM models with the empty slot image before the first clock, built from the
RTL encoder and the controller's word order. `case.json` has a `fast_clear`
field, which `tb/run_case.sh` turns into both plusargs. The generator sets it
for every CI-size case except `basic`, and the full-length cases keep the full
clear. The generator, the emulator and `tools/run_summary.py` time the traffic
start and the first seal from the short clear. The reset cases `reset_board`
and `reset_rx1` to `reset_rx3` joined the CI list. All CI cases were
regenerated with `python3 -m mboref.gen --all --out tests/cases`.

Measured first clears, from the partition's last reset release to the end of
its clear (`first_clear_cycles` in `summary.json`):

| case | clear | cycles |
| --- | --- | --- |
| vanish_merge, both partitions | skipped | 16,385 (the level directory's own clear) |
| basic, both partitions | full | 1,048,545 (31 under 1,048,576, which we take to be the writes still queued in the controller when execute ends its clear) |

## Checks seen to fail

- `basic` with a wrong image (data 1 instead of 0 in a scratch copy of
  `tb_top.sv`): "partition 0 first clear wrote 1048576 words, 524288 of them
  unlike the preload image", and the same for partition 1. With the right
  image both SRAMs show 1,048,576 words written and 0 mismatches.
- `vanish_merge` run by hand with `+fast_clear` and without `+sram_preload`:
  the engine read random slots (ECC_FATAL 1,356 on p0 and 1,788 on p1, no
  live order, an insert stall) and the checker failed with "input runs to
  sequence 718, the last interval end covers 0" on both partitions.
- `tools/run_summary.py` on a run of the earlier testbench reports "MISSING
  basic: summary.json has no sram_occupancy".
- The clear-length checks caught a fault in the RTL's skip, below.

## Fault in the simulation-only skip

The first full run after the change was stopped after 20 cases, of which 15
failed, 14 of them because of this fault (`reset_board` is below). In 33 of
the 68 partitions of the 34 runs that had finished, the first clear ran in
full, so the input overflowed the RX FIFOs or the run ended inside the clear.
The harness reported, for example, "partition 1 ran its first clear in full
(1048545 cycles) although the case asks for fast_clear". Execute clears
`sim_skip_clear` at any clock edge with `init_done` set, and `init_done`
starts at a random value in Verilator, so at the first core clock edge, before
the partition's reset is seen, the skip was lost in about half the
partitions. Gating it with `!rst` was not enough, because `run_rst` is itself
a register with a random start value, and at least 11 cases still failed the
same way in a CI run with that change, which was then stopped. The skip must
be kept until execute has seen its reset:

```verilog
    reg sim_reset_seen;
    initial sim_reset_seen = 1'b0;
    always @(posedge clk)
        if (rst)
            sim_reset_seen <= 1'b1;
        else if (init_done && sim_reset_seen)
            sim_skip_clear <= 1'b0;
```

`rtl/` is not changed in this work. The runs below were made on a copy with
this change.

## reset_board

`reset_board` had not run since its checker was fixed. On the fast clear it
failed for two reasons. The board reset at 782,844 ns cut a p1 frame after 11 bytes,
which the harness reported as a frame shorter than 64 bytes and the checker
as a bad FCS. The specification says that a tx reset cuts the frame on the
wire, so the harness now lists such a frame in `tx_frames_cut` and leaves it
out of the output. The second failure is in the RTL: "transfer on p1 TX FIFO
read side during reset" at 782,858 ns, the first tx clock edge after the
reset asserts. `tx_frame_fifo` drives `tx_valid` from its registers only, so
the MAC takes a word in that cycle. Both sides reset in the same edge, so the
word goes nowhere, but the port accepts a transfer while in reset. With
`tx_valid` gated by `!tx_rst` in a copy of the RTL the case passes. Without
that change it fails.

## Before and after

Before is commit e8674f1, run by itself with six jobs. After is the `sim` check of
`make ci` (twelve jobs) in a clean clone of commit f986b2f with the two RTL
changes of this record (since committed as 40630e7), run beside the other CI checks and a four-job
coverage run. Both ran on the shared machine, whose one-minute load average
is given over each run.

| | before | after |
| --- | --- | --- |
| CI cases | 36 | 40 (reset_board, reset_rx1 to reset_rx3 added) |
| runs, both images | 72 | 80 |
| simulated time of all runs | 1,264.5 ms | 524.1 ms |
| longest run | snap_queue_copy, 38.5 ms | snap_queue_copy, 27.1 ms |
| wall time of `tools/sim_cases.sh` | 4,497 s (6 jobs) | 2,307 s (12 jobs) |
| sum of the runs' own wall times | 24,593 s | 18,889 s |
| mean simulation speed | 51.4 us/s | 27.7 us/s |
| load average during the run | 50 (5 to 77) | 53 (46 to 71) |
| result | 36 pass on both images, identical | 40 pass on both images, identical |

The simulated time fell by 59% with four more cases. The wall times do not
show it as clearly, because the simulation ran at about 28 us/s in the second
run against 51 us/s in the first and the job counts differ. On a quiet machine
(about 140 us/s) the after run would need roughly 524 ms / 140 us/s / 12 jobs,
about five minutes of simulation, with the two snapshot cases (27 ms each,
about 3.3 minutes per run) as the long pole.

The testbench now also reports the controller's occupancy per partition.
`python3 tools/run_summary.py OUT --list tests/ci_cases.txt` on the after run
gives, among others:

| case | p | bus busy in traffic | controller busy | controller pending | occupancy under load |
| --- | --- | --- | --- | --- | --- |
| max_msgs | 1 | 65% | 56% | 65% | 86% |
| r3_sealed_touch | 0 | 52% | 49% | 55% | 89% |
| dr2_pending_fill | 0 | 54% | 43% | 49% | 89% |
| er2_flush_edge | 0 | 24% | 20% | 24% | 84% |
| basic | 0 | 10% | 10% | 11% | 86% |

The CI cases are light, so these say little about the 85% target, which the
full-length runs must show.

## make ci on a clean clone

`HOME=$(mktemp -d) bash .ci/run` in a clone of commit f986b2f with the two RTL
changes stopped after the check stage, 2,958 s from the start:

| check | result | s |
| --- | --- | --- |
| lint, lpf, pins, refmodel | pass | 35, 0, 0, 41 |
| unit-store, unit-flush, unit-arb, unit-sram | pass | 496, 78, 42, 117 |
| unit-mac, unit-mgmt | time-out at 600 s | 600, 600 |
| unit-snapshot | pass | 739 |
| sim | pass | 2,307 |
| smoke4 | pass | 170 |
| synth | pass | 2,313 |

The logs of unit-mac and unit-mgmt end with "18 passed, 0 failed" and "598
passed, 0 failed", written just after their limit, so both ran slow under the
load rather than failing. The management bench took 271 s with the earlier
SRAM model and 279 s with the new one, side by side at a load of about 25, so
the model's new preload and watch do not explain it. Both limits are now
900 s. Because a check failed, make did not start the
planted faults, and no complete `make ci` time was measured. The synthesis
alone took 39 minutes here, so under this load CI cannot reach twenty minutes
whatever the simulation does.

## Not run or not checked

- The timing of the CI run before and after was taken on a shared machine
  with a load average of about 50 on 15 cores, so the wall times are only a
  rough guide. The simulated time does not depend on the load. The after run
  at six jobs alone, for a like-for-like figure, was not made.
- The planted-fault stage of `make ci` was not run.
- The clear-length checks of the harness cannot tell a skipped clear from a
  clear that the RTL shortened for another reason. The image check runs only
  in `basic`.
- The full-length cases were not run.

## Clear watch started at the reset release

The full-length runs of commit 12084de failed the clear watch on five of
eleven cases with one word each, for example `first write of word 04e9d is
00001c000`: a write of a few random lanes, which the SRAM pad registers made
from their random start values before the reset reached them. The clear then
wrote the word correctly. The watch now starts at each partition's first
reset release. `basic` with Verilator seed 7 fails the old watch (1 word of
1,048,576) and passes the new one; seeds 2 to 6 pass both.
