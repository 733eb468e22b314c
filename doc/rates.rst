Rates
=====

The engine must complete 70 steps per second of a 24,000-atom system in an 8 x
8 x 8 grid, so a step may take at most 14.29 ms. A step has three phases. In
the head, the step header and the first two planes of positions arrive and are
loaded into the window. In the compute phase the sweep runs, while the rest of
the positions arrive and finished cells are sent back. In the tail, the last
cells drain, are read out and leave as force frames. The figures below are for
the full-size dense system, 24,000 atoms at an even 46.875 atoms per cell, with
the cutoff equal to the cell edge (7.77 Angstrom at 0.1 atoms per cubic
Angstrom).

Pair counts
-----------

============================================ ======================================== ===========
Quantity                                     Derivation                               Value
============================================ ======================================== ===========
atoms per cell, n                            24,000 / 512                             46.875
candidates per home atom                     13 n + (n - 1) / 2                       632.3
candidates per step                          x 24,000                                 15.18 M
pairs in range per atom                      n (2 pi / 3), half a cutoff sphere       98.2
pairs in range per step                      x 24,000                                 2.356 M
in-range share of neighbour candidates       (2 pi / 3) / 13.5                        15.5%
filter margin on the full dense system       measured, see below                      18.8%
pairs to the pipelines                       2.356 M x 1.188                          2.80 M
============================================ ======================================== ===========

The filter bound of :doc:`numerics` underestimates each displacement component
by less than 2^16 u. At this cutoff a is at most 124, and for such a the partial
products left out weigh at most 1,409 per axis, so the bound falls short by at most
12 x 1,409, about 27% of ``FILTER_RC2``. The shell of sqrt(3) 2^16 u
(0.11 Angstrom) adds at most 4.2% to the pairs and the dropped partial products
at most 44%, so in the worst case 3.53 M pairs reach the pipelines, 13.07 ms at
full use, and the 14.29 ms step is not met. That case needs every pair near the
cutoff to sit where the left-out products are largest. On the full dense system
the filters pass 18.8% more pairs than are in range, and that figure is used
below. Excluded pairs with an ID offset within +-32 are dropped
by the filters and reduce the count (by one pair per atom for water).

Compute phase
-------------

============================================ ======================================== ===========
Quantity                                     Derivation                               Value
============================================ ======================================== ===========
pipeline time at full use                    2.80 M / (3 x 90 MHz)                    10.37 ms
rows per revolution, R                       14 cells x ceil(47 / 8)                  84
stream cycles per home cell                  ceil(47 / 3) R + 47 claims + 1 drain     1,392
filter stream time                           512 x 1,392 / 90 MHz                     7.92 ms
pairs offered per stream cycle               2.80 M / (512 x 16 x 84)                 4.07
compute phase at the 80% use target          10.37 ms / 0.80                          12.96 ms
============================================ ======================================== ===========

The pipelines, not the filters, set the length of the compute phase, and the
stream is about 31% faster. A cell of 49 atoms or more adds a row to every
revolution that includes it, so a spread of cell counts around the mean brings
the stream time closer to the pipeline time, and a stream stalled by one full
FIFO starves the other groups. Pipeline use, the pairs issued over three times
the core cycles from the first stream cycle to the last issue, is the figure
that the performance model measures.

Head and tail
-------------

============================================ ======================================== ===========
Quantity                                     Derivation                               Value
============================================ ======================================== ===========
step header on the wire                      604 bytes x 8 ns                         4.8 us
planes 0 and 1 on the wire                   6,000 records, 50 frames x 1,530 bytes   612 us
last cell of plane 1 written and loaded      363 words, then 141 words and 47
                                             gathers at 100 MHz                       about 7 us
head                                                                                  0.63 ms
pipeline and force cache drain               50 + about 10 core cycles                0.7 us
readout of one residence                     64 takes x 6 core cycles                 4.27 us
residences retired in the last home row      16 of the last plane, 24 of plane 0      40
readout of all of them after the last drain  40 x 4.27 us                             171 us
frames holding records of those cells        19 frames x 12.24 us                     0.23 ms
status message                               88 bytes x 8 ns                          0.7 us
tail, at most                                                                         0.41 ms
============================================ ======================================== ===========

Home cell 0 needs row 7 of plane 1, so the sweep starts only when the first two
planes have arrived. After that the positions arrive four times faster than the
sweep consumes them (0.31 ms per plane against 1.1 ms), so the sweep does not
wait for a frame. Cells retire row by row as the sweep passes, and their force
frames leave while later planes are computed, so the tail holds only the cells
whose last use lies in the last home row. These are rows 7 and 0 of the last
plane (16 residences) and the residence B of rows 6, 7 and 0 of plane 0 (24),
because the last home row has them among its upper neighbours. A take
leaves the readout register at most every six cycles (see :doc:`force_cache`),
so one residence takes 384 cycles.

The tail above is a bound that reads out all 40 residences after the last drain
and then sends every frame that holds one of their records. In the sweep 26 of
them retire during the row, and only the 14 whose last use is home cell (7, 7, 7)
wait for the final drain, 60 us of readout. A residence of 47 atoms is read out
in 4.27 us and its records take 4.8 us on the link, so the readout and the
frames overlap, and the bound counts both in full. The performance model
measures the tail.

Step time
---------

============================================ ======================================== ===========
Quantity                                     Derivation                               Value
============================================ ======================================== ===========
step at the 80% use target                   0.63 + 12.96 + 0.41 ms                   14.00 ms
use needed for a 14.29 ms step               10.37 / (14.29 - 0.63 - 0.41)            78%
head and tail allowed at 80% use             14.29 - 12.96 ms                         1.33 ms
============================================ ======================================== ===========

