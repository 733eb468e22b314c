Pins and banks
==============

The engine is built for the LFE5U-85F, speed grade 8, in the CABGA554 package.
The pinout below is fixed with the board and does not change. Every ball was
taken from the Trellis I/O database of the device, which gives each pin's bank,
dedicated function and DQS group for this package. The constraint file
``constraints/sundowner.lpf`` holds the same assignment with the I/O settings
and the clock frequencies, arranged by clock and interface.

Bank voltages
-------------

The PHY is on the left side of the die at 2.5 V and the SDRAM on the right side
at 3.3 V. The top banks and the configuration bank are at 3.3 V.

====  ======  =====  ================================================
Bank  Side    VCCIO  Contents
====  ======  =====  ================================================
0     top     3.3 V  status LEDs
1     top     3.3 V  reset button
2     right   3.3 V  oscillator, SDRAM byte lanes 0 and 1
3     right   3.3 V  SDRAM byte lanes 2 and 3, address, command, clock
6     left    2.5 V  MDC, MDIO, PHY reset and interrupt
7     left    2.5 V  RGMII receive and transmit
8     bottom  3.3 V  QSPI flash on the configuration pins
====  ======  =====  ================================================

Banks 4 and 5 are not used. Banks 2 and 3 have 80 balls, of which 58 are used.

Port assignment
---------------

Drive is in mA. The timing column names the clock that launches or captures the
pin. Function or group gives the ball's dedicated function, if any, and its DQS
group.

===============  ====  ====  ========  =======  ====  ====  =========  ===================
Port             Ball  Bank  Standard  Drive    Slew  Pull  Timing     Function or group
===============  ====  ====  ========  =======  ====  ====  =========  ===================
osc_clk          C25   2     LVCMOS33  -        -     NONE  clock      URC_GPLL0T_IN RDQ17
rgmii_rxc        N6    7     LVCMOS25  -        -     NONE  rx_clk     PCLKT7_0 LDQ41
rgmii_rxd[0]     J6    7     LVCMOS25  -        -     NONE  rx_clk     LDQ41
rgmii_rxd[1]     K6    7     LVCMOS25  -        -     NONE  rx_clk     LDQ41
rgmii_rxd[2]     H4    7     LVCMOS25  -        -     NONE  rx_clk     LDQ41
rgmii_rxd[3]     L5    7     LVCMOS25  -        -     NONE  rx_clk     LDQ41
rgmii_rx_ctl     M4    7     LVCMOS25  -        -     NONE  rx_clk     LDQ41
rgmii_txd[0]     D4    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
rgmii_txd[1]     D3    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
rgmii_txd[2]     B1    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
rgmii_txd[3]     B3    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
rgmii_tx_ctl     E3    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
rgmii_txc        D1    7     LVCMOS25  default  FAST  NONE  tx_clk     LDQ17
phy_mdc          P4    6     LVCMOS25  default  SLOW  NONE  mgmt_clk   LDQ77
phy_mdio         P5    6     LVCMOS25  default  SLOW  UP    mgmt_clk   LDQ77
phy_reset_n      P6    6     LVCMOS25  default  SLOW  DOWN  mgmt_clk   LDQ77
phy_interrupt_n  N4    6     LVCMOS25  -        -     UP    mgmt_clk   LDQ77
sdram_ck         U21   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[0]       P23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[1]       P22   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[2]       P21   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[3]       N23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[4]       R23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[5]       T22   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[6]       R21   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[7]       T23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[8]       V23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQS77
sdram_a[9]       U22   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQSN77
sdram_a[10]      U23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[11]      W23   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_a[12]      V21   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_ba[0]      W22   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_ba[1]      W21   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ77
sdram_cs_n       U25   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQSN89
sdram_ras_n      U26   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ89
sdram_cas_n      T26   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ89
sdram_we_n       V24   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ89
sdram_cke        W26   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ89
sdram_dq[0]      C23   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[1]      C24   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[2]      D23   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[3]      D24   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[4]      B26   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[5]      B24   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ17
sdram_dq[6]      D25   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQS17
sdram_dq[7]      E26   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQSN17
sdram_dqm[0]     E24   2     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ17
sdram_dq[8]      F22   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[9]      F23   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[10]     H21   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[11]     J21   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[12]     K21   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[13]     H23   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[14]     L22   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ41
sdram_dq[15]     J23   2     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQSN41
sdram_dqm[1]     M23   2     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ41
sdram_dq[16]     J26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dq[17]     L24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dq[18]     L25   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQS53
sdram_dq[19]     M26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQSN53
sdram_dq[20]     K26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dq[21]     L26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dq[22]     N26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dq[23]     N24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ53
sdram_dqm[2]     M24   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQ53
sdram_dq[24]     T24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[25]     U24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[26]     R24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[27]     P24   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[28]     P25   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[29]     P26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[30]     T25   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dq[31]     R26   3     LVCMOS33  8        FAST  DOWN  sdram_clk  RDQ89
sdram_dqm[3]     V26   3     LVCMOS33  8        FAST  NONE  sdram_clk  RDQS89
flash_cs_n       AB2   8     LVCMOS33  8        FAST  UP    mgmt_clk   SN/CSN
flash_io[0]      AE2   8     LVCMOS33  8        FAST  UP    mgmt_clk   D0/MOSI/IO0
flash_io[1]      AD2   8     LVCMOS33  8        FAST  UP    mgmt_clk   D1/MISO/IO1
flash_io[2]      AF2   8     LVCMOS33  8        FAST  UP    mgmt_clk   D2/IO2
flash_io[3]      AE1   8     LVCMOS33  8        FAST  UP    mgmt_clk   D3/IO3
led[0]           B4    0     LVCMOS33  8        SLOW  NONE  osc_clk    -
led[1]           A4    0     LVCMOS33  8        SLOW  NONE  mgmt_clk   -
led[2]           D5    0     LVCMOS33  8        SLOW  NONE  mgmt_clk   -
led[3]           C5    0     LVCMOS33  8        SLOW  NONE  mgmt_clk   -
button_reset_n   A14   1     LVCMOS33  -        -     UP    async      -
===============  ====  ====  ========  =======  ====  ====  =========  ===================

