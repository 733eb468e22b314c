Sweep
=====

The sweep evaluates each pair of atoms closer than the cutoff once per step.
Home cells are taken in cell-number order, so planes in z, rows in y and cells
in x. Each home atom is paired with all atoms of the 13 cells of its
half shell and with the later atoms of its own cell. The sequencer streams
these partners from the window to three filter groups of eight filters, each
group holding one home atom at a time. The pairs that pass a filter wait in its
FIFO until the group's arbiter hands them to the group's force pipeline, and
each result is added to both atoms in the force cache (see :doc:`force_cache`).

The window holds 128 cell slots of 64 atoms. The streamer copies cells from
SDRAM into free slots in the order in which the sweep will need them, and a
cell leaves its slot when its last use has drained out of the force cache.

The RTL is the unit ``core`` (see :doc:`units`), which holds the sequencer
(``sweep_*``), the slot map, the window banks, the home store, the filters, the
arbiters, the three force pipelines and the force cache, all on ``core_clk``
except the write ports of the window and the home store.

Grid and half shell
-------------------

The grid has 3 to 8 cells on each axis, and each cell edge is at least the
cutoff (see :doc:`formats`). Another grid size is refused at the step header.

A grid of 2 is refused. Its -1 and +1 neighbours on that axis are the same
cell, so a revolution would name that cell twice, with shifts a box edge apart,
and the pairs between the two cells would be filtered from both sides. The
forces would still be right, because only one of two images a box edge apart
can lie within the cutoff, but the candidates on that axis would double, and
the slot and retirement rules below are stated for revolutions of 14 distinct
cells.

The stream of a home cell (cx, cy, cz) visits its own cell and then the 13 cells
of the half shell, in this order.

===== ==== ==== ==== =========================================
Entry dx   dy   dz   Partners
===== ==== ==== ==== =========================================
0     0    0    0    own cell, atoms after the home atom only
1     +1   0    0    all
2     -1   +1   0    all
3     0    +1   0    all
4     +1   +1   0    all
5     -1   -1   +1   all
6     0    -1   +1   all
7     +1   -1   +1   all
8     -1   0    +1   all
9     0    0    +1   all
10    +1   0    +1   all
11    -1   +1   +1   all
12    0    +1   +1   all
13    +1   +1   +1   all
===== ==== ==== ==== =========================================

On each axis the neighbour index is c + d. If it is below 0 the neighbour is
cell c + d + n with a shift of -n ``CELL_EDGE``, if it is n or more the
neighbour is c + d - n with a shift of +n ``CELL_EDGE``, and otherwise the shift
is zero, where n is the grid size of the axis. The shift is added to the
partner's position, so the displacement is d = p_j + shift - p_i as in
:doc:`numerics`.

Each offset is either in the half shell or the negative of one that is, so a
pair of atoms in two neighbouring cells is visited once, from the cell that has
the other in its half shell. Two atoms of one cell are paired once, from the
one that comes first in the cell.

Lanes and stream rows
---------------------

Atom k of a cell is carried by lane k mod 8. The window and the force cache are
banked by lane and by the parity of the cell slot, and the address of an atom
is given in :doc:`formats` (Window entry). A stream row is atoms 8r to 8r + 7
of one cell, read in one cycle from the eight banks of that slot's parity. A
cell of n atoms has ceil(n / 8) rows, and the lanes past atom n - 1 are empty.

The two parity banks of a lane are placed in one memory of 1,024 words, the
parity selecting the upper or lower half, as the force cache does. Bits 127:117
of a window entry are zero and are not stored, so a lane memory is 1,024 x 117
bits in seven EBRs, 56 for the window. A read takes three cycles: a register
takes the address before it spreads to the 56 EBRs, the EBR registers it and
the word, and a row register behind them feeds the 24 filters.

The revolution of a home cell is the rows of its 14 entries in table order, R
rows in all, where R is the sum of ceil(n / 8) over the entries. The sequencer
issues the rows of the revolution circularly, one row per stream cycle, and
broadcasts each to all three filter groups through its issue register.

