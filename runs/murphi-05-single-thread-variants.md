# Murphi models again, and the planted variants on one thread

`make model` ran with `THREADS=4` on a clean clone of 3d52ea9, on a fresh
rumur (Debian package 2025.02.02-1, installed for this run because the
replacement build machine had none). The models are those of record
murphi-04; no `.m` file has changed since. The machine was shared with eight
place-and-route jobs and four simulation jobs.

## Result of that run

Every run reached its expected result, and the target still failed:

    bug-ends-from-links  fail   fail        1168252      1590753       54
    make: *** [Makefile:19: model] Error 1

The variant did fail, but on another property than the one its check names:

    invariant "no sealed entry while the flush is idle" failed

where `model/run.sh` expects "link patch to a slot that holds no listed
entry". With four threads the search order depends on the threads' timing,
so the first failed property found is not always the same. The same variant
alone, again with four threads, failed on the expected property after
765,397 states in 37 s. So the check was right to fail: a planted fault
must be caught by its own property, and this run did not show that.

## Fix

`model/run.sh` now runs every variant that must fail on one thread, where
the breadth-first search is in a fixed order and finds the shallowest
failure first; `THREADS` applies to the runs that must pass. The 17 variants
were then run with the changed script from the working tree of 3d52ea9 plus
that change:

| run | states | seconds | threads |
| --- | --- | --- | --- |
| bug-no-queue | 377,612 | 31 | 1 |
| bug-no-relink | 76 | 0 | 1 |
| bug-delete-tail | 148 | 0 | 1 |
| queue-copy | 1,513,679 | 130 | 1 |
| bug-pop-unseen | 181 | 0 | 1 |
| bug-stash-search | 1,247 | 0 | 1 |
| bug-drain-unseen | 6,951 | 0 | 1 |
| bug-no-mark | 519 | 0 | 1 |
| bug-early-reread | 357,235 | 96 | 1 |
| bug-alloc-unmarked | 519 | 0 | 1 |
| bug-no-hold | 40,156 | 10 | 1 |
| bug-forward | 128,292 | 32 | 1 |
| bug-patch-behind | 3,036 | 1 | 1 |
| bug-ends-from-links | 765,304 | 118 | 1 |
| cover-one-key | 2,168 | 1 | 1 |
| bug-no-lane | 17,685 | 4 | 1 |
| bug-head-unmarked | 440 | 0 | 1 |

Each failed on its named property, and the script returned 0. The slowest,
`queue-copy`, took 130 s of the 300 s limit.

## Runs that must pass (four threads, first run)

| run | states | seconds |
| --- | --- | --- |
| store-ship | 8,409,194 | 148 |
| store-upgrade | 2,599,200 | 71 |
| store-levels | 993,965 | 18 |
| store-quantity | 1,403,005 | 20 |
| store-live | 138,745 | 4 |
| store-look | 611,133 | 7 |
| pipeline | 1,752,687 | 80 |
| pipeline-window | 2,372,393 | 260 |
| pipeline-pops | 5,481,061 | 285 |
| pipeline-prefetch | 1,307,648 | 55 |
| pipeline-stall | 2,119,376 | 139 |

The state counts equal record murphi-04's. `pipeline-pops` took 285 s of
the 300 s limit on this loaded machine.

The models describe the store's and the pipeline's rules, not the RTL's
timing, so these runs say nothing about the commits since murphi-04 beyond
the rules those commits left unchanged.

## Whole target with the changed script

`THREADS=4 make model` then ran from the working tree, with the model and
script of 3734f85 (unchanged up to a72b5bb), beside a clean-clone CI run, and passed (exit 0):
every run that must pass passed with the state counts above, in 3 to 238 s
(`pipeline-pops` 238 s), and the 17 variants failed on their own
properties with the state counts of the table above and times within 7
s of it.
