Clocks and resets
=================

The engine runs on five clocks. Four come from two PLLs fed by the 25 MHz board
oscillator, and the fifth is the receive clock of the PHY. The oscillator
itself runs the board reset and the clock monitors.

==============  ===  ===============================  =======================================
Clock           MHz  Source                           Contents
==============  ===  ===============================  =======================================
rx_clk          125  RXC on ``PCLKT7_0``              RGMII input cells, parser, FCS check,
                                                      frame buffer
tx_clk          125  io PLL ``CLKOP``                 frame builder, RGMII output cells
tx_clk_shifted  125  io PLL ``CLKOS``, 90 degrees     TXC output cell only
sdram_clk       100  io PLL ``CLKOS2``                SDRAM controller, streamer, SDRAM I/O
                                                      cells, forwarded SDRAM clock
core_clk        90   core PLL ``CLKOS``               sequencer, window read, filters,
                                                      arbiters, pipelines, force cache
mgmt_clk        50   core PLL ``CLKOP``               registers, MDIO, flash, update control,
                                                      status, LEDs
osc_clk         25   oscillator on ``URC_GPLL0T_IN``  board reset, PLL lock filter, RXC
                                                      monitor, heartbeat LED
==============  ===  ===============================  =======================================

PLLs
----

One PLL cannot make all four clocks, because every output of an ``EHXPLLL`` is
its VCO divided by an integer, and the VCO must stay between 400 and 800 MHz.
The least common multiple of 125, 100, 90 and 50 MHz is 4,500 MHz. The only VCO
in range that is a multiple of both 125 and 100 MHz is 500 MHz, which also gives
50 MHz but not 90 MHz, so a second PLL is needed for the core clock.

With feedback from ``CLKOP``, the feedback output runs at the phase detector
frequency times ``CLKFB_DIV``. A 90 MHz ``CLKOP`` from 25 MHz would need
``CLKI_DIV`` = 5 and a 5 MHz phase detector, below the 10 MHz minimum of the
data sheet. The core PLL therefore runs a 450 MHz VCO with the 50 MHz management
clock on ``CLKOP`` as its feedback and the core clock on ``CLKOS``. Both PLLs
run their phase detectors at 25 MHz.

========  =============  =========================  ========  =========  ========  ========
PLL       Placed at      Input                      CLKI_DIV  CLKFB_DIV  Feedback  VCO, MHz
========  =============  =========================  ========  =========  ========  ========
io_pll    ``EHXPLL_UR``  dedicated input from C25   1         5          CLKOP     500
core_pll  by the placer  oscillator through fabric  1         2          CLKOP     450
========  =============  =========================  ========  =========  ========  ========

========  ======  ==============  ===  ======  ======  ===  ===================
PLL       Output  Net             DIV  CPHASE  FPHASE  MHz  Phase
========  ======  ==============  ===  ======  ======  ===  ===================
io_pll    CLKOP   tx_clk          4    2       0       125  0
io_pll    CLKOS   tx_clk_shifted  4    3       0       125  90 degrees (2.0 ns)
io_pll    CLKOS2  sdram_clk       5    2       0       100  0
core_pll  CLKOP   mgmt_clk        9    4       0       50   0
core_pll  CLKOS   core_clk        5    4       0       90   0
========  ======  ==============  ===  ======  ======  ===  ===================

``CPHASE`` follows the convention of ``ecppll``: the feedback output has half
its divider, and every other output adds its own phase in VCO cycles to that
value. The loop settings are those ``ecppll`` writes (``ICP_CURRENT`` 12,
``LPF_RESISTOR`` 8). ``ecppll`` cannot produce these two PLLs itself. It chooses
the VCO nearest 600 MHz for the primary output alone, so
``ecppll -i 25 -o 125 --clkout1 125 --phase1 90 --clkout2 100`` gives a 625 MHz
VCO and 104.17 MHz on the third output, and ``ecppll -i 25 -o 90 --clkout1 50``
gives ``CLKI_DIV`` 5 with a 5 MHz phase detector, which ``ecppll`` accepts down
to 3.125 MHz. The dividers in the tables were therefore set by hand, and
nextpnr's derived constraints confirm them: 125.0, 125.0 and 100.0 MHz for the
io PLL and 50.0 and 90.0 MHz for the core PLL from a 25 MHz input.

