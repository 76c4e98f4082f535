# The 1.1-second drift run at eb3475f

`make long` ran on a clean clone of eb3475f, beside the routes of record
pnr-34, the full-length runs of record full-18 and the netlist smoke tests
of record netlist-10.

    long_churn_drift pass
    1 passed, 0 failed, 5384 s
    tb: simulated 1134938.8 us in 5203.1 s (218.127 us/s), 0 errors

| partition | in | lost | engine cycles per message | SLIP_CYCLES | expected slip cycles | moves |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | 4,070,000 | 0 | 20.0 | 602,650 | 1,499,629 (148,576 at the clear) | 4,526 |
| 1 | 4,070,000 | 0 | 20.0 | 875,555 | 1,499,859 (148,576 at the clear) | 4,075 |

`tools/interval_timing.py` gives the lines of records long-02 to long-04
exactly:

    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49; sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39; sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us

Every figure equals record long-04's: the seals fall behind from the 49th
and 39th interval, by 5.0 and 8.0 ms after 1.1 s, nothing is lost and the
book is exact at every interval end. The case has no tx reset, so the later
release of the tx reset flop does not enter it. The outputs of long-04
were on a machine since replaced, so the two runs were not compared byte
for byte.
