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
simulates the CI cases of `tests/ci_cases.txt` on the real top level of
both images against the reference model and compares the two images'
conflated output byte for byte, runs a four-state smoke test in Icarus,
synthesizes the whole design and packs it for the device, and shows that each
planted fault of `faults/table.csv` is caught. The checks and the planted
faults run side by side, longest first, on one budget of cores
(`CHECK_JOBS` for the checks and faults, `SIM_JOBS` for the simulation runs
at the start, 6 and 9 on a 15-core machine). A clean clone of commit
fc3cf11 (RTL of 45ccba1) passed all 15 checks and caught all 10 active
faults in 730 s beside four place-and-route runs and two simulation runs,
and one of 203da21 (RTL of f074153) did the same in 648 s beside eight
place-and-route runs. On a Debian 13 build machine a clean clone of
a6e3638 (75a6230's RTL) did the same in 528 s with nothing else running.
Earlier clean clones took 705 s (8f54d95) and 661 s (0c9df82) with nothing
else running, and 737 s (75a6230) and 717 s (81c43ba) beside eight
place-and-route runs. A clean clone of 1d278aa took 381 s of checks on the
whole machine with nothing else running. Record ci-01 gives the time of each check. Other targets,
run outside CI:

| target | what it does |
| --- | --- |
| `make model` | both Murphi models with rumur, every planted variant included (the runs that must pass under 300 s with four threads, each planted variant on one thread, record murphi-05) |
| `make full` | full-length Verilator runs at the rated input (`tests/full_cases.txt`) and their summary |
| `make pnr` | full place and route on the committed seed |
| `make seeds` | the committed seed and three others side by side, hold included |
| `make upgrade`, `make upgrade-seeds` | the upgrade image (snapshot cycler in), packed, then routed on four seeds |
| `make images` | pins, clocks and version registers of both images compared, and the dual-boot flash image assembled and checked |
| `make netlist`, `make netlist-upgrade` | `basic` on the synthesized shipping or upgrade netlist, checked like the RTL |
| `make sim-images`, `make full-images` | every CI or full-length case on both images, conflated output compared byte for byte |
| `make results` | all of the above from a clean checkout |

`build/` is the only output folder.

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the design: `top` (top level, partition, clocks, SRAM pads), `mgmt`, `mac`, `arb`, `store`, `sram`, `flush`, `snapshot` (upgrade image only) |
| `constraints/`, `flow/` | pin plan (generated from `flow/pins.csv`), synthesis and place-and-route scripts |
| `tb/` | top-level testbench: harness, our own models of the ECP5 primitives and the ZBT SRAM |
| `refmodel/` | reference model, checker and case generator |
| `model/` | Murphi models of the order store and the SRAM pipeline |
| `tests/` | unit testbenches, generated cases, case lists, known failures |
| `faults/` | planted-fault operators, table and runner |
| `runs/` | run records |

## Status

Figures name the commit and run record that produced them. The engine is the
overlapped one (dispatch, lookahead window, execute) from commit 8748f26, with
the walk batch and the less full bucket of 2b10420 to 4f6e62a, the response
register of d014036 (a cycle more per read), the skid register of 7f0c943,
and the timing changes of records ooc-03 to ooc-09 and pnr-12 to pnr-27, none
of which adds a cycle to an operation (a write-back of a corrected batch
read starts one cycle later since 66405e9). The snapshot unit's path changes
of records ooc-10 to ooc-12 come after them. Commit 67ef168 moved the
stash's entries and IDs into block RAM (records ooc-13, pnr-29). Commit
3d52ea9 gives each domain reset synchronizer a third flop (design review
S22). Commit aaa6a0b lets synthesis encode the snapshot cycler's state
register one-hot (design review S23, record ooc-15). Commits 42ed1a5,
4fdbd67 and bf2ef1d shorten three paths without adding a cycle (record
ooc-16). Commits 19695dd, 9611d2f and a79b983 mend six defects, each shown
by a top-level case that failed before (record sim-13): the arbiter keeps a
started or parked frame across a core reset, an rx reset and a lost RX
clock; a line goes down no earlier than LINK_SILENCE_US; an uncorrectable
pending record is dropped by the flush, which pops the rest of its level
from the tail; records on the ladder's edge levels skip the annex lookup
unless they have an annex (completed by 245194f); and with the stash full a
message on a stash order gives its entry to the order it evicts, while drain steps run
beside a message stalled for space. Commit 7845979 gives the TX FIFO's core
side a reset flip-flop of its own, 565a8e8 takes the compare of the flush's
backward walk from a register (record ooc-17), and eb3475f puts a
flip-flop behind the tx reset; none adds a cycle to an operation. Commit
86ca364 takes the synchronous reset and the state-decoded enable off
execute's posted write data and registers two of the flush's record tests
(record ooc-18), and e3f4c81 loads the arbiter's gap entry in every decide
cycle; each takes a decoded reset off the worst core path of a route
(records pnr-34, pnr-35) and neither adds a cycle. Commit 245194f stores
the quantity 0xFFFFFF in every record that has an annex, so that only such
a record costs an annex lookup (record sim-14). Commit e5d1473 lets each
gated state of execute wait on its own gate and ungated states on none,
loads the directory reads and the walk's masks by state, and gives execute
its own copy of the port's skid flag, and 81c43ba registers the stash's
first-ID index, which lets a drain start one cycle later after a stash
change (records ooc-19, pnr-37); no operation takes longer once started.
Commit 75a6230 lets dispatch put an annex entry into the window ahead of an
add or amend whose own terms need an annex, so the window reads the annex
before the message reaches execute, and decodes the walk's `above_tip` from
`walk_len` (records sim-15, ooc-20); messages without an annex take what
they took. Commit 683888f added an annex hint table, so that deletes and
amends of annexed orders get annex entries too, and forwarded link patches
in the window instead of re-reading the operations they touch (records
sim-16, ooc-21, cov-18); its layout missed the core clock on every shipping
seed that finished, and 8f54d95 took its RTL out again (record pnr-40).
Commit 45ccba1 makes an annex entry test its tags against the annex kind,
so that an annex tag with one flipped bit is still read in full (record
sim-17, case `r6_annex_tag_flip` of 720d637), and loads execute's post mask
and kind, lookahead's request register and dispatch's `out_type` outside
their handshakes, which takes their decoded resets off the engine's worst
paths (record ooc-22); no operation takes a cycle more. HEAD's RTL is
45ccba1's. Both images were routed at 45ccba1 (record pnr-41), and the
full-length runs, both netlist smoke tests, the drift run and line coverage
ran on it (records full-22, netlist-14, long-09, cov-19). Commit f074153
registered the walk's freed-slot decision a cycle ahead, on which the
upgrade's committed seed had missed, and fc3cf11 took it out again (records
ooc-23, pnr-42).