=============== ======= ===================================================
Field           Bits    Meaning
=============== ======= ===================================================
``row``         1       a stream row was issued
``take``        3       the row is taken by group g
``tag``         3 x 2   home tag of each group
``lanes``       8       lane holds an atom
``own``         1       the row belongs to entry 0
``row_number``  3       row r within the cell
``slot``        7       cell slot of the row
``shift``       3 x 2   01 for +1 box edge, 11 for -1, 00 for none
``end``         3       end-of-home marker for group g
``end_tag``     2       tag of that marker
``drain``       1       drain marker for every group
=============== ======= ===================================================

Filter groups
-------------

Each group holds one home atom: its window entry, its index k in the home cell,
its class codes, and one of the group's four home tags. A tag names one home
accumulator of the force cache, and the group may claim with it only while the
cache reports it free (``tag_free``). The far list of the home atom goes to the
home-tag table of the group's pipeline (see :doc:`pipeline`).

In each cycle of a home cell the sequencer does one of these, in this order of
preference:

1. a claim for the lowest group that has finished its home atom, which pushes
   the group's end-of-home marker into its eight FIFOs and, if an atom is left
   and the group has a free tag, claims the lowest unclaimed atom;
2. a claim for the lowest idle group, if an atom is left and the group has a
   free tag;
3. a stream row for the groups that hold a home atom;
4. the drain marker, once every atom is claimed and every group is idle.

A claim is not made in the cycle right after a claim. The claim cycle reads
the home atom's row through the stream's read port and its home word from the
home store, and the stream does not advance. The home word arrives two cycles
later and the row three. When the home word gives a far list of length L,
nothing is issued or claimed for ceil(L / 2) cycles from the second cycle after
the claim, while the far entries are read two a cycle. The group takes stream
rows from the third cycle after the claim, and its home atom is loaded into the
group in that cycle. The home-tag entry of the pipeline is written three cycles
after the last far read, or in the fourth cycle after the claim for an atom
without a far list, which is at least seven cycles before the first pair of
the tag can reach the pipeline. At the start of a home cell groups 0, 1 and 2
claim atoms 0, 1 and 2 in every other cycle.

A group has finished its home atom when it has seen R stream rows since it
began to take them, which is once round the circular stream, whatever row it
began with. A group with no unclaimed atom left, or without a free tag, stays
idle and the stream goes on for the others.

The drain marker carries no home cell. The sequencer numbers its drains with an
8-bit count, hands the count to the arbiters as the drain identifier, and
remembers the home cell of the one outstanding drain. The force cache tracks
one drain at a time, so the marker also waits until the previous drain has
been reported done. A home cell with no atoms only pushes its drain marker.

The next home cell starts when its home record has arrived and its 14 cells
are valid in the slot map with the residence the home cell uses. A preparer
looks them up while the current home cell runs, in five cycles per entry, so
a home cell change costs no cycle unless the streamer is behind. This check is
made for a home cell with no atoms too, which keeps every residence loaded
before the drain of its last use.

Filters
-------

Filter l of a group tests lane l of each row against the group's home atom in
four stages after the row register. The group registers the issue register once
more, so its fields meet the row, and forms p_i - shift from its home atom in
that cycle.

====== ================================================================================
Stage  Work
====== ================================================================================
1      d = p_j - (p_i - shift) on each axis, its one's complement magnitude m and
       m >> 16, the bound m < 2^24, and the class-code index from the ID offset o
2      the class code of the offset from the lane's code RAM, the release of a pair
       whose single axis already reaches ``FILTER_RC2``, and the first half of the
       sum of squares
3      the bound of :doc:`numerics`, 4 (s(ax) + s(ay) + s(az)) < ``FILTER_RC2``
4      the push of a pair record or a marker into the FIFO
====== ================================================================================

A lane is a candidate when it holds an atom and the row is taken by the group,
except on the own cell an atom whose index is k or less. A candidate is dropped
when m reaches 2^24 on an axis, when its ID offset is within +-32 and the
class code is excluded, or when it fails the bound. Otherwise a pair record
(see :doc:`formats`) is pushed with the group's tag, and with ``pair14`` set if
the class code is scaled 1-4. The single-axis release in stage 2 compares 2a
with ``axis_limit``, the least integer whose square is ``FILTER_RC2`` or more,
formed at the start of the step, so it releases exactly the pairs with
4 a^2 >= ``FILTER_RC2`` on an axis. It is part of the bound of
:doc:`numerics`, because the truncated squares of stage 3 alone could pass
such a pair, and it frees the FIFO's reservation a cycle earlier for most
candidates of edge and corner cells.

