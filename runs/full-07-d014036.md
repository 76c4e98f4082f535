# Full-length runs on the engine's response register

`make full` ran the sixteen cases of `tests/full_cases.txt` on a clean clone
of commit d014036, which adds a register for the controller's response at
the engine's port, a cycle more on every read round trip. The machine was
shared with the four-seed route of record pnr-11. `snap_book_churn_drift`
stopped at 2.69 us on a walk register check that compared registers with
random start values before the first reset; commit cc604a5 arms those checks
after the reset, and the case was run again on that commit.

The machine was replaced before the per-case table of `tools/run_summary.py`
was copied out. The figures below were read from it during the session; the
columns of record full-05 that are not quoted here (stash peak, moves,
slip cycles per case) are lost.

| case | lost per partition (p0 / p1) | engine cycles per message | at 12084de (record full-05) |
| --- | --- | --- | --- |
| full_churn | 0 / 0 | 19.2 | 0, 19.2 |
| full_amend | 0 / 0 | 19.6 | 0, 19.5 |
| full_build | 0 / 0 | 20.0 | 0, 20.0 |
| full_hot_reprice | 0 / 0 | 17.7 | 0, 17.6 |
| full_churn_drift | 0 / 0 | 20.2 | 0, 20.2 |
| full_churn_drift_jumbo | 0 / 0 | 20.2 | 0, 20.3 |
| full_fill_sequential, _strided, _random | 5,850 to 6,120 | 22.4 | 5,535 to 5,670, 22.3 |
| er3_sealed_amend | 0 / 90 (two gaps) | 21.4 / 22.1 | 0 / 0, 21.5 / 21.8 |
| r1_amend_all | 10,980 / 12,060 | not quoted | 12,825 / 13,005, 22.7 |
| snap_book_churn | 116,775 / 116,055 | 33.2 | about 109,000, 32.2 |
| snap_book_amend | 52,695 / 51,705 | 27.4 | about 45,000, 26.8 |
| snap_book_build | 8,955 / 8,910 | 23.0 | see record snap-03 (commit e8674f1) |
| snap_book_hot_reprice | 2,475 / 2,475 | 20.2 | see record snap-03 (commit e8674f1) |
| snap_book_churn_drift | not known: the run on cc604a5 did not report before the machine was replaced | | |

The bus was busy in traffic at most 69% (the fills), and the controller was
busy over pending 84 to 91% under load.

## Reading

The response register costs the fills and the book mixes a little: about
0.1 cycle per message in the fills and about 300 to 500 messages more lost
per partition, and about 1 cycle per message in the churn and amend mixes on
a book of 200,000 orders. `er3_sealed_amend`, which passed at 12084de, now
loses 90 messages on partition 1, in two gaps: it runs at 22.1 cycles per
message on that partition, close to the 24.35 that the rated input leaves,
and the extra cycle per read tips two bursts over. It is a listed failure
from this record on. `r1_amend_all` loses less than before.

## A deeper window (not kept)

A copy with lookahead's window at six entries instead of four (DEPTH=6) ran
`er3_sealed_amend` and `full_fill_random`: partition 1 of `er3_sealed_amend`
lost 1,350 messages (more), partition 0 ran at 21.1 cycles per message, and
the fill lost 5,670 and 5,940. The window depth is not what limits these
cases; execute's own cycles per message are. The change was not kept.
