# The 1.1-second drift run at 45ccba1

`make long` ran on a clean clone of 45ccba1, beside the routes of record
pnr-41 and the full-length runs of record full-22.

    long_churn_drift pass
    1 passed, 0 failed, 4880 s
    tb: simulated 1134938.8 us in 4719.7 s (240.470 us/s), 0 errors

| partition | in | lost | engine cycles per message | SLIP_CYCLES | expected slip cycles | moves |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | 4,070,000 | 0 | 20.0 | 602,650 | 1,499,629 (148,576 at the clear) | 4,526 |
| 1 | 4,070,000 | 0 | 20.0 | 875,555 | 1,499,859 (148,576 at the clear) | 4,075 |

`tools/interval_timing.py` gives the lines of records long-02 to long-08
exactly:

    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49; sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39; sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us

Every figure equals record long-08's. The outputs of long-08 were not kept,
so the two runs were not compared byte for byte.
