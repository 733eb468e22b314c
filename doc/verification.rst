Verification
============

The top-level testbench drives ``sundowner_top`` through its pins, as the
board would. A host model sends real Ethernet, IPv4 and UDP frames over RGMII,
runs the step protocol with every rule of the host, and compares every bit of
every force record and the status flags with the bit-exact model. The unit
testbenches under ``tests/rtl`` are described with their units, and the model
tests in :doc:`model`.

Testbench
---------

The bench is a Verilator model of ``tests/top/tb_top.sv``, which holds the top
level and resolves its bidirectional pins with the pulls of :doc:`pins`. The
rest is C++ in ``tests/top``.

=================== ===========================================================
Part                Behaviour
=================== ===========================================================
clocks              A 25 MHz oscillator drives the PLL model, which makes the
                    transmit, SDRAM, core and management clocks. The PHY model
                    drives RXC at 125, 25 or 2.5 MHz with an offset in ppm
                    from the oscillator.
RGMII driver        Preamble, start delimiter, frame and FCS as DDR nibbles on
                    both edges of RXC, low nibble on the rising edge, with a
                    chosen gap and an optional receive error.
RGMII receiver      Samples TXD and TX_CTL on both edges of TXC, checks the
                    preamble, the FCS, the gap of at least 12 bytes and every
                    header field, and passes the UDP payload to the host. A
                    frame sent without a gigabit link is counted and lost.
host model          The host operation of :doc:`protocol`: ARP, register
                    access, loads with eight ``LOAD_DATA`` in flight and their
                    commits, step header, position frames, force frames by
                    ``FIRST``, ``DONE``, queries, resends and new attempts, and
                    the flash update. Its CRC-32 is table-driven and written
                    apart from the RTL.
PHY model           Clause 22 MDIO with registers 0 to 15 and the downshift
                    register, a PHY reset pin, auto-negotiation against a
                    gigabit partner or parallel detection of a 100 Mb/s
                    partner, and a cable that can be pulled. It changes MDIO
                    10 to 300 ns after the rising edge of MDC.
flash model         A 128 Mbit NOR part in single-bit SPI mode with erase and
                    program times, a write-enable latch, status polling, the
                    JEDEC ID, block protection of the upper half, and a
                    configuration read that names the image the device boots.
                    While it erases or programs it ignores every command but
                    READ STATUS and leaves MISO undriven, and it reports any
                    other command as an error.
SDRAM model         The model of ``tests/rtl/sim_models`` with its timing and
                    refresh checks, sampled on the rising edge of ``sdram_ck``.
                    For the SDRAM reset test it loses the open rows when a
                    reset cuts an access.
expected results    ``sdm-model`` of each system and setup, written by the
                    makefile. The test fails on any record, component or flag
                    that differs.
=================== ===========================================================

An attempt still running after 10 ms, several times the longest step of these
systems, fails its test as hung. Otherwise the host model stops on nothing but
its own rules, so a message of another
label is dropped and a step is retried as the protocol says. It treats a
``RESET`` status of its own label as the end of the attempt and starts a new
one, which the host table of :doc:`protocol` leaves open. A frame that fails
its FCS is dropped, as a host would, and counted. Only the transmit reset test
allows one such frame, the frame that the reset cuts.

Simulation settings
-------------------

Some times are shortened so that a step simulates in seconds. None of them
changes what a port sees in normal operation.

================================== =================== ========================
Setting                            Device              Testbench
================================== =================== ========================
board reset after power-up         2^16 oscillator     2^8 cycles
                                   cycles              (``QUIET_LOG2``)
SDRAM power-up wait                20,000 cycles       2,000 cycles, the model
                                                       checks the same value
PHY reset hold, PHY start-up wait, 10, 50 and 10 ms    10, 10 and 20 us before
link poll                                              their ends
auto-negotiation                   seconds             30 us
flash sector erase, page program   0.15 s, 0.7 ms      40 us, 2 us
host answer time, ``BUSY`` retry,  4, 100 and 20 ms    200 us, 2 ms and 1 ms
silence before a query
host commit and flash check time   4 ms and 1 s        4 ms and 30 ms
================================== =================== ========================

The ``flash-button`` test gives the sector erase 1 ms instead, so that the erase
outlasts the board reset and the start of the mgmt domain after it.

