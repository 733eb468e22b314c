Force cache
===========

The force cache holds one 108-bit force sum for each of the 8,192 window
entries and adds every pair result into it. Each of the three force pipelines
delivers at most one partner update per cycle, which adds the contribution c
to the partner's entry. The home side of each pair (-c) is summed in a home
accumulator of the pipeline's group and tag, and the accumulator is added into
the home atom's entry once the pipeline reports that the home atom has ended.
All additions are 36-bit two's-complement integer additions, so the contents
of the cache do not depend on the order in which updates arrive or stall. The
cache also reports when a drain has passed, reads out and clears retired cell
slots, adds partial sums read back from SDRAM, and clears itself after an
abort or a reset.

The cache runs on ``core_clk``. Every read-modify-write (RMW) goes through one
of eight lane engines, one per lane, and an update that meets an update to the
same entry still in the engine takes the forwarded sum, so updates to one entry
can issue in consecutive cycles without a stall.

Entries and memories
--------------------

An entry holds x in bits 35:0, y in 71:36 and z in 107:72 (see :doc:`formats`,
Force cache entry). The entry of window address a (slot ``a[12:6]``, atom
``a[5:0]``) belongs to lane ``a[2:0]`` and to bank ``2 a[2:0] + a[6]``, at
word ``{a[12:7], a[5:3]}`` of that bank, as for the window.

The two banks of a lane share one lane engine and are placed in one memory of
1,024 words of 108 bits, bank parity ``a[6]`` selecting the upper or lower half.
The lane word is therefore ``{a[6], a[12:7], a[5:3]}``. A lane memory takes six
EBRs in the 1,024 x 18 organization, 48 EBRs for the cache, the same as 16
banks of 512 x 108. The memory has one read port and one write port, and an
engine reads and writes one word each per cycle.

Interfaces
----------

All ports are synchronous to ``core_clk``. The pipeline ports of pipeline p
(p = 0 to 2) come from the force pipeline of group p, and group p owns the home
tags (p, 0) to (p, 3).

========================= ====== ===== ==========================================
Port                      Width  Dir   Meaning
========================= ====== ===== ==========================================
``pipe_valid[p]``         1      in    a pair beat
``pipe_write[p]``         1      in    1 to add c, 0 for an excluded or
                                       out-of-range pair (returns its credit)
``pipe_tag[p]``           2      in    home tag of the pair
``pipe_address[p]``       13     in    partner window address
``pipe_cx/cy/cz[p]``      25     in    contribution c, two's complement
``pipe_home_end[p]``      1      in    home-end token
``pipe_home_end_tag[p]``  2      in    tag whose home atom has ended
``pipe_drain[p]``         1      in    drain token
``pipe_drain_id[p]``      8      in    drain identifier
``credit_return[p]``      2      out   credits returned to arbiter p
========================= ====== ===== ==========================================

A beat, a home-end token and a drain token may share a cycle. Their order
within the cycle is the beat first, then the home-end token, then the drain
token. The fields of a beat are ignored when ``pipe_valid`` is 0, and c is
ignored when ``pipe_write`` is 0.

========================= ====== ===== ==========================================
Port                      Width  Dir   Meaning
========================= ====== ===== ==========================================
``claim_valid``           1      in    open a home accumulator
``claim_group``           2      in    group, 0 to 2
``claim_tag``             2      in    tag
``claim_address``         13     in    window address of the home atom
``tag_free``              12     out   bit 4 g + t is 1 while tag (g, t) is free
``drain_done``            1      out   a drain has passed, for one cycle
``drain_done_id``         8      out   its identifier
``clear``                 1      in    clear the cache, one-cycle request
``flag_clear``            1      in    clear ``protocol_error``, once at the
                                       start of each step
``busy``                  1      out   a clear is pending or running
``protocol_error``        1      out   sticky, see Protocol errors
========================= ====== ===== ==========================================