Each lane keeps the 64 class codes of its home atom in eight 16 x 4 LUT RAMs,
of which four words each are used. The group writes 32 code bits a cycle into
all eight lanes in the cycle of the home load and the three after it, the first
word straight from the home record. The last lookup for the previous home atom
is in the cycle of the load and the first for the new one four cycles later,
so no second buffer is needed.

The FIFO holds 16 entries in LUT RAM. Its word is the pair record without
address bits 2:0, which equal the lane, so it is 125 bits wide. A marker keeps
its marker bit, kind and tag, and the rest of its word is not read.

A FIFO's committed count is the entries it holds plus the candidates and
markers in its filter stages. A stream row, claim or drain that would push into
a FIFO is issued only when that FIFO's committed count was at most 14 in the
cycle before, counting the row then entering the stages. Pops, releases and
drops are taken off as they leave their flip-flops, a cycle after they are
decided, so the count may run high but never low, and the FIFO cannot
overflow. The check
reaches the sequencer as one bit per group, the OR of the filters'
flip-flops. In steady streaming about five candidates of a lane are in the
stages, so a FIFO stops the stream at about 10 entries held.

Arbiters
--------

Each group has one arbiter, which serves the group's eight FIFOs and feeds the
group's force pipeline one pair per cycle. In each cycle it

1. pops the marker at the head of each FIFO that has one, without using the
   pipeline slot;
2. picks one FIFO among those whose head is a pair, if it holds a credit of the
   force cache;
3. takes the credit, pops the pair and issues it to the pipeline.

The pick is round-robin among the FIFOs whose committed count is 12 or more,
and otherwise round-robin among all FIFOs with a pair at the head. The pointer
moves to the FIFO after the one served. A taken entry leaves its FIFO at the
next edge, and in the cycle of the pick the arbiter already sees the entry
behind it, so one FIFO can be served in consecutive cycles. The taken pair is
read from the FIFO in the next cycle into a register of that FIFO. The eight
registers are held cleared unless their FIFO was picked, so an OR of them gives
the pair, which reaches the pipeline's input through a further register. A pair
therefore reaches the pipeline three cycles after its pick, and the tokens are
delayed to match.

Credits follow :doc:`force_cache` (Update queues and credits): 96 per pipeline,
one taken for every pair issued, and ``credit_return`` added. The counter takes
an issue one cycle late, and the arbiter issues only when the counter plus the
returns of the cycle before was 3 or more. This keeps the pick off the counter's
carry chain, and never more than 96 credits are in use.

When the end-of-home marker of a tag has been popped from all eight FIFOs, the
arbiter sends a home-end token for the tag down the pipeline behind the tag's
last pair, and the force cache closes the tag's accumulator and adds it into
the home atom's entry. The markers of one group reach every FIFO in the order
they were pushed, so at most one tag completes in a cycle, and the arbiter
counts per FIFO the end-of-home markers popped ahead of the last completed tag.
A tag completes in the cycle in which every FIFO has popped its marker, and its
tag is read from a FIFO that pops the marker with none ahead. When the drain
marker has been popped from all eight FIFOs, the arbiter sends a drain token in
the same way. The drain has passed when the force cache reports
``drain_done``.

Home-side data
--------------

The partner needs its LJ type and charge in the window entry, and the home atom
alone needs its class codes and far list. The two are gathered from the static
records in SDRAM (see :doc:`formats`) at different times.

======================== ================ ===========================================
Gather                   When             Data
======================== ================ ===========================================
window gather            cell load        word 0 of the static record of each atom
home gather              before home use  word 0 of each position record of the
                                          cell (for the IDs), words 0 to 5 of each
                                          static record, and the far list entries
======================== ================ ===========================================

An atom therefore costs one 1-word gather at each window load and one 6-word
gather once per step, plus its far list if it has one. Word 0 is read by the
home gather for the far list length. Keeping the class codes of all window
atoms would take 8,192 x 133 bits, 60 EBRs, and keeping type and charge of all
atom IDs on chip would take 32,768 x 21 bits, 38 EBRs, so neither is done.

