# The 1.1-second drift run at 81c43ba

`make long` ran on a clean clone of 81c43ba, beside the routes of record
pnr-38, the full-length runs of record full-20, line coverage (cov-16) and
the netlist smoke tests of record netlist-12.

    long_churn_drift pass
    1 passed, 0 failed, 6036 s
    tb: simulated 1134938.8 us in 5757.1 s (197.137 us/s), 0 errors

| partition | in | lost | engine cycles per message | SLIP_CYCLES | expected slip cycles | moves |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | 4,070,000 | 0 | 20.0 | 602,650 | 1,499,629 (148,576 at the clear) | 4,526 |
| 1 | 4,070,000 | 0 | 20.0 | 875,555 | 1,499,859 (148,576 at the clear) | 4,075 |

`tools/interval_timing.py` gives the lines of records long-02 to long-06
exactly:

    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49; sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39; sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us

Every figure equals record long-06's. The stash stays empty in this case
(stash peak 0), so the settle cycle of 81c43ba never comes into play. The
outputs of long-06 were not kept, so the two runs were not compared byte
for byte.
