Force pipeline
==============

Each of the three force pipelines takes one pair record per core_clk cycle
from its arbiter and returns one beat to the force cache exactly ``LATENCY``
cycles later. It computes the contribution of :doc:`numerics` bit for bit: the
far-list class, the exact displacement and r2 with the range decision, the
segment and t, three table polynomials evaluated by Horner's rule in integers,
the extended single precision arithmetic of the pair force and the rounded
contribution per axis. The pipeline never stalls and holds no queue, so the
arbiter issues a pair only when the force cache has a credit for its beat.

``LATENCY`` is 48 cycles and is exported as ``force_pipeline_pkg::LATENCY``.
At the core clock of 90 MHz a beat leaves 533 ns after its pair enters. A
pipeline holds at most 48 pairs in flight, and the force cache sizes its
credits from this figure.

The RTL is ``force_pipeline`` with its submodules ``force_pipeline_*`` and
``fp_*``. It is written in the subset of SystemVerilog that Yosys (read_slang),
Verilator and Icarus accept.

Ports
-----

All ports are in the core_clk domain.

====================== ====== ====================================================
Port                   Width  Meaning
====================== ====== ====================================================
clk                    1      core_clk
rst                    1      core reset, asserted asynchronously, released on clk
rc2                    49     ``RC2``, u^2
table_exp              8      ``TABLE_EXP``, two's complement
force_shift            12     ``FORCE_SHIFT``, two's complement
scale14_lj             32     ``SCALE14_LJ``, binary32 bit pattern
table_write            1      write strobe of the table port
table_select           2      table written (below)
table_address          10     entry index
table_data             95     entry, bits 94:0 of a table entry or a type-pair entry
home_write             1      write strobe of the home-tag table
home_write_tag         2      tag written
home_id                15     home atom ID
home_type              5      home LJ type
home_charge            16     home charge, 2^-12 e
home_far_length        5      far list length, 0 to 16
home_far               16x17  far entries, bits 16:0 of the far entry layout each
in_valid               1      a pair record is presented
in_pair                128    pair record of :doc:`formats`
in_home_end            1      end-of-home token
in_home_end_tag        2      its tag
in_drain               1      drain token
in_drain_id            8      its identifier (parameter ``DRAIN_ID_WIDTH``)
out_valid              1      a beat for one input record
out_write              1      the beat carries a contribution
out_tag                2      home tag of the pair
out_address            13     partner window address
out_cx, out_cy, out_cz 25     contribution c, two's complement, force LSB
out_home_end           1      end-of-home token, ``LATENCY`` cycles after it entered
out_home_end_tag       2      its tag
out_drain              1      drain token, ``LATENCY`` cycles after it entered
out_drain_id           8      its identifier
flag_clear             1      clears the three sticky flags
contrib_sat            1      sticky ``CONTRIB_SAT``
fp_overflow            1      sticky ``FP_OVERFLOW``
close_contact          1      sticky ``CLOSE_CONTACT``
====================== ====== ====================================================

The four register inputs are sampled into the pipeline every cycle and must not
change while a step runs. ``TABLE_EXP`` holds every value that the commit
accepts (-8 to 63) and ``FORCE_SHIFT`` every value from -1,024 to 1,024.

Pairs and beats
---------------

Every cycle with ``in_valid`` high produces one beat with ``out_valid`` high
``LATENCY`` cycles later, in the same order. ``out_tag`` and ``out_address``
repeat the tag and address fields of the record. ``out_write`` is high when the
pair is in range and not excluded, and then ``out_cx`` to ``out_cz`` hold c, the
value that the partner adds and the home atom subtracts. When ``out_write`` is
low the three components are zero.

The arbiter passes end-of-home and drain markers on their own strobes beside
the records, never as records. A token may be given in any cycle, with or
without a record, and comes out ``LATENCY`` cycles later in the same cycle as
the beat of that record. A record presented with the marker bit set still
produces a beat, with ``out_write`` low, so any credit taken for it comes back.

Class and range
---------------

