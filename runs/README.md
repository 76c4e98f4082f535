# Run records

Each record covers one run that decided something, failed runs included, with
the fix that followed. Figures quote the tools' own reports.

| record | run | outcome |
| --- | --- | --- |
| [pnr-01-first-full](pnr-01-first-full.md) | first place and route of the whole design, seed 1 | routed after a packing fix; core clock 68.05 MHz against 90 MHz |
| [sim-01-integration](sim-01-integration.md) | first top-level cases on the real design | SRAM path corrupt; two testbench model faults and one bus contention fixed |
| [murphi-01](murphi-01.md) | both Murphi models, five store configurations | all pass, six planted variants caught, one counterexample against a reading of the design |
| [ooc-01-units](ooc-01-units.md) | every unit out of context | all but the engine meet a third above their clock; engine 94.9 to 99.1 MHz against 120 |
| [sim-02-ci-cases](sim-02-ci-cases.md) | the 26 CI cases on the second-pass engine | 19 pass, 7 known failures |
| [full-01-rated-input](full-01-rated-input.md) | nine full-length runs at 3.70 M messages/s | all lose input: 60 to 91 engine cycles per message against 24 |
| [pnr-02-seeds](pnr-02-seeds.md) | four seeds of the second-pass engine | core 76.40 to 83.96 MHz against 90; seed 1 misses one receive clock |
| [cov-01-line-coverage](cov-01-line-coverage.md) | line coverage of the real top level over thirteen cases | 91.8% of `rtl/` lines |
| [sim-03-third-pass](sim-03-third-pass.md) | the 26 CI cases on the third-pass engine | 24 pass, 2 known failures |
| [pnr-03-third-pass](pnr-03-third-pass.md) | four seeds of the third-pass engine | core 73.54 to 81.70 MHz against 90; every other clock met on every seed |
| [sim-04-fifo-room](sim-04-fifo-room.md) | probe run of the two failing CI cases | operation FIFO room flag stuck after 1,024 operations; fixed, the rest of the loss is the engine's rate |
| [sim-05-supervision-resets](sim-05-supervision-resets.md) | link supervision and per-domain reset cases | all pass except `reset_board`, whose checker split was fixed afterwards |
| [murphi-02-pipeline](murphi-02-pipeline.md) | the overlapped engine's pipeline model and the store model with lookahead | all pass, fifteen planted variants caught, one stall deadlock at three IDs |
| [full-02-overlapped-engine](full-02-overlapped-engine.md) | eleven full-length runs on the overlapped engine | six mixes without loss at 18 to 21 cycles per message; fills, amend-all and one sealed-amend partition lose input |
| [ooc-02-overlapped-engine](ooc-02-overlapped-engine.md) | the new engine's stages and controller out of context | controller 128 MHz; engine 73.8, then 87 to 88 MHz after the pick and find-first-set work, against 120 |
| [hold-01-probe](hold-01-probe.md) | a planted hold violation through nextpnr-ecp5 | reported and failed, so the router checks hold on this device |
| [pnr-05-overlapped-engine](pnr-05-overlapped-engine.md) | four seeds of the overlapped engine | 82% of LUT cells; no seed finished routing; placer estimates core 54.6 to 58.9 MHz |
| [snap-01-cycler](snap-01-cycler.md) | snapshot cycler unit and top-level runs | joiners hold the book from their first complete cycle; planted faults caught |
| [snap-02-cycle-time](snap-02-cycle-time.md) | snapshot cycle time and bus share | 50.0 ms idle at 183,395 orders; no cycle completion at the rated input shown |
| [images-01-byte-identical](images-01-byte-identical.md) | both images on every CI and full-length case | conflated output identical in every case |
| [pnr-04-upgrade-image](pnr-04-upgrade-image.md) | upgrade image synthesis, pin comparison, four seeds | pins, clocks and version registers match; route did not finish |
| [full-03-wide-walk](full-03-wide-walk.md) | full-length runs with the breadth-first walk | fills lose about 11,700 per partition instead of 20,000; DR8 slip measured |
| [snap-03-book-rated](snap-03-book-rated.md) | snapshot cycle on a book of 200,000 orders in each rated mix, both images | the engine loses input at this fill in every mix; cycle times derived per mix; no cycle completes where the conflated feed fills the line |
| [murphi-03-pop-lane](murphi-03-pop-lane.md) | the pipeline model with the flush's pop lane | four configurations pass, 17 planted variants caught, the head-marking gap found; the three-ID stall run did not finish |
| [murphi-04-stall-cut](murphi-04-stall-cut.md) | the three-ID stall run cut down to finish | every model configuration passes within 300 s with four threads; `pipeline-stall` 2,119,376 states; `bug-no-lane` still deadlocks there; 17 variants caught |
| [pnr-06-router-seeds](pnr-06-router-seeds.md) | four seeds of the overlapped engine, router1 then router2 | seed 3 routed: core 79.28 MHz against 90, p1 rx A 108.59 against 125, no hold violation; the others and router2 did not converge |
| [ooc-03-execute-enables](ooc-03-execute-enables.md) | execute's enables and size out of context, then the two changes main took | execute 91.13 and 90.69 MHz, engine 73.30 and 72.75 MHz against 120, worst path from the state register through the sequencer's gates |
| [full-04-walk-batch](full-04-walk-batch.md) | full-length runs with the walk batch and the less full bucket | fills lose about 5,600 per partition instead of 11,600, `er3_sealed_amend` clean, `r1_amend_all` loses 12,420 |
| [full-05-after-walk-batch](full-05-after-walk-batch.md) | full-length runs after the walk batch, with the fast-clear testbench | seven mixes lose nothing; the fills and `r1_amend_all` still lose input |
| [sim-06-fast-clear](sim-06-fast-clear.md) | CI simulation with a short first table clear | simulated time 59% less with four more cases; two RTL faults found and fixed |
| [cov-02-ci-both-images](cov-02-ci-both-images.md) | line coverage of the CI cases on both images | 95.4% of `rtl/` lines |
| [pnr-07-controller-reset](pnr-07-controller-reset.md) | four seeds after the controller took its own reset | every clock met on every seed except the core, 81.51 to 84.34 MHz against 90; every receive clock passes; no hold violation |
| [ooc-04-walk-selects](ooc-04-walk-selects.md) | execute's walk data selects out of context | execute 86.67/87.73 to 111.25/106.67 MHz, engine 80.17/82.01 to 90.85/82.49 MHz against 120, no cycle added |
| [ooc-05-response-valid](ooc-05-response-valid.md) | controller readies and response valids without the reset; walk register checks | controller 125.20/128.06 MHz out of context; the three walk facts checked in simulation and each seen failing on a broken copy |
| [cdc-01-routed-bounds](cdc-01-routed-bounds.md) | clock crossings of the routed netlists against their bounds | all 33 kinds found and met on d087f94 seeds 1 to 4 and c2233e2 seed 3; closest margin 0.27 ns, a reset synchronizer's second stage |
| [ci-01-time](ci-01-time.md) | CI time, checks and faults side by side | all 14 checks and 10 faults on three cores; about 11 minutes estimated on 15 |
| [netlist-01-smoke](netlist-01-smoke.md) | `basic` on the synthesized shipping netlist | passes, 39 times slower than the RTL, outputs byte-identical; a wrong block RAM model and a bad expected byte are caught |
| [sim-07-pr7-pop-hold](sim-07-pr7-pop-hold.md) | `pr7_pop_hold` before and after the pop request gate | the row's stall is not present in the RTL; 1,701 held records to 0; 49 of 49 CI cases on both images |
| [snap-04-tx-reset](snap-04-tx-reset.md) | a tx reset that discards queued snapshot frames | joiners drop the cycle and take the next; the checker accepts the gap only inside the reset; `snap_tx_reset` passes on both images |
| [sim-08-tx-reset-gap](sim-08-tx-reset-gap.md) | a tx reset that discards queued conflated frames | the checker accepts the gap only inside the reset and judges the book by its stale orders; `reset_tx_gap` passes on both images, 51 of 51 CI cases |
| [pnr-08-walk-selects](pnr-08-walk-selects.md) | four seeds after execute's walk selects | core 77.91 to 84.62 MHz against 90; logs lost with the machine, paths not known |
| [full-06-walk-batch-branch](full-06-walk-batch-branch.md) | a rate branch at high fill | fills lose 3,100 to 3,465 instead of 5,600 but `r1_amend_all` twice as much and the engine 10 to 17 MHz slower; not kept, branch lost |
| [long-01-drift](long-01-drift.md) | 1.1 s of churn with the clocks 200 ppm apart | passes; slip grows about 2.6 us per interval from the first; output lost before the slip could be told from the output lag |
| [sim-09-joiner-gap](sim-09-joiner-gap.md) | late joiners after a gap in the conflated sequence | the check compared joiners with a book that lacked the lost messages; fixed, five bad inputs and seven mutants fail |
| [mdio-01-mdc-period](mdio-01-mdc-period.md) | MDC at 22 management cycles | 439.98 ns at +50 ppm against 400 ns; the new phase check fails at 20 cycles; a poll period below one round starves the last PHY |
| [ooc-06-registered-tests](ooc-06-registered-tests.md) | execute's branch tests and batch requests registered out of context | engine 90.85/82.49 to 92.67/96.20 MHz against 120, no cycle added |
| [mdio-02-poll-order](mdio-02-poll-order.md) | supervision read order | round-robin pick; a waiting PHY is read by the 8th read at any period; the bench and `l1_no_answer` at 200 us fail on the old order |
| [pnr-09-c53a51b](pnr-09-c53a51b.md) | four seeds before the registered branch tests | core 77.76, 81.59, 78.68 MHz on seeds 2 to 4, seed 1 stopped unrouted; every other clock met, no hold violation |
| [ooc-07-wide-way](ooc-07-wide-way.md) | the wide steps' read index registered out of context | engine 92.67/96.20 to 96.53/101.41 MHz against 120, no cycle added |
| [pnr-10-registered-tests](pnr-10-registered-tests.md) | four seeds of the registered branch tests | seeds 1 and 4 core 70.71 and 77.48 MHz on paths from the controller's response decode into the engine; seeds 2 and 3 unfinished; no hold violation; placement picture |
| [full-07-d014036](full-07-d014036.md) | full-length runs on the engine's response register | six mixes clean; fills lose 5,850 to 6,120 per partition; `er3_sealed_amend` now loses 90 on partition 1; a six-entry window does not help; table lost with the machine |
| [sim-10-tx-port-reset](sim-10-tx-port-reset.md) | `reset_board` failing after the response register | the TX port watch counted `rst_core` as a reset of the port; changed to the partition's own resets, still fails on a planted FIFO |
| [cov-03-d014036](cov-03-d014036.md) | line coverage of the CI cases at d014036, both images | 96.5% of `rtl/` lines; the `reset_board` failure it reports was resolved by sim-10 |
| [netlist-02-d014036](netlist-02-d014036.md) | `basic` on the synthesized shipping netlist of d014036 | passes, outputs byte-identical; a wrong expected byte fails |
| [pnr-11-d014036](pnr-11-d014036.md) | four seeds of the engine's response register | all four routed; core 77.07, 76.89, 79.87, 79.85 MHz; every other clock met; no hold violation; logs lost with the machine |
| [ooc-08-port-paths](ooc-08-port-paths.md) | three engine paths near the response register out of context | engine 98.19/97.01 to 97.23/99.42 MHz against 120, no cycle added |
| [pnr-12-7f0c943](pnr-12-7f0c943.md) | four seeds after the reset, port and packetizer paths | core 86.84, 85.48, 84.82, 85.89 MHz against 90, the best so far; every other clock met; no hold violation; placement picture |
| [full-08-f50a54d](full-08-f50a54d.md) | full-length runs with the 1,024-entry operation FIFO | seven cases clean, `er3_sealed_amend` again among them; fills lose 5,355 to 5,580 per partition, `r1_amend_all` 14,355 and 15,120; every book mix loses input |
| [pnr-13-f50a54d](pnr-13-f50a54d.md) | four seeds with the 1,024-entry operation FIFO | core 87.97, 85.79, 79.61, 82.30 MHz; seed 3 misses p1 rx A (116.35 MHz) on a nine-LUT Gray conversion; arbiter sequence compare found |
| [full-09-ff335b3](full-09-ff335b3.md) | full-length runs after the five path commits, and again at 8753ac1 | seven cases clean as in full-08; fills identical; five lossy cases move by up to 1,080 messages; 8753ac1 gives every figure again |
| [pnr-14-ff335b3](pnr-14-ff335b3.md) | four seeds after the five path commits of pnr-12 and pnr-13 | core 83.98, 87.55, 88.57, 83.40 MHz, seed 3 the best so far; every other clock met; no hold violation; lookahead near test and packetizer ready found |
| [pnr-15-50582e9](pnr-15-50582e9.md) | four seeds with the near test's difference registered | core 87.81, 90.72, 76.80, 84.05 MHz; seed 2 the first to meet every clock; no hold violation; near test mapped as a chain on seed 4 |
| [pnr-16-f5ce780](pnr-16-f5ce780.md) | four seeds with the packetizer taking messages on its room flag | core 89.69, 93.74, 90.11, 93.21 MHz; seeds 2, 3 and 4 meet every clock, the committed seed 1 misses by 0.04 ns; no hold violation |
| [ooc-09-engine-head](ooc-09-engine-head.md) | the engine out of context at ff335b3 and 50582e9, LUTs per unit | 96.89/93.20 and 91.17/95.22 MHz against 120; kept copies and lookahead pick found; execute 13,324 LUT4 per partition |
| [cov-04-350dbb7](cov-04-350dbb7.md) | line coverage of the CI cases at 350dbb7 | 4,508 of 4,656 lines (96.8%), 102 of 102 runs pass |
| [pnr-17-0119b10](pnr-17-0119b10.md) | four seeds with the kept copies outside the gated case and the near test as a tree | core 90.07, 84.25, 90.31, 93.43 MHz; the committed seed and two others meet every clock, `make seeds` passes; no hold violation; placement picture (replaced in pnr-21) |
| [pnr-18-350dbb7](pnr-18-350dbb7.md) | four seeds with two wide-walk decisions registered | core 82.64, 89.49, 82.25, 82.73 MHz, no seed meets; reset into the batch counters and the live order count found |
| [pnr-19-upgrade-ff335b3](pnr-19-upgrade-ff335b3.md) | upgrade image seeds of ff335b3; flash image on routed bitstreams | seeds 1 and 4 routed in 10,281 and 10,964 s at 98% of the LUT cells, core 72.64 and 70.53 MHz, p1 rx A 109.40 MHz on seed 1; seeds 2 and 3 unrouted; images match; flash layout, cut-off upgrade and wrong table checked on routed bitstreams |
| [cdc-02-0119b10](cdc-02-0119b10.md) | clock crossings on the committed seed of 0119b10 and the routed upgrade seed of ff335b3 | all 33 kinds, 90 instances found and within their bounds on both |
| [pnr-20-1505b5c](pnr-20-1505b5c.md) | four seeds with execute's own copy of the directory's ready | core 96.85, 88.35, 95.64, 87.61 MHz; the committed seed and seed 3 meet every clock, `make seeds` passes; no hold violation |
| [pnr-21-8753ac1](pnr-21-8753ac1.md) | four seeds with the reset out of the batch counters and the live count a cycle later | core 93.14, 86.12, 90.90, 88.21 MHz; the committed seed and seed 3 meet every clock, `make seeds` passes; no hold violation; placement picture (replaced in pnr-25) |
| [ooc-10-snapshot-unit](ooc-10-snapshot-unit.md) | the snapshot unit out of context for the first time, and the RX FIFO's four-stage conversion | snapshot unit 90.29/83.79 to 124.18/115.66 MHz against 120 after the framer, cycler and selector paths; rx_clk 208.03 MHz |
| [full-10-both-images](full-10-both-images.md) | every full-length case on both images at 6dc0c63, with a lookup latency profile and the snapshot cycles | the same seven passes and nine known failures, conflated output identical in all sixteen; lookups take 45 to 57 cycles to their last read; a cycle completes inside the rated input only in the amend and hot re-price mixes |
| [pnr-22-97ce490](pnr-22-97ce490.md) | four shipping seeds and the upgrade image of 97ce490 | shipping core 77.03, 90.41, 93.29, 89.01 MHz, the committed seed misses on the SRAM controller's queue head; upgrade seed 1 core 82.36 MHz (72.64 before) with p1 rx A met, on the cycler's move queue and restart; the snapshot files were found to change the shipping netlist |
| [cov-05-97ce490](cov-05-97ce490.md) | line coverage of the 52 CI cases with the snapshot unit's path changes | 96.8%, 104 of 104 runs pass; the framer's reopen branch is reached by the unit bench only |
| [netlist-03-f0075c2](netlist-03-f0075c2.md) | `basic` on the synthesized shipping netlists of 97ce490 and f0075c2 | passes on both, byte-identical to the RTL run |
| [pnr-23-f0075c2](pnr-23-f0075c2.md) | both images of f0075c2, and the shipping image of 02d39e1 | shipping f0075c2 core 86.63, 85.24, 92.85, 86.17 MHz; upgrade seeds 3 and 4 core 80.47 and 84.31 MHz, every other clock met, seeds 1 and 2 unrouted; shipping 02d39e1 core 88.53, 96.82, 91.37, 91.78 MHz, the committed seed misses by 1.5 MHz |
| [ooc-11-core-paths](ooc-11-core-paths.md) | the engine and the snapshot unit out of context at f41e600 | engine 93.14/92.50 MHz against 120, unchanged; snapshot unit 132.00 MHz (124.18 before) with the registered restart and the stash's compare |
| [full-11-both-images](full-11-both-images.md) | every full-length case on both images at f41e600 | the same seven passes and nine known failures, conflated output identical in all sixteen; passing cases give full-10's figures |
| [pnr-24-f41e600](pnr-24-f41e600.md) | four shipping seeds of f41e600 | core 88.87, 90.14, 92.40, 96.15 MHz, the committed seed misses by 1.1 MHz; the posted write's data enable is the worst path on all four seeds |
| [cov-06-decf602](cov-06-decf602.md) | line coverage of the 52 CI cases at decf602 | 96.8%, 104 of 104 runs pass; the corrected write-back and the queue overflow are reached by the unit benches only |
| [netlist-04-decf602](netlist-04-decf602.md) | `basic` on the synthesized shipping netlists of decf602 and d127b63 | passes on both, byte-identical to the RTL runs |
| [pnr-25-decf602](pnr-25-decf602.md) | four shipping seeds of decf602 and of d127b63 | decf602 core 88.55, 93.55, 90.32, 88.89 MHz; d127b63 core 89.98, 93.76, 90.74, 92.23 MHz, seeds 2 and 4 meet every clock, the committed seed misses by 0.02 MHz, seed 3 misses p1 rx A by 0.27 MHz; no hold violation; placement picture |
| [pnr-26-upgrade-f41e600](pnr-26-upgrade-f41e600.md) | upgrade seeds of f41e600 | core 87.09, 79.37, 83.93 MHz on seeds 1, 2, 4 (best so far), seed 3 stopped unrouted; the move queue's empty test into the issue decision at the top |
| [pnr-27-79712d0](pnr-27-79712d0.md) | four shipping seeds of 79712d0, the early batch test registered | core 96.04, 93.21, 91.90, 87.94 MHz; seeds 1 to 3 meet every clock, `make seeds` passes; no hold violation |
| [ooc-12-snapshot-queue](ooc-12-snapshot-queue.md) | the snapshot unit out of context with a registered move-queue empty test | 131.10 and 123.21 MHz against 120 |
| [pnr-28-68002f0](pnr-28-68002f0.md) | both images of 68002f0 on four seeds | shipping as pnr-27; upgrade seed 4 meets every clock (90.98 MHz), seed 2 86.66 MHz, seeds 1 and 3 unrouted at 98% of the LUT cells, so `make upgrade-seeds` fails |
| [long-02-drift-timing](long-02-drift-timing.md) | the 1.1-second drift run with seals and interval ends timed | seals on time until the 49th and 39th interval, then 2.6 us later each; 5.0 and 8.0 ms after 1.1 s; nothing lost |
| [full-12-both-images](full-12-both-images.md) | every full-length case on both images at 68002f0 | full-11's counters and output captures exactly |
| [cov-07-68002f0](cov-07-68002f0.md) | line coverage of the 52 CI cases at 68002f0 | 96.8%, 104 of 104 runs pass |
| [sim-11-gap-join](sim-11-gap-join.md) | late joiners after a conflated gap on the RTL (`snap_gap_join`) | both images pass, identical output; the gap falls before any joiner is live |
| [sim-12-live-gap](sim-12-live-gap.md) | joiners that are live when a conflated gap comes (`snap_live_gap`, full length) | both images pass, identical output; a joiner that ignores the gap fails |
| [ooc-13-stash-bram](ooc-13-stash-bram.md) | the engine out of context with the stash in block RAM, and where execute's LUTs go | 96.37 and 92.40 MHz against 120; slot images and their selects about half of execute |
| [pnr-29-67ef168](pnr-29-67ef168.md) | both images of 67ef168 (stash in block RAM) on four seeds | upgrade 93% of the LUT cells; `make upgrade-seeds` passes for the first time (seeds 1 and 2 at 91.11 and 90.01 MHz); shipping `make seeds` passes (90.39, 93.08, 82.57, 89.36 MHz); `make images` passes, `make cdc` fails on upgrade seed 1's p0 rx A reset synchronizer (3.29 ns against 3.00) |
| [full-13-67ef168](full-13-67ef168.md) | every full-length case on both images at 67ef168 | the same eight passes and nine known failures, identical output, full-11's counters |
| [cov-08-67ef168](cov-08-67ef168.md) | line coverage of the 53 CI cases at 67ef168 | 96.8%, 106 of 106 runs pass |
| [netlist-05-67ef168](netlist-05-67ef168.md) | `basic` on the synthesized shipping netlist of 67ef168 | passes, byte-identical to the RTL run |
| [murphi-05-single-thread-variants](murphi-05-single-thread-variants.md) | both Murphi models at 3d52ea9 with four threads, then the planted variants on one thread | every run as expected, but one variant failed on another property with four threads; variants now run on one thread, each failing on its own property in at most 130 s |
| [pnr-30-3d52ea9](pnr-30-3d52ea9.md) | both images of 3d52ea9 (three-flop reset synchronizers) on four seeds | `make cdc` passes (rx and tx first stages at most 2.36 ns against 3.00); `make seeds` passes (91.06, 90.29, 89.84 MHz, seed 4 stopped); `make upgrade-seeds` fails (84.86, 91.22, 88.86, 91.80 MHz, only seed 4 meets every clock); `make images` fails for want of the upgrade's seed 1 bitstream |
| [full-14-3d52ea9](full-14-3d52ea9.md) | every full-length case on both images at 3d52ea9 | the same eight passes and nine known failures; summary and all 136 output captures identical to full-13's |
| [cov-09-3d52ea9](cov-09-3d52ea9.md) | line coverage of the 53 CI cases at 3d52ea9 | 96.8%, 106 of 106 runs pass, every file's count as in cov-08 |
| [netlist-06-3d52ea9](netlist-06-3d52ea9.md) | `basic` on the synthesized shipping netlist of 3d52ea9 | passes, byte-identical to the RTL run |
| [ooc-14-3d52ea9](ooc-14-3d52ea9.md) | the engine out of context at 3d52ea9 | 104.36 and 102.89 MHz against 120 |
| [long-03-3d52ea9](long-03-3d52ea9.md) | the 1.1 s drift run at 3d52ea9 | passes; SLIP_CYCLES and interval timing equal to long-02's |
| [ooc-15-cycler-fsm](ooc-15-cycler-fsm.md) | the snapshot unit out of context with the cycler's state machine one-hot (aaa6a0b) | 127.94 and 127.65 MHz at 120; control endpoints at five or more LUT levels from 422 to 52; the 53 CI cases' captures on both images byte-identical to 3d52ea9's |
| [full-15-aaa6a0b](full-15-aaa6a0b.md) | every full-length case on both images at aaa6a0b | the same eight passes and nine known failures; summary and all 136 output captures identical to full-14's |
| [cov-10-aaa6a0b](cov-10-aaa6a0b.md) | line coverage of the 53 CI cases at aaa6a0b | 96.7%, 106 of 106 runs pass; the cycler's queued-move branches in the stash walk not reached |
| [snap-05-stash-walk](snap-05-stash-walk.md) | the snapshot unit bench's new `stash_walk` run, and three mutants of the cycler's queued-move branches | passes at aaa6a0b; two mutants caught that the bench missed, the third equivalent |
| [netlist-07-upgrade-aaa6a0b](netlist-07-upgrade-aaa6a0b.md) | `basic` on the synthesized upgrade netlist of aaa6a0b, the first upgrade netlist simulated | passes, byte-identical to the RTL run snapshot frames included; no snapshot cycle ends within the case |
| [pnr-31-aaa6a0b](pnr-31-aaa6a0b.md) | both images of aaa6a0b (cycler one-hot) on four seeds | `make seeds` passes with pnr-30's figures (the same shipping netlist); `make upgrade-seeds` fails: seeds 1 and 4 at 88.33 and 87.59 MHz, seeds 2 and 3 stopped unrouted; `make cdc` passes; `make images` fails for want of the upgrade's seed 1 bitstream; a block RAM read that takes the cycler's next state named |
| [ooc-16-pick-ladder](ooc-16-pick-ladder.md) | the engine and snapshot unit out of context after the pick copy, the bounded ladder and the cycler's stash index block (bf2ef1d) | engine 101.94, 107.81, 98.68 and 102.38 MHz against 120 on four seeds, neither targeted path at the top; snapshot unit 131.46 and 128.62 MHz; CI captures and both benches unchanged; both new checks seen failing |
| [cov-11-bf2ef1d](cov-11-bf2ef1d.md) | line coverage of the 53 CI cases at bf2ef1d | 96.8%, 106 of 106 runs pass; every new lookahead and execute line reached; the cycler's stash scan still reached only before reset at the top level |
| [netlist-08-upgrade-bf2ef1d](netlist-08-upgrade-bf2ef1d.md) | `basic` on the synthesized upgrade and shipping netlists of bf2ef1d | both pass, outputs byte-identical to the RTL runs; no snapshot cycle ends within the case |
| [full-16-bf2ef1d](full-16-bf2ef1d.md) | every full-length case on both images at bf2ef1d | the same eight passes and nine known failures; every counter of record full-11's table unchanged; images identical in all seventeen cases |
| [pnr-32-bf2ef1d](pnr-32-bf2ef1d.md) | both images of bf2ef1d on four seeds | `make seeds` passes, all four shipping seeds routed and three meet every clock (94.99, 95.84, 95.30 MHz); `make upgrade-seeds` fails: all four routed, seeds 2 and 4 meet every clock (93.55, 90.20 MHz) but the committed seed misses the core at 86.66 MHz on the partition reset; cdc, pin comparison and flash checks pass by hand with upgrade seed 2 |
| [murphi-06-stash-rules](murphi-06-stash-rules.md) | both Murphi models with the two stash rules of a79b983 | all 14 runs that must pass passed, all 22 planted variants failed on their own property |
| [pnr-33-a79b983](pnr-33-a79b983.md) | both images of a79b983 (the defect mends) on four seeds | `make seeds` fails: only seed 3 meets every clock (core 79.33, 88.83, 92.21, 86.98 MHz); the upgrade routes were stopped unrouted in router1 at about 7,800 s |
| [ooc-17-after-mends](ooc-17-after-mends.md) | the engine out of context after the defect mends, and a registered stash index tried and reverted | 92.95 and 93.72 MHz against 120; the registered index made it 77.76 and 79.43 MHz, so it was reverted |
| [sim-13-defect-cases](sim-13-defect-cases.md) | nine top-level cases for six RTL defects, before and after their mends | each fails on 2b63d49 for the cause it names and passes on a79b983 on both images |
| [full-17-a79b983](full-17-a79b983.md) | every full-length case on both images at a79b983, judged by failure | 9 pass, 5 known failures and 4 failed before 6148131; judged again, every listed case is its row's known failure |
| [cov-12-a79b983](cov-12-a79b983.md) | line coverage of the 62 CI cases at a79b983 | 96.7%, 124 of 124 runs pass |
| [netlist-09-a79b983](netlist-09-a79b983.md) | `basic` on the synthesized shipping and upgrade netlists of a79b983 | both pass, byte-identical to the RTL runs |
| [long-04-a79b983](long-04-a79b983.md) | the 1.1 s drift run at a79b983 | passes, nothing lost, the book exact at every interval |
| [pnr-34-eb3475f](pnr-34-eb3475f.md) | both images of eb3475f on four seeds | `make seeds` passes with all four seeds meeting every clock (core 94.34, 94.09, 90.59, 92.64 MHz); `make upgrade-seeds` fails (core 88.63, 87.85, 83.19, 89.95 MHz), every seed on one chain into `post_data`'s reset; `make cdc` passes |
| [full-18-eb3475f](full-18-eb3475f.md) | every full-length case on both images at eb3475f | 9 pass, 9 known failures judged by row, 0 failed, identical output |
| [cov-13-eb3475f](cov-13-eb3475f.md) | line coverage of the 62 CI cases at eb3475f | 96.7%, 124 of 124 runs pass |
| [netlist-10-eb3475f](netlist-10-eb3475f.md) | `basic` on the synthesized shipping and upgrade netlists of eb3475f | both pass, byte-identical to the RTL runs |
| [long-05-eb3475f](long-05-eb3475f.md) | the 1.1 s drift run at eb3475f | passes with every figure of long-04 |
| [ooc-18-post-data](ooc-18-post-data.md) | the engine out of context after `post_data`'s reset and the flush record tests were taken out of the state decodes (86ca364) | 94.71 and 94.60 MHz against 120 (92.95 and 94.47 before); neither changed path at the top; a delay target for the mapper tried and not taken |
| [cov-14-86ca364](cov-14-86ca364.md) | line coverage of the 62 CI cases at 86ca364 | 96.7%, 124 of 124 runs pass; every changed line of 86ca364 reached |
| [pnr-35-86ca364](pnr-35-86ca364.md) | both images of 86ca364 (posted write data without a decoded reset) | `make seeds` fails: shipping core 87.68, 86.24, 88.02 MHz, seeds 1 and 2 on the core reset into the arbiter's gap entry, seed 4 stopped; `make upgrade-seeds` fails: 89.01 and 81.23 MHz, seeds 3 and 4 stopped; the `post_data` chain at the top of no seed |
| [netlist-11-e3f4c81](netlist-11-e3f4c81.md) | `basic` on the synthesized shipping and upgrade netlists of e3f4c81 | both pass, byte-identical to the RTL runs |
| [long-06-e3f4c81](long-06-e3f4c81.md) | the 1.1 s drift run at e3f4c81 | passes with every figure of long-05 |
| [full-19-e3f4c81](full-19-e3f4c81.md) | every full-length case on both images at e3f4c81 | 9 pass, 9 known failures judged by row, 0 failed, identical output, full-18's summaries |
| [cov-15-e3f4c81](cov-15-e3f4c81.md) | line coverage of the 63 CI cases at e3f4c81 | 96.7%, 126 of 126 runs pass |
| [pnr-36-e3f4c81](pnr-36-e3f4c81.md) | both images of e3f4c81 (the arbiter's gap entry loaded in every decide cycle) | `make seeds` passes (seeds 1 and 4 at 92.01 and 92.75 MHz, seeds 2 and 3 miss at 88.68 and 87.71); `make upgrade-seeds` fails, committed seed 1 at 88.49 MHz on the engine's skid register, seed 3 meets every clock (91.69 MHz); `make cdc` passes; images match; placement picture of shipping seed 1 |
| [ooc-19-ungated-states](ooc-19-ungated-states.md) | the engine out of context after the annex rule (245194f) and six timing steps up to 81c43ba | 107.17, 106.34, 107.83 and 108.03 MHz against 120 at 81c43ba, 102.57 to 104.58 at e5d1473 (94.71 and 94.60 at e3f4c81); six new simulation checks each seen failing |
| [sim-14-edge-annex](sim-14-edge-annex.md) | `edge_annex_rate`, edge-level traffic at the rated input beside annexed orders, before and after 245194f | on a0c02c7 1,485 and 1,440 messages lost; on e5d1473 nothing lost at 22.8 and 22.9 cycles per message on both images |
| [pnr-37-e5d1473](pnr-37-e5d1473.md) | both images of e5d1473 | `make seeds` fails: core 88.90, 89.37, 90.14, 93.84 MHz, seeds 1 and 3 on the stash's first-ID read; upgrade routes stopped in router1 for 81c43ba |
| [cov-16-81c43ba](cov-16-81c43ba.md) | line coverage of the 64 CI cases at 81c43ba | 97.3%, 128 of 128 runs pass; every new engine and stash line reached |
| [full-20-81c43ba](full-20-81c43ba.md) | every full-length case on both images at 81c43ba | 9 pass, 9 known failures judged by row, 0 failed, identical output; full-19's losses and cycles per message, moves and slip within 0.3% |
| [long-07-81c43ba](long-07-81c43ba.md) | the 1.1 s drift run at 81c43ba | passes with every figure of long-06 |
| [netlist-12-81c43ba](netlist-12-81c43ba.md) | `basic` on the synthesized shipping and upgrade netlists of 81c43ba | both pass, byte-identical to the RTL runs |
| [pnr-38-81c43ba](pnr-38-81c43ba.md) | both images of 81c43ba (the stash's first-ID index registered) | `make seeds` passes with all four seeds (core 92.59, 96.62, 92.09, 91.85 MHz); `make upgrade-seeds` passes (core 96.80, 89.74, 91.03, 90.77 MHz); `make cdc` and `make images` pass; placement picture of shipping seed 1 |
| [sim-15-annex-rate](sim-15-annex-rate.md) | `annex_outside_rate` and `annex_qty_rate`, rated traffic on orders with annexes, before and after the annex entries of 75a6230 | still lost input on both images: 3,510 and 1,080 messages at 53.0 and 34.7 cycles per message (3,645 and 3,780 before), 495 and 360 at 30.8 and 31.1 (2,205 each before); the outside mix needs 110% of the bus |
| [ooc-20-annex-entries](ooc-20-annex-entries.md) | the engine out of context through the annex entries, five steps | 104.58, 112.85, 107.63 and 113.28 MHz at 75a6230 against 120; seeds 1 and 3 below 81c43ba's |
| [cov-17-75a6230](cov-17-75a6230.md) | line coverage of the 66 CI cases at 75a6230 | 97.4%, 128 of 132 runs pass and the two annex cases lose input as listed; every line of the annex entries reached |
| [full-21-75a6230](full-21-75a6230.md) | every full-length case on both images at 75a6230 | 9 pass, 9 known failures, 0 failed, identical output; every figure of full-20 |
| [long-08-75a6230](long-08-75a6230.md) | the 1.1 s drift run at 75a6230 | passes with every figure of long-07 |
| [netlist-13-75a6230](netlist-13-75a6230.md) | `basic` on the synthesized shipping and upgrade netlists of 75a6230 | both pass, byte-identical to the RTL runs |
| [pnr-39-75a6230](pnr-39-75a6230.md) | both images of 75a6230 (annex entries) | `make seeds` passes (core 90.07, 88.51, 86.46, 96.79 MHz); upgrade seed 1 meets at 92.19 MHz, seeds 2 to 4 stopped in router1, so `make upgrade-seeds` fails; `make cdc` and `make images` pass; placement picture of shipping seed 1 |
| [sim-16-annex-hints-patches](sim-16-annex-hints-patches.md) | `annex_outside_rate` and `annex_qty_rate` after the annex hints and link patch forwarding of 683888f, with the profiles that led to them | `annex_qty_rate` keeps the rated input; `annex_outside_rate` loses 810 and 720 at 26.5 SRAM words per message, 109% of the bus; an annex entry missed an annex tag with one flipped bit, fixed there; the RTL was taken out again after record pnr-40 |
| [ooc-21-hints-patches](ooc-21-hints-patches.md) | the engine out of context through the hints and patch forwarding, seven steps | 98.81, 97.82, 106.18 and 106.94 MHz at 683888f against 120, below 81c43ba's on every seed |
| [cov-18-683888f](cov-18-683888f.md) | line coverage of the 66 CI cases at 683888f | 97.4%, 130 of 132 runs pass and `annex_outside_rate` loses input as listed; every new line reached |
| [pnr-40-683888f](pnr-40-683888f.md) | both images of 683888f (annex hints, link patch forwarding) | shipping seeds 1 to 3 miss the core clock at 81.75, 79.41 and 87.39 MHz; upgrade at 97% of LUT cells stopped in router1 on all seeds; other sign-off runs stopped; the RTL was taken out of main |
| [ooc-22-constant-loads](ooc-22-constant-loads.md) | the engine out of context with the annex tag fix and the constant loads taken off the post, request and dispatch registers (45ccba1) | 109.53, 108.41, 112.03 and 108.65 MHz against 120, each above 81c43ba's 106.34; the tag fix alone gave 99.34 to 111.67 |
| [sim-17-annex-tag-flip](sim-17-annex-tag-flip.md) | `r6_annex_tag_flip` on 75a6230's lookahead and at 45ccba1 | fails before the fix (stale terms published, occupancy 25 against 13), passes after it on both images |
| [pnr-41-45ccba1](pnr-41-45ccba1.md) | both images of 45ccba1 | `make seeds` passes on all four seeds (core 93.97 to 98.53 MHz); upgrade seeds 2 to 4 meet but the committed seed misses at 87.60 MHz, so `make upgrade-seeds` and `make images` fail; `make cdc` passes; router2 probe diverged; placement picture of shipping seed 1 |
| [full-22-45ccba1](full-22-45ccba1.md) | the eighteen full-length cases on both images at 45ccba1 | record full-21's losses, every output identical between the images |
| [long-09-45ccba1](long-09-45ccba1.md) | the 1.1 s drift run at 45ccba1 | nothing lost, record long-08's slip to the last digit |
| [netlist-14-45ccba1](netlist-14-45ccba1.md) | `basic` on both synthesized netlists of 45ccba1 | both pass, outputs byte-identical to the RTL |
| [cov-19-720d637](cov-19-720d637.md) | line coverage of the 67 CI cases at 720d637 | 97.4%, 130 of 134 runs pass and the two annex rate cases lose input as listed |
| [ooc-23-clear-take](ooc-23-clear-take.md) | the engine out of context with the walk's freed-slot decision registered (f074153) | 94.01, 108.60, 102.49 and 108.97 MHz, seeds 1 and 3 below 81c43ba's |
| [pnr-42-f074153](pnr-42-f074153.md) | both images of f074153 | `make seeds` passes on all four seeds (core 93.91 to 96.39 MHz); upgrade seed 4 meets at 95.17 MHz, the committed seed and two others had not finished routing when the work had to land; the RTL was taken out again |
| [netlist-15-f074153](netlist-15-f074153.md) | `basic` on both synthesized netlists of f074153 | both pass, outputs byte-identical to the RTL |
| [full-23-f074153](full-23-f074153.md) | the eighteen full-length cases on both images at f074153 | record full-22's losses, every output identical between the images |
| [long-10-f074153](long-10-f074153.md) | the 1.1 s drift run at f074153 | nothing lost, record long-09's figures to the last digit |
