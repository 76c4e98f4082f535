# Publisher unit test

The testbench drives `publisher` from a script and records every frame on the TX stream. A stub plays the engine side. It seals intervals, answers find-first-set requests with the lowest pending index of the asked side, and pops records level by level in script order, with random latency and stalls. The Python side writes the scripts, builds the expected frames from the conflated feed format, and compares every byte.

```
tests/unit/flush/run.sh build/flush/unit          # lint, Icarus, all scenarios
tests/unit/flush/run.sh build/flush/unit max_1    # one scenario
tests/unit/flush/coverage.sh build/flush/coverage # same scenarios on Verilator, line coverage
python3 tests/unit/flush/mutants.py               # every mutant must make run.sh fail
```

Each script prints one line per scenario and ends with `N passed, N failed`. It exits non-zero on any failure, and also when a tool is missing or a simulation does not finish.

## Checks

For every frame the checker verifies the IPv4 checksum, the IPv4 and UDP lengths and the byte-exact match with the expected data frame. A heartbeat may appear between any two frames. It must carry the next conflated sequence number and interval number, and it must come at least `HEARTBEAT_CYCLES` after the previous frame when the TX side never stalls. The credit model is checked by requiring that the wire cost of all frames started so far never exceeds 25/18 bytes per cycle since reset, counted up to four cycles before each first word.

A simulation check that prints an error fails the scenario, unless the scenario expects exactly that many. The testbench itself flags a handshake output that is active in reset, an unknown control output after reset, `flush_busy` missing in the cycle after a seal, `bnd_timer` rising at any cycle other than `INTERVAL_CYCLES` after the last seal or reset, and protocol errors towards the stub. The counters are compared at the end of every scenario.

## Scenarios

| scenario | what it exercises |
| --- | --- |
| basic_45 | intervals of 0 to 120 records, frames of 45 |
| stalls_45 | TX ready 55%, pop ready 40%, random find and pop latency, gaps |
| max_1 | one message per frame, descriptor queue full |
| max_279_ring_full | 700 records in one interval, payload ring full |
| max_0_as_1, max_300_as_279 | out-of-range MAX_MSGS |
| empty_intervals | intervals with no record, one with only a gap |
| gap_status | gap status with and without records |
| extremes_checksum, checksum_zero_fields | all-ones and all-zero addresses, extreme field values |
| heartbeat_idle | heartbeats in idle periods |
| heartbeat_mid_interval | heartbeats between frames of one slow flush |
| timer_boundaries | timer seals with slip, deferred flags, counters |
| reset_mid_flush | reset during a frame on TX and during a flush, seal in the first cycle after reset |
| reset_idle, reset_timer | reset while idle and while the timer runs |
| random_0 to random_3 | random mixes of the above |
| ring_end_511 | one interval of 511 records after reset, so that its interval end meets a full payload ring |
| no_record_answers | pops answered without a record (type 7), which publish nothing, one as a level's only answer |
| undefined_types_refused | records of types 0, 5 and 6, which publish nothing and each raise the walk's simulation check |