The target for pipeline use is 80%, which leaves 1.33 ms for head and tail
against at most 1.04 ms derived here, and the step time must be at most 14.29 ms.
Both are checked on the full-size dense system by the performance model. The
host's own time between the last force frame and the next step header is not
part of the step.

Ethernet
--------

Every position and force frame carries 121 records behind a 12-byte message
header (see :doc:`protocol`), so the link moves 288,000 bytes of records each
way per step. The link is full duplex, so positions in and forces out do not
compete.

============================================ ======================================== ===========
Item                                         Derivation                               Value
============================================ ======================================== ===========
full frame on the wire                       8 preamble, 14 Ethernet, 20 IPv4, 8
                                             UDP, 12 header, 1,452 records, 4 FCS,
                                             12 gap                                   1,530
frames per step                              ceil(24,000 / 121), the last with 42     199
last frame on the wire                       8 + 14 + 20 + 8 + 12 + 504 + 4 + 12      582
step header                                  538 bytes of UDP payload                 604
status message                               22 bytes of UDP payload                  88
in, per step                                 198 x 1,530 + 582 + 604                  304,126
out, per step                                198 x 1,530 + 582 + 88                   303,610
time each way at 1 Gb/s                      x 8 ns                                   2.43 ms
============================================ ======================================== ===========

The link is busy 17% of a 14.29 ms step in each direction.

SDRAM
-----

The SDRAM is a 16M x 32 SDR part of the IS42S32160 class, 64 MiB in 4 banks of
8,192 rows of 512 columns, clocked at 100 MHz. The data sheet is not part of
the project, so each timing figure below is assumed and marked so, and must be
checked against the part that is fitted.

========= ======================= ============= =========
Parameter Value                   Cycles        Status
========= ======================= ============= =========
CL        3 cycles                3             assumed
tRCD      20 ns                   2             assumed
tRP       20 ns                   2             assumed
tRAS      42 ns                   5             assumed
tRC       63 ns                   7             assumed
tRRD      14 ns                   2             assumed
tWR       2 cycles                2             assumed
tRFC      66 ns                   7             assumed
refresh   8,192 rows in 64 ms     one per 781   assumed
========= ======================= ============= =========

A word address is mapped as column in bits 8:0, bank in bits 10:9 and row in
bits 23:11, so 2 KiB of consecutive data fill one row of one bank and the next
2 KiB go to the next bank. The controller runs in burst-of-8 mode and masks the
unused words of a shorter access with DQM. It serves one access at a time in the
order it takes them, keeps rows open, and precharges and activates the bank of
the next access while the current one waits or moves data (bank lookahead).
Writes of received frames go first, because the write queue holds only four
frames, and the streamer, the home gatherer, the force writer and the transmit
reader are served round-robin, one access at a time. A refresh is made between
accesses.

Map
~~~

==================== ============ ========= ==================================
Region               Byte address Size      Contents
==================== ============ ========= ==================================
position records     0x0000000    384 KiB   32,768 x 12 bytes, by record index
final forces         0x0060000    384 KiB   32,768 x 12 bytes, by record index
partial forces       0x00C0000    64 KiB    4,096 x 16 bytes, plane 0 by record
                                            index
static records       0x0100000    1 MiB     32,768 x 32 bytes, by atom ID
far lists            0x0200000    2 MiB     524,288 x 4 bytes, by entry index
tables               0x0400000    64 KiB    TABLE, TYPE_PAIR and SETUP regions
free                 0x0800000    56 MiB
==================== ============ ========= ==================================

Records of 12 bytes are stored as three words, word 0 first (see
:doc:`formats`). The far list pointer is 19 bits, so the region holds the
largest list that can be addressed. The partial-force region holds plane 0
only, whose records are the first 4,096 at most. The tables region holds TABLE
(6,144 words, 24 KiB), TYPE_PAIR (2,048 words, 8 KiB) and SETUP (8 words) at the
word addresses of Step protocol, Load messages, and they end below byte
0x040C020.

Budget per step
~~~~~~~~~~~~~~~

============================ ============ ============ ================================
Traffic                      Words        Transfers    Cycles, all gathers missing
============================ ============ ============ ================================
positions in                 72,000       199          72,000
window loads, positions      81,000       576          81,000
window gathers, word 0       27,000       27,000       27,000 x 7 = 189,000
home gathers, IDs            24,000       24,000       24,000
home gathers, words 1 to 5   120,000      24,000       24,000 x 9 = 216,000
partial forces out           12,000       64           12,000
partial forces back          12,000       64           12,000
final forces out             72,000       512          72,000
force reads for transmission 72,000       199          72,000
refresh                                   1,829        1,829 x 9 = 16,461
total                        492,000                   766,461
============================ ============ ============ ================================

Plane 0 is loaded twice, so 27,000 atoms are loaded for 24,000. The cycle
column takes each gather as a row miss without lookahead (precharge, tRP,
activate, tRCD, then the burst, and at least tRC from one activate to the next
in the same bank) and each sequential word at one cycle. The sequential streams
add a row change per 512 words, about 3,000 cycles more, so a step needs at
most about 770,000 SDRAM cycles, 7.7 ms, 54% of the 14.29 ms step. The
words moved are 1.97 MB per step, 138 MB/s at 70 steps per second, against 400
MB/s at the pins. Atoms of one molecule have consecutive IDs and usually share a
cell, so consecutive gathers often hit an open row and the bus is less busy
than the bound. Far lists add one access per atom that has one, which is
negligible for the systems the customer runs.
