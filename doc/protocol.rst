Step protocol
=============

The host and the engine exchange UDP messages over a gigabit Ethernet link.
The host drives every exchange. It sends a step header, then the positions of
the step in frames, and the engine answers with the forces in frames and a
status message that ends the step. Setup, topology and function tables are
loaded once per system with their own acknowledged messages, and registers and
the flash can be reached over the same link.

Every message carries a step number and an attempt number. The host gives each
step a new step number and each try of a step a new attempt number. The engine
holds at most one attempt at a time, and a message whose step and attempt (its
label) differ from the attempt it holds is dropped. A new attempt or a loss of
link aborts the attempt in flight and clears its state, so a step that is sent
again starts from nothing and gives the same bits.

Transport
---------

The engine is reached at its own MAC address and IPv4 address, held in the
registers ``MAC_ADDRESS_HIGH``, ``MAC_ADDRESS_LOW`` and ``IP_ADDRESS`` of the
register map with their reset values. It answers ARP requests for its address
and sends no ARP requests of its own. It listens on UDP port 21316 (0x5344) and
sends each answer to the MAC address, IPv4 address and UDP port from which the
request came. Force frames and the final status of a step go to the sender of
the step header that started the attempt. A write to an address register is
answered from the old address.

The engine takes a frame only after its FCS has passed. The MAC drops frames
of another EtherType, IPv4 packets with options, fragments, packets with a bad
header checksum, datagrams to another port and datagrams whose nonzero UDP
checksum fails (see Ethernet, Receive). The engine sends a UDP checksum of
zero. Multi-byte fields are sent most significant byte first.

A position or force frame carries at most 121 records of 12 bytes. With the
8-byte message header and the 4 bytes of FIRST and COUNT that is 1,464 bytes of
UDP payload and 1,492 bytes of IP packet, within the 1,500-byte MTU, while 122
records would need 1,504. A step of
24,000 atoms takes 199 frames each way, 1,530 bytes each on the wire with
preamble and gap, so 304,470 bytes or 2.44 ms each way at 1 Gb/s.

Message header
--------------

Every message starts with an 8-byte header.

====== ====== =========== ==================================================
Offset Bytes  Field       Meaning
====== ====== =========== ==================================================
0      1      TYPE        message type
1      1      VERSION     1
2      2      STEP        step number
4      1      ATTEMPT     attempt number
5      1      zero
6      2      SEQ         sequence number of a load, register or flash
                          message, zero in step messages
====== ====== =========== ==================================================

A message with another version, an unknown type, or a length that does not
match its type is dropped and counted in ``RX_MALFORMED``. In load, register and
flash messages the host may put any STEP and ATTEMPT, and the engine echoes
them with SEQ in the answer.

========= ===================== ============= ================================
TYPE      Message               Direction     Answer
========= ===================== ============= ================================
0x01      STEP_HEADER           host, engine  STATUS
0x02      POSITIONS             host, engine  none
0x03      QUERY                 host, engine  STATUS
0x04      ABORT                 host, engine  STATUS
0x10      LOAD_DATA             host, engine  LOAD_ACK
0x11      LOAD_COMMIT           host, engine  LOAD_ACK
0x20      REG_READ              host, engine  REG_REPLY
0x21      REG_WRITE             host, engine  REG_REPLY
0x30      FLASH_BEGIN           host, engine  FLASH_ACK
0x31      FLASH_DATA            host, engine  FLASH_ACK
0x32      FLASH_CHECK           host, engine  FLASH_ACK
0x81      STATUS                engine, host
0x82      FORCES                engine, host
0x90      LOAD_ACK              engine, host
0xA0      REG_REPLY             engine, host
0xB0      FLASH_ACK             engine, host
========= ===================== ============= ================================

Step messages
-------------

Step header
~~~~~~~~~~~

The step header (538 bytes) gives the geometry of the step and the number of
atoms in every cell. The box edge of an axis is its grid size times its cell
edge.

