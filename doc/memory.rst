Memory controller and streamer
==============================

The SDRAM domain holds two units on ``sdram_clk``. ``sdram_ctrl`` drives the
16M x 32 SDR part and serves its clients one access at a time. ``streamer``
moves the step through SDRAM: it loads residences into the window, gathers the
home records, and writes the sums that come back from the force cache. The part,
its assumed timing and the address map are given in :doc:`rates` (SDRAM). A
C++ model of the part, used by the testbenches, closes the chapter.

SDRAM controller
----------------

The controller takes one access at a time from its clients and splits it into
bursts of eight, each within one aligned group of eight columns. Every access
is a read or a write of consecutive words, so a short request is a stream that
fits one burst and ``request_stream`` does not change what the controller does.
The part runs in burst-of-8 mode and the words of a burst that are not asked
for are masked with DQM. A read or write command cuts the burst before it, so
an access of n words keeps the data bus for n cycles.

Parameters
~~~~~~~~~~

Timing parameters are in ``sdram_clk`` cycles. Their defaults are the assumed
figures of :doc:`rates` at 100 MHz. The three that the rates chapter does not
give are assumed here as well and must be checked against the part fitted.

==================== ======== ===================================================
Parameter            Default  Meaning
==================== ======== ===================================================
``CLIENTS``          5        client ports, client 0 first
``CAS_LATENCY``      3        CL, also written to the mode register
``T_RCD``            2        tRCD
``T_RP``             2        tRP
``T_RAS``            5        tRAS
``T_RC``             7        tRC
``T_RRD``            2        tRRD
``T_WR``             2        tWR
``T_RFC``            7        tRFC
``T_MRD``            2        mode register to the next command, assumed
``REFRESH_INTERVAL`` 781      cycles per refresh owed
``POWER_UP_WAIT``    20,000   NOP cycles after reset, 200 us, assumed
``INIT_REFRESHES``   8        refreshes before the mode register, assumed
``CAPTURE_DELAY``    CL + 1   edges from a READ at the pins to its first word in
                              the input register
``IO_REGISTERS``     0        1 in the device, where every pad register is placed
                              in the I/O logic of its pin
==================== ======== ===================================================

The mode register is written with 0x033: burst length 8, sequential bursts,
CL 3 and burst writes. ``T_RCD``, ``T_RP`` and ``T_MRD`` must be at least 2,
because the controller does not know the row hit of an access in the cycle
after a command to its bank, and counts tMRD from its second cycle.

Ports
~~~~~

Each client has the port of :doc:`units` (SDRAM client port), as one bit or
one field per client in a packed array. ``read_data`` is shared, and each
client sees its words on its own ``read_valid``.

====================== ====== ===== ==============================================
Port                   Width  Dir   Meaning
====================== ====== ===== ==============================================
``ready``              1      out   initialization is done and requests are taken
``sdram_cke``          1      out   held high
``sdram_cs_n`` ...     1      out   command: ``cs_n``, ``ras_n``, ``cas_n``,
                                    ``we_n``
``sdram_ba``           2      out   bank
``sdram_a``            13     out   row, column with A10, or mode
``sdram_dqm``          4      out   byte masks, all four driven alike
``sdram_dq_out``       32     out   write data
``sdram_dq_oe``        1      out   drive DQ, for testbenches
``sdram_dq_tristate``  32     out   release each DQ pin, one register per pin
``sdram_dq_in``        32     in    DQ as seen at the pins
====================== ====== ===== ==============================================

Every pin output comes straight from a register that is never reset, so that a
reset cannot cut a command on the pins short. The logic in front of the
registers gives a NOP with DQ released and DQM high whenever the controller is
in reset or initializing, and the registers come out of configuration with the
same values (CKE high). DQ is read through an input register that is clocked by
``sdram_clk``. The top level joins ``sdram_dq_out``, ``sdram_dq_tristate`` and
``sdram_dq_in`` into the DQ pins.