A ball reaches only the dedicated input of its own PLL, so the core PLL takes
the oscillator from the same pad through general routing. Its clocks have no
timing relation to any pin, so the routing jitter on its input matters less
there than it would on the I/O clocks.

RGMII transmit clock
--------------------

TXC is made by the FPGA, 90 degrees (2.0 ns) after the data, from the
``tx_clk_shifted`` output of the io PLL, and the PHY's internal transmit delay
must be off. The delay then holds from the first frame after configuration,
before any MDIO write. It does not depend on a vendor-specific register, and a
PHY reset cannot undo it. The PLL phase step is exact, while a delay line is
only nominally 25 ps a tap. The cost is one more PLL output and one more
primary clock.

At the PHY, data changes at the output delay of the cells after each edge of
``tx_clk``, and TXC moves 2.0 ns later through a cell of the same kind. Setup
and hold are both 2.0 ns less the skew between TXC and TXD.

RGMII receive clock
-------------------

The PHY's internal receive delay is on, so RXC arrives at the pins about 2 ns
after the data changes. Inside the FPGA, RXC reaches the ``IDDRX1F`` cells
through the primary clock network, which adds an insertion delay that the data
does not see. A ``DELAYG`` on each data input adds ``RX_DELAY_TAPS`` steps of
about 25 ps each to match it. The default of 80 taps (2.0 ns) is an assumed
value. It must be set from the routed clock insertion delay, which nextpnr does
not report against pad inputs.

SDRAM clock
-----------

Every SDRAM pad register is placed in the I/O logic of its pin (see Pins and
banks, I/O cells). The command, address, DQM, write data and the output enable
of each DQ pin leave from output registers at the pads, and each read word is
captured by an input register at its pad. The SDRAM clock leaves through an
``ODDRX1F`` clocked by ``sdram_clk`` with ``D0`` = 0 and ``D1`` = 1, so it is
inverted and its rising edge reaches the SDRAM half a period after the command
launched at the same edge. These cells sit in banks 2 and 3 on the same
primary clock, so their clock-to-pad delays differ only by the pin skew below.
No fabric route lies between a pad and its register.

The pad registers have no reset, because a reset that asserted near the SDRAM's
clock edge would change a command inside its setup window. The controller sends
NOPs with DQ released while it is in reset.

Read data returns on the following edges. With CAS latency CL, a READ launched
from the output register at ``sdram_clk`` edge n is captured by the input
register at edge n + CL + 1.

The budget uses the figures below, with T = 10 ns. The FPGA figures belong in
the External Switching Characteristics of the ECP5 and ECP5-5G Family Data
Sheet (I/O register with a primary clock, LVCMOS33, 8 mA, fast slew), which
could not be consulted. The SDRAM figures are those of the IS42S32160 class
part of :doc:`rates` (SDRAM). All of them are assumed, and must be confirmed
against the data sheets and the board layout.

============================================  ==============  =======
Figure                                        Value           Source
============================================  ==============  =======
FPGA I/O register clock to pad (tCO)          3.5 to 5.5 ns   assumed
skew between SDRAM pins, board included       0.5 ns          assumed
board trace, each way                         0.5 to 1.0 ns   assumed
SDRAM access time from clock, CL = 3 (tAC)    5.4 ns maximum  assumed
SDRAM output hold (tOH)                       2.5 ns minimum  assumed
SDRAM input setup and hold (tIS, tIH)         1.5 and 0.8 ns  assumed
FPGA input register setup and hold at the     0.5 and 1.5 ns  assumed
pad (tSU, tH)
============================================  ==============  =======

A command, address, DQM or write-data bit reaches the SDRAM with the clock
that the same edge launched, apart from the pin skew, so its setup slack is
T/2 - skew - tIS and its hold slack T/2 - skew - tIH, at either corner. For the
read capture at edge n + CL + 1 the setup slack is
1.5 T - tCO - 2 trace - tAC - tSU at the slow corner, and the hold slack is
tCO + 2 trace + tOH - T/2 - tH at the fast corner.

