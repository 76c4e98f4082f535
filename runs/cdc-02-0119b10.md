# Routed bounds of the clock crossings on seed 1 of 0119b10

`flow/cdc_bounds.py routed_seed1.json OUT --log pnr_seed1.log` (the command
of `make cdc` for the shipping image) ran on the routed result of seed 1 of
record pnr-17, the committed seed of the first commit at which `make seeds`
passes. It took 69 s.

    33 crossing kinds, 90 instances, 1447 load pins checked
    cdc_bounds: every crossing found and within its bound

Every crossing of the specification's list was found, with the counts of
record cdc-01 (d087f94), and the router's figure agreed with the script's
for each pair of clocks it reports (for example clk_core to p1_rxa_rxc
0.97 ns, clk_tx to clk_core 3.32 ns). Of the crossings with a delay bound
the largest delay against its bound is the p1 rx A frame count, 2.01 ns
against 8.00.

The same command on the routed seed 1 of the upgrade image of ff335b3
(record pnr-19) found the 33 kinds and 90 instances on 1,543 load pins,
every one within its bound; the largest delay against its bound there is the
p1 rx A domain reset, 2.21 ns against 8.00.
