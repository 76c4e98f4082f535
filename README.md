# lantau-mbo conflation publisher

Market-by-order conflation publisher for one LFE5U-85F-8 in the CABGA554
package. It takes two exchange partitions, each a full order feed on an A and
a B RGMII line, keeps every live order of each partition in its own 1M x 36
ZBT SRAM as a cuckoo hash table with ECC, and at the end of each interval
publishes only the net change per order on the partition's own A and B
outputs, in price and time priority, so that a subscriber holds exactly the
full feed's book at every interval end.

The design is described in `doc/specification.rst` (formats, conflation,
order store, budgets, resets), `doc/interface.rst` (pins, registers, what is
seen at the ports) and `doc/verification.rst` (testbench, checker, CI). The
review table is `doc/design_review.rst`, and `runs/` keeps the records of the
runs that decided something.

## Build and test

Everything runs with the tools installed on the build machine: yosys (with
read_slang), nextpnr-ecp5 and ecppack, Verilator 5.046, Icarus Verilog 13,
Python 3.11 (standard library only), g++ and make. `rumur` (Debian package)
is needed only for `make model`. The test command, run by CI:

    make ci

It lints the whole design, runs the reference model's and every unit's tests,
simulates the CI cases of `tests/ci_cases.txt` on the real top level against
the reference model, runs a four-state smoke test in Icarus, synthesizes the
whole design and packs it for the device, and then shows that each planted
fault of `faults/table.csv` is caught. Other targets, run outside CI:

| target | what it does |
| --- | --- |
| `make model` | both Murphi models with rumur (about 2 minutes) |
| `make full` | full-length Verilator runs at the rated input (`tests/full_cases.txt`) |
| `make pnr` | full place and route on the committed seed |
| `make seeds` | the committed seed and three others side by side |
| `make results` | all of the above from a clean checkout |

`build/` is the only output folder.

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the design: `top` (top level, partition, clocks, SRAM pads), `mgmt`, `mac`, `arb`, `store`, `sram`, `flush` |
| `constraints/`, `flow/` | pin plan (generated from `flow/pins.csv`), synthesis and place-and-route scripts |
| `tb/` | top-level testbench: harness, our own models of the ECP5 primitives and the ZBT SRAM |
| `refmodel/` | reference model, checker and case generator |
| `model/` | Murphi models of the order store and the SRAM pipeline |
| `tests/` | unit testbenches, generated cases, case lists, known failures |
| `faults/` | planted-fault operators, table and runner |
| `runs/` | run records |

## Status

Figures are from commit 2964df4 (engine second pass) unless a row says otherwise; the case results and the engine's cycles are from commit 59b4db2 (third pass).

| target | state | figure and record |
| --- | --- | --- |
| both partitions end to end at full width against the reference model | met for 24 of 26 CI cases | two known failures, below (`runs/sim-03-third-pass.md`) |
| subscriber's book exact at every interval end | met where no input is lost | `sim` check |
| A/B output skew under 1 us | met | 0 ns: both copies leave from one buffer |
| order store holds 200,000 orders, sequential, strided and random IDs | met in the store unit test | stash peak 11, 7, 17; no stalls |
| rated input 3.70 M messages/s per partition | missed | an add takes 29.9 cycles and a delete or amend 36.7 against 24 (unit bench) |
| core clock 90 MHz in the full device | missed | 81.14, 81.70, 80.46, 73.54 MHz on seeds 1 to 4, commit 59b4db2 (`runs/pnr-03-third-pass.md`); best so far 83.96 MHz (`runs/pnr-02-seeds.md`) |
| tx, rx and mgmt clocks | met on all four seeds | commit 59b4db2 |
| committed seed and one other meet every clock | missed | no seed meets the core clock |
| device use | recorded | 51,229 of 83,640 LUT cells, 28,430 flip-flops, 162 of 208 DP16KD (seed 1, commit 59b4db2) |
| every port with its pin and I/O standard | met | `constraints/mbo.lpf`, 197 pins, checked by `lpf` and `pins` |
| bitstream packs | met | `flow/pnr.sh` runs ecppack |
| Murphi models | met in cut-down configurations | `runs/murphi-01.md` |
| testbench covers 90% of RTL lines | met | 91.8% over thirteen CI cases, commit ba957af (`runs/cov-01-line-coverage.md`) |
| four-state run shows no unknown control output after reset | met | `smoke4` check, Icarus |
| smoke test on the synthesized netlist | not done | no netlist simulation model of the 36-bit block RAM mode |
| planted faults caught | see CI output | seven rows in `faults/table.csv` |

## Known issues

- **Engine rate.** The engine handles one message at a time. On the unit
  bench an add takes 29.9 cycles and a delete or amend 36.7 (35.9 and 60.4 with
  a bus-accurate memory) against the 24 that the rated 3.70 M messages/s per
  partition allow. The nine full-length runs of `make full` (second-pass
  engine, `runs/full-01-rated-input.md`) all lose input through RX FIFO
  overflow. Overlapping messages is what the rate needs; it is not built.
- **Two failing cases.** `r3_sealed_touch` (495 messages lost on one
  partition) and `max_msgs` (the last interval end covers 1,395 of 1,953
  messages) lose input through RX FIFO overflow, and the loss did not change
  when the engine became a third faster, so the cause is not yet found. Both
  are listed in `tests/known_failures.txt` and run in CI.
- **Core clock.** The engine limits the core clock: 73.54 to 81.70 MHz in the
  full device on four seeds with the third-pass engine, 76.40 to 83.96 MHz
  with the second (68.05 MHz with the first), and 88.1 to 101.0 MHz out of
  context with the third, against 90 MHz
  in the device and the 120 MHz out of context that leaves the device its
  third. Three attempts (runs/ooc-01-units.md) each moved the limit; what
  remains is the sequencer's enable fan-out, mostly routing.
- **Not built:** the snapshot cycler and the upgrade image (so DR3's joiner
  check, the byte-identical comparison of both images and DR9's dual-boot
  flash image are not done), partial-execution messages, the SRAM
  controller's link patch and 1110 completion reads that the specification's
  cycle table assumes.
- **Tests not written yet.** Review rows that say "no case yet" in
  `doc/design_review.rst` (among them S10, S11 and S20), the directed test of
  the Murphi counterexample (a snapshot queue that holds a copy of an order),
  which needs the snapshot cycler, and the full-size amend-all run of R1.
- **Not done at release level:** hold timing (nextpnr-ecp5 reports none), the
  routed-delay bound of every clock crossing, the RGMII interface timing
  budget and the netlist smoke test.
- **Estimates.** One engine uses about 12,300 LUT4 against the requirements'
  estimate of 5,500, and the MACs use 68 block RAMs against 32, because each RX
  FIFO must hold a 9,018-byte frame. These are estimates, not targets.