The top level has no parameter for the PHY times of ``mgmt``, so the bench
moves the policy timer of ``mgmt`` on to shortly before each limit. The
test-only soft reset requests write the pending bits of ``mgmt`` directly,
because the host cannot write ``CONTROL`` while a step is held. The RGMII data
changes on each RXC edge, and ``DELAYG`` delays it by 2 ns inside the device,
which stands in for the clock insertion delay that the simulation does not
have.

Tests
-----

Each test is a make target of ``tests/top`` and one process of the bench.
``make -C tests/top test`` runs the short set, and ``make -C tests/top full``
adds the longer runs. The systems are the reduced ones of :doc:`model`, a
3 x 3 x 3 grid with up to 1,728 atoms, each with the force LSB exponent of the
model's own runs (``dense`` 17, ``full64`` 20, ``cutoff`` 30, ``exclusions``
17, ``wrap`` 17), and the crowded case of ``tests/cases``. ``tests/top/sparse.py``
writes two more, each of 150 atoms with the cell edge as cutoff and a force LSB
exponent of 20: ``sparse`` on 3 x 3 x 3 cells of 5,242,880 u and ``tall`` on
3 x 3 x 8 cells of 4,194,304 u.

================= ===============================================================
Test              What it checks
================= ===============================================================
``clean``         Power-up, the PHY policy, ARP, ``ID``, the five loads and one
                  ``dense`` step equal to the model.
``repeat``        Three ``dense`` steps in a row, each equal to the model.
``stalls``        ``exclusions`` then ``wrap``, with position frames shuffled,
                  gaps of 12 to 3,000 bytes, 15% duplicated and 10% dropped, so
                  cells arrive and are swept in a changed order and the host
                  resends after ``PROGRESS``.
``crowded``       The crowded case, one partner atom reached from all three
                  pipelines.
``link-drop``     The cable is pulled after five position frames and put back
                  300 us later. The step is taken only from a new attempt, equal
                  to the model, and ``ABORT_REASON`` shows ``LINK_LOST``.
``drift``         ``dense`` with RXC 100 ppm fast against the transmit clock.
``f1``            ``full64``, whose last home cell holds 64 atoms, equal to the
                  model, with at least one home atom claimed in that cell while
                  a filter FIFO is nearly full.
``f4``            A header with a 65-atom cell, counts below and above
                  ``RECORDS`` and a count beyond the grid, each refused with its
                  code and cell, then a step with one atom sent outside its cell
                  (``CELL_MISMATCH`` and forces equal to the model), then a good
                  step equal to the model with zero flags.
``f5``            ``dense`` at a force LSB of 2^-40, equal to the model, with
                  ``CONTRIB_SAT`` set.
``f6``            The step of ``f5``, then the host loads ``SETUP`` again with
                  the coarser ``FORCE_SHIFT`` of 2^-17, which must leave
                  ``REGIONS`` at 0x1D, commits ``STATIC`` again and starts a new
                  attempt. Each attempt is equal to the model of its setting.
``f9``            A 100 Mb/s partner found by parallel detection: the policy
                  writes of registers 9, 4, the downshift register and 0 in that
                  order, no activity on TX while ARP requests arrive, and
                  ``LINK_STATUS`` with ``LINK_UP``, ``SPEED`` 0 and ``REASON`` 6.
                  A gigabit partner then brings the engine up, with
                  ``LINK_STATUS`` 0x0F.
``load-busy``     ``LOAD_DATA`` and ``LOAD_COMMIT`` of ``TABLE`` and
                  ``TYPE_PAIR``, with every word inverted, sent once after three
                  position frames and once after the first force frame. All
                  eight must be answered ``BUSY`` before the step ends, no
                  pipeline table may be written during the step, the step must
                  equal the model, ``REGIONS`` must read 0x1F, and a second step
                  must equal the model.
``reset-rx``      RXC stops after five position frames, so the RXC monitor
                  resets the rx domain. A ``QUERY`` starts on the wire in the
                  first RXC period after the release.
``reset-tx``      A soft reset of the tx domain while force frames leave.
``reset-sdram``   A soft reset of the sdram domain while positions arrive, with
                  the SDRAM model losing the open rows. The next header is
                  refused with ``NOT_READY``, ``REGIONS`` must read 0 and
                  ``TOPOLOGY_VALID`` clear, and after every region is loaded
                  again the step is equal to the model.