| target | state | figure and record |
| --- | --- | --- |
| both partitions end to end at full width against the reference model | met for every CI case without lost input | 65 of 67 pass on both images with identical conflated output in the clean-clone CI runs of fc3cf11 (RTL of 45ccba1) and 203da21 (RTL of f074153) (`sim` check), `r6_annex_tag_flip` included, which fails on 75a6230's lookahead (`runs/sim-17-annex-tag-flip.md`), and `edge_annex_rate`, which failed on a0c02c7 (`runs/sim-14-edge-annex.md`); `annex_outside_rate` and `annex_qty_rate` lose input and are known failures (`runs/sim-15-annex-rate.md`); the nine cases added at a79b983 failed on 2b63d49 for the defects they name (`runs/sim-13-defect-cases.md`) |
| subscriber's book exact at every interval end | met where no input is lost | `sim` check |
| A/B output skew under 1 us | met | 0 ns: both copies leave from one buffer |
| rated input 3.70 M messages/s per partition, no message lost | met for 7 of 11 full-length mixes and on ladder-edge levels without annexes, missed on a full book and where most messages meet orders with annexes | churn, amend, build, hot re-price, both drift runs and `er3_sealed_amend` lose nothing at 17.7 to 22.1 cycles per message; the fills lose 5,355 to 5,580 of 200,000 per partition and `r1_amend_all` 15,120 and 15,435; every rated mix loses input on a book of 200,000 orders, the churn about 118,000 of 420,000 (commits 45ccba1 and f074153, `runs/full-22-45ccba1.md`, `runs/full-23-f074153.md`, the same losses as records full-11 to full-21); `snap_book_join` loses nothing on a book of 180,000 orders; amends on ladder indexes 0 and 1 at the rated input lose nothing since 9611d2f (`edge_level_rate`, 1,710 lost before, `runs/sim-13-defect-cases.md`), and since 245194f also while orders outside the ladder with annexes sit beside them (`edge_annex_rate`, 22.8 and 22.9 cycles per message at 75a6230 and 45ccba1, 1,485 and 1,440 lost on a0c02c7, `runs/sim-14-edge-annex.md`); where most messages meet orders with annexes, `annex_outside_rate` loses 3,510 and 1,080 messages at 53.0 and 34.7 cycles per message and `annex_qty_rate` 495 and 360 at 30.8 and 31.1 (commits 75a6230 and 45ccba1; 3,645, 3,780 and 2,205 each at 524e5b1), the first needing 110% of the bus at the specification's costs (`runs/sim-15-annex-rate.md`) |
| bus 85% busy in the busiest mix, or the margin left | measured | bus busy in traffic at most 69% on the shipping image (the fills) and 72% on the upgrade image (`snap_book_build`), so 13 points or more are left; controller busy over pending 84 to 91% (commit 6dc0c63, `runs/full-10-both-images.md`; the shipping figures are unchanged at f41e600, record full-11) |
| DR8 boundary slip, 1,500- and 9,000-byte frames | measured | 9,000-byte frames: no slip beyond the table clear (`runs/full-03-wide-walk.md`); 1,500-byte frames over 1.1 s (`long_churn_drift`, RTL of 79712d0, and the same figures at 3d52ea9, 81c43ba, 75a6230, 45ccba1 and f074153, `runs/long-03-3d52ea9.md`, `runs/long-07-81c43ba.md`, `runs/long-08-75a6230.md`, `runs/long-09-45ccba1.md`, `runs/long-10-f074153.md`): the seals are on time until the 49th and 39th interval, then each comes about 2.6 us later than the one before, 5.0 and 8.0 ms in all, SLIP_CYCLES agreeing within 0.6%; nothing is lost (`runs/long-02-drift-timing.md`). The specification's "about 90 intervals" is corrected in its section "Output rate and slip" |
| order store holds 200,000 orders, sequential, strided and random IDs | met in the store unit test, missed at the rated input on the top level | unit test: stash peak 12, 11, 17, no stalls; top level: the fills lose 5,355 to 5,580 per partition (`runs/full-09-ff335b3.md`) |
| engine cycles per message | recorded | unit bench: add 12.0, amend 12.1, delete 12.1, pop 17.8 from request to record (commit 5742667, `runs/ooc-03-execute-enables.md`); with a 10-cycle latency at 75a6230 an add outside the ladder 23.8 (48.9 before), an add or amend of 2^24 or more 23.7 and 26.5 (48.9 and 53.0), a delete of an annexed order 49.9 and 83.0 (50.0 and 83.0), `measure_bus` in the store bench; a walk costs 51.4 execute cycles, 1.20 moves per walk over a fill (`runs/full-04-walk-batch.md`) |
| core clock 90 MHz in the full device | met on the committed seed of the shipping image at HEAD, missed on that of the upgrade image | at 45ccba1 shipping seeds 1 to 4 at 93.97, 98.53, 94.11 and 96.88 MHz and upgrade seeds 1 to 4 at 87.60 (missed), 90.53, 91.46 and 92.94 MHz (`runs/pnr-41-45ccba1.md`); at f074153, taken back out, shipping 96.39, 93.91, 94.38 and 94.32 MHz, upgrade seed 4 at 95.17 MHz and the other three seeds not finished when the work had to land (`runs/pnr-42-f074153.md`); at 683888f, whose RTL is not in HEAD, shipping seeds 1 to 3 at 81.75, 79.41 and 87.39 MHz, missed, and the upgrade image stopped in router1 (`runs/pnr-40-683888f.md`); at 75a6230 shipping 90.07, 88.51, 86.46 and 96.79 MHz, upgrade seed 1 at 92.19 MHz, seeds 2 to 4 stopped in router1 (`runs/pnr-39-75a6230.md`); at 81c43ba shipping 92.59, 96.62, 92.09 and 91.85 MHz, upgrade 96.80, 89.74, 91.03 and 90.77 MHz (`runs/pnr-38-81c43ba.md`) |
| committed seed and one other meet every clock, hold included | met for the shipping image at HEAD, missed for the upgrade image | at 45ccba1 `make seeds` passes ("committed seed 1: met, others met: 3 of 3") and `make upgrade-seeds` fails ("committed seed 1: FAILED, others met: 3 of 3") (`runs/pnr-41-45ccba1.md`); at f074153 `make seeds` passed, 3 of 3 (`runs/pnr-42-f074153.md`); no hold violation on any routed seed, no allow-fail or allow-unconstrained option; at 75a6230 `make seeds` passed (1 of 3) and `make upgrade-seeds` failed, three seeds unrouted (`runs/pnr-39-75a6230.md`); at 81c43ba both passed, 3 of 3 and 2 of 3 (`runs/pnr-38-81c43ba.md`) |
| device use | recorded | shipping image 70,941 of 83,640 LUT cells (84%), 182 of 208 DP16KD; upgrade image 79,943 LUT cells (95%), 202 DP16KD (commit 45ccba1, `runs/pnr-41-45ccba1.md`); 71,079 and 79,781 at f074153 (`runs/pnr-42-f074153.md`); 70,715 and 79,870 at 75a6230 (`runs/pnr-39-75a6230.md`); 69,568 (83%) and 78,495 (93%) at bf2ef1d (`runs/pnr-32-bf2ef1d.md`); before the stash moved to block RAM 71,188 (85%) and 82,459 (98%) (commit 68002f0, record pnr-28) |
| engine out of context at 120 MHz | missed | whole engine 109.53, 108.41, 112.03 and 108.65 MHz at 45ccba1 (seeds 1 to 4, `runs/ooc-22-constant-loads.md`), each above 81c43ba's; 94.01, 108.60, 102.49 and 108.97 MHz at f074153, seeds 1 and 3 below 81c43ba's (`runs/ooc-23-clear-take.md`); 104.58, 112.85, 107.63 and 113.28 MHz at 75a6230 (`runs/ooc-20-annex-entries.md`); 98.81, 97.82, 106.18 and 106.94 MHz at 683888f, whose RTL is not in HEAD (`runs/ooc-21-hints-patches.md`); 107.17, 106.34, 107.83 and 108.03 MHz at 81c43ba (`runs/ooc-19-ungated-states.md`); 96.37 and 92.40 MHz at 67ef168 (`runs/ooc-13-stash-bram.md`, which also lists where execute's LUTs go) |
| snapshot unit out of context at 120 MHz | met on two seeds | 131.46 and 128.62 MHz (seeds 1 and 2, bf2ef1d, `runs/ooc-16-pick-ladder.md`); 127.94 and 127.65 MHz at aaa6a0b (`runs/ooc-15-cycler-fsm.md`, against 130.14 and 125.47 MHz at 3d52ea9); 131.10 and 123.21 MHz at 68002f0 (`runs/ooc-12-snapshot-queue.md`) |
| SRAM controller out of context at 120 MHz | met | 125.20 and 128.06 MHz (seeds 1 and 2, commit af31de1, `runs/ooc-05-response-valid.md`) |
| clock crossings within their routed bounds | met on the committed seed of both images at HEAD | `make cdc` passes at 45ccba1 on seed 1 of both images; every first synchronizer stage reaches its second in at most 1.86 ns against 3.00 ns in the rx and tx domains and 2.94 ns against 6.11 ns in the core (`runs/pnr-41-45ccba1.md`); at 75a6230 1.89 and 4.60 ns (`runs/pnr-39-75a6230.md`); at 67ef168 `make cdc` failed on upgrade seed 1 at 3.29 ns (`runs/pnr-29-67ef168.md`) |
| hold checked by the router | shown | nextpnr-ecp5 reports and fails a planted hold violation (`runs/hold-01-probe.md`); no hold violation on any routed seed of records pnr-14 to pnr-23 and pnr-32 to pnr-42 |
| every port with its pin and I/O standard | met | `constraints/mbo.lpf`, 197 pins, checked by `lpf` and `pins` |
| upgrade image on the same pins, clocks and version registers | met from packed and from routed netlists | `flow/compare_images.py --packed`, and seen failing on a moved pin (`runs/pnr-04-upgrade-image.md`); at 45ccba1 `flow/compare_images.py` on the routed seed 1 of both images, "the images match" (`runs/pnr-41-45ccba1.md`); `make images` at 75a6230 and at 81c43ba on the routed seed 1 of both images, "the images match" (`runs/pnr-39-75a6230.md`, `runs/pnr-38-81c43ba.md`); at e3f4c81 the same for seed 1 of both images and for shipping seed 1 with upgrade seed 3 (`runs/pnr-36-e3f4c81.md`) |
| conflated output byte-identical between the images | met on every case run | every CI case in CI (`sim` check); all 18 full-length cases at 45ccba1 and f074153 (`runs/full-22-45ccba1.md`, `runs/full-23-f074153.md`), 75a6230 (record full-21) and 81c43ba (record full-20) |
| late joiner holds the book from its first complete cycle | met in the cases run | `snap_join_churn`, `snap_queue_copy`, `snap_settings` on the top level, unit bench of the cycler (`runs/snap-01-cycler.md`), whose `stash_walk` run queues moves during the stash walk and its drain (`runs/snap-05-stash-walk.md`); after a conflated gap, `snap_gap_join` (`runs/sim-11-gap-join.md`) and `snap_live_gap` (`runs/sim-12-live-gap.md`); eight joiners on a book of 180,000 orders at the rated input, `snap_book_join`, both images at e3f4c81 (`runs/full-19-e3f4c81.md`); at 200,000 orders the cycler runs only in the `snap_book_*` cases, where input is lost |
| SNAP_GROUP and SNAP_UDP_PORT writable | met | `snap_settings` and the unit bench's `settings` run, which fail with the reset address (`runs/snap-03-book-rated.md`) |
| snapshot cycle completes at the rated input | met in two mixes, missed in the others | a cycle lies wholly inside the rated input in the amend-heavy and hot re-price mixes (31.1 and 29.4 ms); in the churn, drift, build and fill mixes the cycle spans the rated input and ends in the idle tail, as the yield rule of the requirements implies (`runs/full-10-both-images.md`, `runs/snap-03-book-rated.md`) |
| dual-boot flash image | met at 75a6230, not shown at HEAD | `make images` fails at 45ccba1: the upgrade's committed seed missed its clock, so no bitstream was packed for it (`runs/pnr-41-45ccba1.md`); at 75a6230 and 81c43ba `make images` passed with seed 1 of both images: the upgrade loads at 0, a corrupted upgrade falls back to the golden image and a wrong jump table fails the check (`runs/pnr-39-75a6230.md`, `runs/pnr-38-81c43ba.md`) |
| link supervision and each domain's reset alone | met | `link_*`, `l1_*`, `l2_*`, `reset_*` cases, every domain's reset in CI (`runs/sim-05-supervision-resets.md`, `runs/sim-06-fast-clear.md`); the silence limit at eight phases of the microsecond (`link_silence_phase`) and frames kept across core, rx and clock resets (`arb_*`) since 19695dd (`runs/sim-13-defect-cases.md`); MDC at 439.98 ns against 400 ns at +50 ppm (`runs/mdio-01-mdc-period.md`) |
| Murphi models | met in cut-down configurations | all 14 runs that must pass pass within 300 s on three threads, and each of 22 planted variants, the two old stash hangs among them, is caught on its own property (commit 870cdd8, `runs/murphi-06-stash-rules.md`); the pipeline model does not cover drains beside a stalled message |
| testbench covers 90% of RTL lines | met | 97.4% of `rtl/` lines (4,983 of 5,115) over the 67 CI cases on both images, 130 of 134 runs passing and the two annex cases' four runs losing input as listed (commit 720d637, RTL of 45ccba1, `runs/cov-19-720d637.md`); every line of the post mask block that 45ccba1 adds is hit; 97.4% at 75a6230 (`runs/cov-17-75a6230.md`) and 97.3% at 81c43ba (`runs/cov-16-81c43ba.md`) |
| four-state run shows no unknown control output after reset | met | `smoke4` check, Icarus |
| smoke test on the synthesized netlist | met for `basic` | passes with outputs byte-identical to the RTL run on both netlists of 45ccba1 (`runs/netlist-14-45ccba1.md`), of f074153 (`runs/netlist-15-f074153.md`), of 75a6230 (`runs/netlist-13-75a6230.md`) and of 81c43ba (`runs/netlist-12-81c43ba.md`), snapshot frames included on the upgrade netlist; fails with the block RAM ports swapped (`runs/netlist-01-smoke.md`) |
| planted faults caught | met in the clean-clone CI runs of commits fc3cf11 and 203da21 | F1 to F8, F10 and F11 caught; F9 is equivalent and listed |

## Known issues

- **Rated input at high fill.** The fills lose 5,355 to 5,580 of 200,000
  messages per partition and `r1_amend_all` 11,925 and 12,420 in its build,
  at 22.4 to 23.0 engine cycles per message against 24.35 (commit 6dc0c63,
  record full-10; 15,120 and 15,435 at ff335b3, record full-09, and the same
  at 67ef168 to f074153, records full-13 to full-23; where input is lost the dropped frames move
  with the FIFOs' timing). On a book of
  200,000 orders every rated mix loses input: the churn about 118,000 of
  420,000 messages, with far more walks than a fill, and the amend mix
  about 52,000. Their 33.5 and 27.5 engine cycles per message are averages
  over the whole case, the build of 200,000 orders included, not the cost
  of the churn or the amends alone. This is the largest rate miss. The walk's first batch of 20 words
  waits about 31 cycles in execute, and execute idles about 4 cycles per
  message waiting for the window; the response register of d014036 added a
  cycle to every read (record full-07). Three attempts have missed it: the
  walk batch (record full-04, which halved the fills' loss), a branch that
  moved the first walk batch's wait (record full-06, not kept: it cut the
  fills' loss to about 3,300 but doubled that of `r1_amend_all` and cost the
  engine 10 to 17 MHz), and a six-entry window (record full-07, no gain). A
  deeper operation FIFO (f50a54d) absorbs the bursts of `er3_sealed_amend`
  but not a steady shortfall. These cases are listed in
  `tests/known_failures.txt`.

- **Core clock.** At 45ccba1 the shipping image meets every clock on all
  four seeds (core 93.97 to 98.53 MHz) and the upgrade image on seeds 2 to 4
  (90.53 to 92.94 MHz), but the upgrade's committed seed 1 misses the core
  clock at 87.60 MHz, so `make upgrade-seeds` and `make images` fail (record
  pnr-41). Its worst path runs from execute's `cur_type` through the walk's
  freed-slot decision in `E_WALK_CLEAR` into `drain_failed`, with steps of
  2.86 and 2.18 ns between LUTs, and shipping seed 3 ends on the same
  decision. Commit f074153 registered that decision a cycle ahead. Its
  shipping image met on all four seeds (93.91 to 96.39 MHz), but its engine
  out of context fell to 94.01 and 102.49 MHz on seeds 1 and 3 (record
  ooc-23) and its upgrade image had not finished routing the committed seed
  when the work had to land (record pnr-42), so fc3cf11 took it out again.
  The engine out of context at 45ccba1 is 109.53, 108.41, 112.03 and 108.65
  MHz against the aim of 120 (record ooc-22), missed, with every seed at or
  above 81c43ba's 106.34 MHz. The layout of 683888f (annex hints and
  forwarded link patches, 1,778 more LUT cells in the shipping image) missed the core clock on shipping seeds 1 to 3 at
  81.75, 79.41 and 87.39 MHz (record pnr-40), and its engine out of context
  ran at 98.81 to 106.94 MHz (record ooc-21).

- **Device size and route time.** At 45ccba1 the shipping image fills 84%
  of the LUT cells (70,941) and 182 of 208 DP16KD, and the upgrade image 95%
  (79,943) and 202 DP16KD, 6 left (record pnr-41). Its shipping router1 took
  1,809 to 1,887 s and the upgrade's 6,103 to 7,624 s, beside the sign-off
  simulations. One run of router2 on the upgrade netlist brought the
  overused wires down for seven iterations and then up again in each of the
  next eighteen, and was stopped (record pnr-41). 683888f's upgrade image
  took 97% (81,362) and did not finish router1 on any seed in about 5,000 s
  (record pnr-40). At 81c43ba the upgrade's router1 took 7,154 to 9,661 s
  (record pnr-38) and at bf2ef1d 9,786 to 12,573 s (record pnr-32). One
  engine is about 20,000 LUT4 against the requirements' estimate of 5,500
  (record ooc-22), and execute's 135-bit
  slot images and their selects make up about half of it (record ooc-13,
  which lists them). At 98% of the LUT cells about half of the upgrade
  seeds of records pnr-22, pnr-23, pnr-26 and pnr-28 did not route. A
  further cut of execute's slot images would shorten the upgrade routes,
  and is not built.

- **Snapshot.** A cycle completes wholly inside the rated input in the
  amend-heavy and hot re-price mixes (31.1 and 29.4 ms), but in the churn,
  drift, build and fill mixes the only cycle spans the whole rated input
  and ends in the idle tail (record full-10), because the snapshot yields
  to the conflated feed as the requirements state; at a book of 200,000
  orders the engine also loses input (records snap-03, full-10; the counters
  are unchanged at 67ef168 and 3d52ea9, records full-13 and full-14). Record snap-03 gives the
  arithmetic: at the rated input the conflated feed takes 96.9 to 100% of
  the output line in those mixes, so a cycle of 200,000 orders would take
  1.7 to 3.3 s, or never end in the drift mix.
- **Review rows not met or not covered.** PR2 (reads ahead of posted writes
  not built), PR3 (execute's walk time), PR7 (a pop waits for the flush to
  take its record), and PR6, whose case reaches the stale marks but not the
  row's race. PR10's case covers a clean order and an open add only, each
  message sent alone (`pr10_fake_primary`).
- **Placement rule and reference model.** The engine counts every non-empty
  slot kind, an uncorrectable slot and an unread slot as taken when it picks
  the less full bucket; the reference model's bucket model counts live
  orders and pending deletes. The cases that plan moves check the moves they
  expect, and all pass, but the two counts can differ where hidden entries
  or annexes share a pair.
- **Model checking.** `make model` kept every run under 300 s with three
  threads on a loaded machine (`pipeline-pops` 198 s, record murphi-06).
  The store model checks the stash rules only with buckets of one way, and
  `store-drain` leaves out amends, moves of listed entries and the snapshot.
- **Not built:** partial-execution messages.
- **Interface timing.** The budgets of `doc/interface.rst` rest on assumed
  board and part figures. RGMII receive timing cannot be shown, because the
  insertion delay of the primary clock to the IDDRs is not known and this
  flow cannot set a DELAYG's tap count from it. The ZBT bus turns show
  drivers overlapping by up to 1.2 ns (write then read) and 0.8 ns (read then
  write) with the assumed tCLZ and tCHZ; an earlier release of the write data
  or an idle cycle at each turn is not built. RGMII transmit has 0.4 ns of
  margin on assumed figures.
- **Joiners after a gap that follows a core reset.** When a tx reset loses
  conflated messages after a core reset and before any interval end has
  covered input, the joiner check cannot place the full book and fails
  (record sim-09). No case does this. `snap_gap_join` runs a conflated gap
  followed by two whole snapshot cycles on the RTL and compares the joiners
  with the full book (record sim-11), but its gap falls before any joiner is
  live. In `snap_live_gap` seven joiners per partition are live when the gap
  comes, start again and take the next whole cycle (record sim-12). That
  case needs five cycles of about 7 ms and over 200 s on two jobs, so it is
  in `tests/full_cases.txt` and CI does not run it.
- **Uncorrectable records met by the flush.** The flush publishes nothing
  for such a record and pops the rest of its level from the tail backwards
  (record sim-13). Where the backward walk meets a second uncorrectable
  record, the records between the two stay in the table unpublished, as
  records of the sealed interval that read as open after the next seal. No
  case runs that. LIVE_ORDERS keeps the dropped order, and an annex it had
  stays in the table and in OCCUPANCY until the next table clear. A
  subscriber keeps a dropped delete's order
  and never sees a dropped add. ECC_FATAL counts every uncorrectable read,
  so one damaged record counts once per pop of its level until it is freed
  (3 in `flush_fatal_links`).
- **Orders with an annex.** Only a record of stored quantity 0xFFFFFF,
  which every record with an annex has, costs an annex lookup, so edge
  levels beside annexed orders keep the rated input (`edge_annex_rate`,
  record sim-14). Since 75a6230 a message whose own terms need an annex (an
  add outside the ladder of its side, an amend outside both ladders, an add
  or amend of 2^24 or more) gets an annex entry in the window and skips the
  serial lookup. Deletes, amends whose price lies inside the other side's
  ladder (an amend carries no side), amends below 2^24 of an annexed order,
  and the flush's pops of such records still look the annex up in series,
  about 32 cycles, and so does a message on an order of quantity 2^24 - 1
  inside the ladder, which has none. `annex_outside_rate` and
  `annex_qty_rate` lose input at the rated input, 3,510 and 1,080 and 495
  and 360 messages at 75a6230 and 45ccba1 (records sim-15, sim-17). The
  first needs 26.7 SRAM words per message at the specification's costs,
  110% of the bus, so it cannot be met while each annex has a slot of its
  own in another bucket pair, and the second about 21.8, 90%. In
  `annex_outside_rate` the testbench's bases (bid 100,000, ask 96,000) put
  partition 0's outside prices inside the other side's ladder, so its
  amends get no annex entry. Commit 683888f, whose RTL is not in HEAD, gave
  deletes and amends of annexed orders annex entries through a hint table
  and forwarded link patches in the window: `annex_qty_rate` then kept the
  rated input, `annex_outside_rate` lost 810 and 720 messages at 26.5 SRAM
  words per message, and the store bench's amends on a busy level fell from
  46.9 to 15.0 cycles (record sim-16). It added 817 LUT4 to each engine,
  and its layout missed the core clock (record pnr-40). The pops' serial
  lookup was not mended there either. Two attempts have missed this
  target, the annex entries (75a6230) and the hints with patch forwarding
  (683888f). At the specification's costs, an annex kept in the order's own
  bucket pair, read by the message's own lookup, would save the
  annex entry's four tag reads and bring this mix to about 23 to 24 words
  per message, 95 to 97% of the bus, still above the 85% taken as the
  controller's limit. Keeping the rated input on such orders therefore
  needs the annex's terms out of a slot of their own (or fewer words per
  link patch), which is not built. The defect report's two inputs for this
  (orders beyond ladder index 0 and 4,095, and quantities around 2^24 and
  2^32) were not written as cases of their own, because nothing built
  here changes their outcome; the two CI cases above stand for them.
  `r6_annex_tag_flip` flips twelve of the sixteen key bits (never 7, 11,
  14 or 18), sends its amends in one packet, so no annex entry is made
  stale by a write, and uses annex buckets that hold nothing else (record
  sim-17).