=================================  ===========  ==========
Path                               Setup slack  Hold slack
=================================  ===========  ==========
command, address, DQM, write data  3.0 ns       3.7 ns
read capture at n + CL + 1         1.6 ns       0.5 ns
=================================  ===========  ==========

The read hold slack is small and rests on the minimum tCO and trace, both
assumed. Every 0.1 ns less of tCO takes 0.1 ns off it, and of the trace 0.2 ns,
so it must be confirmed with the data sheet and the board delays.

Resets
------

Each domain has its own active-high reset, asserted asynchronously and released
synchronously by a ``reset_sync`` on the domain's clock. A request asserts the
reset at once, and the reset is released 2 + 16 edges after the request goes
away. Requests come only from flops or filtered status. Each reset leaves
``clock_reset`` through a ``DCCA`` onto a global line, because as a fabric net
to more than 2,000 LSR pins it spans the die and its recovery path then sets
the domain's clock.

A few counts of the control units have no reset. They are the running sums of
the cell-count pass, the product and step count of the header checks, the word
index of a message, the read-back CRC and item counts of a load commit, the
record counts of a force frame, and the read-back CRC and the erase, drain and
page counts of the flash engine. Each is set by the state or phase that comes
before its use, so after a reset it is never read before it is set. Its clear
then uses the flop's own set or reset input instead of a LUT on every bit. The
four-state run of the top level is the check that none of them reaches a
control output unknown.

The board reset runs on the oscillator, which never stops. It is asserted at
power-up and while the button is pressed, and released 2^16 oscillator cycles
(2.6 ms) later, which also covers button bounce. The PLL lock outputs are
synchronized to the oscillator before they are used. The RXC monitor counts
oscillator cycles between edges of ``rx_clk`` divided by 16. After 1,024 cycles
(41 us) without an edge, which covers RXC down to 2.5 MHz, it reports the
receive clock lost and holds the rx domain in reset until RXC returns. A receive
clock lost aborts an attempt held as a reset of the rx domain does
(``RX_RESET``, and ``RESET`` with DOMAIN 1 once RXC is back).

======  =================================  ============================
Domain  Reset requested by                 Soft reset
======  =================================  ============================
rx      board reset, receive clock lost    CONTROL ``SOFT_RESET_RX``
tx      board reset, io PLL out of lock    CONTROL ``SOFT_RESET_TX``
sdram   board reset, io PLL out of lock    CONTROL ``SOFT_RESET_SDRAM``
core    board reset, core PLL out of lock  CONTROL ``SOFT_RESET_CORE``
mgmt    board reset, core PLL out of lock  none
======  =================================  ============================

The management domain has no soft reset, because its reset would clear the
register that requested it. A soft reset bit that rises resets its domain once,
for 65,536 mgmt_clk cycles (see Register map, Control).

A reset of one domain alone in mid-step aborts the step. The abort is reported
in ``ABORT_REASON`` (see Register map, Status) with a bit that names the domain,
and in the ``RESET`` status message with the domain number of the table below,
sent once the domain has left reset (see Step protocol, Link loss and resets). Every crossing to and from
the domain is reset as one unit, as described below, so its ports refuse
transfers on both sides.

======  ======  =====================================================================
Domain  DOMAIN  Its reset alone
======  ======  =====================================================================
rx      1       The frame being received and the receive ring are lost, and the
                step aborts with ``RX_RESET``. The message engine sees no frame
                until the ring crossings release.
tx      2       The frame being sent is cut short and reaches the host with a bad
                FCS. The transmit payload FIFO is flushed, and the step aborts with
                ``TX_RESET``. The message engine cannot queue frames until the FIFO
                releases.
sdram   3       The controller initializes the SDRAM again. An activate or write
                that was cut can leave the topology in SDRAM damaged, so
                ``TOPOLOGY_VALID`` is cleared and steps are refused until the static
                records and far lists are loaded again. Every crossing of the message
                engine and the streamer is flushed, and the step aborts with
                ``SDRAM_RESET``.
core    4       Filters, pipelines, accumulators and the force cache are cleared,
                no partial forces leave, and the step aborts with ``CORE_RESET``.