The partner ID is compared with the home atom's far list only when the ID
offset ``partner_id - home_id`` lies outside -32 to +32. Then the first entry
below the far list length whose ID equals the partner ID gives the class (1
excluded, 2 scaled 1-4, any other value normal), and no match gives a normal
pair. Inside that reach the pair is scaled 1-4 when its ``pair14`` bit is set
and normal otherwise.

The pair is out of range when any displacement component is -2^24, the only
25-bit value whose magnitude reaches 2^24. Otherwise r2 is summed exactly in 50
bits and the pair is in range when r2 < ``RC2``. The table index, the function
values and every product are computed for every record, and the decision only
selects whether the beat writes and sets flags.

Home-tag table
--------------

The sequencer writes one entry when a group claims a home atom. The entry holds
the home atom's ID, type, charge, far list length and its 16 far entries, and
the pipeline reads it by the tag of each record. A write in cycle n is seen by
records presented in cycle n and later, and records presented before cycle n
keep the entry they read, even while they are still in the pipeline. A tag can
therefore be written again as soon as the last record of its previous home
atom has been presented. The four entries are held in distributed RAM.

Tables
------

The function tables and the type-pair table are loaded through one write port
while no step runs. The port is registered, so a write takes effect one cycle
after it is presented. Reads use the other port of each EBR. A read of the
entry that is written in the same cycle returns an undefined value, and the
synthesis builds no bypass for that case (``no_rw_check``), because no pair is
in flight while a table is written. Loads are refused while a step is held
(:doc:`interface`, Requests that meet), and every top-level test fails on a
table write made while the pipeline holds a pair.

====== ========== ======== ============ =====
Select Table      Entries  Data         EBR
====== ========== ======== ============ =====
0      T12        512      table entry  3
1      T6         512      table entry  3
2      Tq         1,024    table entry  6
3      type pair  1,024    C12 in 31:0, 4
                           C6 in 63:32
====== ========== ======== ============ =====

Bit 95 of a table entry is zero by definition and is not stored. A function
table is held as three memories that are read at different stages (below):
a3 and a2 in bits 35:0, a1 in bits 59:36, and a0 with the exponent in bits
94:60. A record reads its three parts over five cycles, which is safe under
the rule that no pair is in flight while a table is written. The tables take
16 EBR, and the displacement delay line (below) two more, so a pipeline uses
18 EBR and the three pipelines 54 of the 208 on the device.
The type-pair address is ``32 type_i + type_j``, and a scaled 1-4 pair reads Tq
at ``512 + segment``.

Stages
------

The stage of a value is the number of clock edges from the input port to the
register that holds it.

======= ==============================================================
Stage   Registered result
======= ==============================================================
1       record, side band
2       home entry; displacement magnitudes, signs and range bound
3       far-list hits and classes; partial products of the squares
4       class of the pair; the three squares
5       r2
6       in-range decision; leading zeros of r2
7       octave above ``TABLE_EXP``; first half of the normalizing shift
8       segment, t and close contact
9       EBR read of a3 and a2 of T12, T6 and Tq
10      a3 and a2
11-16   Horner (a3 t, h2, h2 t, h1, h1 t, h0); EBR read of a1 (12),
        a1 (13), EBR read of a0 and the exponent (14), a0 and the
        exponent (15)
17-20   tofp of h0 for each function; type-pair read and binary32
        decode; charge product (16) and its tofp
21-24   C12 T12, C6 T6 and qq Tq
25-31   L = C12 T12 - C6 T6
32-35   L' = L S
36-42   Fr = L' + Q
43-47   contribution per axis
48      beat and sticky flags
======= ==============================================================

A multiplication takes four stages (partial products, their sum, one-bit
normalization with the round and sticky bits, rounding). An addition takes
seven (order by magnitude, coarse and fine alignment, exact sum, normalization
by 16 and 8, normalization by 4, 2 and 1, rounding). tofp takes four
(magnitude, normalization by 16 and 8, normalization by 4, 2 and 1, rounding).

Delay lines
~~~~~~~~~~~