====== ====== ============== ===============================================
Offset Bytes  Field          Meaning
====== ====== ============== ===============================================
8      2      RECORDS        position records in the step
10     1      NX             cells on x, 3 to 8
11     1      NY             cells on y, 3 to 8
12     1      NZ             cells on z, 3 to 8
13     1      zero
14     4      CELL_EDGE_X    cell edge, u
18     4      CELL_EDGE_Y    cell edge, u
22     4      CELL_EDGE_Z    cell edge, u
26     512    COUNT          one byte per cell c = 0 to 511, in cell order
====== ====== ============== ===============================================

The header is checked before anything of the step is written. The first check
that fails in the table below refuses the step with its code, and the engine
stays idle.

=================== ========================================================
Code                Refused when
=================== ========================================================
NOT_READY           a load region is not committed
BAD_GRID            NX, NY or NZ is outside 3 to 8
BAD_GEOMETRY        a box edge exceeds 2^27 u, or ``RC2`` exceeds the square
                    of a cell edge
BAD_RECORDS         RECORDS is 0 or above 32,768
CELL_OVERFULL       a cell count exceeds 64
CELL_OUTSIDE        a cell c >= NX NY NZ has a nonzero count
COUNT_MISMATCH      the counts do not add up to RECORDS
=================== ========================================================

The last three are found in one pass over the cells in cell order. At each cell
the count is tested against 64, then against the grid, then the running sum
against RECORDS, and the first cell that fails is named in the CELL field of the
status with the code of the test it failed. If the pass ends with a sum below
RECORDS, the code is ``COUNT_MISMATCH`` and CELL holds NX NY NZ.

Position and force frames
~~~~~~~~~~~~~~~~~~~~~~~~~

Position frames (POSITIONS) and force frames (FORCES) share one layout.

====== ========= ========= ===================================================
Offset Bytes     Field     Meaning
====== ========= ========= ===================================================
8      2         FIRST     index of the first record of the frame
10     2         COUNT     records in the frame
12     12 COUNT  records   position or force records (see Data formats)
====== ========= ========= ===================================================

Frame k holds records 121 k to 121 k + 120, so FIRST is a multiple of 121 and
COUNT is 121, or less in the last frame of the step. A position frame that
breaks this rule, or whose FIRST is not below RECORDS, is dropped and counted
in ``RX_MALFORMED``. Only a frame of the attempt held is checked so. A frame
of another label is counted as the message table gives. Force records are sent
in the order of the positions, so record i of the forces belongs to record i of
the positions.

Query and abort
~~~~~~~~~~~~~~~

QUERY and ABORT are the header alone. QUERY asks for the progress of the
attempt in its label. ABORT stops whatever attempt the engine holds, whatever
its label. The engine answers ABORT with ``ABORTED`` only when it is idle, so
the host repeats ABORT every 4 ms until the answer comes.

Status
~~~~~~

The status message (22 bytes) answers a step header, a query or an abort, ends
a step, and reports a reset.

====== ====== ================ ==============================================
Offset Bytes  Field            Meaning
====== ====== ================ ==============================================
8      1      CODE             status code
9      1      DOMAIN           reset domain for ``RESET``, else zero
10     2      CELL             first bad cell of a refusal, else zero
12     4      FLAGS            status flags of the step (see Numerics)
16     2      FIRST_MISSING    first record of the first position frame not
                               yet written, RECORDS when all are written
18     2      FRAMES_WRITTEN   position frames written
20     2      FRAMES_SENT      force frames handed to the transmitter
====== ====== ================ ==============================================

FLAGS holds ``CONTRIB_SAT`` in bit 0, ``OUT_SAT`` in bit 1, ``FP_OVERFLOW`` in
bit 2, ``CLOSE_CONTACT`` in bit 3, ``CELL_MISMATCH`` in bit 4 and
``CORE_FAULT`` in bit 5. ``CORE_FAULT`` is set when the core finds its own
sequencing broken, and the forces of such a step must not be used. FLAGS and
the last three fields are valid in ``PROGRESS`` and ``DONE`` and zero otherwise.
They are read as the message leaves, so a ``PROGRESS`` answer that waits behind
a force frame counts that frame.
In ``PROGRESS`` the flags of the core appear only once its sweep has ended.

