# Full-length runs on both images at aaa6a0b

`make full-images` ran the seventeen cases of `tests/full_cases.txt` on
both images on a clean clone of aaa6a0b (the snapshot cycler's state
machine encoded one-hot, record ooc-15), with four jobs (7,201 s), beside
four upgrade routes of the same commit and the coverage run of record
cov-10. Those routes were cut off unfinished when their machine was shut
down, and the routes of record pnr-31 were run again on another machine.

    9 cases are known failures, listed in tests/known_failures.txt
    8 passed, 0 failed, 7201 s
    upgrade image: 0 cases failed their checks, 0 differ from the shipping image

The nine known failures are those of records full-11 to full-14. The
conflated output of the two images is identical in all seventeen cases.

Against record full-14 (3d52ea9), whose run folder was still on this
machine:

- `tools/run_summary.py` gives the same table (`cmp` of the two outputs),
  so record full-11's figures stand for this commit.
- The four output captures of every case are byte-identical (`cmp`), 68
  files on the shipping image and 68 on the upgrade image. The upgrade's
  captures hold its snapshot frames, so the cycler's timing is unchanged
  in every case as well.