``reset-core``    A soft reset of the core domain in mid-sweep. The next header
                  is refused with ``NOT_READY`` and ``REGIONS`` must read 0x07,
                  and after the two table regions are loaded again the step is
                  equal to the model.
``nz8``           A ``tall`` step, whose ``FILTER_RC2`` of 16,384 needs an axis
                  limit of 128, above 16, must end with ``DONE`` and equal the
                  model.
``abort-load``    ``sparse`` steps stopped while the core loads residences: by
                  ABORT 32 to 46.4 us after the header, in eight groups of
                  twelve offsets three core cycles apart, and by a rising
                  ``CONTROL.SOFT_RESET_TX`` 36 to 40.2 us after it, in two groups
                  of eight. ``ABORT_REASON`` must show each abort, and the new
                  attempt after it must equal the model, with ``FLAGS`` and
                  ``STEP_FLAGS`` those of the model. A last ordinary step must
                  do the same.
``header-reset``  A rising ``CONTROL.SOFT_RESET_CORE`` timed so that the core
                  reset lands 5 to 9 us after a good ``sparse`` header, in 100 ns
                  steps from 5.8 to 7 us. The header is refused ``NOT_READY``
                  (or accepted before the reset), ``REGIONS`` must read 0x07, and
                  after TYPE_PAIR and TABLE are loaded again the same header with
                  a new label must be accepted and the step equal the model. At
                  least half of the headers must be refused.
``flash-button``  ``FLASH_BEGIN`` of 131,072 bytes in IDLE, answered
                  ``ERASING``, and the button pressed for 4 us, 20 us after the
                  SECTOR ERASE of sector 0 appears on the pins. No command but
                  READ STATUS may reach the busy part, READ ID must come after
                  the erase has ended, and ``FLASH_ID`` must then read 0xEF4018
                  and ``FLASH_STATE`` 0, after one erase in all.
``hold-reset``    ``PHY_CONTROL`` written once with ``HOLD_RESET`` set and the
                  other fields as read. The PHY reset pin must be asserted
                  within 150 us, held at least 10 us and released, the policy
                  must run again, a ``QUERY`` repeated at each answer time must
                  be answered within 1.5 ms of the write, and ``PHY_CONTROL``
                  must then read its old value.
``address-write`` Twenty-four rounds, each a write of ``IP_ADDRESS``,
                  ``MAC_ADDRESS_LOW`` or ``MAC_ADDRESS_HIGH`` amid 1.4 ms of ARP
                  requests and ``QUERY`` messages with gaps of 12 to 30 bytes, to
                  the old, the new and a mixed address. Every engine frame must
                  carry the old or the new address whole, with a right IPv4
                  header checksum, and never the old after the new. One instant
                  must separate the probes answered at the old address from
                  those at the new, so no probe to a mixed address is answered,
                  and ``RX_FULL`` and ``TX_DISCARDED`` must stay 0.
``fault``         ``clean`` against a copy of the model's forces with one bit
                  flipped, which must fail on that record.
``drift-slow``    As ``drift`` with RXC 100 ppm slow (full set).
``flash``         An update whose first sector is cut, after which the device
                  would boot the golden image, then a complete update read back
                  byte for byte, after which it boots the primary image
                  (full set).
``systems``       ``dense``, ``full64``, ``cutoff``, ``exclusions``, ``wrap`` and a
                  4 x 4 x 4 grid cut from the full ``dense`` box, one after the
                  other (full set).
================= ===============================================================

Every reset test requires a ``RESET`` status naming the domain, the domain's
bit in ``ABORT_REASON`` and a step equal to the model afterwards. Every test
also fails on an SDRAM timing or refresh violation, a flash command out of
sequence or outside the primary slot, an MDIO framing error, a pin driven from
both ends, a gap below 12 bytes, a malformed frame or message, a message that
no exchange expected, and a write to a pipeline table in a cycle in which that
pipeline holds a pair.

Status
------

The table gives the result of each test on the RTL of the commit named in the
README. ``make -C tests/top ci``, which CI runs, runs the short set and fails on
any failure that ``tests/top/known_misses.txt`` does not list with its reason,
or on a listed one that passes.

================= ======== ======================================================
Test              Result   Reason
================= ======== ======================================================
``clean``         pass
``repeat``        pass
``stalls``        pass
``crowded``       pass
``link-drop``     pass
``drift``         pass
``f1``            pass
``f4``            pass
``f5``            pass
``f6``            pass
``f9``            pass
``load-busy``     pass
``reset-rx``      pass
``reset-tx``      pass     The cut frame fails its FCS at the host, as
                           :doc:`clocks` states.