====== ================ =====================================================
CODE   Name             Meaning
====== ================ =====================================================
0x00   ACCEPTED         the header passed its checks and the attempt runs
0x01   DONE             every force frame of the attempt has been sent
0x02   PROGRESS         answer to a query for the attempt the engine holds
0x03   NOT_RUNNING      answer to a query for any other label
0x04   ABORTED          answer to ABORT, the engine is idle
0x05   BUSY             a flash update is open, the header was not taken
0x06   RESET            a reset of one clock domain aborted the attempt
0x10   NOT_READY        header refused
0x11   BAD_GRID         header refused
0x12   BAD_GEOMETRY     header refused
0x13   BAD_RECORDS      header refused
0x14   CELL_OVERFULL    header refused, CELL named
0x15   CELL_OUTSIDE     header refused, CELL named
0x16   COUNT_MISMATCH   header refused, CELL named
====== ================ =====================================================

Engine operation
----------------

States
~~~~~~

============ ==============================================================
State        Meaning
============ ==============================================================
DOWN         no 1000BASE-T full-duplex link, the MAC is idle
IDLE         link up, no attempt held
RUN          one attempt held, positions are written and cells swept
ABORT        an attempt is being stopped and its state cleared
UPDATE       a flash update is open
============ ==============================================================

Normal step
~~~~~~~~~~~

A step header in IDLE that passes its checks starts an attempt with the label
of the header. The engine answers ``ACCEPTED`` and enters RUN with a clear
arrival map and a clear force cache.

Received messages wait in the receive frame buffer (see Ethernet), which holds
at least four position frames, and the engine handles them one at a time in
arrival order. A position frame of the attempt held is written to SDRAM at its
index, and the frame's bit in the arrival map is set only when its last record
has been written. ``FIRST_MISSING`` is the first record of the lowest frame
whose bit is clear. A frame whose bit is already set is dropped and counted in
``RX_DUPLICATE``. A frame that finds the receive frame buffer full is dropped by
the MAC and counted in ``RX_FULL``.

The streamer loads a cell into the window only when ``FIRST_MISSING`` is past
the last record of that cell, so a cell is never swept, as home or as neighbor,
before every frame holding one of its records has been written. Because cells
are sent and swept in cell order, one pointer is enough.

Force frame k is queued for transmission once every cell holding one of its
records has been retired (see Sweep, Retirement and readout). The frame takes
the label of the attempt when it is queued, not when it is sent. Frames are
queued as they become ready, so those of plane 0 go last. When every force frame
of the attempt has been queued and the core has reported the end of its sweep,
the engine queues ``DONE`` behind the frames with the flags of the step and
returns to IDLE.

Abort
~~~~~

An abort is started by a step header with another label in RUN, by ABORT, by a
loss of link and by a reset of one clock domain. The engine then:

1. drops every step message, counted in ``RX_BUSY``;
2. queues no further force frame;
3. finishes the SDRAM write of the position frame in progress, if any;
4. waits for a drain marker to pass every filter, pipeline, accumulator and
   update queue;
5. clears the accumulators, the force cache, the arrival map and
   ``FIRST_MISSING``;
6. enters IDLE, or DOWN if the link is lost.

The write in progress must end before the arrival map is cleared. A frame of
the old attempt that is written after the clear would set a bit of the new
attempt and overwrite its records. Force frames already in the transmit queue
keep the label they were queued with and are still sent, or discarded while the
link is down, so the abort never waits for the transmitter.

A step header that started an abort is not kept. The host sends it again when
its answer time runs out, and by then the engine is idle.

Message handling
~~~~~~~~~~~~~~~~