========================= ====== ===== ==========================================
Port                      Width  Dir   Meaning
========================= ====== ===== ==========================================
``readout_request_valid`` 1      in    read out and clear a cell slot
``readout_request_ready`` 1      out   request accepted at this edge
``readout_slot``          7      in    the slot
``readout_valid``         1      out   an entry is offered
``readout_ready``         1      in    the entry is taken at this edge
``readout_address``       13     out   its window address
``readout_data``          108    out   its sum
``readout_last``          1      out   the entry is atom 63 of the slot
``preload_valid``         1      in    add a partial sum into an entry
``preload_ready``         1      out   the preload is taken at this edge
``preload_address``       13     in    window address
``preload_data``          108    in    partial sum, same layout as an entry
========================= ====== ===== ==========================================

A transfer on a valid/ready port happens at a rising edge at which both are 1.
Every output is driven directly from a register. The pipeline ports are
registered before use, in stage I below, and the other inputs act at the edge
at which they are sampled. The reset ``rst`` is asserted asynchronously and released
synchronously, and is active high.

Update path
-----------

In the stage list below, cycle numbers count from the cycle in which a beat is
in stage I, one cycle after it was on the pipeline ports.

======== =========================================================================
Stage    Action
======== =========================================================================
I        The beat is in the input register. A beat with ``pipe_write`` 1 is
         written into the update queue of its pipeline and -c is added into
         home accumulator (p, tag). A beat with ``pipe_write`` 0 returns its
         credit. Home-end and drain tokens are processed.
Queue    The update waits in its queue. It can reach the head in cycle I + 3 at
         the earliest.
P        The lane engine picks the update. The update leaves its queue and its
         credit is returned.
S0       The S0 register drives the lane memory's read address.
S1       The memory word is read. At the end of the cycle the operand register
         takes the read word, or the engine's sum register (k2 forwarding),
         or zero for k1 forwarding, a take or a clear.
S2       The sum is formed, the OR of the k1 copy and the operand register
         plus the increment. At most one of the two is nonzero. The sum is
         written into the lane memory at the end of the cycle, into the sum
         register and, for k1, into the k1 copy.
S3       The sum register and the k1 copy hold the result for forwarding.
======== =========================================================================

Update queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline has one update queue, a FIFO of 512 entries in three EBRs. An
entry is split over two memories written at the same index. The narrow memory
holds the partner address and the top three bits of cz (16 bits) and feeds two
head slots in flip-flops. The wide memory holds the other 72 bits of c and is
read in every cycle at the pop pointer, the index of the head, so the c of an
update picked in cycle n is at the memory output in cycle n + 1 with no select
of its own. Updates leave a queue in the order they entered it. There is no
queue per bank, because a pipeline writes at most one update per cycle and one
memory per pipeline serves all 16 banks.

======================== ===========================================================
Queue state              Meaning
======================== ===========================================================
memory part              entries written and not yet read into the slots, in order
read in flight           the entry read from the narrow memory in the previous cycle
head slots               two entries with valid bits, the older valid one is the head
write pointer            index of the next entry to be written
pop pointer              index of the head, advanced by every pop
occupancy                write pointer minus pop pointer, modulo 512
======================== ===========================================================

In every cycle the queue does the following, all from the state at the start of
the cycle:

1. The head leaves its slot if its lane engine picks it (pop).
2. The read in flight, if any, is written into a free slot.
3. If the memory part is not empty, its oldest entry is read when the slots and
   the read in flight hold at most one entry between them, or when there is a
   pop.
4. An update in stage I with ``pipe_write`` 1 enters the memory part, where it
   can be read from the next cycle on.

The two slots keep the head data off the path of the pop, which only moves the
slot pointers, the pop pointer and the narrow memory's read enable. The wide
memory is never written at the index it reads, except when the queue is
empty, and its output is then not used.