The LEDs are driven high to light. The button pulls its pin low when pressed.

Placement
---------

The 25 MHz oscillator is on C25, which is ``URC_GPLL0T_IN``, the dedicated
input of the upper-right PLL. That PLL makes the clocks that leave the device
(the RGMII transmit clocks and the SDRAM clock), so they see no fabric routing
before the PLL. The placer puts the PLL at ``EHXPLL_UR`` because of this input.
The complement ball C26 is left unconnected.

RXC is on N6, ``PCLKT7_0``, the true side of a primary clock input. The RGMII
receive clock therefore reaches the primary clock network through its dedicated
path, not through general routing. The ``GR_PCLK`` balls were not used for it
because they enter the clock network through general routing.

The six receive signals (RXC, RXD[3:0], RX_CTL) share DQS group ``LDQ41`` of
bank 7, and the six transmit signals share group ``LDQ17``. The pins of one
group sit in adjacent I/O tiles, so the pad-to-register delays within each bus
match closely and the skew between clock and data stays small. The
management pins take group ``LDQ77`` of bank 6.

Each SDRAM byte lane, eight DQ bits with their DQM, sits in one DQS group of its
own (``RDQ17``, ``RDQ41``, ``RDQ53`` and ``RDQ89``). The address, bank address
and forwarded clock fill group ``RDQ77``, with the clock in its middle, and the
five control signals take the rest of ``RDQ89`` next to it. A lane in one group
keeps its data bits close together, so their input and output delays match.

The primary clock, ``GR_PCLK``, VREF and PLL input balls of banks 2 and 3 other
than C25 are left free, as are ``ULC_GPLL0`` and ``LLC_GPLL0`` on the left side.

