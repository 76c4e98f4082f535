# Snapshot cycle at the rated input on a book of 200,000 orders

We ran each mix of the full-length runs that loses no input today on a book
of about 200,000 orders, on the upgrade image and on the shipping image. The
cases are `snap_book_churn`, `snap_book_amend`, `snap_book_hot_reprice` and
`snap_book_churn_drift`, which build 200,000 orders at 2.5 M messages/s and
then run the mix at the rated input, and `snap_book_build`, which builds
80,000 orders the same way and then runs the book build mix up to about
200,000. They were written with
`PYTHONPATH=refmodel python3 -m mboref.gen --case NAME --out build/snap03/cases`
and run with `tb/run_case.sh build/snap03/cases/NAME OUT --image upgrade` and
`--image shipping` on commit e8674f1. That commit sends to the reset values
of SNAP_GROUP and SNAP_UDP_PORT, and the cycler and framer are otherwise
those of the current tree. The runs took 50 to 90 minutes each at 42 to
50 us/s on a shared machine.

The figures come from the frames on output A and from the counters read at
the end of each run. Cycle times are taken from the cycle start and cycle end
messages. Line shares are the line time of the frames sent between the first
and the last input packet of the rated mix. The snapshot's share of the bus
is SRAM_BUSY of the upgrade run less that of the shipping run, over
CORE_CYCLES of the whole run. The share of the input that a unit taking
every message would publish comes from the reference emulator
(`python3 -m mboref.emulate`) on the same cases. Short scripts outside the
repository did the counting.

## The engine did not take the rated input on this book

Every case lost input, so every run fails its checks on both images. The
200,000-order builds at 2.5 M messages/s ran clean up to about sequence
188,000 and then lost messages on every case and partition. In the rated
mixes the churn and drift cases lost about half of their input and the amend
case about a fifth. The hot-set mix lost a few thousand messages at most,
where the build's backlog ran into it.

| case | partition | lost in the build | lost in the mix | first lost sequence | live orders at the end |
| --- | --- | --- | --- | --- | --- |
| snap_book_churn | p0 / p1 | 3,150 / 20,340 | 112,950 / 95,220 | 187,786 / 188,416 | 204,307 / 203,788 |
| snap_book_amend | p0 / p1 | 11,205 / 2,925 | 43,065 / 52,425 | 188,146 / 188,416 | 198,020 / 197,993 |
| snap_book_build | p0 / p1 | 0 / 0 | 15,435 / 15,165 | 185,796 / 185,031 | 188,489 / 188,087 |
| snap_book_hot_reprice | p0 / p1 | 4,500 / 3,105 | 270 / 2,205 | 188,461 / 188,146 | 197,390 / 197,075 |
| snap_book_churn_drift | p0 / p1 | 6,165 / 5,985 | 114,660 / 117,315 | 187,651 / 187,966 | 197,063 / 197,088 |

A loss is placed by the first gap of the interval whose status message
reports it. The churn run took about 1.7 M messages/s during the mix, 46% of
the rated input, as its conflated feed shows (17,000 messages per 10 ms).
This belongs to the engine's known issue at high fill and is not analysed
here. Both images lost exactly the same messages in every case, and
`tools/compare_outputs.py` found their conflated output identical on both
outputs of both partitions, so the snapshot took nothing from the engine or
the flush. Because of the loss, the measured snapshot figures below come from
mixes that left the snapshot more line time than the rated input would.

## Per mix

Each table gives both partitions of the upgrade run. "Mix" is the window of
the rated input.

### Add and delete churn (`snap_book_churn`, mix 91.8 to 151.3 ms)

| figure | p0 | p1 |
| --- | --- | --- |
| conflated feed, share of the line in the mix | 45.4% | 45.4% |
| snapshot frames, share of the line in the mix | 45.9% | 46.0% |
| snapshot orders sent per second in the mix | 1.70 M | 1.70 M |
| cycle spanning build and mix | 36.0 to 162.1 ms, 164,504 orders | 36.0 to 162.2 ms, 164,374 orders |
| bus busy over the run, upgrade / shipping | 53.9% / 45.4% | 53.7% / 45.3% |
| snapshot share of the bus over the run | 8.4% | 8.5% |
| published by a unit taking every message | 97.9% | 97.9% |

### Amend-heavy (`snap_book_amend`, mix 91.8 to 151.3 ms)

| figure | p0 | p1 |
| --- | --- | --- |
| conflated feed, share of the line in the mix | 68.1% | 67.8% |
| snapshot frames, share of the line in the mix | 29.0% | 29.4% |
| snapshot orders sent per second in the mix | 1.07 M | 1.09 M |
| cycle spanning build and mix | 36.0 to 169.4 ms, 156,896 orders | 36.0 to 169.0 ms, 156,870 orders |
| bus busy over the run, upgrade / shipping | 58.0% / 50.5% | 57.7% / 50.1% |
| snapshot share of the bus over the run | 7.5% | 7.6% |
| published by a unit taking every message | 96.9% | 96.9% |

### Book build (`snap_book_build`, mix 43.8 to 89.8 ms)