Credits are counted per pipeline. Arbiter p keeps a counter that is set to
``CREDITS`` = 96 by reset, issues a pair only when the counter is above zero,
and decrements it for every pair it issues, whatever the pair turns out to be.
Home-end and drain markers take no credit. The cache adds to the counter
through ``credit_return[p]``, which in cycle n + 1 gives the number of credits
freed in cycle n: one for a pop of queue p and one for a beat of pipeline p in
stage I with ``pipe_write`` 0. So the count is 0, 1 or 2. A credit therefore
stands for one entry of queue p from the pair's issue until the update leaves
for its lane engine, and a queue never holds more than ``CREDITS`` entries.

Credits are not divided by bank. A pair for a crowded bank waits in the queue
rather than at the arbiter, and its queue holds the later updates of the same
pipeline behind it until it has been served (head-of-line blocking). The
derivation of ``CREDITS`` is given under Sizing.

Lane engines
~~~~~~~~~~~~

Engine l serves the queue heads whose address has lane l, the wide operation
register W, the readout unit and the clear sweep. In every cycle it picks at
most one operation, chosen in this order:

1. During the clear sweep, a clear of the sweep word.
2. W, if it is valid and has lane l. W is never refused, so it is picked in
   the cycle after it was loaded.
3. A queue head with lane l. When several heads want the engine, the head of
   the pipeline that comes first in the order m, m + 1, m + 2 (mod 3) is
   granted, where m = n mod 3 in cycle n, counted as for the turns of W (see
   Home accumulators).
4. The pending take of the readout unit, if it has lane l and the operation in
   S0 of this engine is not valid or has another lane word.

The operation kinds are:

========= ====================== ====================================================
Kind      Increment              Result written
========= ====================== ====================================================
update    c, sign-extended       operand + c
add       108-bit value of W     operand + value
take      0                      0, and the operand goes to the take register
clear     0                      0
========= ====================== ====================================================

An engine has these registers. The stage registers have a valid bit and hold
the lane word and the kind. The cache knows the source of each operation
(pipeline p, home tag, preload or readout) from its pick cycle, because every
engine has the same latency.

============== ==================================================================
Register       Contents
============== ==================================================================
S0             operation picked in the previous cycle, whose word is the read
               address
S1             operation whose memory read is in progress, with its k1 and k2
               flags
S2             operation being added, with its operand register, the k1 copy
               of the sum and four increment registers
S3             the sum register
take register  the entry read by a take, one cycle after its S2, zero otherwise
============== ==================================================================

Several of these registers are kept as one register per source, each zero
unless its source was picked, so that the value is the OR of the copies and no
select is needed in front of them. The S0 word has five copies (the sweep or
W, one per pipeline, and the take), and the S2 increment has four (W and one
per pipeline, c of 25 bits whose sign is extended in the carry cells). The cache keeps W in the same way,
with one copy for each group and one for the preload.

An operation picked in cycle n - 1 is in S0 in cycle n. Its memory read is
taken at the edge that ends cycle n, and its write at the edge that ends cycle
n + 2. A read sees the writes taken at earlier edges only, and the result of a
read and a write of one word at the same edge is not used. The two operations
picked before it are therefore not yet in the word that it reads, and their
sums are forwarded. The read address comes straight from the S0 register,
because the route to the six EBRs of a lane is long.

========== ================================================= ===========================
Name       Condition                                         Operand used in S2
========== ================================================= ===========================
k1         the operation picked one cycle before it is       k1 copy of the sum, with
           valid with the same lane word (checked in S0      the operand register zero
           against S1)
k2         the operation picked two cycles before it is      sum register, taken into
           valid with the same lane word (checked in S0      the operand register at
           against S2)                                       the end of S1
none                                                         the word read from memory
========== ================================================= ===========================

