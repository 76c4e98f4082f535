# A 1.1-second drift run

The specification's section "Output rate and slip" argues that with
45-message frames and both clocks 100 ppm apart, input that conflates
nothing needs 2.91 us more than each 10 ms interval on the output, that the
32 KB TX FIFO (262 us of line time) first takes that backlog, and that the
boundary starts to slip only after about 90 intervals (0.9 s). The
full-length drift runs last about 50 ms, so they cannot show the slip
(record full-03). `long_churn_drift` is the same churn as `full_churn_drift`
for 1.1 s (4,050,000 messages per partition), and `make long` runs it.

## What was run

`make long` ran on commit 9892f7c. The case passed the checker: no message
was lost and the subscriber's book was exact at every interval end. The
machine that ran it was replaced before a record was written, and the run's
output went with it. Only these figures were noted from it:

| figure | value |
| --- | --- |
| seals per partition | 107 |
| slip at the first seal | 2.53 us |
| slip at the last seal | 279.25 us |
| growth | linear, about 2.6 us per interval from the first interval on |

## What it shows and what it does not

The growth of about 2.6 us per interval is close to the 2.91 us per interval
that the specification derives. It did not start after 90 intervals, as the
argument about the TX FIFO predicts, but at the first. Two readings fit
the notes, and the run's output is no longer there to tell them apart:

- The figure is the seal's slip. Then the flush does not fill the TX FIFO
  ahead of the line (its pacing keeps the FIFO far from full, record
  sim-08), the FIFO hides nothing, and the sustained limit of the
  specification holds from the first interval.
- The figure is the lag of the interval-end messages on the wire behind
  their seals. Then it is the backlog in the TX FIFO, which reaches the
  FIFO's 262 us of line time after about 100 intervals, as the specification
  predicts, and the seal itself starts to slip only at the end of the run.

Record full-03 found the SLIP_CYCLES counter 6 cycles or less above the
table clear after about five intervals of the same churn, where the first
reading gives about 1,100 cycles, which favours the second. The
specification's section is left as it is until the run is repeated with
SLIP_CYCLES and the seal and wire times written out per interval. The case
itself passes under either reading.

Record long-02 repeated the run with the seals and interval ends timed. The
figures above match that run's replay figures seal for seal, so they were
the run summary's replay of a unit without a TX FIFO, not the RTL's.
