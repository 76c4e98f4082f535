# Netlist smoke test at d014036

Record netlist-01 ran `basic` on the synthesized shipping netlist of the RTL
of 9892f7c. We ran it again on the RTL of commit d014036, 26 RTL commits
later. They include the flush sequencer's pop request (b1dde07), the timing
changes of records ooc-06 and ooc-07 and the engine's registered response.
The script, the DP16KD model, the harness and `flow/synth.sh` are unchanged
since netlist-01.

## What was run

On a copy of the commit made with `git archive`, we ran
`tb/netlist/smoke.sh OUT`, which synthesized the shipping image with
`flow/synth.sh` (Yosys 0.69), wrote the netlist, built it with two jobs
and ran the default case `basic` (15.48 ms simulated, the full first clear
included). Our processes were held to four cores, which the coverage run of
record cov-03 shared during synthesis and the build, on a machine also
running place-and-route and full-length runs.

    Number of cells 99218 ... LUT4 54479, TRELLIS_FF 39291, CCU2C 4121,
    TRELLIS_DPR16X4 930, DP16KD 164, TRELLIS_IO 72, ODDRX1F 26, IDDRX1F 20,
    EHXPLLL 2, $_TBUF_ 2

    smoke: synthesis took 809 s
    smoke: build took 2028 s
    tb: simulated 15484.8 us in 4366.2 s (3.546 us/s), 0 errors
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The whole script took 7,216 s. Synthesis warns, in `execute.v`, of a
32-bit register whose bits also have a constant driver. It is the loop index
`w`, which one combinational and one clocked block share, and it drives
nothing.

## Netlist against RTL

For comparison, `basic` was run on the RTL of the same copy with
`tb/run_case.sh` on the shipping image and checked by `mboref.check`. The
build used the script's own flags (`-j 8`, held to the same four cores).

| | netlist-01 (9892f7c), RTL | netlist-01, netlist | d014036, RTL | d014036, netlist |
| --- | --- | --- | --- | --- |
| synthesis | none | 558 s | none | 809 s |
| LUT4, TRELLIS_FF | | 55,437, 38,097 | | 54,479, 39,291 |
| build | 88 s | 1,052 s | 77 s | 2,028 s |
| run of `basic` | 85.7 s (180.8 us/s) | 3,364.7 s (4.60 us/s) | 153.6 s (100.8 us/s) | 4,366.2 s (3.55 us/s) |
| frames per output, p0 and p1 | 23 and 19 | 23 and 19 | 23 and 19 | 23 and 19 |
| checker | all checks passed | all checks passed | all checks passed | all checks passed |

The four output files of the two d014036 runs are byte-identical, send times
included (`cmp`), and all 149 registers read back over SPI have the same
values. The A/B skew is 0 ns on both partitions, and each SRAM's first
1,048,576 writes equal the empty slot image on both runs. The netlist ran
28 times slower than the RTL, against 39 times in netlist-01, and both
times here are from a busier machine than there. The build took twice as
long, most likely because it shared the four cores with the coverage runs.

As in netlist-01, the netlist run reports no first clear length and no SRAM
occupancy (the RTL run gives 1,048,545 cycles for each first clear). The RTL
run also records `irq_n` low from 0 to 10 ns, from its random start values
before the board reset, while the netlist starts at its configured values.
`basic` expects no interrupt, so neither is judged.

## Read-write collisions

The DP16KD model counted 6,236 collisions in 34 blocks, every one in the
level directory, against 6,246 in netlist-01: 2,431 and 2,417 on the two
`listed_ram` blocks (the same as in netlist-01), 48 to 109 on each
`head_ram` block and 7 to 16 on each `tail_ram` block. The run with random
data at each collision was not repeated, so for this RTL we know only that
the netlist with old-data collisions gives the RTL's output.

## Check seen to fail

In a copy of `basic`, the quantity of the add of order 1,067 on p0 was set
from 8 to 7 in both line files, as in netlist-01, and the netlist's output
was checked against it with `tb/netlist/smoke.sh OUT COPY --check-only`. It
failed 16 checks, the first two being

    FAIL p0: interval 2 message 9: unit sent add id=1067 side=0 flags=0 price=97997 qty=8 stamp=121, model gives add id=1067 side=0 flags=0 price=97997 qty=7 stamp=121
    FAIL p0: interval 2 (to sequence 242): book differs: order 1067 held as (0, 97997, 8, 121), full feed gives (0, 97997, 7, 121)

and the same output passes against `basic` itself. The block RAM model's
self-test and the run with its 36-bit halves swapped were not repeated,
because the model has not changed.

## Not run or not checked

- Only `basic` on the shipping image. The upgrade image and the other CI
  cases were not run as netlists, and the fast-clear cases cannot be.
- The checks that read signals inside the design (first clear length,
  transfers during reset, first access after a reset, SRAM occupancy) are
  left out on the netlist, as in netlist-01.
- `reset_board` fails on the RTL of d014036 (record cov-03). Its fault, a
  TX FIFO write in the first two cycles of a core domain reset, lies in
  logic that this run synthesized, but `basic` has no reset and the netlist
  run cannot watch transfers during reset.
- The model's lane order, port roles and read latency were still not
  compared with the ECP5 memory usage guide or the device.