| figure | p0 | p1 |
| --- | --- | --- |
| conflated feed, share of the line in the mix | 85.0% | 85.2% |
| snapshot frames, share of the line in the mix | 13.5% | 13.3% |
| snapshot orders sent per second in the mix | 0.50 M | 0.49 M |
| cycle during the mix | started at 35.9 ms, 108,224 orders sent when the run ended at 116.8 ms | the same, 107,909 orders |
| bus busy over the run, upgrade / shipping | 57.2% / 49.7% | 57.0% / 49.3% |
| snapshot share of the bus over the run | 7.5% | 7.6% |
| published by a unit taking every message | 98.3% | 98.4% |

Early in the mix, while the engine still took the whole input (50 to
60 ms), the conflated feed filled 98.1% of the line and the snapshot sent
315 orders in those 10 ms.

### Repricing of 500 hot orders (`snap_book_hot_reprice`, mix 91.8 to 221.7 ms)

| figure | p0 | p1 |
| --- | --- | --- |
| conflated feed, share of the line in the mix | 5.1% | 5.1% |
| snapshot frames, share of the line in the mix | 43.5% | 43.7% |
| snapshot orders sent per second, steady part of the mix | 1.79 M | 1.79 M |
| cycle spanning build and mix | 36.0 to 162.9 ms, 156,448 orders | 36.0 to 162.9 ms, 156,580 orders |
| next cycle | started at 162.9 ms, 197,099 orders sent when the run ended at 248.7 ms | the same, 196,784 orders |
| bus busy over the run, upgrade / shipping | 61.4% / 53.0% | 60.9% / 52.5% |
| snapshot share of the bus over the run | 8.5% | 8.4% |
| published by a unit taking every message | 1.5% | 1.5% |

### Churn that conflates nothing, input 200 ppm fast (`snap_book_churn_drift`, mix 91.8 to 151.3 ms)

| figure | p0 | p1 |
| --- | --- | --- |
| conflated feed, share of the line in the mix | 45.1% | 43.9% |
| snapshot frames, share of the line in the mix | 28.3% | 28.6% |
| snapshot orders sent per second in the mix | 1.05 M | 1.06 M |
| cycle spanning build and mix | 28.4 to 159.9 ms, 118,461 orders | 28.5 to 160.1 ms, 118,941 orders |
| bus busy over the run, upgrade / shipping | 53.4% / 45.8% | 53.0% / 45.4% |
| snapshot share of the bus over the run | 7.6% | 7.6% |
| published by a unit taking every message | 100% | 100% |

The snapshot sent nothing from 130 to 150 ms, while its cycle end waited for
a seal that the slipping timer had not yet taken (SLIP_CYCLES 2.25 M).

## Under the hot-set mix the walk sets the rate

In the hot-set mix the engine took the input, and once the build's backlog
had gone (from 100 ms on) the conflated feed used 1.4% of the line. Yet the
snapshot sent 17,550 to 18,000 orders in each 10 ms, 48% of the line, apart
from the wait at its cycle end. When the input ended at 221.7 ms the same
cycle went on at 36,900 orders per 10 ms, 99.8% of the line. Over the whole
run the bus was 61% busy with the snapshot included, which suggests that the
bus was not the limit either. The walk keeps one completion read out at a
time, for the entry at the cursor, so each clean order waits for an idle bus
cycle and then a full read latency before it is sent. At 1.79 M orders per
second that is 50 core cycles per order. We take this to be the cause. It
was not traced cycle by cycle, and completion reads for more than the head
entry are not built.

## Cycle time at the full rated input

The churn, amend, build and drift runs lost input, so their measured rates
are not those of the rated input. With the shares that the reference
emulator publishes, and 54.1 ms of line for a cycle of 200,000 orders in
45-message frames:

| mix | published | line left | cycle of 200,000 orders |
| --- | --- | --- | --- |
| repricing of 500 hot orders | 1.5% | 98.5% | 55 ms by the line; 112 ms at the walk's measured 1.79 M orders/s |
| amend-heavy | 96.9% | 3.1% | 1.7 s |
| add and delete churn | 97.9% | 2.1% | 2.6 s |
| book build | 98.3% | 1.7% | 3.3 s, longer than a build to 200,000 takes |
| churn that conflates nothing, 200 ppm | 100% | none | no cycle completes, the conflated feed itself slips |

Each cycle also waits for the next seal and its flush. With 279-message
frames the drift mix leaves 4.5% of the line and a cycle takes 1.2 s. The
snapshot must yield to the conflated feed, so at the rated input a cycle
takes 1.7 to 3.3 s in the amend, churn and build mixes and never completes
in the drift mix. Only the hot-set mix completes one, in about 115 ms as
built.

## Not shown

- A cycle of 200,000 orders at the rated input without loss. No run reached
  200,000 orders without losing input, and the mixes other than the hot set
  lost from 9% (build) to about half (churn, drift) of their input.
- The snapshot's share of the bus within the mix alone. The counters are read
  once, at the end, so the share covers the build and the tail as well.
- The cause of the walk's rate under load, which is inferred from the RTL.
- Output B, which was not analysed here. The checker compares A and B in
  every run.