The table gives the action of every message in every state. "Own" means that
the label equals the label of the attempt held, and "other" any other label. In
DOWN nothing is received. A message dropped by this table increments exactly
one counter, named in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 14 14

   * - Message
     - IDLE
     - RUN
     - ABORT
     - UPDATE
   * - STEP_HEADER
     - check, then ``ACCEPTED`` and RUN, or a refusal
     - own: ``ACCEPTED`` again. Other: start an abort, header not kept
     - ``RX_BUSY``
     - ``BUSY``
   * - POSITIONS
     - ``RX_STALE``
     - own: write, or ``RX_DUPLICATE``. Other: ``RX_STALE``
     - ``RX_BUSY``
     - ``RX_STALE``
   * - QUERY
     - ``NOT_RUNNING``
     - own: ``PROGRESS``. Other: ``NOT_RUNNING``
     - ``RX_BUSY``
     - ``NOT_RUNNING``
   * - ABORT
     - ``ABORTED``
     - start an abort, then ``ABORTED`` once it has ended
     - ``RX_BUSY``
     - close the update, ``ABORTED``
   * - LOAD_DATA, LOAD_COMMIT
     - load and acknowledge
     - ack ``BUSY``
     - ack ``BUSY``
     - ack ``BUSY``
   * - REG_READ
     - reply
     - reply
     - reply
     - reply
   * - REG_WRITE
     - write and reply
     - reply ``BUSY``
     - reply ``BUSY``
     - reply ``BUSY``
   * - FLASH_BEGIN
     - open an update, UPDATE
     - ack ``BUSY``
     - ack ``BUSY``
     - see Flash update
   * - FLASH_DATA, FLASH_CHECK
     - ack with the result of the last update, or ``NO_UPDATE``
     - ack ``BUSY``
     - ack ``BUSY``
     - see Flash update

The engine sends nothing that the host has not asked for, except force frames,
``DONE`` and ``RESET``.

Counters
~~~~~~~~

The counters are 32-bit registers that wrap, read in any state and cleared by
writing zero. Each is described, with its address, in the register map (see
Register map, Counters).

Host operation
--------------

The host runs one step at a time. It increments the step number for each step,
modulo 2^16, starts the attempt number of a step at zero and increments it for
each new attempt. A step is abandoned and reported after 16 attempts, so
attempt numbers never wrap within a step, and a label cannot be in use twice
unless 65,536 steps pass (about 15 minutes at 70 steps/s) while one frame is
still in the network.

For each attempt the host:

1. sends the step header and waits for its answer;
2. on ``ACCEPTED`` sends the position frames in index order;
3. stores every force frame of the attempt by FIRST and keeps ``DONE``;
4. takes the result when it holds ``DONE`` and every force frame of the
   attempt, and not before.

Every message of another label is dropped. A force frame of the current attempt
replaces a stored copy of itself, which is harmless because the bits are the
same. The host needs no order among the messages it receives, because UDP gives
none, and ``DONE`` can arrive before the last force frame.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Event
     - Time
     - Action of the host
   * - no answer to a step header
     - 4 ms
     - send the header again, and start a new attempt after four tries
   * - ``BUSY``
     - 100 ms
     - send the header again
   * - a refusal
     -
     - stop and report the code and CELL
   * - no message of the attempt
     - 20 ms
     - send QUERY, and start a new attempt after four unanswered queries
   * - ``PROGRESS`` with ``FIRST_MISSING`` below RECORDS
     -
     - resend every position frame from ``FIRST_MISSING`` on
   * - ``NOT_RUNNING``
     -
     - start a new attempt
   * - ``DONE`` with force frames missing
     -
     - start a new attempt
   * - ``DONE`` with ``CONTRIB_SAT`` or ``OUT_SAT``
     -
     - load SETUP with a smaller ``FORCE_SHIFT`` and start a new attempt

A new attempt sends a new step header with the next attempt number and the same
content, and forgets every force frame and status of the old one.

The engine keeps no label once it has sent ``DONE``, and there is no query for
the last finished label. A QUERY for that label is answered ``NOT_RUNNING``,
as for any label that the engine does not hold, and no message resends a force
frame. A lost force frame or ``DONE`` therefore costs a whole new attempt:

