# Full-length runs on both images at 3d52ea9

`make full-images` ran the seventeen cases of `tests/full_cases.txt` on
both images on a clean clone of 3d52ea9 (three-flop reset synchronizers,
two equivalent edits in execute and the cycler), with four jobs (8,521 s),
beside the routes of record pnr-30, the netlist smoke test, the coverage
run and the drift run.

    9 cases are known failures, listed in tests/known_failures.txt
    8 passed, 0 failed, 8521 s
    upgrade image: 0 cases failed their checks, 0 differ from the shipping image

The nine known failures are those of records full-11 to full-13. The
conflated output of the two images is identical in all seventeen cases.

Against record full-13 (67ef168), whose run folder was still on this
machine:

- `tools/run_summary.py` gives the same table, every column of every row
  (`diff` of the two outputs, no difference), so record full-11's figures
  stand for this commit: the fills lose 5,355 to 5,580 of 200,000 messages
  per partition, `r1_amend_all` 15,120 and 15,435, and every mix on a book
  of 200,000 orders loses input.
- The four output captures of every case are byte-identical (`cmp`), 68
  files on the shipping image and 68 on the upgrade image.

The domains leave reset a cycle later than at 67ef168, and that cycle
moved nothing that these cases observe.
