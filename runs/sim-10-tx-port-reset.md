# TX port watch against the partition's own resets

The clean export of commit cc604a5 (the engine's response register of
d014036) failed `reset_board` on the shipping image in a run of every CI
case with two jobs, the other cases passing:

    tb: t=782857ns transfer on p1 TX FIFO write side during reset
    tb: t=782868ns transfer on p1 TX FIFO write side during reset

The board reset of the case starts at 782,844 ns. A copy of the testbench
that printed the resets and the port at every core edge gave:

    t=782846000 rst_core=0 prst=0 run_rst=0 txf_rst=0 txv=1 txr=1
    t=782857000 rst_core=1 prst=0 run_rst=0 txf_rst=0 txv=1 txr=1
    t=782868000 rst_core=1 prst=1 run_rst=0 txf_rst=0 txv=1 txr=1
    t=782879000 rst_core=1 prst=1 run_rst=1 txf_rst=1 txv=0 txr=0

The publisher (reset by the partition's `run_rst`) and the core side of its
TX FIFO (reset by the top level's `tx_fifo_rst`) both take the core reset
through `partition_rst`, two cycles after `rst_core`, and in the same cycle.
The two words were moved while neither side was in reset, and the FIFO
discards the cut frame when its reset comes. The watch counted `rst_core`
itself as a reset of that port, so it flagged them. It had passed before only
because no frame was being written in those two cycles; the response
register moved the flush by a cycle.

## Change

The TX write-side watch in `tb/harness/tb_top.sv` takes `tx_fifo_rst`,
`run_rst` and the tx reset two cycles into the core domain, which are the
resets of the logic on the two sides of the port. The RX read-side watch
keeps `rst_core`, because the core side of each RX FIFO takes `rst_core`
directly. The specification's reset section now says that the partitions
take the core reset two cycles late.

| run | RTL | watch | result |
| --- | --- | --- | --- |
| `reset_board`, shipping | cc604a5 | `rst_core` included | FAIL, 2 transfers |
| `reset_board`, shipping | cc604a5 | own resets | PASS |
| `reset_board`, shipping | cc604a5 with a TX FIFO whose ready ignores its reset and whose reset comes from `rst_core`, a cycle before the publisher's | own resets | FAIL, 1 transfer at 782,868 ns |

The last row is the planted fault that the changed watch must still catch.
The other reset cases were not run again on their own for this change; the
CI run after it runs all of them.
