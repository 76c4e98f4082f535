# The 1.1-second drift run at f074153

`make long` ran on a clean clone of 203da21 (RTL of f074153, which fc3cf11
took out again), beside the routes of record pnr-42 and the full-length
runs of record full-23.

    long_churn_drift pass
    1 passed, 0 failed, 4961 s
    tb: simulated 1134938.8 us in 4745.0 s (239.189 us/s), 0 errors

Every figure equals record long-09's: nothing lost on either partition at
20.0 engine cycles per message, SLIP_CYCLES 602,650 and 875,555, moves
4,526 and 4,075, and `tools/interval_timing.py` gives the same two lines:

    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49; sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39; sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us