k1 takes precedence over k2, because the sum of the newer operation already
contains that of the older one. Both checks are made one stage early and
registered, so the k2 select and the resets of the k1 copy and the operand
register come from flip-flops. The k1 copy is loaded with the sum at the end
of S2 only when the next operation is k1 and is not a take or a clear, and is
zero otherwise. The operand register is zero for k1, a take and a clear. A
take or a clear therefore adds a zero increment to zero and writes zero, and
the zero is forwarded like any other result.

The S2 add is one 36-bit chain of carry cells (CCU2C) per axis, and the OR of
the k1 copy and the operand register is placed in their LUT4s, which an
inferred adder leaves with two inputs unused. The increment enters as two
halves, a and b, which are never both nonzero and are ORed in the same LUT4.
For bits 0 to 24 a is the OR of the W copy and the copies of pipelines 0 and 1,
and b the copy of pipeline 2. For bits 25 to 35 a is the W copy and b the sign
of the head copies, one OR per axis, so the sign extension needs no LUT per
bit. For bit i the LUT4 computes the propagate (a[i] | b[i]) ^ (copy[i] |
operand[i]) with a on input A, b on B, the copy on C and the operand on D
(INIT 0x111E). The generate is taken from INIT[3:0], the half of the table with
C and D low, which gives a[i] | b[i], and that is the value of the other addend
whenever the propagate is 0. The home subtractors use the same chain with
another INIT (see Home accumulators). The simulation models use plain ORs and
adders, and the unit testbench proves them equal to the carry cells with the
CCU2C model of yosys.

A take is never picked directly behind an operation to the same word (rule 4
above), so the entry it reads out never needs the k1 copy. Its take register
is loaded from the read word or, for k2, the sum register at the end of S1,
and then moves through one more register, so it holds the entry one cycle
after S2 as the operand register did before it was zeroed for takes.

Home accumulators
-----------------

There are 12 home accumulators, one for each group and tag, each with three
36-bit sums, a window address and a state. The sums of a group are kept in
distributed RAM with one write port and one read port, which the group's beats
and the load into W share. The addresses of all 12 share one distributed RAM of
16 words at index 4 g + t, because claims come one at a time and only the group
whose turn it is can load W. Its read index is registered a cycle ahead, from
the turn of the next cycle and the lowest tag of that group that will be
closed. Each sum has a kept bit, and a sum whose bit is 0 reads as zero, so a
free accumulator reads as zero. A load into
W and the clear sweep clear only the bit, and the RAM is written by beats
alone. The bit enters the subtractor of a beat as an AND in its carry cells
(INIT 0x9595, carry in 1), and the W load as part of its group enable.

========== ======================================================================
State      Meaning
========== ======================================================================
free       ``tag_free`` is 1 and a claim may open it
open       claimed, takes -c from every beat of its pipeline and tag
closed     home-end seen, waits to be loaded into W
adding     in W or in a lane engine as an add
========== ======================================================================

=========================================== ========= ============================
Event                                       From      To
=========================================== ========= ============================
claim of (g, t) at an edge                  free      open, address stored
beat in I with ``pipe_write`` 1 and tag t   open      open, sum - c, kept bit set
home-end t in I                             open      closed
loaded into W, kept bit cleared             closed    adding
the add is written (end of S2)              adding    free
clear sweep starts                          any       free
=========================================== ========= ============================

The cache keeps no count of a tag's pairs in flight. The arbiter sends the
home-end token after the last marker of the tag has left all eight FIFOs, with
the same latency as a pair, so every pair of the tag arrives on the same
pipeline before the token, or in the same cycle, and is added in stage I first.
A tag that ends without any pair is added like any other, with a zero sum.

The groups take turns at W, group n mod 3 in cycle n, where cycle 0 is the
first cycle in which ``busy`` is 0 after a clear or a reset. The turn register
is set to group 0 in the last cycle of the clear sweep, so in cycle 0 group 0
may load W and the head of pipeline 0 comes first at the lane engines.

