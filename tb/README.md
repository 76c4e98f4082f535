# Top-level testbench

The testbench runs `mbo_top` in Verilator with our own models of the ECP5 primitives and of the two ZBT SRAMs. A C++ harness drives the clocks, the four RGMII inputs and the SPI port from a case, watches the four RGMII outputs and writes the files that `mboref.check` reads. The same `tb_top` wrapper is used by the four-state smoke run in Icarus.

| path | content |
| --- | --- |
| `models/ecp5_prims.v` | IDDRX1F, ODDRX1F, EHXPLLL, BB, IB, OB, OBZ, DCCA, DELAYG |
| `models/zbt_sram.v` | 1M x 36 pipelined ZBT SRAM |
| `models/dp16kd.v` | DP16KD block RAM, for the synthesized netlist |
| `netlist/` | netlist smoke test and the block RAM model's self-test |
| `harness/tb_top.sv` | design, SRAMs, board pull-ups, error injection hook |
| `harness/board_sram.v` | board delays between an SRAM bus and its model |
| `harness/harness.cpp` | case driver, output monitors, `summary.json` |
| `stub/` | loopback stand-in for `mbo_top`, used to test the harness itself |
| `icarus/smoke_tb.sv` | four-state smoke bench |
| `tests/` | self-tests of the models |

## Running

| command | what it does |
| --- | --- |
| `tb/run_case.sh CASE OUT` | builds the real top once, runs the case and calls `mboref.check` |
| `tb/run_case.sh CASE OUT --top stub` | the same on the stub, checked by `check_loopback.py` |
| `tb/run_case.sh ... --xcheck` | runs the case a second time with other random unknown values and compares |
| `tb/run_case.sh ... --coverage` | separate build with line coverage, written to `OUT/coverage.dat` for `verilator_coverage` |
| `tb/coverage.py OUT LIST` | every case of a list on both images with coverage, merged, with the lines of `rtl/` hit per file |
| `tb/icarus_smoke.sh OUT` | 60 us four-state run of the real top |
| `tb/tests/run.sh OUT` | model self-tests in Icarus and Verilator |
| `tb/selftest.sh OUT` | model tests, both stub cases, the corrupted stub and the stub smoke run |
| `tb/run_case.sh ... --build-only` | builds the testbench and stops; every build, run and check writes its wall and CPU seconds to `time.txt` |
| `tb/netlist/smoke.sh OUT [CASE]` | synthesizes the shipping image and runs one case on its netlist |
| `tb/netlist/model_test.sh OUT` | self-test of the DP16KD model in the configurations the netlist uses |

Builds are kept in `build/tb/vl_<top>` and reused while the sources, the harness and the flags are unchanged. A case run exits non-zero when the build fails, the harness reports an error, the watchdog fires or the checker fails. `TB_WALL_LIMIT` sets the wall-clock limit of one run in seconds (3,600 by default) and `TB_MEM_LIMIT_MB` its virtual memory limit (8,192 by default).

## Models

The PLL model measures the CLKI period over eight cycles and derives every output from the dividers and the output that `FEEDBK_PATH` names. An output is delayed by `CPHASE + FPHASE/8` VCO periods relative to the feedback output, so the feedback output lines up with CLKI. The outputs start 2.5 us after CLKI becomes stable and LOCK rises 2.5 us later. LOCK falls when CLKI stops for four periods, changes by more than 0.1% or RST is asserted. Dynamic phase steps, standby and the `ENCLKOx` inputs are not modelled. The PLL runs on a 1 ps time unit and reads only `$time`, because Verilator rounded `$realtime` to the module's time unit inside the output processes.

IDDRX1F presents the bit taken at a rising edge (Q0) and the bit taken at the following falling edge (Q1) together at the next rising edge. ODDRX1F registers D0 and D1 on the rising edge and drives D0 while SCLK is high and D1 while it is low.

The SRAM model registers a command, with its BW#, at each rising edge of K with CE# and ADV/LD# low. For a command registered at edge n:

- read data are driven from `T_CO` (3.2 ns) after edge n+1 until `T_OH` (1.0 ns) after edge n+2, and are unknown before `T_CO`;
- write data are sampled at edge n+2;
- a read of a word written by one of the two commands before it returns unknown data in the written lanes, so the controller must forward them.

A read followed by a write therefore needs no idle cycle, as on the real part. Between the pins of `mbo_top` and each model, `board_sram` delays every signal towards the SRAM by 4.0 ns (pad and trace, clock and data alike) and read data back to the FPGA by 1.0 ns. A 5 ns round trip lies inside the 2 to 9 ns for which the design captures read data on the cycle its SRAM budget assumes. The direction of DQ follows the model's own drive enable, and contention is checked on the FPGA side at each SRAM clock edge as seen back at the FPGA. The model counts an error and prints the first ten for ADV/LD# high, unknown controls, address or byte writes, unknown write data in a written lane, and a bus value that differs from its own read data at the next edge (contention). The array starts random in Verilator and unknown in Icarus. `flip_bit(word, bit)` inverts one stored bit.

## Fast first clear

After each enable the engine writes all 262,144 slots empty, which takes 1,048,576 core cycles (11.65 ms) and used to be most of a CI case. A case with `"fast_clear": true` skips the writes of its first clear. `run_case.sh` then passes `+sram_preload`, so that `tb_top` fills every word of both SRAM models with the empty slot image before the first clock, and `+fast_clear`, so that execute starts its first clear at the last slot. The clear then lasts as long as the level directory's own clear (16,385 cycles from the partition's reset release). A later clear, after a core or board reset, runs in full.

