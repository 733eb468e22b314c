Units and interfaces
====================

The design is split into six units, each in one clock domain except where a
dual-clock memory joins two. Every signal that passes between domains goes
through one of the crossings in the table at the end, built from the crossing
library (see :doc:`clocks`).

=============== ============ ===============================================
Unit            Clock        Contents
=============== ============ ===============================================
``eth_mac``     rx, tx       RGMII receive and transmit, MAC, ARP, IPv4 and
                             UDP, receive frame buffer, transmit frame
                             buffer (see :doc:`ethernet`)
``step_control`` sdram       message engine of :doc:`protocol`, header
                             checks, arrival map, load regions and their
                             commit checks, force and status frames
``sdram_ctrl``  sdram        SDRAM controller and its client arbiter
``streamer``    sdram        residence loads with window gathers, home
                             gatherer, force writer, partial-force reader
``core``        core         slot map, sequencer, window banks (read side),
                             home store (read side), 24 filters, 3 arbiters,
                             3 force pipelines, force cache
``mgmt``        mgmt         register file, counters, MDIO and the PHY
                             policy, QSPI flash engine, LEDs, soft resets
=============== ============ ===============================================

The message engine runs on ``sdram_clk`` because most of what it moves goes to
or comes from SDRAM, and at 100 MHz with 32-bit words it keeps up with the
line rate with room to spare.

SDRAM client port
-----------------

Every SDRAM client has one port of this form. A request moves 1 to 8 words
inside one aligned burst of eight, or, with ``stream`` set, any number of
consecutive words from a word address, which the controller splits into
bursts.

=================== ====== ===== =============================================
Port                Width  Dir   Meaning
=================== ====== ===== =============================================
``request_valid``   1      in    request offered
``request_ready``   1      out   request taken at this edge
``request_write``   1      in    1 for a write
``request_stream``  1      in    consecutive words, ``request_length`` of them
``request_address`` 24     in    word address
``request_length``  16     in    words, 1 to 8 unless ``stream`` is set
``write_valid``     1      in    write word offered
``write_ready``     1      out   write word taken at this edge
``write_data``      32     in    write word, in address order
``read_valid``      1      out   read word, in address order, never stalled
``read_data``       32     out   read word
=================== ====== ===== =============================================

A client must take read words in the cycle they are offered, so it must hold
room for every word it has requested. The controller reads only bits 9:0 of
``request_length``, so no request may be longer than 1,023 words. The longest
in the design is a frame of 121 position records, 363 words. In simulation the
controller stops with an error on any longer request, and the controller
testbench checks once that a 1,024-word read is stopped.

Window and home store
---------------------

The window banks and the home store are dual-clock EBR memories written by the
streamer on ``sdram_clk`` and read by the core on ``core_clk``. A slot or a home
record belongs to exactly one side at a time. The streamer writes a slot only
after the core has given it back, and the core reads it only after the
streamer's load event for it has crossed. Because the event is pushed after
the last write and crosses through a Gray-pointer FIFO, the core never reads a
word that is still being written.

=================== ====== ===== =============================================
Port (sdram side)   Width  Dir   Meaning
=================== ====== ===== =============================================
``window_write``    1      in    write a window entry
``window_address``  13     in    slot and atom, as in :doc:`formats`
``window_data``     128    in    window entry
``home_write``      1      in    write a home word
``home_address``    9      in    home record (3 bits) and atom (6 bits)
``home_data``       144    in    class codes, far length and far offset
``far_write``       1      in    write a far pool entry
``far_address``     11     in    far pool index
``far_data``        18     in    far entry ID, class and a valid bit
=================== ====== ===== =============================================

The address and data of a write are valid only in the cycle in which its
strobe is high.

Load stream
-----------

One FIFO carries, in order, everything that the streamer hands to the core, so
a partial sum of a residence B always arrives before the event that makes its
slot valid.

========= ==================================================================
Item      Fields
========= ==================================================================
preload   window address (13), partial sum (108)
loaded    slot (7), cell (9), residence B (1), atom count (7)
home      home record (3), home cell (9), atom count (7)
start     the streamer has taken the step, and the core may begin
========= ==================================================================

Items are 128 bits with a 2-bit kind in bits 127:126.

Return stream
-------------

One FIFO carries what the core gives back to the streamer, in order.

========= ==================================================================
Item      Fields
========= ==================================================================
entry     window address (13), sum (108), last entry of its slot (1)
home free home record (3)
done      the sweep has ended and every residence has been read out
========= ==================================================================

The streamer knows which cell and residence each slot holds, so it writes the
sum of a residence A to the partial-force region and every other sum, saturated
to 32 bits, to the final-force region. A slot is free for the streamer once its
last entry has been written to SDRAM.

Step control
------------

``step_control`` starts and stops the streamer on its own clock, and the core
through a word handshake. The step parameters do not change while a step is
held, so they cross once with the start.

================== ================================================================
Transfer           Content
================== ================================================================
start, to core     grid, cell edges, ``RC2``, ``FILTER_RC2``, ``TABLE_EXP``,
                   ``FORCE_SHIFT``, ``SCALE14_LJ``
abort, to core     request to drain and clear
finished, to ctrl  sweep ended or abort done, with the status flags of the step
table, to core     table select (2), entry address (10), entry (96), through a
                   FIFO, only while no step is held
================== ================================================================

Transmit payload
----------------

``step_control`` hands each outgoing UDP payload to the transmit frame buffer
of ``eth_mac`` through a FIFO of 32-bit words. Word 0 holds the payload length
in bytes in bits 15:0, words 1 and 2 the destination MAC address (bits 47:32
in word 1 bits 15:0), word 3 the destination IPv4 address, word 4 the
destination UDP port in bits 15:0, and the payload follows, most significant
byte first.

Register bus
------------

Register requests from the message engine reach ``mgmt`` through a word
handshake carrying write (1), address (16) and value (32). The answer comes
back the same way with a code (2) and a value (32). Flash data (1,024 bytes of
a FLASH_DATA message) crosses through a FIFO of 32-bit words, and the flash
engine answers through the register answer path.

Crossings
---------

========================== ============== ============== =====================
Crossing                   From           To             Built from
========================== ============== ============== =====================
receive frame buffer       rx             sdram          dual-clock EBR, slot
                                                         ownership by toggle
transmit payload           sdram          tx             Gray-pointer FIFO
window banks               sdram          core           dual-clock EBR
home store, far pool       sdram          core           dual-clock EBR
load stream                sdram          core           Gray-pointer FIFO
return stream              core           sdram          Gray-pointer FIFO
step start and abort       sdram          core           word handshake
step finished              core           sdram          word handshake
table load                 sdram          core           Gray-pointer FIFO
register request           sdram          mgmt           word handshake
register answer            mgmt           sdram          word handshake
flash data                 sdram          mgmt           Gray-pointer FIFO in EBR
link state                 mgmt           sdram          two-flop synchronizer
receive counters           rx             mgmt           word handshake
local addresses            mgmt           rx, tx         toggle handshakes,
                                                         word held in the MAC
========================== ============== ============== =====================

The routed-delay bound of each crossing is given in :doc:`clocks`.