The home store is a ring of eight home records, one home cell each, so the home
gatherer can run up to seven home cells ahead of the sequencer. A home record
holds one 144-bit home word per atom, and the far pool is a ring of 2,048 far
entries of 18 bits, allocated in gather order. Their layouts are given in
:doc:`memory` (Stream items). The core stores bits 16:0 of a far entry, in two
memories by index parity, so that two consecutive entries are read per cycle.
A ring record and its far entries are freed by a home free item, sent when the
far list of the last atom of the cell has been copied, or when the sequencer
passes the cell because it is empty.

Slots and residences
--------------------

A residence is the time a cell spends in one slot. A cell of plane z, for z of 1
or more, has one residence, from its first use as an upper neighbour of home
plane z - 1 to its last use in home plane z. A cell of plane 0 has two:
residence A covers home plane 0, and residence B covers the last home plane,
where plane 0 is the upper neighbour. The last use of a residence is the latest
home cell, in sweep order, that uses the cell within the residence's home
planes, counting the wrap in x and y. For the usual cells of the home plane it
is the cell itself, for x = 0 it is the end of the row, and for row 0 it is
in the last home row of the plane, because the last row reaches row 0 across
the wrap in y. Row 0 of a plane therefore stays until the plane ends.

The core computes the last use of each residence when its loaded item arrives.
For cell (x, y, z) of an n_x x n_y x n_z grid, with w(c, n) = n - 1 if c is 0
or n - 1 and c + 1 otherwise:

=============================== ==============================================
Residence                       Last use (x, y, z)
=============================== ==============================================
y > 0, not B                    (x, y, z) if x > 0, (n_x - 1, y, z) if x = 0
y = 0, not B                    (w(x, n_x), n_y - 1, z)
B                               (w(x, n_x), w(y, n_y), n_z - 1)
=============================== ==============================================

The slot map has one entry per cell: a valid bit, the residence B bit, the
slot, the atom count, and the home cell of the residence's last use. Exactly
one residence of a cell may hold a slot at a time, and a loaded item for a cell
whose entry is still valid is a fault of the step.

The streamer loads residences in need order: by the home cell of their first
use, and within one home cell in the entry order of the stream table. A
residence is loaded when a slot is free and all its position records are in
SDRAM, which is when ``FIRST_MISSING`` is past the cell's last record (see
:doc:`protocol`). While a residence waits for its records, which only happens
while the position frames arrive, a residence at most 128 places later in need
order whose records have arrived may be loaded first. A load reads the cell's
position records, gathers word 0 of each atom's static record, checks that each
atom lies inside the cell, and writes the window entries. A residence B load
also reads the partial forces of the cell from SDRAM and adds them into the
slot's force cache entries through the preload port. The slot becomes valid
when all of this is done.

With 128 slots and planes of 64 cells, home plane z holds its own plane and
plane z + 1. Rows of plane z free up as the home rows end, and the streamer
fills them with plane z + 2 in need order, rows ny - 1, 0 and 1 first. They are
needed by the first home row of plane z + 1, so a plane change does not wait for
the streamer.

A plane 0 cell may be loaded for residence B only after residence A has retired
and its partial forces have been written to SDRAM. This holds on all grid
sizes, and a cell never holds two slots. On a 4 x 4 x 4 grid all 64 cells fit in
the 128 slots, so a streamer that only looked for free slots would load residence
B of plane 0 while home plane 0 is still being swept, and would read partial
forces that are not yet written. An 8 x 8 x 8 grid does not show the fault because
the slots run out first.

Retirement and readout
----------------------

When the drain of home cell h has passed, each residence whose last use is h
or earlier retires. A scanner reads the slot map one cell per free cycle and
requests the readout of the first retired residence it finds, and clears its
entry in the cycle after the force cache accepts the request. The force cache reads out and
clears the 64 entries in idle cycles of its lane engines, at least 6 cycles
each (see :doc:`force_cache`), and each entry goes on the return stream. The
force writer puts the sums of a residence A in the partial-force region of
SDRAM as 128-bit records, and the other residences' sums, saturated to 32
bits, in the final-force region as force records. The slot goes back to the
streamer once its last entry is in SDRAM, so a free slot of plane 0 also means
that its partial forces are written. A force frame is sent once all its records
are final.