With ``IO_REGISTERS`` at 1 each of these registers is an ``OFS1P3BX``,
``OFS1P3DX`` or ``IFS1P3DX`` primitive of its own, as the pin plan lists them
(:doc:`pins`, I/O cells), and nextpnr places it in the I/O logic of its pin.
The primitives carry ``keep``, because the four DQM registers and the 32
tristate registers have the same input, and a register that synthesis merged
would drive several pins and could not be placed at any of them. Each
tristate register holds the inverted enable and drives the ``T`` input of its
buffer directly, because nextpnr places a register at a pin only when no gate
lies between them. The ``sdram_dq_oe`` output is then the inverse of the first
tristate register and is left unconnected in the device. Out of context, with ``IO_REGISTERS`` at 0,
the same registers are fabric flops.

Commands
~~~~~~~~

A command is chosen in every cycle, in this order:

1. while a refresh is owed and no access is current, PRECHARGE ALL and then
   AUTO REFRESH;
2. for the current access, READ or WRITE when its row is open, PRECHARGE when
   another row is open in its bank, and ACTIVE when the bank is idle;
3. otherwise, for the next access if its bank differs from the current one,
   PRECHARGE or ACTIVE of its bank (bank lookahead).

A command waits until every limit of its bank and of the part is met. A
precharge waits for the words a read asked for, and for tWR after the last
word written. A WRITE waits until the write buffer holds every word of its
burst, so a burst never stops for data. The controller never uses auto
precharge.

============ ===================== ===========================================
Command      Pins ras, cas, we     Address
============ ===================== ===========================================
ACTIVE       0 1 1                 row, bank on BA
READ         1 0 1                 column in A8:0, A10 low
WRITE        1 0 0                 column in A8:0, A10 low
PRECHARGE    0 1 0                 A10 high for all banks
AUTO REFRESH 0 0 1
LOAD MODE    0 0 0                 0x033, BA 0
NOP          1 1 1
============ ===================== ===========================================

Accesses and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

Two taken accesses wait behind the current one, and the controller serves them
in the order it took them. An access keeps 10 bits of its length, the limit
given in :doc:`units` (SDRAM client port). The arbiter takes a request whenever
fewer than two are waiting. ``request_ready`` follows ``request_valid`` through
the arbiter in the same cycle, so a client must not make its request depend on
``request_ready``, and the path from a client's state through the arbiter and
back is timed only with the whole design. Client 0 carries the received-frame
writes and is taken first whenever it asks. The other clients are taken
round-robin, starting with the client after the one taken last, so a waiting
client is passed over at most once by each of the others.

A client's write words are pulled into a 16-word buffer in the order the
accesses were taken, through a registered ``write_ready``. A client may hold
``write_valid`` low, which delays its access but never corrupts it. Read words
come back in address order and are never stalled. On an idle controller the
first word of a read is on ``read_valid`` 8 cycles after the cycle in which the
request is taken when its row is open, and 10 cycles after it when its bank is
idle. The READ is registered two edges after the request, and ``read_valid``
``CAPTURE_DELAY`` + 1 edges after the READ.

Refresh
~~~~~~~

A refresh is owed every 781 cycles, 7.8 us at 100 MHz. It is made between
accesses: once one is owed, no new access starts, the current one finishes,
every bank is precharged and AUTO REFRESH is issued. An access of 512 words
delays a refresh by about 5 us, so at most one refresh is owed in normal
traffic, against the eight that the part may owe.

Initialization and reset
~~~~~~~~~~~~~~~~~~~~~~~~

After reset the controller waits ``POWER_UP_WAIT`` cycles with NOPs, issues
PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER,
and takes requests tMRD later. A reset of ``sdram_clk`` alone may fall in the
middle of an access. The controller then treats every bank as open, and the
wait outlasts any tRAS, tRC, tWR or tRFC still running in the part, so the same
sequence initializes the part again. The words of an access cut by the reset
are undefined, and a write burst in flight is masked from the first edge of the
reset on. Refresh stops during the reset, so :doc:`protocol` (Link loss and
resets) marks STATIC and FAR not committed.

Pin timing
~~~~~~~~~~