``reset-sdram``   pass
``reset-core``    pass
``nz8``           fail     Listed miss. The step never ends with ``DONE``.
``abort-load``    fail     Listed miss. ``CORE_FAULT`` from an abort that met a
                           residence load stays set in every later step.
``header-reset``  fail     Listed miss. The header after the refused one is
                           refused ``BAD_GEOMETRY``.
``flash-button``  fail     Listed miss. READ ID reaches the erasing part, and
                           ``FLASH_ID`` reads 0xFFFFFF.
``hold-reset``    fail     Listed miss. The PHY stays in reset, and no
                           ``QUERY`` is answered.
``address-write`` fail     Listed miss. Frames leave with a mix of the old and
                           the new source address.
``fault``         pass     The flipped bit is reported on its record.
``drift-slow``    pass
``flash``         pass
``systems``       not run  Not run since the core began clearing its slot map at
                           every start, which made ``repeat`` pass.
================= ======== ======================================================

Release runs
------------

The requirements ask three more things of the testbench at a release: line
coverage of at least 90% of the RTL, a passing smoke test on the synthesized
netlist, and no unknown control output after reset in a four-state simulator.
Each is a target of the top-level makefile. ``make coverage``,
``make netlist-units`` and ``make netlist-smoke`` are part of ``make full``,
and ``make four-state``, which takes about a minute, is part of ``make ci``.

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the bench of ``tests/top`` again with Verilator's
``--coverage-line``, runs every test of the short set, merges their data with
``verilator_coverage`` and annotates the RTL with a count on every line that
holds a line or branch point. A line is reached when its count is above zero.
A line whose branch was taken one way only is marked partial in the report, and
it counts as reached. ``scripts/coverage_report.py`` reads the annotated copy of
every file of ``rtl``, gives each file's figure and the figure of all files, and
fails below 90%. It also fails when a file's annotated copy does not match its
source line for line, or when a line has a count where the merged data has no
point or no count where it has one. The target first runs the script on a copy
of the annotation with one count cut off, which must fail.

The data comes from the top-level testbench alone, so the figure is that of
the requirement. A test that fails still gives its data, and the set must fail
exactly as ``tests/top/known_misses.txt`` lists, or the target fails before the
report. Files that hold only packages, instances and continuous assignments
(``eth_mac``, ``control``, ``cdc_reset``, ``fp_csa``, ``rgmii_io``,
``sdram_io`` and the packages) have no line points and do not count. A line
of a module with several instances is reached when any instance reaches it.

================ ============ ============ ====================================
Directory        Lines        Reached      Percent
================ ============ ============ ====================================
``rtl/core``     1,490        1,462        98.1
``rtl/ctrl``     1,824        1,418        77.7
``rtl/lib``      85           81           95.3
``rtl/mem``      1,266        1,247        98.5
``rtl/net``      560          525          93.8
``rtl/top``      39           39           100.0
all              5,264        4,772        90.7
================ ============ ============ ====================================

The short set reaches 90.7%, so the requirement is met with little margin. The
lines not reached are mostly in ``flash_engine`` (44.1%), ``mgmt`` (67.9%) and
``step_control`` (81.0%): the flash update, which only the ``flash`` test of
the full set runs, register reads that the host model never makes, host MDIO
access, and the refusals and error replies of the message engine. In
``eth_rx`` (87.3%) the receive error, oversize and bad-header paths are not
reached, because the PHY model sends no such frame in the short set.

Four-state run
~~~~~~~~~~~~~~

``make four-state`` simulates ``sundowner_top`` in Icarus Verilog
(``iverilog -g2012``) with the cell models of ``tests/rtl/sim_cells`` and the
bench ``tests/fourstate/tb_four_state_top.sv``. The top level has the board
reset and SDRAM power-up wait of the simulation settings. The bench holds the
reset button for 2 us, runs the 25 MHz oscillator and an idle 125 MHz RXC,
waits at most 200 us for the PLL lock and for every domain reset to be
released, and then runs 40 us more. It samples every output below each
nanosecond from the first sample after its domain's reset reads 0, and fails
on any x or z, on a domain that is not released or goes back into reset, on a
PLL that does not lock, and on a domain with no samples.