The last home plane uses plane 0 again through residence B, whose partial
forces were read back at load, so plane 0 finishes last. After the last home
cell the final drain retires the remaining residences. When none is left and
the last entry is on the return stream, the core sends the done item and then
reports the end of the step.

Step header checks
------------------

The step header is checked before any position record is written, as given in
:doc:`protocol` (Step header). A step is refused, naming the first bad cell,
unless each cell count is at most 64, no cell outside the grid has atoms, and
the counts add up to the record count. The first check keeps each cell within
its slot, because atom 64 of a cell would land in the next slot's rows.

The streamer checks each atom as its cell is loaded, comparing each coordinate
with the cell's bounds c ``CELL_EDGE`` and (c + 1) ``CELL_EDGE``. An atom outside
the cell it was sent in sets ``CELL_MISMATCH``, because it can lose pairs, and
the step is still computed.

Core ports
----------

The write ports of the window, the home store and the far pool are on
``sdram_clk`` and are those of :doc:`units` (Window and home store). The other
ports are on ``core_clk``, and each is a valid/ready pair with its data, a
transfer happening at a rising edge at which both are 1. The load, return and
table ports meet the read or write side of a Gray-pointer FIFO, and the start,
abort and finished ports the two sides of word handshakes.

==================== ====== ===== ==============================================
Port                 Width  Dir   Meaning
==================== ====== ===== ==============================================
``start_*``          213    in    grid (3 x 4), cell edges (3 x 27), ``RC2``,
                                  ``FILTER_RC2`` (19), ``TABLE_EXP`` (8),
                                  ``FORCE_SHIFT`` (12), ``SCALE14_LJ`` (32)
``abort_valid``      1      in    drain and clear
``finished_status``  8      out   the status below, once per step or abort
``crossing_held``    1      in    the load or return FIFO is held by a reset
                                  of either side
``table_data``       108    in    select 107:106, entry index 105:96, entry
                                  95:0, as the pipeline's table port takes them
``load_data``        128    in    a load stream item
``return_data``      128    out   a return stream item
==================== ====== ===== ==============================================

The stream items are those of :doc:`units`, laid out as in :doc:`memory`
(Stream items).

======== ==================================================================
Bit      Status
======== ==================================================================
0        ``CONTRIB_SAT`` of any pipeline
2        ``FP_OVERFLOW`` of any pipeline
3        ``CLOSE_CONTACT`` of any pipeline
5        the step was aborted
6        fault: a start item in mid-step, a second residence of a cell, a
         home record for another cell or count, a drain reported out of
         turn, a FIFO overflow or a force cache protocol error
======== ==================================================================

Bits 1 and 4 (``OUT_SAT`` and ``CELL_MISMATCH``) are the streamer's, and bit 7
is zero. The pipeline flags and the fault registers of the slot map, the
preparer, the sequencer, the filter groups and the force cache are cleared when
a step is taken. Bit 6 therefore reports only faults that arose in the step, and
once set it stays set until the step is reported.

A step is taken only when the core is idle and the force cache and the slot map
have finished clearing. The core then forms the box edges, the plane and cell
counts and ``axis_limit`` in at most about 530 cycles, drops load items up to
the start item, and begins. The table port is taken only while no step is held,
and no port takes a transfer while ``rst`` is high.

Abort and reset
---------------

An abort stops the sequencer at once. Rows already issued finish their filter
stages, and once no drain is outstanding the sequencer pushes a drain marker
and waits for its ``drain_done``. The core then clears the force cache and the
slot map, drops load items and return items meanwhile, lets a readout already
accepted run to its end with its entries dropped, sends the done item that
closes the attempt on the return stream, and reports the status with the abort
bit. A loaded item that the slot map is still working on is dropped with the
others, and it is neither checked nor stored, because the slot map reads the
item at the head of the load stream until it stores it and gives the item up
when the head is no longer offered. Nothing of the aborted attempt remains in
the force cache, the slot map or the home queue. An abort while no step is
held is reported at once, without a done item. The streamer must push nothing
of an aborted attempt once the abort has reached it. Items already in the load
FIFO are dropped while the core drains and clears, which takes at least 1,024
cycles, so a start item of the aborted attempt cannot begin the next step.