The top level forwards ``sdram_clk`` to the part through an ODDRX1F with D0 0
and D1 1, so the clock at the part rises half a period after the edge that
launches the command, address and write data. The read word of a part edge is
captured at the next rising edge of ``sdram_clk``, one edge later than the part
shows it, so ``CAPTURE_DELAY`` is CL + 1. Write data is launched with its WRITE.
Between the last read word and the first written word one edge of the bus is
left idle.

The timing budget of these pins, with its assumed figures, is given in
:doc:`clocks` (SDRAM clock).

Streamer
--------

The streamer takes a step from ``step_control`` and runs it to its end. It
lists the residences of the step in need order, loads each into a free slot
when its records are in SDRAM, gathers a home record for every home cell, and
writes every retired slot's sums back. It talks to the core only through the
load and return streams and the window and home memories of :doc:`units`.

Step ports
~~~~~~~~~~

==================== ====== ===== ==============================================
Port                 Width  Dir   Meaning
==================== ====== ===== ==============================================
``table_write``      1      in    write one cell table entry, while not busy
``table_cell``       9      in    cell number
``table_first``      15     in    first record of the cell
``table_count``      7      in    atoms in the cell
``step_start``       1      in    take the step, while not busy
``grid_x/y/z``       4      in    cells per axis, read at the start
``cell_edge_x/y/z``  27     in    cell edge, u, read at the start
``first_missing``    16     in    ``FIRST_MISSING`` of :doc:`protocol`
``step_abort``       1      in    abort the step held
``load_held``        1      in    the load stream crossing is held by a reset
``return_held``      1      in    the return stream crossing is held by a reset
``busy``             1      out   a step is held
``sweep_done``       1      out   pulse, the step ended and every force is
                                  written
``cell_final_valid`` 1      out   pulse, the final forces of a cell are written
``cell_final``       9      out   that cell
``cell_mismatch``    1      out   ``CELL_MISMATCH`` of the step, while busy
``out_sat``          1      out   ``OUT_SAT`` of the step, while busy
==================== ====== ===== ==============================================

The two flags are cleared when the step ends and stay low until a flag of
the next step is found. They are not cleared by the start, because
``step_control`` takes them from the cycle after it raises ``step_start``,
before the streamer has seen the start.

The cell table must be written for every cell of the grid before the start,
with the first record of a cell equal to the sum of the counts before it. The
streamer has three SDRAM clients: the loader, the home gatherer and the force
writer, in that order of client number after the received-frame writes.

Stream items
~~~~~~~~~~~~

Items are 128 bits with the kind in bits 127:126. A return stream item has
zeros in the bits not listed. On the load stream those bits have no meaning and
are not cleared, so a loaded or home item can carry bits of a preload.

========= ==== =================================================================
Item      Kind Fields
========= ==== =================================================================
preload   0    sum 107:0, window address 120:108
loaded    1    slot 6:0, cell 15:7, residence B 16, atom count 23:17
home      2    home record 2:0, home cell 11:3, atom count 18:12
start     3
entry     0    sum 107:0, window address 120:108, last entry of its slot 121
home free 1    home record 2:0
done      2
========= ==== =================================================================

The first four go on the load stream and the last three come on the return
stream. A slot's entries come for atoms 0 to 63 in order, and the last entry
is atom 63.

==================== ============================================================
Word                 Layout
==================== ============================================================
window entry         :doc:`formats` (Window entry)
home word, 144 bits  class codes 127:0 (words 2 to 5 of the static record), far
                     list length 132:128, far pool offset 143:133
far pool entry       partner ID 14:0, class 16:15, valid 17
==================== ============================================================

Need order
~~~~~~~~~~

At the start the streamer forms the plane and cell counts and clears its
listed and loaded bits, in 1,024 cycles. It then walks the home cells in order
and the 14 entries of each in stream order, one entry a cycle, and appends each
residence to the need order at its first use. A use from the last home plane
with dz = +1 is residence B of a plane 0 cell, and every other use is the
cell's first residence. The list holds CELLS + PLANE entries when the walk
ends.

The cells whose records are all in SDRAM form a prefix of the cell order,
because records arrive by frame in order. The streamer keeps the length of
that prefix by reading the cell table of the next cell and comparing its last
record with ``first_missing``. The count is settled once a cell is found
missing for the present ``first_missing``.

