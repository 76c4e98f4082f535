# The 1.1-second drift run again, with the seals and interval ends timed

`make long` ran on a clean clone of commit 957db00 (RTL of 79712d0, shipping
image) beside the routes of record pnr-28 and the full-length runs of
record full-12. `long_churn_drift` is the churn of `full_churn_drift` for
1.1 s: 4,070,000 messages per partition, 45-message output frames,
INTERVAL_CYCLES 900,000 (10 ms), PENDING_CAP raised to 100,000, input and
output clocks apart as the specification's section "Output rate and slip"
assumes.

    long_churn_drift pass
    1 passed, 0 failed, 5336 s
    tb: simulated 1134938.8 us in 5157.6 s (220.051 us/s), 0 errors

| partition | in | lost | engine cycles per message | intervals | deferred | SLIP_CYCLES | expected slip cycles (replay without the TX FIFO) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 4,070,000 | 0 | 20.0 | 112 | 62 | 602,650 | 1,499,629 (148,576 at the clear) |
| 1 | 4,070,000 | 0 | 20.0 | 112 | 72 | 875,555 | 1,499,859 (148,576 at the clear) |

## Seal and interval-end times

`tools/interval_timing.py` (new) reads the case's input lines and the run's
output A and gives, for each interval end, its flags, an estimate of its
seal (the arrival of the message after its last sequence number, good to
about one input frame, 12.2 us) and the lag of the interval end on the wire
behind that seal:

    python3 tools/interval_timing.py b/long/cases/long_churn_drift b/long/long_churn_drift 0
    p0: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 49;
        sum of the seals' delays 5032.4 us; wire lag -114.10 to 10365.15 us
    p1: 112 interval ends, nominal 10000.0 us; first deferred seal at interval 39;
        sum of the seals' delays 8032.6 us; wire lag -67.70 to 10419.24 us

Every tenth interval (delay: the interval's length less 10 ms; the
alternating -5.50 and 6.67 us are the estimate's frame steps):

    p0    9  flags 0  delay   -5.50 us  lag 10111.4 us
    p0   29  flags 0  delay    6.67 us  lag 10153.4 us
    p0   49  flags 2  delay    6.67 us  lag 10207.5 us
    p0   69  flags 2  delay   55.37 us  lag 10263.8 us
    p0   89  flags 2  delay  104.06 us  lag 10320.2 us
    p0  109  flags 2  delay  164.93 us  lag 10365.1 us
    p1    9  flags 0  delay   -5.50 us  lag 10146.8 us
    p1   29  flags 0  delay   -5.50 us  lag 10204.5 us
    p1   39  flags 2  delay   18.84 us  lag 10228.3 us
    p1   69  flags 2  delay   91.89 us  lag 10311.2 us
    p1   89  flags 2  delay  152.75 us  lag 10364.2 us
    p1  109  flags 2  delay  201.45 us  lag 10419.2 us

The sums of the seals' delays (5,032 and 8,033 us) agree with SLIP_CYCLES
less the table clear's 148,576 cycles (454,074 and 726,979 cycles, 5,045 and
8,078 us at 90 MHz) to within 0.6%, so the estimate and the counter measure
the same thing. The tool was seen failing on a missing output file and on an
output file with an unparsed line (exit 1 both times).

## What it shows

- Each interval end leaves about one interval (10,088 to 10,419 us) after
  its seal: the output line carries an interval's messages during the next
  one. That lag grows by about 2.6 us (partition 0, intervals 1 to 48) and
  2.8 us (partition 1, intervals 1 to 37) per interval, against the
  specification's 2.91 us.
- The seals are on time until the 49th (partition 0) and the 39th
  (partition 1) interval, 0.49 and 0.39 s into the run, after the lag has
  grown by 123 and 100 us. The specification said "after about 90
  intervals", from the TX FIFO's 262 us of line time; part of the FIFO
  already holds the previous interval's tail at each seal. The section is
  corrected.
- From then on every seal is deferred (flags bit 1), and each comes about
  2.6 us later than the one before (from 6.67 to 164.93 us over 60
  intervals, from 18.84 to 201.45 us over 70), so the boundary's delay adds
  up to 5.0 and 8.0 ms over the run. The case still passes: nothing is
  lost and the subscriber's book is exact at every interval end.
- The replay's expected slip (the run summary's last column) assumes a
  flush that waits for the line from the first interval; the RTL's counter
  is 40% and 58% of it, because the TX FIFO takes the first 0.4 to 0.5 s of
  backlog.

Record long-01's noted figures ("2.53 us at the first seal, 279.25 us at the
last, about 2.6 us per interval from the first interval") are the same as
this run's replay figures, seal for seal (the run summary lists them as
"seals after the clear slip"), so they were the replay's, not the RTL's. The
question that record left open is answered by the table above: the
interval-end lag grows from the first interval and the seals slip from the
39th and 49th.
