# Supervision read order

With MDC at 22 cycles (record mdio-01) a supervision read takes 28.24 us and a
round of eight reads 226 us. The supervisor marked all eight PHYs pending when
a round fell due and always read the lowest pending one. With LINK_POLL_US
below 226 us a round fell due before the last one ended and the reads started
again at p0's PHY 0, so p1's tx B PHY was read only when the drift between
period and round let it through (4 reads in 6 ms, gaps of 2.4 ms, record
mdio-01). An interrupt round had the same priority, so partition 0's
interrupt line falling every two reads held partition 1's PHYs off for as
long as it kept falling. The cases worked around it by polling at 250 us.

## Fix

The next PHY is the first pending one after the last one read, going round
from p1's PHY 3 to p0's PHY 0. `poll_phy` holds the last one and resets to 7,
so the first round after reset still reads the PHYs 0 to 7 in order, and so
do the later rounds until an interrupt's reads end at another PHY. A pending
PHY is read before any PHY is read twice, which gives these bounds at any
LINK_POLL_US:

- A pending PHY is read by the eighth read that starts after it was asked for.
- With a period below 226 us every PHY is read once in every eight reads.
- A change is seen within 285 us of a round or an interrupt asking for its
  PHY (the read on the bus, one software transaction, seven other PHYs and
  its own, 282.4 us, and the synchronizer), and within LINK_POLL_US plus
  285 us from the rounds alone, 10.29 ms at the reset value.

The interrupt bound keeps the figure of record mdio-01, but it no longer
depends on the period. The old text gave 10.23 ms for the periodic bound, a
period and a round, which left out the read on the bus and a software
transaction. After an interrupt's reads end at p0's PHY 3, the next periodic
rounds start at p1's PHY 0, so `l2_int_held` now expects the hidden change
at the eighth read of its round instead of the fourth.

## The checks

The management unit testbench counts every read that supervision starts. At
a 200 us period it requires every PHY once in every eight reads for 1.2 ms.
Then the rounds stop, partition 1's line falls once and partition 0's falls
every 56 us, and each PHY that an edge asks for (`int_round`) must be read by
the eighth read that starts after it. On a scratch copy with the old
`link_supervisor.v` the shipping image's bench reported

    FAIL read order at 3790750.0 ns: PHY 7 not read in eight reads, read 27 is PHY 0
    FAIL every PHY read once in eight reads: got 00000004, expected 00000000
    FAIL read order at 5025890.0 ns: PHY 5 not read by the eighth read after its interrupt, read 70 is PHY 1
    FAIL every PHY read by the eighth read after its interrupt: got 00000003, expected 00000000
    422 passed, 2 failed

and with the new order it passes 424 of 424. Reads printed from the same
bench:

| figure | lowest first | after the last read |
| --- | --- | --- |
| reads in 1.2 ms at a 200 us period | 43 | 43 |
| reads of p1 tx B (PHY 7) among them | 1 | 5 |
| reads of each other PHY | 6 | 5 or 6 |
| longest gap between two reads of PHYs 0 to 6 | 8 reads, 225.9 us | 8 reads, 225.9 us |
| p1's PHYs 4 to 7 read after partition 1's edge, partition 0's line falling every 56 us | 0.1, 621.4, 649.6 and 677.9 us | 0.1, 28.3, 56.6 and 84.8 us |

On the top level `l1_no_answer` now polls at 200 us and drops and restores
p1 tx B's link, each change to be seen within 485 us (a period and the
bound). `link_frames_stop` polls at 200 us again, as before record mdio-01.
Built from the old `link_supervisor.v` on efeb909 (shipping image), both
fail:

    l1_no_answer: register 0x002c reads 0x000080a0, expected 0x00000020
                  irq_n not asserted between 3711600 and 4196600 ns
                  irq_n not asserted between 4311600 and 4796600 ns
    link_frames_stop: register 0x002c reads 0x00008200, expected 0x00000200

The interrupt windows of `link_phy_down` and `l2_int_held` were 260 us,
shorter than the bound, and are now 285 us.

## Runs

Lint was clean (`tools/lint.sh`), the management unit tests passed 1,055 of
1,055 in their five benches (1,043 before, with six new checks in each of
the two management benches), and the
reference model's tests passed 127 of 127 with the regenerated cases. The
cases ran with `tools/sim_cases.sh --images` on three cores.

| case | c2d4f1e with the change, both images |
| --- | --- |
| `basic` | pass, identical |
| `reset_board` | pass, identical |
| `link_frames_stop` | pass, identical |
| `link_phy_down` | pass, identical |
| `rx_clock_stop` | pass, identical |
| `dr6_link_flip` | pass, identical |
| `l1_no_answer` | pass, identical |
| `l2_int_held` | pass, identical |
| `l3_other_group` (not in CI) | pass, identical |

A first run on efeb909 with the change passed six of these. `reset_board`,
`rx_clock_stop` and `l2_int_held` stopped at 2,690 ns on the store's
simulation-only checks (`engine.v:642` and `execute.v:2843`) before the first
reset. c2d4f1e starts those checks after the first reset, and on it all
nine pass.

The other 43 CI cases then ran once on both images on the same commit, since
every case polls at the reset period and the PHY models raise their
interrupts at power-up. All 43 pass with identical output (1,679 s), so
every CI case passes with the change.

Not run: the Icarus smoke run, the netlist smoke test, place and route
(the change replaces an 8-way lowest-first pick by a round-robin one in
the 50 MHz domain), and a board with real PHYs. A stream of software MDIO
transactions can still delay the polls, because each one goes ahead of the
next poll. The bound counts one.