In its turn a group loads its lowest closed tag into W, unless it has a beat
with ``pipe_write`` 1 in stage I in that cycle, because the beat needs the
group's RAM port. A tag whose home-end token is in stage I in cycle n can be
loaded from cycle n + 1, and it becomes free at the end of the fourth cycle
after its load. In a cycle in which no accumulator is loaded, W takes the
preload register if that is valid. W is picked in the cycle after it is
loaded, because an add is never refused by its lane engine. During the sweep W
is not loaded.

A home add therefore needs no queue entry and no credit. It waits in its own
accumulator, for a cycle without a beat of its group, and then takes the first
lane-engine cycle. A group whose pipeline delivers a beat in every cycle holds
its closed tags until the first gap, and the sequencer then runs out of free
tags and stops claiming, which makes a gap.

Drain
-----

The sequencer pushes a drain marker into all 24 FIFOs, and each pipeline
delivers it as a drain token. When the tokens of all three pipelines have
arrived, and every update and home add that arrived before them has been
written into the lane memories, the cache asserts ``drain_done`` for one cycle
with the identifier. Only one drain may be outstanding, so the sequencer must
not push the next drain marker before ``drain_done`` of the previous one.

======================== ==========================================================
Register                 Meaning
======================== ==========================================================
``seen[p]``              the drain token of pipeline p has arrived
``written_pointer[p]``   pop pointer of queue p three cycles before, which counts
                         the updates of pipeline p written to memory
``drain_target[p]``      write pointer of queue p after the cycle of its token
``drain_reached[p]``     ``written_pointer[p]`` has met ``drain_target[p]``
``home_pending[p]``      4 bits, tags of group p whose add the drain waits for
``drain_id``             identifier of the outstanding drain
======================== ==========================================================

When the drain token of pipeline p is in stage I, ``seen[p]`` is set,
``drain_target[p]`` takes the value that the write pointer of queue p will
have at the end of the cycle (counting the beat of the same cycle),
``drain_reached[p]`` is cleared, and ``home_pending[p]`` takes the tags of group
p that will be closed or adding at the end of the cycle. The updates of p still
to be written for the drain are then ``drain_target[p]`` minus
``written_pointer[p]``, until the two meet, after which there are none. A bit of
``home_pending[p]`` clears when its tag becomes free. In a cycle in which every
``seen`` bit is set, every pipeline has met its target and every
``home_pending`` is zero, the drain has passed, the drain registers are cleared
and ``drain_done`` is 1 in the next cycle.

An update is written at the end of S2, three cycles after its pop, and updates
of a pipeline are written in queue order, because a queue releases in order and
every engine has the same latency. The writes that bring
``written_pointer[p]`` up to the target are therefore exactly the updates that
arrived before the token. Updates that arrive after a token may be written
before ``drain_done``.

A drain waits for no open accumulator, because the claims of the next home
cell can open tags before the drain token arrives. The sequencer must therefore
push the end-of-home marker of every home atom of a cell before the cell's drain
marker, or the last home sums of the cell are not in its entries at
``drain_done``.

Readout and retirement
----------------------

After ``drain_done`` of a drain whose marker followed the last use of a slot,
the sequencer may request its readout. A request is accepted when the readout
unit is idle and the cache is not busy. The unit then takes atoms 0 to 63 of
the slot in order, one take at a time. A take is picked when no take is in
flight, the readout register is empty, and the take's lane engine has nothing
else to do (rule 4 of the lane engines). The entry becomes zero in the write at
the end of the take's S2. The operand is held for one cycle in a take register
of its lane, which is zero except after a take, so the readout register loads
the OR of the eight take registers, together with the address and
``readout_last``. The register is offered on the readout port until it is
taken, so an entry leaves at most every six cycles and a slot takes at least
384 cycles. The unit becomes idle when the last entry has been taken.

Preload
-------