mgmt    5       Never alone, because the core PLL lock also resets core. Every
                register returns to its reset value, every load region is marked not
                committed, and an open flash update is closed.
======  ======  =====================================================================

Crossing reset
--------------

A crossing has a half in each domain and is reset as one unit. Neither half is
ever reset by its own domain's reset. Inside every ``cdc_fifo`` and
``cdc_handshake``, a ``cdc_reset`` controller with one side in each domain
sequences the reset.

Each side keeps a two-bit Gray generation count that only ever steps forward.
An odd count means its half is blocked, and an even count means its half is
cleared or running. Each side sends its count and its domain's reset level to
the other through two-flop synchronizers. A side moves its count only when the
other side's count is equal or one ahead, so each acknowledgement belongs to one
reset sequence. The controller has no reset of its own and starts from its
power-up value (count 0, half held cleared). With side A the one whose domain
resets and B the other, the sequence is:

1. The request asserts A's domain reset at once.
2. Within three ``clk_a`` edges, A sees its own reset. Its port refuses, and on
   the next edge its count moves to odd.
3. Within three ``clk_b`` edges, B sees A's reset level. Its port refuses at
   once, and on the next edge its count moves to odd, which acknowledges the
   block.
4. When A sees B's odd count, it asserts clear on the next edge. Its half is
   cleared on the edge after that, and two edges later its count moves to even.
   B does the same once it sees A's odd count.
5. Each side keeps its half cleared and its port refusing until it sees the
   other count even and equal to its own, and neither reset. It then releases
   on its next edge.

From the request to both halves cleared takes about 9 edges of the reset side
and 4 of the other, about 120 ns for rx and core. A port refuses transfers from
the third edge of its own clock after either reset reaches its synchronizer (the
fourth if a synchronizer stage resolves late). It accepts again only once both
halves are cleared and both resets have been released for three edges.

A stopped clock counts as blocked. Each domain has one ``cdc_tick`` in
``clock_reset``, which pulses once every 256 edges of the domain's clock, and
every crossing side in the domain takes that tick. A side counts ticks from the
edge on which its count turns odd. If A has seen four ticks in step 4 without
seeing B's odd count, it clears its own half anyway. Its count stays odd, so
neither side releases until B's clock runs again and B has passed through steps
3 and 4.

The time-out has the granularity of a tick. Because the tick runs freely, it
fires between 769 and 1,024 edges after the count turns odd (6.2 to 8.2 us at
125 MHz), where a per-side counter gave 1,023 edges exactly. The shortest
time-out must exceed the far side's response of about 7 of its own edges, which
is 2.8 us for RXC at 2.5 MHz. The tick counter has no reset, because a side
must still time out while its own domain is held in reset.

A receive clock between about 0.2 and 1.1 MHz is not reported lost by the RXC
monitor, yet it answers too slowly for the shortest time-out, so a crossing to
rx could clear one half before the other has blocked. RGMII never runs RXC in
that range, and the per-side counter left the same gap below 0.86 MHz.

A tick shared by many sides cannot release a half. The time-out only lets a
side clear its own half while its count stays odd, and a release still needs
both counts even and equal. Sides that time out on the same tick belong to
different crossings, and each still waits for its own far side. The tick is a
register of the side's own clock and must never be taken from another domain,
because a side samples it without a synchronizer.

When a stopped clock restarts, its synchronizers hold values from before the
stop for up to three edges. In that time the half can still complete a transfer
that was already visible to it. Such a transfer was made before the reset, and
it is delivered once and in order. The data synchronizers (FIFO pointers and
handshake toggles) have three stages against two for the reset control, so any
change made after the block reaches the far half no earlier than the block. The
handshake's data register is never cleared, so such a late transfer still
carries its own word.

Note that a transfer in the clock cycle in which a domain reset asserts may or
may not be taken, because the assertion is asynchronous. Such a transfer
belongs to the aborted step.

Crossing library
----------------

=================  =========================================  ========================================
Module             Use                                        Reset rule
=================  =========================================  ========================================
``cdc_sync``       levels and buses that change one bit at    destination reset to ``RESET_VALUE``, or
                   a time, ``STAGES`` flops (2 by default)    tied low with a power-up value of zero;
                                                              never for events counted by edges