============== ============================================= ===============
Loss           Recovery                                      Cost
============== ============================================= ===============
a force frame  ``DONE`` with a frame missing starts a new    one step,
               attempt at once                               11.1 ms
``DONE``       20 ms without a message, QUERY,               about 31 ms
               ``NOT_RUNNING``, then a new attempt
============== ============================================= ===============

The step is that of the full dense system in the performance model, and it is
at most 14.29 ms. A lost ``DONE`` thus takes about two step budgets. The
forces of the last step stay in the final-force region of SDRAM until the next
step writes them, so a query that answered ``DONE`` again for the last
finished label, or a resend of one force frame, could save the new attempt.
Neither is built.

Before ``ACCEPTED``, no other message of the host's own label can arrive, and
the host reports one as a protocol error. Once the host has taken the result of
a step, every later message of that label, including a late ``NOT_RUNNING`` that
answers a query sent while the step ran, is dropped.

Link loss and resets
--------------------

The engine sets the PHY over MDIO to advertise 1000BASE-T full duplex only, with
downshift off. When the PHY reports the link lost, the engine aborts the
attempt it holds and stays in DOWN until a 1000BASE-T full-duplex link is back,
then enters IDLE. A message that the engine would send while the link is down
is dropped and counted in ``TX_DISCARDED``. Loaded regions, registers and
counters are kept. An open flash update stays open through a loss of link, and
the engine returns to UPDATE when the link is back. The host notices the loss
only by its timers, and sends the step again as a new attempt.

A reset of one clock domain alone aborts the attempt held, and the engine sends
``RESET`` with the domain number and the label of that attempt once the domain
has left reset. A crossing into the domain is reset with it, so the receive
frame buffer and the transmit payload FIFO are emptied by the reset when they
cross into it. A message that the engine is handing to the transmit payload
FIFO when that FIFO is reset is dropped and counted in ``TX_DISCARDED``.

====== ============ ===========================================================
DOMAIN Clock        Effect besides the abort
====== ============ ===========================================================
1      rx_clk       frames being received and the frame buffer are lost
2      tx_clk       frames waiting for transmission are lost, ``RESET`` is
                    sent after the domain leaves reset
3      sdram_clk    every region is marked not committed, because the commit
                    state is held in that domain and refresh stops during the
                    reset, so STATIC and FAR can be damaged
4      core_clk     TYPE_PAIR and TABLE are marked not committed, because the
                    core loses the tables copied into it
5      mgmt_clk     never alone, because the core PLL resets the core too,
                    which gives DOMAIN 4. The registers of the mgmt domain take
                    their reset values and an open flash update is closed
====== ============ ===========================================================

Resets of several domains at once abort the attempt once and send one
``RESET``. With the sdram domain among them (``CONTROL`` written 0xF, or a board
reset), the message engine restarts and reports its own reset alone, with
DOMAIN 3 and ``SDRAM_RESET``, and after a board reset that ``RESET`` is dropped
while the link comes back (``TX_DISCARDED``). Otherwise (0xB) ``RESET`` carries
the domain that the message engine saw first and ``ABORT_REASON`` gains a bit
for each domain. A reset of the rx, tx or core domain that comes while an abort
is already running adds its bit to ``ABORT_REASON`` but starts no second abort,
and no attempt gets a second ``RESET``.

Load messages
-------------

Setup, topology and tables are loaded in IDLE into five regions of 32-bit
words. LOAD_DATA writes words at a word offset, so a repeated LOAD_DATA is
harmless, and it marks its region not committed. A LOAD_DATA to SETUP or FAR
also marks STATIC not committed, because the STATIC commit checked them.
LOAD_COMMIT gives the number of words and their CRC-32, which the engine
computes again by reading the region back, and then checks the content. A step
header is refused with ``NOT_READY`` until all five regions are committed.

The words of every region are kept in SDRAM (see Rates, Map), word k of a
region at the word address of its first word plus k. SETUP, TYPE_PAIR and TABLE
share the tables region. The commit state is held in the message engine and
never in SDRAM, so every reset of the sdram domain clears it. The values of the
setup block are taken into the engine's registers at the SETUP commit, and the
TYPE_PAIR and TABLE commits copy their regions into the tables of the core. A
reset of the core domain clears the TYPE_PAIR and TABLE bits whenever it comes,
because it can leave the core's tables stale. A commit of either region whose
copy is cut by such a reset is answered ``BUSY`` and leaves its bit clear.

