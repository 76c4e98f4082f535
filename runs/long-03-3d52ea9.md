# The 1.1-second drift run at 3d52ea9

`make long` ran on a clean clone of 3d52ea9 (three-flop reset
synchronizers; RTL of record long-02 was that of 79712d0, before the stash
moved to block RAM in 67ef168), beside the routes of record pnr-30, the
full-length runs of record full-14 and the netlist smoke test.

    long_churn_drift pass
    1 passed, 0 failed, 9054 s
    tb: simulated 1134938.8 us in 8760.5 s (129.551 us/s), 0 errors

| partition | in | lost | engine cycles per message | SLIP_CYCLES | expected slip cycles | moves |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | 4,070,000 | 0 | 20.0 | 602,650 | 1,499,629 (148,576 at the clear) | 4,526 |
| 1 | 4,070,000 | 0 | 20.0 | 875,555 | 1,499,859 (148,576 at the clear) | 4,075 |

`tools/interval_timing.py` on the run gives the lines of record long-02
exactly:

    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49; sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39; sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us

The SLIP_CYCLES, the loss and the engine figures equal long-02's, so its
findings stand for 3d52ea9: the seals fall behind from the 49th and 39th
interval, by 5.0 and 8.0 ms after 1.1 s, nothing is lost and the book is
exact at every interval end. The output files of long-02 were on a machine
since replaced, so the two runs' outputs were not compared byte for byte.
The run took 9,054 s against 5,336 s, on this slower and more loaded
machine.