``reset_sync``     domain resets                              asserted by its request, released
                                                              2 + 2^``HOLD_LOG2`` edges after it
``cdc_handshake``  toggle handshake for pulses and words,     crossing reset; the data register is
                   ready and valid on both sides              never cleared
``cdc_fifo``       asynchronous FIFO with Gray pointers,      crossing reset; the pointer
                   ``WIDTH`` by 2^``ADDR_WIDTH``, LUT RAM or  synchronizers are never cleared
                   EBR by ``BLOCK_RAM``
``cdc_reset``      the crossing reset of the two above        none, starts from its power-up value
``cdc_tick``       time-out tick of a domain, one pulse       none, starts from its power-up value
                   every 2^``PERIOD_LOG2`` edges (256 by
                   default)
=================  =========================================  ========================================

Each half of a ``cdc_fifo`` or ``cdc_handshake`` takes the tick of its own
domain on ``write_tick``, ``read_tick``, ``source_tick`` or
``destination_tick``.

A pulse is a ``cdc_handshake`` word with ``destination_ready`` tied high. Its
``destination_data`` comes straight from the source's data register, which holds
still from before the toggle until the acknowledgement returns. A FIFO reads its
storage a cycle ahead, so ``read_data`` is valid together with ``read_valid``.

Clock crossings
---------------

Every signal that crosses between clocks uses one of the primitives above. The
rows come from the units (see Units and interfaces, Crossings, and Ethernet,
Crossings) and from the top level. The routed-delay bound of each crossing
applies to its paths in nextpnr's cross-domain report after routing. No routed
run of the whole device exists yet, so no bound has been checked.
A Gray pointer bound keeps the bits of one pointer step apart by less than one
period of either clock. A handshake bound keeps the data settled before the
toggle has passed the destination's synchronizer. Rows are added as the units
define further crossings.

===========================  ====================  ==========================  ===============================
Crossing                     From, to              Synchronizer                Routed-delay bound
===========================  ====================  ==========================  ===============================
receive ring commit pointer  rx_clk, sdram_clk     ``cdc_handshake``, 12 bits  data within 2 sdram_clk periods
                                                                               (20 ns)
receive ring read pointer    sdram_clk, rx_clk     ``cdc_handshake``, 12 bits  data within 2 rx_clk periods
                                                                               (16 ns)
receive ring data            rx_clk, sdram_clk     dual-clock EBR, read only   covered by the commit pointer
                                                   below the commit pointer
ARP request                  rx_clk, tx_clk        ``cdc_handshake``, 80 bits  data within 2 tx_clk periods
                                                                               (16 ns)
transmit payload             sdram_clk, tx_clk     ``cdc_fifo``, 16 words      Gray pointer bits each within
                                                                               8.0 ns, the smaller period
local addresses              mgmt_clk, rx_clk and  ``cdc_handshake`` to each,  data within 2 periods of the
                             tx_clk                no data bits, one 80-bit    destination clock (16 ns)
                                                   word held on mgmt_clk
window banks, home store,    sdram_clk, core_clk   dual-clock EBR, read only   covered by the load stream
far pool                                           after the load event
load stream                  sdram_clk, core_clk   ``cdc_fifo``                pointer bits within 10.0 ns
return stream                core_clk, sdram_clk   ``cdc_fifo``                pointer bits within 10.0 ns
table load                   sdram_clk, core_clk   ``cdc_fifo``                pointer bits within 10.0 ns
step start and abort         sdram_clk, core_clk   ``cdc_handshake``           data within 2 core_clk periods
                                                                               (22.2 ns)
step finished                core_clk, sdram_clk   ``cdc_handshake``           data within 2 sdram_clk periods
                                                                               (20 ns)
register request             sdram_clk, mgmt_clk   ``cdc_handshake``           data within 2 mgmt_clk periods
                                                                               (40 ns)