========== ================== ============
Region     First word address Byte address
========== ================== ============
SETUP      0x103000           0x040C000
STATIC     0x040000           0x0100000
FAR        0x080000           0x0200000
TYPE_PAIR  0x102000           0x0408000
TABLE      0x100000           0x0400000
========== ================== ============

====== ========== ================================================ ==========
REGION Name       Content                                          Words
====== ========== ================================================ ==========
0      SETUP      setup block, below                               8
1      STATIC     static atom records by atom ID (Data formats)    8 per atom
2      FAR        far entries (Data formats)                       up to 2^19
3      TYPE_PAIR  C12 in word 2 k and C6 in word 2 k + 1,          2,048
                  binary32, for k = 32 type_i + type_j
4      TABLE      T12, T6 and Tq entries in that order, three      6,144
                  words each, word 0 holding bits 31:0
====== ========== ================================================ ==========

The setup block holds the per-system parameters of the Numerics chapter.
``TABLE_EXP`` and ``FORCE_SHIFT`` are signed 32-bit words. The engine keeps
8 and 12 bits of them, the widths of the pipeline ports, and the commit refuses
a value outside the range that the model accepts.

===== ======= ============= ==================================================
Word  Bits    Field         Meaning
===== ======= ============= ==================================================
0     16:0    RC2           bits 48:32 of the squared cutoff, u^2
1     31:0    RC2           bits 31:0
2     31:0    TABLE_EXP     k0, two's complement, -8 to 63
3     31:0    FORCE_SHIFT   G, two's complement, -1,024 to 1,024
4     31:0    SCALE14_LJ    binary32
5     15:0    ATOMS         static records, atom IDs 0 to ATOMS - 1
6, 7          zero
===== ======= ============= ==================================================

LOAD_DATA and LOAD_COMMIT carry the fields below after the header.

====== ====== ========= ======================================================
Offset Bytes  Field     Meaning
====== ====== ========= ======================================================
8      1      REGION    region number
9      1      zero
10     2      WORDS     LOAD_DATA: words in this message, 1 to 360
12     4      OFFSET    LOAD_DATA: first word. LOAD_COMMIT: total words
16     4 n    DATA      LOAD_DATA: the words. LOAD_COMMIT: CRC-32, 4 bytes
====== ====== ========= ======================================================

The CRC-32 is the Ethernet polynomial over the words of the region in wire byte
order, from word 0 to the last. STATIC must be committed after SETUP and FAR,
because its commit walks the static records of atom IDs 0 to ATOMS - 1 and
their far lists and applies the topology checks of the Data formats chapter. A
far length above 16 is found first, then an offset class code of 3, then a far
list whose pointer plus length exceeds the words of the last FAR commit, then a
far entry of class 0 or 3. The records are checked in ID order, each with these
checks in this order, and the first failure refuses the commit.

LOAD_ACK echoes SEQ, STEP and ATTEMPT, and carries CODE at offset 8, REGION at
9 and ATOM (2 bytes) at 10.

====== ============ ==========================================================
CODE   Name         Meaning
====== ============ ==========================================================
0x00   OK           words written, or region committed
0x01   BUSY         the engine is not idle, nothing done, or a core reset
                    cut the copy of a TYPE_PAIR or TABLE commit
0x02   BAD_REGION   no such region
0x03   BAD_RANGE    the words reach beyond the region
0x04   BAD_CRC      the read-back CRC differs
0x05   ORDER        STATIC committed before SETUP or FAR
0x06   BAD_SETUP    ``RC2`` above 2^48 or above 2^(k0 + 8), k0 outside -8 to
                    63, G outside -1,024 to 1,024, or ATOMS above 32,768
