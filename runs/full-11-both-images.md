# Full-length runs on both images at f41e600

`make full-images` ran the sixteen cases of `tests/full_cases.txt` on both
images on a clean clone of 849b341 (a specification commit; its RTL is
that of f41e600) with five jobs (3,250 s), beside eight place-and-route
runs. Against record full-10 (6dc0c63) the RTL adds the SRAM controller's
registered head words, the corrected write-back a cycle later, the
registered `cur_qty == 0`, the snapshot cycler's registered restart, and
the stash's ID compare for the cycler; the RX FIFO is back to its
two-stage conversion (f0075c2).

Seven cases pass and nine are the known failures of
`tests/known_failures.txt` on the shipping image, none failed outside that
list on either image, and `tools/compare_outputs.py` found the conflated
output of the two images identical on both outputs of both partitions in
all sixteen. From `tools/run_summary.py` on the shipping runs:

| case | p | lost | engine cycles per message | bus busy in traffic | controller occupancy under load | moves |
| --- | --- | --- | --- | --- | --- | --- |
| full_churn | 0 / 1 | 0 / 0 | 19.2 / 19.2 | 62% / 62% | 84% / 84% | 22 / 26 |
| full_amend | 0 / 1 | 0 / 0 | 19.6 / 19.6 | 65% / 65% | 87% / 87% | 39 / 43 |
| full_build | 0 / 1 | 0 / 0 | 20.0 / 20.0 | 66% / 66% | 85% / 85% | 1,396 / 1,411 |
| full_hot_reprice | 0 / 1 | 0 / 0 | 17.7 / 17.8 | 60% / 61% | 91% / 91% | 0 / 1 |
| full_churn_drift | 0 / 1 | 0 / 0 | 20.2 / 20.2 | 65% / 65% | 84% / 84% | 166 / 157 |
| full_churn_drift_jumbo | 0 / 1 | 0 / 0 | 20.2 / 20.2 | 65% / 65% | 84% / 84% | 146 / 154 |
| full_fill_sequential | 0 / 1 | 5,580 / 5,355 | 22.5 / 22.4 | 69% / 69% | 88% / 88% | 14,036 / 13,971 |
| full_fill_strided | 0 / 1 | 5,355 / 5,355 | 22.5 / 22.5 | 69% / 69% | 88% / 88% | 14,045 / 14,026 |
| full_fill_random | 0 / 1 | 5,445 / 5,400 | 22.4 / 22.4 | 69% / 69% | 88% / 88% | 13,948 / 13,999 |
| er3_sealed_amend | 0 / 1 | 0 / 0 | 21.4 / 22.1 | | | |
| r1_amend_all | 0 / 1 | 15,120 / 15,435 | 23.1 / 23.2 | | | |
| snap_book_churn | 0 / 1 | 118,035 / 118,665 | 33.5 / 33.5 | | | |
| snap_book_amend | 0 / 1 | 53,325 / 52,560 | 27.5 / 27.5 | | | |
| snap_book_build | 0 / 1 | 8,820 / 8,235 | 23.1 / 23.0 | | | |
| snap_book_hot_reprice | 0 / 1 | 1,845 / 1,935 | 20.1 / 20.1 | | | |
| snap_book_churn_drift | 0 / 1 | 126,090 / 128,160 | 34.6 / 34.8 | | | |

Blank cells were not copied into this record. The passing cases give the
figures of full-10 exactly. Where input is lost, the frames dropped depend
on the cycle in which a FIFO is found full: `full_fill_strided` p0 is back
at the 5,355 of full-09, and `r1_amend_all` at the 15,120 and 15,435 of
full-09, both with the two-stage RX FIFO conversion of that run. The rate
miss at high fill stands.
