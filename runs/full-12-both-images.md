# Full-length runs on both images at 68002f0

`make full-images` ran the sixteen cases of `tests/full_cases.txt` on both
images on a clean clone of 2c5e89d (a run record commit; its RTL is that of
68002f0) with four jobs (4,482 s), beside the routes of record pnr-28 and
the drift run of record long-02. Against record full-11 (f41e600) the RTL
adds execute's posted-data select (decf602), annex need from registered
inputs (d127b63) and registered early wide-batch test (79712d0), and the
snapshot cycler's registered move-queue empty test with its tag word
loaded from every response (68002f0).

    9 cases are known failures, listed in tests/known_failures.txt
    7 passed, 0 failed, 4482 s
    upgrade image: 0 cases failed their checks, 0 differ from the shipping image

Every row of `tools/run_summary.py` on the shipping runs is the same as
full-11's (the two summaries were compared with `diff`, no difference), so
full-11's table stands for this commit: the fills lose 5,355 to 5,580 of
200,000 messages per partition, `r1_amend_all` 15,120 and 15,435, and the
mixes on a book of 200,000 orders lose input. Beyond the counters, all 128
output captures (four outputs, sixteen cases, two images) are byte- and
time-identical to full-11's (`cmp` on each file), so none of the five
commits changed a cycle of the output on these cases, snapshot frames
included.
