# MDC period at a fast oscillator

The MDIO master counted `HALF_PERIOD` = 10 `mgmt` cycles per MDC phase, so
MDC was 20 cycles long, 400 ns from an exact 50 MHz clock. That is exactly
the clause 22 minimum period. With the board oscillator taken to be within
50 ppm (assumed), a cycle can be 19.999 ns and the period 399.98 ns, 0.02 ns
short. The last bit of a frame is one cycle shorter high, because the master
drops MDC and releases MDIO at the last phase count. That gave 179.99 ns high
and a write hold of 168.5 ns in that bit at +50 ppm, which still met clause 22
but was not in the interface timing table.

## Fix

`HALF_PERIOD` is 11, so MDC is 22 cycles (2.27 MHz), and the interface
table is redone at +50 ppm for the new period. Nothing else in the
management block counts MDC. The supervisor waits for the master's busy flag
and has no time-out. A frame is 64 periods, and a probe of the unit bench
(the master's busy flag printed) showed 28,160 ns busy with the next read
starting 80 ns later. The 20-cycle figures of the last four rows are derived
with the same four cycles between reads, not measured.

| figure at +50 ppm | 20 cycles | 22 cycles |
| --- | --- | --- |
| MDC period, at least 400 ns | 399.98 ns | 439.98 ns |
| MDC high, at least 160 ns | 199.99 ns, 179.99 ns in the last bit | 219.99 ns, 199.99 ns in the last bit |
| MDC low, at least 160 ns | 199.99 ns | 219.99 ns |
| write setup margin at the PHY | 188.5 ns | 208.5 ns |
| write hold margin at the PHY | 168.5 ns (last bit) | 188.5 ns (last bit) |
| read, sample after the previous rise | 359.98 ns, 44.8 ns margin | 399.98 ns, 84.8 ns margin |
| frame | 25.6 us | 28.16 us |
| read to read in a round | 25.68 us | 28.24 us |
| round of eight reads | 205 us | 226 us |
| change seen after an interrupt | 260 us | 285 us |

## The check

The testbench's PHY model (`tb/models/phy_mdio.v`) and the management unit
testbench measure every MDC high, low and period, scale it by (1 - 50e-6)
and require 160, 160 and 400 ns. A phase that a board or `mgmt` reset cuts
short is skipped, because the reset holds every PHY of the bus in reset. The
PHY model stops a Verilator run with `$error`. The unit testbench counts the
short phases and fails one check, and it also fails if it measured fewer
than 192 phases.

With `HALF_PERIOD` at 10 in a scratch copy, the unit testbench reported

    FAIL mdc bus 0 at 790.0 ns: high 199.990, low 199.990, period 399.980 ns at +50 ppm
    1340 MDC phases measured
    FAIL mdc high 160 ns, low 160 ns, period 400 ns at +50 ppm: got 0000052b, expected 00000000
    417 passed, 1 failed

and `r4_tag_flip` on the real top level stopped at the second rise of the
first supervision read:

    [1730000] %Error: phy_mdio.v:111: Assertion failed in tb_top.tb_top.phys0: phy_mdio: MDC period 399.980 ns at +50 ppm, below 400 ns

With 11 the unit testbench measured the same 1,340 phases and passed.

## Polling below a round

The first run of the cases failed `link_frames_stop` and `rx_clock_stop`.
LINK_EVENTS read 0x8200 and 0x8101 instead of 0x0200 and 0x0101, because
line 7 (p1 tx B) came up after the case had cleared its events. Both cases
set LINK_POLL_US to 200 us, which is shorter than a round. A round that falls
due while one runs starts again at the first PHY, so the last PHY of the
order is read only when the drift between the two lets it through. We
printed every read that the PHY models decoded in `link_frames_stop`:

| MDC | reads of p1 PHY 3 in 6 ms | first answered | longest gap |
| --- | --- | --- | --- |
| 20 cycles (check disabled) | 24 | 1,015.4 us | 385.2 us |
| 22 cycles | 4 | 2,819.2 us | 2,400.4 us |

The generator now sets LINK_POLL_US to 250 us (`FAST_POLL_US`) in
`rx_clock_stop`, `link_frames_stop` and `reset_board`. The regenerated cases
differ from the committed ones in that one register value only. The
specification now states that a poll period below a round starves the last
PHYs. `l1_no_answer` and `l3_other_group`, whose generator this change does
not touch, still poll every 200 us. Both pass, but `l1_no_answer` clears
LINK_EVENTS about 0.8 ms after the PHYs start answering, so it passes only
while line 7 happens to be read before then. Both should poll at 250 us too.

## Runs

Lint was clean (`tools/lint.sh`), the management unit testbench passed
1,043 of 1,043 checks in its five benches, and the reference model's tests
passed 114 of 114. The cases ran on the shipping image with
`tools/sim_cases.sh` on three cores, on commit 25ade59 with the changes of
c31c9f4.

| case | first run | after the generator change |
| --- | --- | --- |
| `basic` | pass | pass |
| `reset_board` | pass | pass |
| `link_frames_stop` | fail, LINK_EVENTS | pass |
| `link_phy_down` | pass | pass |
| `rx_clock_stop` | fail, LINK_EVENTS | pass |
| `dr6_link_flip` | pass | pass |
| `l1_no_answer` | pass | pass |
| `l2_int_held` | pass | pass |

The other 43 CI cases and `l3_other_group` were then run once. 42 passed.
`reset_rx3` and `r5_annex_reprice` stopped at 2,690 ns on the flush walk's
check of a popped record's type, before any MDIO frame ended:

    [2690000] %Error: flush_walk.v:222: Assertion failed in tb_top.tb_top.dut.part[0].pipeline.u_publisher.u_walk: flush_walk: a popped record has type 7, which has no conflated message

Both stop at the same time with the same message on 25ade59 without these
changes, so the failure comes with that check and not with the MDC.

Not run: the upgrade image, the Icarus smoke run (whose bench has no PHY
model), the netlist smoke test and place and route. The routed MDIO delays in
the interface document are still those of seed 3 at commit c2233e2. The cases
that check a change through the interrupt keep windows of 260 us, which is
shorter than the new 285 us bound. They pass because each change falls where
no periodic round runs.