Fields that pass unchanged alongside the arithmetic wait in RAM wherever the
wait is long. The three displacement magnitudes (72 bits) wait 40 cycles
between stage 2 and the contribution in two EBR of 64 entries. They are written
every cycle at a write pointer and read 38 states behind it, and the read data
is registered once more before it reaches the multipliers. Both pointers are
6-bit LFSRs (x^6 + x^5 + 1, period 63) that ``rst`` sets to states 38 steps
apart, so they never meet.

The other long lines are held in distributed RAM (``TRELLIS_DPR16X4``, 16 x 4
bits). Each is written and read every cycle at one 4-bit pointer, and its read
is registered. A read therefore returns the entry written one pointer period
earlier, and a line delays by its pointer period plus one. Lines of equal
length share a pointer, and ``rst`` clears both pointers.

=============================== ==== ======== ====== =======
Line                            Bits Stages   Period DPR16X4
=============================== ==== ======== ====== =======
side band, signs                28   2 to 18  15     7
side band, signs, range, close  30   18 to 34 15     8
side band, range, close         27   34 to 47 12     7
charges, types                  42   2 to 15  12     11
=============================== ==== ======== ====== =======

The side band is the tag, the force-cache address, the home-end tag and the
drain ID (25 bits with the default 8-bit drain ID). The signs leave at stage
34 and wait eight more cycles in flip-flops, and the types wait one cycle more
than the charges. The in-range decision (range) and close contact (close) join
at stage 18 from flip-flops.
Lines shorter than 12 cycles, the Coulomb term between its product and ``Fr``
(11 cycles, 35 bits) and every valid, home-end and drain strobe stay in
flip-flops. The strobes keep their reset.

The RAM contents are undefined after configuration, and ``rst`` does not
clear them. After a reset a line returns such entries for one period, and the
two EBR for 38 cycles, but only on beats whose strobes ``rst`` has cleared. The
RAM fields reach the ports only as data that a strobe qualifies, and the write
and the sticky flags are gated by the valid strobe, so no unknown value
reaches a control output.

Multipliers
-----------

Every product is written as explicit tiles, so the synthesis tool maps each
tile to one MULT18X18D and never chooses a tiling of its own. A 24-bit
magnitude is split into its top 18 bits H and its low 6 bits L. The 6 x 6 tile
L L is built in LUTs from carry-save rows.

Each tile is an instance of ``fp_mul18``, whose product register is the output
register of the MULT18X18D (``REG_OUTPUT_CLK`` on ``CLK0``, clock enable high,
no reset). Synthesis never moves a fabric register into the block, so the RTL
instantiates the cell when ``SYNTHESIS`` is defined and registers the same
36-bit product in fabric otherwise. A path through a multiplier therefore ends
at the block, and only the route from the operand register shares its cycle
with the multiplier's 2.63 ns setup. The register was in the fabric before, and
the latency is the same. ``make -C tests/netlist tile-check`` compares the
synthesized cell with the RTL of ``fp_mul18`` (see :doc:`verification`).

========================== ============================================= =======
Product                    Tiles in MULT18X18D                           Blocks
========================== ============================================= =======
dx^2, dy^2, dz^2           H H and H L, the 6 x 6 tile in LUTs           3 x 2
a3 t, three functions      16 x 17 bits, one tile                        3 x 1
h2 t, three functions      low 17 bits of h2 times t, top 4 bits times t 3 x 2
h1 t, three functions      low 17 bits of h1 times t, top 8 bits times t 3 x 2
C12 T12, C6 T6, qq Tq, L S significands 24 x 24: H H, H L and L H,     4 x 3
                           the 6 x 6 tile in LUTs
qq                         16 x 16 signed, one tile                      1
m abs(d), three axes       24 x 24 as above                              3 x 3
Total                                                                    43
========================== ============================================= =======

The split of h2 t and h1 t is exact because the low part is unsigned:
``(h t) >> 17 = h_top t + ((h_low t) >> 17)`` with ``h = h_top 2^17 + h_low``.
Three pipelines take 129 of the 156 blocks, so the energy and virial release
can add a tenth (142 in all) and still fit.