The empty slot image is built in `tb_top` from the RTL encoder (`secded_enc` of the all-zero slot that execute posts) and the controller's word order (check bits and data bits 134 to 108 in word 0, then bits 107 to 72, 71 to 36 and 35 to 0). With this code the image is all zeros. A case without the preload checks the image against the controller: the models record the first write to each word, which must be a whole word equal to the image, and the harness fails the run unless each partition whose clear ended wrote all 1,048,576 words of its SRAM that way. The harness also fails a fast-clear case in which a partition's first clear took a full clear's length or started and never ended, or in which no clear ended, and a full-clear case whose first clear was short. `basic` is the CI case that keeps the full first clear.

## SRAM occupancy

For each partition `tb_top` counts the core cycles in which the controller's `occupancy_busy` (an engine or link patch word issued) and `occupancy_pending` (an engine request queued or a patch open) are set. The count runs from the first order message (add, delete, amend or execute) that the engine takes to the last one, and table clears after a reset are left out, so the idle tail and the clears do not dilute it. Snapshot reads are not counted as busy.

## Harness

Each input line has its own clock at 125 MHz offset by the case's ppm and a random start phase from the case seed. Data change a quarter period before each clock edge, as from a PHY that delays its own clock. A frame starts at the first byte slot at or after its `t_ns` once the line has been idle for 12 bytes, and gets 7 preamble bytes, the SFD and its FCS (inverted for `badfcs`). A `runt` frame is cut to its first 40 bytes after the SFD. While a line's clock is stopped, RXC is held low, the frame on the wire is cut, and frames due in that time are never sent. Their indices are listed in `rx_frames_cut`. No frame is started after `run_us`.

The harness holds `board_rst_n` low for the first microsecond. The SPI master runs mode 0 at 5 MHz, slow enough for a target that oversamples on the 50 MHz clock. It polls STATUS until both PLL lock bits are set (500 us at most), then writes the case's registers in order. This setup takes about 60 to 100 us, and a frame due before it ends is an error. A board reset event holds the pin low for `for_ns` (1 us by default) and repeats the lock wait and the register writes. A soft reset event writes the domain's bit in RESET and clears it with a second write `for_ns` later, so the bit stays set for at least one SPI frame (11.6 us). At `run_us` the harness reads back the global registers and both partition blocks (offsets 0x00 to 0xFC, counters included), which takes about 1.8 ms of simulated time, then stops.

Each output monitor decodes the DDR data on TXC. After the registers are first written it reports data that change less than 1 ns before or after a TXC edge. A frame must start with seven 0x55 bytes and 0xD5, carry at least 64 bytes with its FCS, and never assert TX_ER. A frame without the preamble and SFD is reported and not written out. A shorter frame or one with TX_ER is reported and written out, and TX_ER also clears its `fcs_ok`. A frame during which the tx domain enters reset is cut on the wire, as the specification allows, so it is listed in `tx_frames_cut` instead of being checked or written out. A/B skew is the largest difference in start time between the k-th frames of A and B of a partition. Output activity that ends before the first STATUS read showing both PLLs locked is counted and dropped, because Verilator starts the output registers at random values where the device starts them at 0.

`summary.json` holds:

| key | content |
| --- | --- |
| `sim_time_ns` | simulated time at the end, readback included |
| `setup_done_ns` | end of the first register setup |
| `skew_ns` | largest A/B skew per partition (`p0`, `p1`) |
| `frames_out` | frames seen on each output |
| `sram_poisoned_reads` | reads per SRAM that returned lanes still in the write pipeline, for information |
| `ignored_before_lock` | output frames dropped because they ended before the PLLs first reported lock |
| `tx_frames_cut` | per output, frames during which the tx domain entered reset, as [time of the first byte in ns, bytes seen]; they are not written to the output file |
| `rx_frames_cut` | input frames cut or dropped by a stopped clock, by line file index |
| `fast_clear` | whether the case preloaded the SRAMs and skipped the first clear |
| `first_clear_cycles` | core cycles of each partition's first clear, from its last reset release (0 if it never ended) |
| `first_clear_words`, `first_clear_mismatches` | words of each SRAM first written after time zero, and those unlike the empty slot image (without the preload) |
| `sram_occupancy` | per partition, `cycles` from the first to the last order message and the `busy` and `pending` cycles among them |
| `registers` | readback values keyed by address (`"0x0184"`) |
| `irq_n_falls_ns`, `irq_n_rises_ns` | times at which `irq_n` fell and rose |
| `wall_s`, `speed_us_per_s` | run time and simulated microseconds per second |
| `error` | list of testbench errors, empty on success |

## Unknown values

Verilator has two states. We build with `--x-assign unique --x-initial unique` and run with `+verilator+rand+reset+2` seeded from the case, so an unreset register takes a random value. `--xcheck` runs the case again with another seed and requires the same output frames and register values. Verilator starts `output reg` ports at zero, so an unreset output register is missed there. The Icarus smoke run covers it: after reset and PLL lock it watches TXC, TX_CTL, the SRAM CE#, WE# and ADV/LD#, MISO, the interrupt and MDC for any X or Z, reads VERSION and STATUS, and fails on any SRAM model error.

## Self-test

The stub repeats the good frames of each partition's input A on both outputs, runs a small SRAM traffic loop that rewrites any word that reads wrong, and answers the SPI frame format of the register map. `tb_loopback` has drifting clocks, a bad FCS frame, a runt, a stopped clock and an SRAM bit flip. `tb_resets` has board, tx, rx0 and core resets between bursts. Both are written by `gen_loopback.py`. With `--corrupt` the stub flips one bit in byte 20 of its fourth output frame before the FCS is computed, so only the content check can catch it, and it does. On this machine the stub runs at about 210 simulated microseconds per wall second and the real top at about 140. The board delays cost the stub more than half of its speed (about 500 without them).
