# First top-level cases on the real design

The first runs of `tb/run_case.sh` on `mbo_top` with all units in place
failed in three ways, none of them in the conflation logic.

**Memory.** Each simulation grew by about 200 MB per wall second and the
machine's 47 GB ran out. A cut-down test of `tb/harness/board_sram.v` alone
reached 27 GB after 5 ms of simulated time, because its intra-assignment
delays (`x <= #(d) y`) kept every scheduled event in Verilator's timing
mode. With continuous assignments of the same delays the same test used 12 MB
and ran a hundred times faster.

**SRAM data.** With the memory fixed, `basic` ran but the store reported
367 corrected and 431 uncorrectable ECC errors with no error injected. A
testbench of `sram_ctrl`, `sram_phy`, the board delays and the SRAM model
together (outside the repository) reproduced it. Two causes were found:

- The SRAM model took the byte-write pins at the data edge of a write, while
  the controller drives them with the address, as ZBT parts register them.
  Words whose data edge fell in an idle cycle were never written. The model
  now registers byte writes with the command.
- A write issued in the cycle after a read drove its data onto the pads while
  the read data were still arriving at the FPGA (the board model flagged
  contention at every read-to-write turnaround). The controller now leaves one
  idle cycle between a read and a following write.

| configuration | checks passed | failed | contention reports |
| --- | --- | --- | --- |
| controller, pads and SRAM as first integrated | 4,893 | 4,056 | every turnaround |
| byte writes with the command | 8,948 | 1 | every turnaround |
| and the read-to-write idle cycle | 8,473 | 1 | 1, during a reset |

The remaining failure in each row is the unit testbench's count of reads
served by forwarding, which that combined testbench cannot see.

After both fixes `basic` passed the checker: all conflated bytes equal the
reference model's and the subscriber's book is exact at every interval end.