A scan reads the list from its head, the first residence not yet loaded, and
looks at most 128 places ahead. It starts a load of the first residence it
finds that is not loaded and whose cell has arrived. It passes over a
residence whose cell has not arrived only while the arrival count is settled,
and it stops without a load when it meets a residence B whose residence A has
not yet written its partial forces, when no slot is free, or while the loader
is busy. The scan then starts again from the head. The slot given back last by
the force writer is taken first, and when none is waiting the next slot never
used. The returned slots are read through a block memory, so the scan also
stops while a slot was given back or taken in the two cycles before.

Loads
~~~~~

The loader loads one residence at a time. It reads the cell's first record
and count, finds the cell's coordinates and lower bounds by repeated
subtraction and addition, and writes the slot table. Its requests, in this
order, are the position records as one stream of 3n words, one gather of
static word 0 for each atom once the atom's ID has arrived, and for a
residence B the partial sums as one stream of 4n words. The words are staged
in one memory. Each atom's window entry is written as soon as its gather has
arrived, and is checked against the cell bounds for ``CELL_MISMATCH``. A
residence B then pushes one preload per atom, and every load ends with its
loaded item, so a slot's preloads always come first.

Home records
~~~~~~~~~~~~

The home gatherer fills the home record of home cell h in ring record h mod 8,
in cell order, and never more than eight ahead of the records freed by the
core. It waits until the cell has arrived. It reads word 0 of each position
record for the IDs, then words 0 to 5 of each static record, writes each
atom's home word, and reads each far list into the far pool. The far pool is a
ring of 2,048 entries given out in gather order, and an atom waits while fewer
than 16 entries are free, the length of the longest list. A home free item
returns the ring record and the far entries given out with it. The home item of a cell follows its last home word and far entry.

Force writer
~~~~~~~~~~~~

The force writer stages the entries of one slot while it writes the slot
before, in two halves of one memory. When a slot's last entry has come, it
looks the slot up in the slot table. A residence A, the first residence of a
plane 0 cell, goes to the partial-force region as four words per atom. The
first three hold bits 31:0 of the 36-bit components in sum order, and the
fourth holds their bits 35:32 in bits 3:0, 7:4 and 11:8. Every other residence
goes to the final-force region as force records, each component saturated to
32 bits, which sets ``OUT_SAT``. Entries past the cell's count are not written.
Once the last word of the slot is taken by the controller, the slot is given
back, a residence A marks its partial forces written, and any other residence
reports its cell on ``cell_final``. The controller serves accesses in the order
it takes them, so a later read of those words, by a residence B load or by the
transmit reader, always sees them.

The step ends when the done item has come and every slot has been written, with
``sweep_done`` for one cycle.

Abort and reset
~~~~~~~~~~~~~~~

An abort stops every new load, home gather and force write. The accesses
already taken finish, since their words must be moved, and nothing more is
pushed on the load stream. The return stream is read and dropped until the
done item, which the core sends once its drain and clear are over, and
``busy`` then falls without ``sweep_done``. A reset of ``sdram_clk`` ends the
step in the same way at once, and the next start may come in the first cycle
after the reset.

A reset of the core domain holds and empties both stream crossings, and the
core then never sends the done item. When either crossing reports itself held
while a step is held, the streamer aborts the step as above and no longer
waits for the done item, so ``busy`` falls once the accesses already taken
have finished. ``step_control`` keeps the engine in ABORT until the crossings
are released, so the ``RESET`` status follows the end of the core's reset.

Memories
~~~~~~~~

======================== ====================================== =====
Memory                   Organization                           EBRs
======================== ====================================== =====
cell table               512 x 22                               1
need order               1,024 x 10, 576 used                   1
listed bits              1,024 x 1, by residence                1
loaded bits              1,024 x 1, by residence                1
returned slots           128 x 7                                1
slot table               128 x 32                               1
load staging             512 x 32                               1
home staging             512 x 32                               1
force writer staging     512 x 36                               1
======================== ====================================== =====

The partial-forces bits and the controller's write buffer are in distributed
memory.

