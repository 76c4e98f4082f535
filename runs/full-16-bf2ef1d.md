# Full-length runs on both images at bf2ef1d

`make full-images` ran the seventeen cases of `tests/full_cases.txt` on
both images on a clean clone of bf2ef1d (the lookahead's pickable copy,
the bounded base ladder and the cycler's stash index block, record ooc-16),
with four jobs (9,474 s), beside the eight routes of record pnr-32, the
upgrade netlist smoke test of record netlist-08 and the coverage run of
record cov-11.

    9 cases are known failures, listed in tests/known_failures.txt
    8 passed, 0 failed, 9474 s
    upgrade image: 0 cases failed their checks, 0 differ from the shipping image

The nine known failures are those of records full-11 to full-15, and the
conflated output of the two images is identical in all seventeen cases.

The captures of record full-15 are no longer on this machine, so the
outputs could not be compared byte for byte. `tools/run_summary.py`
on this run gives, in every case and partition, the lost messages, engine
cycles per message, bus busy in traffic, controller occupancy and moves of
record full-11's table, which records full-13 to full-15 had found
unchanged. The engine's timing is therefore the same here as in those
records, as the byte-identical captures of the 53 CI cases (record ooc-16)
also show. The three changes add no cycle, so this was expected; the run
confirms it at full length and fill, where the pick and the ladder run
millions of times.
