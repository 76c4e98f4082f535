# Four seeds after the walk data selects

`make seeds` ran on the RTL of commit 66a06d9 (execute's walk selects of
record ooc-04, before the controller's `rst_next` of record ooc-05),
`--placer static`, router1, no allow-fail or allow-unconstrained option.
The machine that ran it was replaced before a record was written, and its
logs and reports went with it. Only the core figures below were noted from
the reports at the time.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 84.62 | 84.41 | 77.91 | 81.04 |

Against record pnr-07 (84.17, 81.90, 81.51, 84.34 MHz) the best seed gained
0.3 MHz and seed 3 lost 3.6 MHz, so the walk changes that gave execute 20 MHz
out of context did not move the core in the device. Out of context the
engine's worst paths had already left the walk for the hand-offs between
lookahead and execute (record ooc-04), and the device adds the routes
between the engine and the controller on top of them.

## Not known

- The other clocks, the hold line of each log, the device use and the
  worst core paths were not noted, so this run cannot say which path limited
  each seed.
- Whether every seed finished routing is known only from the figures above,
  which nextpnr prints after routing.

The next four-seed run, on commit c53a51b, writes the record that this one
could not (pnr-09).