- **Stash paths.** The store bench's runs `stash_aside_annex`,
  `stash_aside_bad_tag` and `stash_vacated_move`, `_reread` and `_stall`
  (commit f25b462) reach a stash order whose new record needs an annex and
  relies on drain steps beside it, the retry timer's new rounds of drains,
  a drain beside the head that ends on a failed move at the walk's tip, and
  a message that gave its entry to an evicted order and is read again after
  a move, with uncorrectable reads up to a stall; all pass. A drain beside
  the head that fails a move before the tip is reached by no test. A
  message that has given up its entry and then stalls holds its order in
  execute alone, so the order is seen by no lookup and, in the upgrade
  image, by no snapshot cycle, and a cycle end could be sent without it.
  The store bench has no cycler and no top-level case reaches that. While a
  message is stalled and no flush runs, failing drain walks can take the
  idle bus cycles that the snapshot would use.
- **Arbiter across resets.** A line whose up falls one cycle before its RX
  FIFO's clear request arrives is counted busy through an offered word; this
  one-cycle window is argued from the two synchronizers, not simulated. A
  P_CTRL disable while a frame is read or a packet is parked runs in
  `arb_disable_mid_frame` (commit 2b8f713) and in the arbiter unit bench's
  `disable_reading`. No case loses frames to an RX FIFO overflow during a
  disable, because the reference model has no model of the FIFOs' overflow,
  and the joiner check and `tools/run_summary.py` take only core and board
  resets as restarts, so no case has joiners across a P_CTRL restart.