The window, home store and far pool write ports are plain memory writes and
are taken in any state. The streamer writes a slot or a home record only while
it owns it, as :doc:`units` states.

A reset of ``core_clk`` empties every FIFO and stage, and the force cache and
the slot map clear themselves after its release, in 1,024 and 512 cycles. Table
and home-tag contents are kept. The crossings around the core are reset with it,
so a step in flight is lost and must be started again.

A reset of ``sdram_clk`` alone restarts the message engine and the streamer,
which then neither abort nor end the step that the core holds. The core sees the
reset through ``crossing_held`` and drops the step. It stops and clears as for
an abort, but sends neither the done item nor the finished status, because the
restarted side expects nothing of that step. A status already waiting to leave
is withdrawn. The core is idle again once the force cache and the slot map have
cleared, and the next start is taken as usual.

Memories
--------

====================== ================================= =====
Memory                 Organization                      EBRs
====================== ================================= =====
window                 8 lanes x 1,024 x 117             56
home store             8 home records x 64 atoms x 144   4
far pool               2 x 1,024 x 17                    2
slot map               512 cells x 25                    1
====================== ================================= =====

The filter FIFOs take 32 LUT RAM blocks of 16 x 4 bits each, 768 in all,
because the arbiter never reads the marker bit of the payload and synthesis
removes the block that would hold it. The
cell table of the streamer gives each cell's first record index, from which
the streamer and the home gatherer address the position records.

Verification
------------

``make -C tests/rtl/core test`` builds the model, makes the reduced systems of
every kind with ``sdm-sysgen``, a 4 x 4 x 4 box cut from the full dense system
and the crowded system of ``tests/cases``, writes their setups with
``sdm-tablegen``, and runs the Verilator testbench on each. The testbench loads
the tables through the table port and plays the streamer: it loads residences
in need order into random free slots with the plane 0 rule, gathers home
records and far entries, pushes the items with random gaps, takes the return
stream with random stalls, keeps the partial sums of residence A and preloads
them for residence B. It compares every final 36-bit sum and the flags with
``sdm-model``, checks that entries past a cell's count are zero, that every
home record is freed once, and that the pairs issued equal the model's
``filter_passed``.

================ ==================================================================
Run              Purpose
================ ==================================================================
each kind        dense, full64, cutoff, exclusions and wrap, with return stalls
                 and load gaps
dense-steady     the pipeline use without stalls or gaps
worst            the accumulator worst case with a force LSB of 2^-40, with
                 ``CONTRIB_SAT`` and ``OUT_SAT``
dense4           the plane 0 residence rule on a 4 x 4 x 4 grid
crowded          three home atoms whose 13 partners all sit in lane 0 of even
                 slots, and the run requires updates of one entry by all three
                 pipelines within four cycles
abort            an abort after 30% to 70% of the pairs, then the step again
reset            a reset of the core in mid-step, then the step again
crossing-reset   ``crossing_held`` in mid-step, after which the core must become idle
                 without a done item or a finished word, then the step again
naive-reload     a streamer that breaks the plane 0 rule, which must be reported
                 as a fault
grid8            an 8 x 8 x 8 grid of 4,194,304 u cells with three atoms each,
                 written by ``tests/top/sparse.py``, whose ``FILTER_RC2`` of
                 16,384 needs an axis limit of 128, with return stalls and load
                 gaps
================ ==================================================================

A run that fails is reported, and the bench fails unless
``tests/rtl/core/known_misses.txt`` lists the run with its reason. A listed run
that passes also fails the bench.

Six planted faults, each built into a copy of the unit's RTL, must each make
its run fail: a filter that drops lane 3, a shift of the wrong sign, a bound
limit one step too low, a home-end token after the first marker of a tag, a
row-end cell that retires at its own home cell, and a core that ignores
``crossing_held``. ``make -C tests/rtl/core ooc`` places and routes a filter
group with its arbiter, and the sequencer with the window, at 120 MHz on two
seeds each, and ``make -C tests/rtl/core utilization`` synthesizes each unit
alone.