A preload is accepted into the preload register when it is empty and the cache
is not busy, and moves into W in a cycle in which no accumulator is loaded. It
is then added into its entry like a home add. A preload can be made at any
time, because additions commute, but the streamer makes it after the slot's
readout of residence A and before the first update of residence B (see
:doc:`sweep`).

Clear and reset
---------------

A clear zeroes every entry and frees every accumulator. It is requested by
``clear`` and by the release of reset, and ``busy`` is 1 from the request until
the sweep ends. The sweep is started in a cycle in which a clear is pending,
the preload register is empty and the readout unit is idle, and the cache was
quiescent in the previous cycle. Quiescent means that every queue, S0, S1, S2
and W are empty, no accumulator is closed or adding, no drain is outstanding,
and no beat with ``pipe_write`` 1, token or load of W is processed in that
cycle. Because nothing new is accepted while ``busy`` is 1, the state is still
quiescent when the sweep starts. The sweep frees every accumulator and clears every kept bit in its first
cycle, and clears word w of all eight lane memories in cycle w, for 1,024
cycles.

After an abort, the sequencer pushes a drain marker as for a retirement, waits
for its ``drain_done``, and then requests the clear. Open accumulators of the
aborted attempt are freed without an add, and nothing of that attempt remains in
the cache when ``busy`` falls.

A reset empties the queues, stages, W and the readout unit, marks every
accumulator free, clears the kept bits, the drain registers and
``protocol_error``. The
memories keep their contents, and the sweep that follows the release zeroes
them. While ``busy`` is 1 the cache accepts no claim, preload or readout
request, and ``readout_request_ready`` and ``preload_ready`` are 0. The credit
counters of the arbiters are reset by the same reset, which empties the queues
they count.

Ordering promises
-----------------

===================================================== ==============================
Situation                                             Outcome
===================================================== ==============================
updates and adds to one entry, in any order or        the entry ends with the exact
timing, from any pipelines, W and preloads            sum of all of them
an update meets an update to the same entry in its    forwarded, never stalled
engine (k1 or k2)
two heads want one lane engine in one cycle           rotating order, the other waits
W and a head want one lane engine                     W first
a take and anything else want one lane engine         the take waits
updates of one pipeline                               written in arrival order
home add of (p, t)                                    after every -c of its pairs
``drain_done``                                        after every update and home
                                                      add that arrived on a
                                                      pipeline before that
                                                      pipeline's token
a take and a later update to the same entry           the update lands in the
                                                      cleared entry, never lost
===================================================== ==============================

The order of writes to different entries, and between pipelines, is free.

Protocol errors
---------------

``protocol_error`` is set when any of these happens, and stays set until
``flag_clear`` or a reset. The operation that caused it is otherwise carried out as far as the
state allows, so a test can continue. A transfer that the ready signals refuse
is not an error. Beats, tokens and claims that arrive while ``busy`` is 1 are
ignored.

============================================================================== ====================
Cause                                                                          Checked
============================================================================== ====================
queue p holds more than ``CREDITS`` entries                                     next cycle
a beat with ``pipe_write`` 1, or a home-end token, for a tag that is not open  stage I
a claim of a tag that is not free                                              claim edge
a drain token from a pipeline whose ``seen`` bit is set                        stage I
a drain token whose identifier differs from that of the outstanding drain      stage I
a beat with ``pipe_write`` 1, a token or a claim while ``busy`` is 1           stage I, claim edge
============================================================================== ====================

Sizing
------

A pipeline delivers its beats about 50 cycles after the arbiter issues them
(48 cycles in the force pipeline and the registers on either side). A credit
then comes back after at least 4 more cycles in the cache (stage I, the queue
read, the head slot, the pop) and 1 cycle in ``credit_return``, and the
arbiter uses it in the next cycle. For one pipeline to issue every cycle, the
credits must cover about 56 cycles, and 96 leave 40 cycles for a longer
pipeline or a queue that backs up. The queue memory holds 512, so the credit
count can be raised without new memory.

