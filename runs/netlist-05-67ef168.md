# Netlist smoke test with the stash in block RAM (67ef168)

Commit 67ef168 puts the stash's entries and IDs in DP16KD blocks, four per
partition in the shipping netlist, in the 36-bit configuration with port A
writing and port B reading that the packetizer banks already use. `make
netlist` ran on a clean clone of 84dd05a (RTL of 67ef168), beside the device
routes of record pnr-29, the full-length runs of record full-13 and the
coverage run of record cov-08:

    smoke: synthesis took 564 s
    smoke: build took 978 s
    tb: simulated 15484.8 us in 2730.7 s (5.671 us/s), 0 errors
    smoke: 34 block RAMs had read-write collisions, listed in .../run/sim.log
    basic: all checks passed
    smoke: PASS .../tests/cases/basic

The four output files are byte-identical (`cmp`) to those of `basic` on the
RTL of 67ef168 in the CI-case run made before that commit. The 34 blocks with
collisions are the level directory's, as in records netlist-01 to netlist-04;
no stash block is among them.

`basic` holds few orders and evicts nothing to the stash (the engine
profile of its RTL run gives 0 evictions on both partitions), so the stash's
blocks are read here but never written. The stash's new reads are exercised on the RTL by the
store bench (its logs byte-identical to e794043) and by the CI cases that
evict, not on the netlist.