=============== =================================================== ==========================
Domain          Outputs                                             Checked
=============== =================================================== ==========================
sdram           ``sdram_ck``, ``sdram_cke``, ``sdram_cs_n``,        always
                ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
                ``sdram_dqm``, the DQ output enable
sdram           ``sdram_ba``, ``sdram_a``                           with a command that the
                                                                    part samples them with
tx              ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``      always
mgmt            ``phy_reset_n``, ``phy_mdc``, ``phy_mdio``, the     always
                MDIO drive enable, ``flash_cs_n``, the flash clock,
                ``flash_io``, the flash drive enables, ``led[3:1]``
oscillator      ``led[0]``                                          after PLL lock
=============== =================================================== ==========================

``sdram_ba`` and ``sdram_a`` are checked with every command but NOP, inhibit
and auto refresh, and ``sdram_ba`` is not checked in a precharge of all banks
(``A10`` high), because the part ignores them then. The run passes with every domain released 12.66 us after power-up and
one mode register set, one precharge of all banks and ten auto refreshes
issued. It takes about a minute. The target then removes the reset of the PHY
policy state from a copy of ``mgmt`` and runs it for 5 us, and it must fail on
an unknown mgmt output.

The run covers reset release and the first idle microseconds only. The PHY
reset hold lasts 10 ms, so no MDIO frame, flash access or Ethernet frame is
sent in it. The SDRAM bank address is unknown on NOP and refresh commands
until the first access, because the current-access register of ``sdram_ctrl``
is not reset. The part ignores it then, so the run does not count it, but a
stricter check of every cycle would fail on it.