The three queues take 9 EBRs in addition to the 48 of the lane memories. The
same 96 entries of 88 bits per pipeline in distributed RAM would take about
2,500 LUTs.

Logic cells below count a LUT4 as one, a carry cell as two and a distributed
RAM cell (TRELLIS_DPR16X4) as four, from yosys synthesis of each part. A lane
engine takes 378: 108 for the carry cells of the three 36-bit adders with the
ORs of the increment halves and of the k1 copy and operand inside them, 108 for
the k2 select, 78 for the ORs of the increment copies (bits 0 to 24 and one
sign per axis), and the rest for the pick, the OR of the S0 word copies and
control. The eight engines take 3,024, the three home accumulators 873 (291
each with their sums in distributed RAM), the three queues 339, and W, the
shared home addresses, the readout OR of the eight take registers (324), the
drain logic and the pops the rest, about 5,000 in all. The registers per source trade
selects for flip-flops, and the cache takes about 9,700 flip-flops.

Each lane adder has seven sources (four increment copies, the read word and
the two forwarded sums), and the LUT4 of a carry cell can take four of them
only as the OR of two on each side, because its generate comes from the half
of the table with C and D low. Merging the other three takes one LUT4 per bit
on each side, so 216 LUT4s and 54 carry cells per engine are the least this
structure allows, and the readout OR (three LUT4s per bit for eight sources)
is in the same position.

Eight lane engines give eight RMWs per cycle against three updates per cycle
and about one home add per 30 cycles. Each arbiter serves its eight FIFOs in
turn and filter l of a group produces only partners in lane l, so the three
heads usually want different engines. When the three heads want random lanes,
the expected number of distinct engines is 8 (1 - (7/8)^3) = 2.64 per cycle,
which would hold the pipelines to about 88% use if the heads were never spread
by the arbiters' rotation. The 85% use assumed by the rates stays inside that
estimate.

The largest pile-up on one engine is the case of a home cell with three atoms
whose 13 half-shell cells each hold one atom in lane 0 with the same slot
parity. The three pipelines deliver 39 updates for one bank within about 13
cycles, and engine 0 writes them in 39 cycles. Each queue holds at most 13 of
them, far below its credits, and nothing waits at an arbiter.

Replay files
------------

A replay file drives the cache from a testbench cycle by cycle. Its first line
is ``sdm-cache-replay 1`` and its second ``credits N``, the credit count of
every arbiter for the run. Every following line is a comment starting with
``#`` or an event ``CYCLE KIND FIELDS``. Cycle 0 is the first cycle after
``busy`` falls following reset, events are in non-decreasing cycle order, and
an event puts its values on the ports during that cycle, so they are sampled at
the edge that ends it. Numbers are decimal, and c and the sums are signed.

========================================== ============================================
Event                                      Ports
========================================== ============================================
``C beat P WRITE TAG ADDRESS CX CY CZ``    a beat of pipeline P
``C end P TAG``                            a home-end token of pipeline P
``C drain P ID``                           a drain token of pipeline P
``C claim G T ADDRESS``                    a claim
``C preload ADDRESS X Y Z``                preload valid from cycle C until accepted
``C readout SLOT``                         readout request from cycle C until accepted
``C clear``                                ``clear`` for one cycle
``C done ID``                              ``drain_done`` must be 1 with ID in cycle C
========================================== ============================================

The readout port is always ready in a replay. The testbench takes a credit of
pipeline P when a beat is on the ports and gives it back in the cycle after
``credit_return`` reports it, as an arbiter directly in front of the cache
would, and fails if a beat finds no credit. It also fails if
``protocol_error`` is set, if a ``done`` line does not hold, or if
``drain_done`` comes in a cycle that no ``done`` line names. At the end it
drains the cache, reads out every slot and compares all 8,192 entries with its
own sums.