The flash uses the bank 8 configuration pins (``SN/CSN``, ``D0/MOSI``,
``D1/MISO``, ``D2`` and ``D3``). Its clock is the dedicated configuration clock,
which has no ball of its own in the database, and the design drives it through
the ``USRMCLK`` primitive. The ``SYSCONFIG`` settings release the SPI pins to
the design once configuration is done.

I/O settings
------------

The SDRAM, flash and LED outputs drive 8 mA, with fast slew for SDRAM and flash
and slow slew for the LEDs. The 2.5 V outputs use the device's default drive,
because the Trellis database can set ``DRIVE`` only on 3.3 V pins. The RGMII
outputs use fast slew, and MDC and the PHY reset use slow slew.

Every pin has an explicit ``PULLMODE``, because the default is a pull-down. MDIO,
the PHY interrupt, the button and the flash pins have pull-ups, so that the
flash's WP# and HOLD# are inactive while the pins are not driven. The PHY reset
has a pull-down, so the PHY stays in reset while the FPGA configures. The SDRAM
data bits have pull-downs to hold a defined level between bursts. Other inputs
and outputs have no pull.

I/O cells
---------

Every register at a pad is placed in the I/O logic of its pin.

=================  ==============================================================
Interface          Cells
=================  ==============================================================
RGMII receive      ``DELAYG`` then ``IDDRX1F`` on RXD and RX_CTL, clocked by RXC
RGMII transmit     ``ODDRX1F`` on TXD and TX_CTL from ``tx_clk``, and on TXC from
                   the 90 degree ``tx_clk_shifted``
SDRAM clock        ``ODDRX1F`` from ``sdram_clk``, inverted
SDRAM command      ``OFS1P3BX`` on CKE, CS_N, RAS_N, CAS_N, WE_N and DQM,
                   which configure to one, and ``OFS1P3DX`` on A and BA, which
                   configure to zero
SDRAM data         ``OFS1P3DX`` output, ``OFS1P3BX`` output enable (high
                   impedance after configuration) and ``IFS1P3DX`` input in each
                   pin
flash, MDIO, LEDs  fabric registers, ``BB`` on the bidirectional pins
=================  ==============================================================

The SDRAM pad registers have no reset, so that a reset cannot change a command
at the pins inside the SDRAM's setup window (see Clocks and resets, SDRAM
clock). They take the values the controller gives for the next edge.

The top level of the shell places 68 I/O logic blocks out of 224: 5 for RGMII
receive, 6 for RGMII transmit and 57 for the SDRAM. ``make pack`` counts the
I/O logic blocks of the packed design by the ports of their pins with
``scripts/iologic_check.py``, and fails when the SDRAM has fewer than this
count.

Checking
--------

``scripts/pincheck.py`` reads the constraint file, the top-level ports of the
synthesized netlist and the Trellis database, and fails on any of these faults:

- a port bit without exactly one ``LOCATE``, or a ``LOCATE`` or ``IOBUF`` for a
  name that is not a port bit;
- a port bit without ``IO_TYPE`` or ``PULLMODE``, an output without
  ``SLEWRATE``, a 3.3 V output without ``DRIVE``, or ``DRIVE`` on a pin that is
  not at 3.3 V;
- a ball that is not in CABGA554, or a ball used twice;
- an ``IO_TYPE`` that does not match the voltage of its bank in the table
  above, a ``BANK`` statement that differs from it, or a port in a bank that
  its interface may not use;
- RXC on a ball that is not a ``PCLKT`` input, or the oscillator on a ball that
  is not a PLL input;
- an RGMII direction or an SDRAM byte lane spread over more than one DQS group;
- no ``FREQUENCY`` on the oscillator or RXC;
- a row of the port table above that differs from the constraint file, or a
  port bit missing from the table;
- a statement it cannot parse.

The cases under ``tests/cases/pincheck_*`` are corrupted copies of the
constraint file, each with the message that the check must give for it.
