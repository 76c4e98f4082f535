# Late joiners after a conflated gap, on the RTL

Record sim-09 made the joiner check compare, after a gap in the conflated
sequence, with the full book, and tested that on emulated output only: no
RTL run had a conflated gap followed by a complete snapshot cycle. The new
CI case `snap_gap_join` (upgrade image, 26.3 ms) has one. It sends
`reset_tx_gap`'s traffic (2,000 adds on p0 and 970 on p1 at the rated
input, then 900 churn messages), asserts a 20 us tx reset 305.3 us after the
later seal, marked `conflated_loss` on both partitions, and keeps a light
churn going for 22 ms, so that two whole cycles follow the gap on each
partition. The reset time was placed from a run of the case without it,
where p0's frame of sequence 1218 and p1's frame of 903 (with p1's interval
end queued behind it) were on the wire at 2,417 to 2,429 us, before any
snapshot frame had left.

    SIM_JOBS=2 tools/sim_cases.sh OUT one_case_list --images
    snap_gap_join images identical
    1 passed, 0 failed, 124 s

| checker note (upgrade image) | p0 | p1 |
| --- | --- | --- |
| messages lost at the tx reset | 1218 to 1262, no interval end | 903 to 973 and the end of interval 1 |
| snapshot cycles ended | 3, 0 given up | 3, 0 given up |
| cycles that start and end after the gap | 8.23 to 15.11 ms, 15.22 to 22.12 ms | 8.45 to 15.15 ms, 15.45 to 22.14 ms |
| joiners live | 9 of 10 | 9 of 10 |
| joiners started again at the gap | 2 | 2 |
| books compared with the full book at interval ends | 85, 0 not compared | 85, 0 not compared |

The case asks for nine joiners: the tenth starts at cycle 2's start and
needs cycle 3, which the run does not reach. Both images pass, and the
conflated output of the two is identical. The checks were seen failing on
three copies of the upgrade output or the case, none committed:

| bad input | result |
| --- | --- |
| one cycle-1 snapshot frame (45 orders) taken out of p0's outputs | `snapshot sequence 2270, expected 2225`, 1 check failed |
| `joiners` set to 10 | `9 of 10 joiners completed a snapshot cycle, the case asks for 10`, on each partition |
| in cycle 1, order 1142 (added only in a lost message) replaced by a copy of order 1296 | 7 checks failed, for example `joiner from 0 ns: interval end 15 (sequence 3832): 1 orders missing, first [1142]` |

The last row shows that the full-book comparison after a gap catches a
cycle that leaves out an order known only from lost messages.

Not covered: the gap falls in cycle 0, which no joiner can take, so the
joiners that start again were still buffering. A joiner that is already
live when a gap comes (step 6 of the late joiner) is still shown only on
emulated output (record sim-09); moving the gap into cycle 1 needs about
31 ms of simulated time. No snapshot frame was lost at this reset.
