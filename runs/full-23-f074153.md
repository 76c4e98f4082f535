# Full-length runs on both images at f074153

`make full-images` ran the eighteen cases of `tests/full_cases.txt` on a
clean clone of 203da21 (RTL of f074153, which fc3cf11 took out again) with
four jobs (5,372 s), beside the routes of record pnr-42, the drift run
(long-10) and the netlist smoke tests (netlist-15).

    9 cases are known failures, listed in tests/known_failures.txt
    9 passed, 0 failed, 5372 s
    upgrade image: 9 known failures, 0 cases failed their checks, 0 differ from the shipping image

`tools/run_summary.py` gives record full-22's messages in, lost messages,
gaps and engine cycles per message for every case and partition, compared
line by line, and every conflated output is byte-identical between the
images. The outputs of full-22 were not compared with these byte for byte.