Arithmetic
----------

mul, add and tofp round by one addition of the 12-bit exponent and the 23
fraction bits below the leading one, taken as one word. The rounding increment sits at
bit 0 of the addend, and the exponent adjustment of the unit (the one-bit
normalization of a product, the carry position of a sum less its fine
normalization steps, ``WIDTH - 1`` less the fine steps in tofp) sits at the
exponent position. A carry out of the fraction then raises the exponent and
leaves the fraction zero, which is the significand 2^23 of the next binade,
and the range tests read the top three bits of the rounded exponent.

The normalizing shift of an addition and of tofp is taken in steps of 16, 8, 4,
2 and 1. Each step is taken when the bits it would shift out are all zero, so
no separate leading-zero count is formed.

The alignment of an addition keeps a guard, a round and a sticky bit below the
24-bit significand, and the sticky bit collects every bit shifted out. This
rounds exactly as the sum of the exact operands would round, because a shift
that loses bits leaves at most one bit of normalization after a subtraction.
Zero is carried as an all-zero word, and a zero operand is ordered below every
other value.

The contribution uses the right shift ``n = 23 - e - G`` of the product
``P = m abs(d)``. A negative n saturates every nonzero product, because m is at
least 2^23. An n above 48 leaves zero after rounding, because P is below 2^48.
Otherwise P is shifted in two steps with its rounding bit, rounded half up on
the magnitude and then given the sign of Fr times the sign of d. This is
rounding to nearest with ties away from zero.

With the field widths of the tables and registers no rounded exponent exceeds
414 (T below 2^155, C12, C6 and S below 2^129, qq at most 2^30), so
``FP_OVERFLOW`` is never set by a pair. The overflow and underflow logic is
still built in every unit as :doc:`numerics` requires, and the unit testbench
drives it directly.

Flags
-----

A beat with ``out_write`` high sets ``CONTRIB_SAT`` when any component was
saturated, ``FP_OVERFLOW`` when any rounding overflowed and ``CLOSE_CONTACT``
when its r2 was below the table. Out-of-range, excluded and marker beats set no
flag. The flags rise in the cycle of the beat. ``flag_clear`` clears all three
at the next edge, and an event at that same edge is kept.

Reset
-----

While ``rst`` is high the valid and token pipelines and the flags are held at
zero, so nothing in flight reaches the output, and writes to the tables and to
the home-tag table are refused. Table and home-tag contents are kept, and the
displacement pointers return to their start states. A record or a write
presented in the first cycle after ``rst`` falls is accepted.

Verification
------------

``make -C tests/rtl/pipeline test`` builds the model tools, makes a reduced
dense system, its setup with a force LSB of 2^-12 kcal/mol/Angstrom and the
pair vectors (the directed cases and 100,000 random cases), and runs two
Verilator testbenches. The pipeline testbench loads the tables through the
write port and drives every case with its own home-tag write, random tags,
random gaps, bursts, marker records, stray home-tag writes, side-band tokens
and flag clears. It compares every output bit of every cycle, the sticky flags
included, with the pair vectors, and checks that each beat leaves exactly
``LATENCY`` cycles after its record. Halfway through it asserts ``rst`` for
five cycles in mid-traffic while it writes garbage to the tables and to every
home tag, sends in the first cycle after reset a record that must find its
home entry from before the reset, and sends the lost cases again. The unit
testbench compares ``fp_mul``, ``fp_add`` and both ``fp_tofp`` widths with the
model's own functions on operands chosen to reach ties, cancellation, overflow
and underflow.

``make fault`` builds nine copies of the RTL, each with one planted fault
(ties of tofp, mul and contribution rounding, a sticky bit of the alignment,
the far list length and reach, the flag clear, and table and home-tag writes
in reset), and fails unless one of the two testbenches fails on each.
``make four-state`` runs a short Icarus simulation that checks that no control
output is unknown after reset. ``make ooc`` places and routes the pipeline
alone on three seeds at 120 MHz, a third above core_clk, because the full
device gives back that margin.