register answer              mgmt_clk, sdram_clk   ``cdc_handshake``           data within 20 ns
flash data                   sdram_clk, mgmt_clk   ``cdc_fifo``                pointer bits within 10.0 ns
setup registers              mgmt_clk, sdram_clk   ``cdc_handshake``           data within 20 ns
link state                   mgmt_clk, sdram_clk   ``cdc_sync``                one sdram_clk period (10 ns)
receive counters             rx_clk, mgmt_clk      ``cdc_handshake``           data within 40 ns
domain reset levels, RXC     each, mgmt_clk        ``cdc_sync``                one mgmt_clk period (20 ns)
present
PHY interrupt                pin, mgmt_clk         two flops                   none, asynchronous pin
crossing reset control       each pair             ``cdc_sync`` in             count bits within the smaller
                                                   ``cdc_reset``               period of the pair
RXC heartbeat                rx_clk, osc_clk       three flops                 one osc_clk period (40 ns)
PLL lock, button             PLL or pin, osc_clk   two flops                   none, asynchronous
domain reset requests,       osc_clk or mgmt_clk,  ``reset_sync``              none on assertion, release is
soft resets                  each                                              inside the domain
===========================  ====================  ==========================  ===============================

Verification
------------

``tests/rtl/lib/run_tests.py`` builds a Verilator testbench for ``cdc_sync``,
``cdc_handshake``, ``cdc_fifo`` and ``cdc_reset`` and runs each on four seeds.
The two clocks of the handshake and FIFO benches drift at random between 4 and
16 ns, and their ticks come every 16 edges, so a time-out falls between 49 and
64 edges. Each seed applies 300
disturbances in mid-traffic: a reset of either side alone, a stop of either
clock with and without its reset, and a reset of one side while the other's
clock is stopped. The source offers
a transfer in the first cycle after every release, and the destination is ready
for it. In the handshake and FIFO benches the data synchronizers are replaced by
a model in which every bit that changed may land one edge late, as a metastable
first stage would.

The benches fail on any word that is lost without a clear of the source half,
duplicated, reordered or invented, and on a word taken after a clear of the
source half more than three edges after the destination clock restarts. They
also fail on a port that accepts while either domain has been in reset for more
than four edges.

The ``cdc_reset`` bench runs two controllers at the library's own tick period,
and their a sides share one tick at 125 MHz. The far side b of the first runs
at 2.5 MHz, as the slowest RXC. The far clock c of the second drifts between 4
and 16 ns and is stopped at times. Each seed resets a or b 40 times with every
clock running, then resets a 8 times while c is stopped. The bench fails on:

- a side that clears its half by time-out while its far clock runs;
- no time-out of the a side of the second controller while c is stopped, or a
  time-out outside 3T + 1 to 4T edges after its count turns odd, where T is
  the tick period measured in the bench;
- a release of that side while c is stopped, or a crossing to b that does not
  release while c is stopped;
- a side that releases before the far half has been held cleared on one of its
  edges since the side last blocked;
- a crossing still blocked 200,000 edges after a reset.

The runner then plants faults in copies of the library, and each must make its
bench fail.

=====================================================================  =================
Planted fault                                                          Caught by
=====================================================================  =================
FIFO read half reset by its own domain instead of the crossing reset   ``cdc_fifo``
FIFO write half reset by its own domain instead of the crossing reset  ``cdc_fifo``
FIFO read port ignores the block                                       ``cdc_fifo``
FIFO write pointer crosses in binary                                   ``cdc_fifo``
half cleared before the far side acknowledges the block                ``cdc_handshake``
half released before the far half is cleared                           ``cdc_fifo``
far domain reset ignored                                               ``cdc_fifo``
handshake acknowledge toggle reset by its own domain                   ``cdc_handshake``
handshake request toggle reset by its own domain                       ``cdc_handshake``
synchronizer with one flop                                             ``cdc_sync``
synchronizer output not reset                                          ``cdc_sync``
no time-out when the far clock is stopped                              ``cdc_reset``
time-out counted in clock edges instead of ticks                       ``cdc_reset``
tick period of 16 edges, too short for the slowest far clock           ``cdc_reset``
half released before the far half is cleared                           ``cdc_reset``
=====================================================================  =================

The fault that clears a half before the acknowledgement shows on one seed of
four only, because the raw block usually reaches the far half as early as the
cleared state does. The benches do not model a domain reset that asserts inside
a clock cycle, or routed delays.