Differences from the performance model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The performance model keeps two loads and two home gathers in flight, lets a
load start as soon as its cell has arrived, and lets an atom into the far pool
whenever its own list fits. The streamer keeps one of each, passes over a
missing residence only once its arrival count is settled, and keeps 16 pool
entries in hand. The need order, the 128-place lookahead, the plane 0 rule, the
order in which slots are reused and the slot release after the SDRAM write are
the same.

SDRAM model
-----------

``tests/rtl/sim_models/sdram_model.h`` holds a cycle model of the part in the
namespace ``sdram``. A testbench calls ``edge`` once for every rising edge of
the forwarded clock, with the pins as they are at that edge, and drives DQ of
the controller from ``driving`` and ``dq`` until the next edge. The part drives
the word of edge k from edge k to edge k + 1, which stands for its window from
tAC after edge k - 1 to tOH after edge k, half a period late.

========================================= ========================================
Member                                    Meaning
========================================= ========================================
``Model(Timing, Options)``                a part with its timing and options
``edge(Pins)``                            one rising edge of the part's clock
``driving()``, ``dq()``                   what the part drives until the next edge
``controller_reset(bool)``                the controller's reset, for the options
``peek(a)``, ``poke(a, v)``, ``written``  a word by word address
``on_error``                              called with each violation, by default
                                          prints it and exits with status 1
``on_access``                             every word read or written on the pins
``on_loss``                               each loss of contents
========================================= ========================================

``Timing`` carries CL, tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD, the refresh
interval, the refresh commands that may be owed (8), the power-up wait and the
initial refreshes, with the defaults of the controller. The model checks every
command against them, and checks that nothing but NOP comes during the
power-up wait, that PRECHARGE ALL and the initial refreshes come before the
mode register, that the mode register is written with 0x033, that no access
comes before it, that the refreshes owed never exceed eight, that write data
is driven under an open DQM, and that the part and the controller never drive
DQ in one edge or in neighbouring edges. A READ or WRITE cuts the burst before
it, a PRECHARGE cuts its bank's bursts, DQM masks reads two edges later and
writes in the same edge, and a word that no one drives reads as a poison
value.

==================== ==================================================================
Option               Effect
==================== ==================================================================
``lose_on_reset``    a row open when the controller's reset is asserted loses its words
``retention``        edges without a refresh after which every row loses its words; 0
                     makes a late refresh a violation instead
==================== ==================================================================

A reset of the controller starts the count of refreshes owed again from the
next mode register write.

Verification
------------

``make -C tests/rtl/mem test`` runs four parts.

===================== ==============================================================
Part                  What it checks
===================== ==============================================================
model tests           each check of the SDRAM model fires on a command sequence that
                      breaks it, a legal sequence passes, and both options lose words
controller bench      random reads and writes from four clients, bursts, streams and
                      row crossings over a few rows of every bank, against a reference
                      memory updated in the order requests are taken; client 0 first,
                      round-robin fairness, handshakes, the part's timing; four resets
                      in mid-traffic, each followed by a read in the first cycle after
                      the reset
streamer bench        the streamer with the controller and the SDRAM model against a
                      core that sweeps at its own pace; window entries, home words and
                      far pool against the system file, need order, the plane 0 rule,
                      slot reuse, preloads, force regions, reports, flags, an abort and
                      a reset in mid-step
planted faults        28 faults, each in a copy of the RTL, each caught by the check it
                      is aimed at; every named check of both benches catches one
===================== ==============================================================

The streamer bench runs the reduced dense, exclusions and wrap systems on a 3
x 3 x 3 grid, a dense box cut to 4 x 4 x 4 with positions arriving in frames
through client 0, the full-size cutoff system on 8 x 8 x 8, and the reduced
dense system with one atom sent in a cell it does not lie in. The 3 x 3 x 3 and
4 x 4 x 4 grids also run with a slow core, 3,000 and 1,500 cycles a home cell
on average, so that every residence B is ready to load while home plane 0 is
still swept and the home ring fills.
``make -C tests/rtl/mem streamer-full`` runs the full-size dense box, and
``make -C tests/rtl/mem ooc`` times both units out of context.