Icarus reads the RTL unchanged. It warns that an ``always_comb`` with a
constant part select is sensitive to the whole vector, which costs only time.
The target fails on any other compiler message.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` synthesizes the design with the script of
``make synth`` and writes the result as a Verilog netlist with
``write_verilog``. The top of that synthesis is ``tests/netlist/netlist_top.sv``,
which holds ``sundowner_top`` with the board reset and SDRAM power-up wait of
the simulation settings and sets the PHY reset hold, start-up wait and poll
period of ``mgmt`` to 500, 500 and 1,000 cycles. Those are the cycles that the
RTL bench leaves when it moves the policy timer on, and the netlist keeps no
timer under its RTL name to move. The rest of the design is the one the device
gets. The netlist is simulated by Verilator with the C++ bench of
``tests/top`` and ``tests/netlist/tb_netlist.sv``, which has the ports, pulls
and drivers of ``tb_top.sv`` and takes its probes from nets and cells of the
netlist by name. The ``clean`` test is run, and the bench compares every force
record and flag with the model as in the RTL run.

The cells are simulated with the tool's own library (``cells_sim.v`` of
``yosys-config --datdir``, read where it is installed). It has no model of
``MULT18X18D``, ``EHXPLLL``, ``ODDRX1F``, ``IDDRX1F``, ``DELAYG`` and
``USRMCLK``, and it declares ``DP16KD`` only as a black box, whose outputs
Verilator leaves at zero. The project's models of ``tests/rtl/sim_cells``,
``tests/netlist/MULT18X18D.v`` and ``tests/netlist/DP16KD.v`` are used for
those. The multiplier model gives the product and the output register on
``CLK0`` that ``fp_mul18`` sets, and stops the run on any other register or
cascade setting. Before the smoke test the target synthesizes a small check
module with signed, unsigned and mixed products, simulates it against the RTL
products on 20,000 inputs, and requires a copy of the model without the sign of
``A`` to fail. ``tile-check`` then synthesizes the four settings of
``fp_mul18`` that the pipeline uses (unsigned, both signed, signed times 17
bits, and bits 33:17 kept) with ``SYNTHESIS`` defined, runs the netlist beside
the RTL of ``fp_mul18`` for 20,000 clocked products, and requires a copy of
``fp_mul18`` that ties ``SIGNEDA`` low to fail.
The library's ``TRELLIS_IO`` compares its ``T`` input with z, which Verilator
cannot build at a pin, so ``tests/netlist/TRELLIS_IO.v`` is read ahead of the
library in its place. The block ram model is read ahead of the library in the
same way, and the build fails unless Verilator reports the library's pad and
block ram as the duplicates it drops. The black-box library gives the PLL and
DDR cells every parameter at its default value, and the project's models leave
out nine parameters of ``EHXPLLL`` and ``GSR`` of ``ODDRX1F`` and ``IDDRX1F``.
These are removed from the cells with ``setparam -unset`` after a check that no
RTL file names them.

The block ram model covers the settings that ``synth_ecp5`` gives the cell and
stops the run on any other:

- both ports of one width, 1, 2, 4, 9, 18 or 36 bits;
- byte enables on the low address bits at 18 and 36 bits, where port A only
  writes and port B only reads;
- the write modes ``NORMAL``, ``WRITETHROUGH`` and ``READBEFOREWRITE``;
- no output register, no initial contents, and an asynchronous output reset.

A read of the word that the other port writes at the same instant is undefined
in the device. The model returns the old word with the written bytes inverted
and reports the first such read of each port with the instance name. The bytes
that are not written are read correctly, because Yosys relies on that when it
gives a memory without ``no_rw_check`` the read-old behaviour of the RTL. It
delays the write by a cycle and bypasses the written bytes, so a colliding read
must still return the others. Collisions are told apart by simulation time, so
a bench must advance the time between edges. Edges of different clocks that
are close but not equal are not treated as a collision.

``make -C tests/netlist bram-check`` runs before the smoke test. It
synthesizes ``tests/netlist/bram_check.sv``, which holds a memory of 512 x 36
and 1,024 x 18 bits with byte enables, 2,048 x 9 and 16,384 x 1 bits, and a
single port read before write, and runs the netlist beside the RTL for 40,000
cycles of random writes and reads that often meet. Every output must match
the RTL, and a copy of the model whose read-before-write port keeps its output
must fail.

Unit netlist runs
~~~~~~~~~~~~~~~~~

``make netlist-units`` (``make -C tests/netlist bram-check units``) synthesizes
single units with the script of ``make synth`` and runs each unit's own
testbench on the netlist with the same cell models. The sources, the testbench
and the shortened mgmt times are read from the makefiles of the unit tests. A
unit whose netlist holds a ``DP16KD`` is also built with the library alone,
and that run must fail, so the target shows that it would catch a block ram
that reads zero. The bench must print ``all checks passed``, and any collision
that the block ram model reports is copied into the result.

============== ================ ========================= ======== ===============
Target         Top              Testbench                 DP16KD   Time
============== ================ ========================= ======== ===============
``unit-net``   ``eth_mac``      ``tb_mac.cpp``            6        about 7 minutes
``unit-step``  ``step_control`` ``tb_step_control.cpp``   4        about 7 minutes
``unit-mgmt``  ``mgmt``         ``tb_mgmt.cpp``           none     about 2 minutes
============== ================ ========================= ======== ===============

The whole target takes about 16 minutes on a loaded machine. Most of it is the
run with the library alone, about 5 minutes for ``unit-net`` and 4 for
``unit-step``, because those benches wait for their time-outs once the rams
read zero. The other units, among them the streamer, the SDRAM controller, the
core and ``control`` with its crossings, are covered only by the smoke test of
the whole design.

The ``clean`` test passed on the netlist of the design before the register file
of ``mgmt`` moved to distributed RAM, and it has not been run since. The 1,260
force records of the step are equal to the model with flags 0x00, after 3.837
ms of simulated time against 3.835 ms in the RTL run. The netlist runs at about
1.7 us of simulated time per second, so the test takes about 40 minutes, and
the synthesis and build about 30 more. Block ram reads that met a write of the
other port were spoiled in their written bytes throughout the run.

In that run the policy timer of ``mgmt`` was still sized from
``PHY_START_CYCLES``, so the netlist top's poll period of 1,000 cycles was cut
to 488 and MDIO was polled twice as often as intended. The timer now takes the
width of the longest of its three times (design review S26), and the netlist
run has not been repeated since.

The bench of the netlist cannot request a soft reset or read the unit states,
the load and return streams or the crowded count, so the reset tests,
``f1`` and ``crowded`` are not run on the netlist.

Not built
---------

These runs of the release are not part of the testbench yet:

- the full-size step of 24,000 atoms at the rate of :doc:`rates`;
- a test with more than 16 far partners refused at load, which the model tests
  cover;
- a reset of one domain timed so that a transfer meets the first cycle of the
  crossing after the release, which only the crossing-library benches do. At
  the top level the request reaches the sdram, core and tx domains about a
  microsecond after their release.
