Force cache model
=================

The read-modify-write loop of the force cache is checked by a Murphi model,
``formal/force_cache_loop.m``, that follows the Force cache chapter cycle by
cycle. It has the three pipeline ports with their stage I registers, the update
queues with their memory part, read in flight and two head slots, the credit
counters and ``credit_return``, one lane engine with its pick, S0, S1, S2 and S3
registers, the k1 and k2 forwarding, the operand and sum registers and the take
register, the home accumulators with their four states and their tags, W with
the turns of the groups, the preload register, the readout unit and the drain
registers. Every step of a cycle is computed from the registers at its start,
as the chapter states it.

All entries are in lane 0, so every update, home add, preload and take meets
every other one in a single engine. Each beat adds a distinct power of three
(3^(p + 3 b) for beat b of pipeline p, 3^7 for the preload), so a lost or
doubled contribution always changes a sum. A read that meets a write of the
same word at the same edge returns an unknown value, and the model fails if an
unknown value ever reaches a sum or the readout, so the forwarding must cover
every such read.

Checks
------

================================= =============================================
Check                             Fails when
================================= =============================================
data                              in a quiescent state, an entry plus what was
                                  read out of it plus the open accumulators of
                                  its home atom differs from the sum of every
                                  update, home add and preload sent to it
read-during-write                 a sum or a take uses a read that met a write
order                             updates of one pipeline are written out of
                                  arrival order
credits                           a queue holds more than ``CREDITS`` entries,
                                  or a head slot is missing for the read in
                                  flight
drain                             the drain passes while an update or home add
                                  that arrived on a pipeline before that
                                  pipeline's token is still unwritten
deadlock                          from any reachable state, with no further
                                  input, the cache is not empty with every
                                  credit back within 40 cycles
protocol                          a beat or home-end for a tag that is not open,
                                  or a claim of a tag that is not free
================================= =============================================

The deadlock check runs the cache on idle inputs from every reachable state. It
is stronger than a liveness property, because it bounds the time, and it covers
full queues because the arbiter in the model waits for credits.

Configurations
--------------

The full model does not finish in five minutes, so ``make model`` runs it in the
configurations below, each on its own. In all of them there are two entries
(window addresses 0 and 8), one bank, three pipelines and the three groups with
their home accumulators. The run times are those of the recorded run on two
threads.

=========== ============================================== =========== ======
Name        What the pipelines and the sequencer present   States      Time
=========== ============================================== =========== ======
crowd       one beat on each pipeline, credit 1, each      261,177     71 s
            home atom ending after its beat
queue       three beats on pipeline 0 and one on           197,356     58 s
            pipeline 1, credits 2
tags        two beats on pipeline 0 for its two tags,      116,805     38 s
            credit 1
drain       claims during the run, one beat on pipelines   171,042     46 s
            0 and 1, a drain token on every pipeline
readout     two beats on pipeline 0, a preload and a       169,444     47 s
            readout of both entries
=========== ============================================== =========== ======

Beats, home-end tokens, drain tokens, the preload and the readout request come
in any cycle, with at most one control event (home-end, claim, drain token,
preload or readout request) per cycle and any idle cycles between them. Each
beat goes to the entry that is not its home atom's. The home atom of group 0 is
always at word 0. In crowd and readout the other home atoms choose their words,
and in the other configurations group 1 sits at word 0 and group 2 and the
second tag of group 0 at word 1.

What is left out
----------------

- Beats with ``pipe_write`` 0, the clear sweep, reset, busy and the protocol
  error flag are not modelled.
- One lane engine stands for eight. A head that waits for its lane also holds
  the later updates of its pipeline for other lanes, and with one lane the
  model does not see that.
- Claims happen only before the first beat of a run, and each home slot is
  claimed at most once, so a tag is never reused after its add.
- The readout takes the two entries one after the other, while the real unit
  takes atoms 1 to 7, in other lanes, between atoms 0 and 8 of a slot. The
  model therefore meets more take collisions than the cache can.
- At most four beats and one drain are sent in a run, and the sizes are those
  of the table, not 96 credits and 512-entry queues. No configuration has
  every feature at once, and the group 0 home atom never sits at word 1, which
  matters only in the readout configuration.
- The model checks the chapter, not the RTL. The replay files below carry its
  counterexamples to the RTL testbench.

Decisions
---------

The chapter leaves these points open, and the model decides them as follows.

- A tag closed by a home-end token in stage I can be loaded into W from the
  next cycle on, because a turn reads the accumulator states at the start of
  the cycle.
- A preload is accepted at an edge only if the preload register was empty at
  the start of that cycle, so not in the cycle in which it moves into W.
- A tag freed by the write of its add at the end of a cycle can be claimed from
  the next cycle on, because ``tag_free`` is a register.
- A pair never has its partner in the entry of its own home atom. Otherwise
  the update and the home add of one pair cancel in one entry, and the loss of
  both would go unseen.

Findings
--------

The clean runs find no error in the loop as the chapter states it. Two points
came up against the RTL and its testbench.

- The model's run record had the RTL loading W from group 1 in the first
  cycle after ``busy`` falls. Driven directly, the RTL gives group 0 in that
  cycle, as the chapter does, and so did the RTL of that run. The unit test
  ``turns`` of the force-cache testbench now checks the order. The model
  starts with turn 0 and lets any number of idle cycles pass before each
  input, so it explores every phase of the turns against the inputs and its
  checks do not depend on the turn of the first cycle.
- With a partner in the entry of its own home atom, an RTL copy without k2
  forwarding passed a replay, because it lost both the update and the home add
  of one pair in one entry. The model has excluded such pairs since.

The counterexamples below come from the planted faults of ``make model``, whose
runs use one thread so that each gives the same trace every time. Each replay
file passes the unit testbench on the RTL, and the RTL faults that the
testbench plants are caught by the replays named.

=============================================== ================= ================================ ==================
Planted fault in the model                      Caught by         Replay file                      RTL fault caught
=============================================== ================= ================================ ==================
no k2 forwarding                                read-during-write ``force_cache_k2_forwarding``    no k2
``ahead`` without the beat of the token's cycle drain             ``force_cache_drain_same_cycle`` early drain
credit returned when an update enters a head    credits           ``force_cache_head_credit``
slot
take picked behind an operation to the same     data              ``force_cache_take_behind_add``  no k2
word in S0
no credit for a pop in the cycle of a push      deadlock          ``force_cache_pop_push_credit``
=============================================== ================= ================================ ==================

The head-credit trace relies on the early credit of its fault, so its replay
sends the second beat four cycles later, in the first cycle in which the
chapter returns the credit. On the RTL the replay passes, and the same beat one
cycle earlier finds no credit, so the credit comes back exactly when the
chapter says. The ``done`` cycle of the drain replay likewise holds on the
RTL.

Replay files
------------

``formal/replay.py`` (``make -C formal replays``) turns a counterexample into a
replay file of the format in the Force cache chapter. The model's cycle 0
becomes the first cycle after the claims of the home atoms, rounded up to a
multiple of three so that the turns keep their phase, and word w becomes window
address 8 w. The contribution of a beat of weight w is (w, -2 w, 3 w). Every home
atom still open at the end of the trace gets its home-end token 40 cycles later,
and the file lists the total that each entry receives as a comment. The
``done`` cycle of a drain is the one the chapter's timing gives.