- **Runs on the current RTL.** HEAD's RTL is 45ccba1's (fc3cf11 takes
  f074153 out again). On 45ccba1 ran both images' routes, `make cdc` and
  `make images` (record pnr-41), the full-length runs (full-22), the drift run
  (long-09), both netlist smoke tests (netlist-14), the engine out of
  context (ooc-22) and the CI checks `lint`, `unit-store`, `smoke4`, `sim`
  and `known-failures` on a clean clone. Line coverage ran at 720d637
  (cov-19, the same RTL and the new case). The clean-clone CI passed at
  203da21 (RTL of f074153, 15 of 15 checks, 10 of 10 planted faults, 648 s
  beside eight routes), at fc3cf11 (15 of 15 checks, 10 of 10 planted
  faults, 730 s) and at 524e52a (the same, 501 s). The Murphi models ran
  at 870cdd8 (record murphi-06). The pipeline model does not cover the drain
  steps beside a stalled message, and the store model leaves annexes out
  (`model/README.md`).
- **Synthesis warning.** Yosys warns of drivers conflicting with a constant
  on execute's loop variable `w`, which a combinational and a clocked loop
  share. Nothing reads the variable outside its loops. Separate loop
  variables would silence the warning, and were not written, because each
  change of the engine's RTL needs a layout of both images.