0x07   TOPO_ERROR   topology refused, ATOM holds ``TOPO_ERROR_ID``
====== ============ ==========================================================

A LOAD_DATA or LOAD_COMMIT refused with ``BAD_REGION`` or ``BAD_RANGE`` writes
nothing and leaves ``REGIONS`` as it was.

The host may keep up to eight LOAD_DATA messages unacknowledged, resends one
after 4 ms without its acknowledge, and sends LOAD_COMMIT only when every
LOAD_DATA of the region is acknowledged. A commit reads the region back and
walks it at about 0.7 us a static record, so the host waits 4 ms plus 0.2 us a
word for LOAD_ACK before it sends LOAD_COMMIT again. A delayed copy of a LOAD_DATA that
arrives after the commit marks the region not committed again. The next step
header is then refused with ``NOT_READY``, and the host commits again.

Register access
---------------

REG_READ carries ADDRESS (2 bytes, a word address) at offset 8. REG_WRITE
carries ADDRESS at 8, two zero bytes, and VALUE (4 bytes) at 12. REG_REPLY
echoes SEQ and carries CODE at 8, a zero byte, ADDRESS at 10 and VALUE at 12,
the value read or written.

====== ============ ==========================================================
CODE   Name         Meaning
====== ============ ==========================================================
0x00   OK           done
0x01   BUSY         a write outside IDLE, nothing written
0x02   BAD_ADDRESS  no register at ADDRESS
0x03   READ_ONLY    a write to a read-only register
====== ============ ==========================================================

No register has a side effect on read, and a write stores its value and nothing
more, so a request sent twice does no harm. Addresses from 0xFF00 up are
answered ``BAD_ADDRESS``, because the engine uses them internally for the flash
commands. The host resends after 4 ms and reports the engine unreachable after
eight tries.

Flash update
------------

The flash holds a golden image and a primary slot. An update erases the primary
slot, writes every sector but the first, checks them by read-back, then writes
the first sector and checks it. Until the first sector is written and checked
the primary slot fails configuration, so an interrupted update boots the golden
image. Offsets below are bytes from the start of the slot, and the first sector
is bytes 0 to 65,535.

====== ======= ============ ===================================================
TYPE   Offset  Field        Meaning
====== ======= ============ ===================================================
0x30   8       LENGTH       4 bytes, image length, a multiple of 1,024 above
                            65,536 and at most the slot size
0x31   8       OFFSET       4 bytes, a multiple of 1,024
0x31   12      DATA         1,024 bytes
0x32   8       PART         1 byte, 1 for the body, 0 for the first sector
0x32   12      CRC          4 bytes, CRC-32 of that part
0xB0   8       CODE         1 byte
0xB0   12      NEXT         4 bytes, the next offset the engine expects
====== ======= ============ ===================================================

FLASH_BEGIN in IDLE opens the update and starts the erase. A FLASH_BEGIN during
the erase is answered ``ERASING``. When the erase is done the engine answers
``OK`` with NEXT = 65,536, and a repeated FLASH_BEGIN with the same LENGTH later
in the update is answered ``OK`` with the NEXT it holds. A FLASH_BEGIN with
another LENGTH starts the update again. During the erase, FLASH_DATA and
FLASH_CHECK are answered ``ERASING``.

FLASH_DATA at NEXT within the part being written is programmed, NEXT advances
by 1,024 and the answer is ``OK``. FLASH_DATA below NEXT in the part being
written is answered ``OK`` without programming, so a repeated message is
harmless. Any other offset is answered ``ORDER`` with NEXT. When NEXT reaches
LENGTH, FLASH_CHECK of the body reads the body back. A match answers ``OK``,
sets NEXT to 0 and opens the first sector, and a mismatch answers ``BAD_CRC``
and leaves the update where it was. When NEXT reaches 65,536 in the first
sector, FLASH_CHECK of the first sector reads it back, answers ``DONE`` or
``BAD_CRC``, closes the update and returns to IDLE. FLASH_CHECK with another
PART, of the part not being written, or of the part being written before NEXT
reaches its end, is answered ``ORDER``. FLASH_DATA and FLASH_CHECK in IDLE are
answered with the result of the last update, or ``NO_UPDATE``.

