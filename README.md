# lantau-mbo conflation publisher

Market-by-order conflation publisher for one LFE5U-85F-8 in the CABGA554
package. It takes two exchange partitions, each a full order feed on an A and
a B RGMII line, keeps every live order of each partition in its own 1M x 36
ZBT SRAM as a cuckoo hash table with ECC, and at the end of each interval
publishes only the net change per order on the partition's own A and B
outputs, in price and time priority.

## Build and test

The test command, run by CI:

    make ci

Other targets, run outside CI:

| target | what it does |
| --- | --- |
| `make model` | both Murphi models with rumur |
| `make full` | full-length Verilator runs at the rated input |
| `make pnr` | full place and route on the committed seed |
| `make seeds` | the committed seed and three others side by side |
| `make results` | everything above from a clean checkout |

## Status

Work in progress; see the known issues below.

## Known issues