- **Snapshot branches outside the top-level cases.** Moves queued while
  the cycler walks the stash or waits for the walk's last moves, and the
  stash scan of a queued order's lookup, are driven only by the snapshot
  unit bench's `stash_walk` run (record snap-05); no top-level case reaches
  them (records cov-10 and cov-11). The upgrade netlist was simulated in `basic` only,
  where no snapshot cycle ends, so the recoded cycler's stash walk and
  queued-move states have run on the RTL alone (records netlist-07 and, at bf2ef1d, netlist-08).

- **Drift over a second.** At the rated input with 45-message frames and
  clocks 100 ppm apart, the seals fall behind from the 49th and 39th
  interval (0.49 and 0.39 s) and keep falling further behind, 5.0 and
  8.0 ms after 1.1 s (records long-02 and, at 3d52ea9, long-03). This is the sustained limit the
  specification states (99.97% of the rated input for traffic that
  conflates nothing), reached earlier than its former "about 90 intervals";
  nothing is lost and the book is exact at every interval end.
- **SRAM write cut by a core reset.** A write that the SRAM registers just
  before its clock stops takes its data when the clock returns, from an
  undriven bus. The table clear after the reset rewrites every slot, so no
  entry is affected, but the board model reports the undriven data.
- **Estimates.** The MACs use 68 block RAMs against 32, because each RX FIFO
  must hold a 9,018-byte frame.