The engine handles no other message while it programs a FLASH_DATA (about 3 ms)
or reads back a part for FLASH_CHECK (about 0.6 s for the body of a full slot,
see Flash and PHY, Update), so messages wait in the receive frame buffer.

====== ============ ==========================================================
CODE   Name         Meaning
====== ============ ==========================================================
0x00   OK           done
0x01   BUSY         a step is held, nothing done
0x02   ERASING      the erase is still running
0x03   ORDER        unexpected offset or part, NEXT given
0x04   BAD_CRC      read-back mismatch
0x05   DONE         the update is complete
0x06   NO_UPDATE    no update since configuration
0x07   BAD_LENGTH   LENGTH out of range
====== ============ ==========================================================

The host repeats FLASH_BEGIN every second while the answer is ``ERASING`` and
gives up after 200 s, resends FLASH_DATA after 20 ms, and resends FLASH_CHECK
after 1 s. After ``DONE`` the new image is used at the next configuration of
the device.

Model
-----

The message rules are checked by a Murphi model, ``formal/step_protocol.m``,
run by ``make model``. It has the host, the engine and two lossy channels of
two frames each, one in each direction. A channel can lose or duplicate any
frame and deliver the frames it holds in any order. The link can be lost and
come back at any time, the host can start a new attempt at any time, resend
the step header before ``ACCEPTED``, and resend any position frame or send
QUERY while it runs, so every timer of the host is covered by a free choice.

The engine has the arrival map, a write stage that holds one frame between its
label check and the end of its SDRAM write, the sweep of each cell, and a
transmit queue of one force frame. The step has two cells and two position
frames, with cell 0 in frame 0 and cell 1 in frames 0 and 1, and force frame k
holds the forces of the records of position frame k.

================================ ===============================================
Check                            Fails when
================================ ===============================================
result                           the host takes a result with a force frame
                                 that was computed by a run of another label
unexpected message               the host gets a message that the rules of its
                                 state do not name
aborted frame                    a frame taken before an abort is written into
                                 the attempt that follows
early sweep                      a cell is swept before every frame holding one
                                 of its records has been written in this run
completion                       from some reachable state no later step can be
                                 completed
================================ ===============================================

The completion check is a Rumur liveness property: from every reachable state,
a state in which the host has taken a result must be reachable. It holds
because the channels may deliver, so it stands for deadlock and livelock
freedom while the channels eventually deliver.

The model gives each attempt a label drawn from four symmetric values, and a
new attempt takes a value that no frame and no engine state carries. A frame
lives for at most one host attempt after its own. These two rules stand for the
16-bit step and 8-bit attempt numbers, which never wrap while a frame or the
engine still carries them, and four values are enough, because the run with
five explores the same number of states.

The model leaves out the header checks and refusals, ABORT, ``BUSY``, the load,
register and flash messages, and the resets of one domain, whose abort takes the
same path as a loss of link. It has one write in progress rather than the
receive frame buffer, no record contents, and no timers.

These rules of the sections above come from the model:

- The arrival bit of a frame is set when its write ends, not when the frame is
  taken, or a cell can be swept before its records are in SDRAM.
- An abort lets the write in progress end before it clears the arrival map, or
  a frame of the old attempt is counted for the new one.
- A force frame takes its label when it is queued. A label taken when the frame
  is sent lets frames of an aborted run reach the host under the new label.
- A host that has taken a result drops every later message of that label,
  because an answer to an earlier query can still arrive.
- The abort does not wait for the transmitter, which may hold frames while the
  link is down. The frames carry their own label, so this is safe.

The engine can run one label twice. A delayed header of the previous attempt
aborts the run, and a delayed copy of the current header starts it again, so
the host can hold force frames of both runs. Every frame that the host takes
was computed by a run of its label from the positions of that label, and the
engine is deterministic, so the result has the same bits as one run. The model
checks exactly that, and the protocol does not try to tell the runs apart.
