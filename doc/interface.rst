Conflation publisher interface
==============================

Top-level ports
---------------

Module ``mbo_top``. Pins and banks are fixed in ``constraints/mbo.lpf``.
Bank 6 (2.5 V) carries partition 0's PHYs, bank 3 (2.5 V) partition 1's,
banks 7 and 0 (3.3 V) SRAM 0, banks 2 and 1 (3.3 V) SRAM 1 and the management
signals. Each partition has four PHYs: input A, input B, output A, output B.

==============================  =====  ======================================
port                            dir    meaning
==============================  =====  ======================================
``clk50``                       in     50 MHz board oscillator (D13)
``board_rst_n``                 in     board reset, asynchronous
``spi_sck, spi_cs_n, spi_mosi`` in     SPI target, mode 0
``spi_miso``                    out
``irq_n``                       out    open-drain interrupt to the board
``p{0,1}_rx{a,b}_rxc``          in     RGMII receive clock
``p{0,1}_rx{a,b}_rxd[3:0]``     in
``p{0,1}_rx{a,b}_rx_ctl``       in
``p{0,1}_tx{a,b}_txc``          out    RGMII transmit clock (90 degrees)
``p{0,1}_tx{a,b}_txd[3:0]``     out
``p{0,1}_tx{a,b}_tx_ctl``       out
``p{0,1}_mdc``                  out    MDIO clock, shared by the partition's
                                       four PHYs
``p{0,1}_mdio``                 inout
``p{0,1}_phy_rst_n[3:0]``       out    rx A, rx B, tx A, tx B
``p{0,1}_phy_int_n``            in     wired-OR PHY interrupt
``s{0,1}_clk``                  out    forwarded SRAM clock
``s{0,1}_addr[19:0]``           out
``s{0,1}_dq[35:0]``             inout
``s{0,1}_ce_n``                 out
``s{0,1}_we_n``                 out
``s{0,1}_adv_ld_n``             out
``s{0,1}_bw_n[3:0]``            out    byte lane ``i`` covers dq[9i+8:9i]
==============================  =====  ======================================

The SRAM's OE# is tied low on the board, as are CEN# and ZZ. A ZBT part turns
its outputs off for the data cycle of a write, so no OE# pin is needed, and
each SRAM bus has 64 pins.

Registers
---------

32-bit registers, byte addresses. SPI frame: command byte (0x02 write, 0x03
read), 16-bit address, then four data bytes (write) or one turnaround byte
followed by four data bytes on MISO (read), most significant bit first.

Global block:

=======  ================  ====  ============  ===============================
address  name              acc   reset         meaning
=======  ================  ====  ============  ===============================
0x0000   VERSION           RO    0x0001_0000   major[31:16], minor[15:0]
0x0004   IMAGE_ID          RO    0x4D42_4F31   "MBO1" shipping image
0x0008   SCRATCH           RW    0
0x0010   RESET             RW    0             soft resets: [0] core,
                                               [1] tx, [5:2] rx0..rx3
0x0014   STATUS            RO    --            [0] core PLL lock, [1] tx PLL
                                               lock, [5:2] rx clock present
=======  ================  ====  ============  ===============================

Partition block at 0x0100 (partition 0) and 0x0200 (partition 1):

======  ====================  ====  =============  ===========================
offset  name                  acc   reset          meaning
======  ====================  ====  =============  ===========================
0x00    P_CTRL                RW    1              [0] enable
0x04    PARTITION_ID          RW    p              expected in the feed header
0x08    INTERVAL_CYCLES       RW    900,000        core cycles (10 ms)
0x0C    GAP_TIMEOUT_CYCLES    RW    9,000          100 us
0x10    MAX_MSGS              RW    45             messages per output frame,
                                                   1 to 279
0x14    BID_BASE              RW    100,000        price of bid index 0
0x18    ASK_BASE              RW    96,000         price of ask index 0
0x1C    IN_GROUP_A            RW    239.1.0.p      input A group
0x20    IN_GROUP_B            RW    239.2.0.p      input B group
0x24    IN_UDP_PORT           RW    30000+p
0x28    OUT_GROUP             RW    239.3.0.p
0x2C    OUT_UDP_PORT          RW    31000+p
0x30    OUT_SRC_IP            RW    10.0.0.10+p
0x34    OUT_SRC_MAC_HI        RW    0x0000_02AA    MAC[47:32]
0x38    OUT_SRC_MAC_LO        RW    0xBB00_000p    MAC[31:0]
0x3C    HEARTBEAT_CYCLES      RW    90,000,000     1 s of output silence
0x40    OCC_THRESHOLD         RW    see spec       pressure boundary, slots
0x44    STASH_THRESHOLD       RW    see spec       pressure boundary, entries
0x48    PENDING_CAP           RW    see spec       pending records per interval
======  ====================  ====  =============  ===========================

Counters from offset 0x80 are read-only and saturate.
