Ethernet
========

The ``eth_mac`` unit connects the engine to the host over 1000BASE-T. It
receives frames from the PHY through RGMII, checks the Ethernet, ARP, IPv4 and
UDP headers and the FCS, and keeps the UDP payload of each good frame in a
receive frame buffer until the message engine has read it. It answers ARP
requests for the engine's own address, and it sends UDP payloads handed to it
by the message engine, building the Ethernet, IPv4 and UDP headers and the FCS
itself.

The unit is made of six modules.

===================== ============ ===========================================
Module                Clock        Contents
===================== ============ ===========================================
``rgmii_rx``          rx           receive signals at the I/O cell boundary
``eth_rx``            rx           preamble, address filter, header checks,
                                   FCS, outcome counters, sender and ARP
                                   request capture
``rx_frame_buffer``   rx, read     dual-clock ring of received payloads
``eth_tx``            tx           transmit slots, frame builder, FCS, gap,
                                   ARP reply arbitration
``rgmii_tx``          tx           transmit signals at the I/O cell boundary
``eth_mac``           all five     the above and their crossings
===================== ============ ===========================================

The I/O cells (IDDRX1F, ODDRX1F) belong to the top level. ``rgmii_rx`` takes
the two nibbles of one RXC period and the two RX_CTL samples as SDR signals on
``rx_clk``, and ``rgmii_tx`` hands SDR nibbles and control to the ODDRX1F
cells on ``tx_clk``, so neither module depends on a device primitive.

Clocks
------

=============== ======= ========================================================
Clock           MHz     Use
=============== ======= ========================================================
``rx_clk``      125     PHY RXC, receive path and the write side of the ring
``tx_clk``      125     PLL, transmit slots and frame builder
``read_clk``    100     ``sdram_clk`` in the system, read side of the ring
``source_clk``  100     ``sdram_clk`` in the system, write side of the request
                        FIFO
``address_clk`` 50      ``mgmt_clk`` in the system, source of the local addresses
=============== ======= ========================================================

Every reset is asserted asynchronously and released on an edge of its own
clock.

Ports
-----

=================== ===== ====== ============================================
Port                Width Clock  Meaning
=================== ===== ====== ============================================
``rxd_rise``        4     rx     RXD sampled on the rising edge of RXC
``rxd_fall``        4     rx     RXD sampled on the falling edge of the same
                                 RXC period
``rxctl_rise``      1     rx     RX_CTL on the rising edge, RX_DV
``rxctl_fall``      1     rx     RX_CTL on the falling edge, RX_DV xor RX_ER
``txd_rise``        4     tx     TXD for the rising edge, low nibble
``txd_fall``        4     tx     TXD for the falling edge, high nibble
``txctl_rise``      1     tx     TX_CTL for the rising edge, TX_EN
``txctl_fall``      1     tx     TX_CTL for the falling edge, TX_EN xor TX_ER
``address_valid``   1     addr.  a new local address is offered
``address_ready``   1     addr.  the address is taken at this edge
``address_mac``     48    addr.  own MAC address, first byte on the wire in
                                 bits 47:40
``address_ip``      32    addr.  own IPv4 address
``local_port``      16    static own UDP port, a constant
``slot_ready``      1     read   a received payload is offered
``slot_length``     11    read   its length in bytes, 0 to 1,472
``slot_mac``        48    read   source MAC address of its frame
``slot_ip``         32    read   source IPv4 address of its frame
``slot_port``       16    read   source UDP port of its frame
``read_address``    9     read   word of the payload to read
``read_data``       32    read   that word, two cycles after its address
``release_slot``    1     read   the offered payload is done with
``read_held``       1     read   the ring is being emptied by a reset
``source_valid``    1     source request word offered
``source_ready``    1     source request word taken at this edge
``source_data``     32    source request word
``source_held``     1     source the request FIFO is being emptied by a reset
``outcome_valid``   1     rx     a frame has ended
``outcome``         4     rx     its outcome, below
``counter_select``  4     rx     outcome counter to read
``counter_value``   16    rx     that counter, one cycle after the select
``tx_frames``       16    tx     payload frames sent, wrapping
``tx_length_error`` 1     tx     a request longer than 1,472 bytes was dropped
=================== ===== ====== ============================================

Local addresses
---------------

``eth_mac`` keeps the word of its MAC and IPv4 address in one register on
``address_clk``, which it loads when ``address_valid`` and ``address_ready``
are both high. Two toggle handshakes carry the change to ``rx_clk`` and
``tx_clk``. They start together and only when both are idle, so the word
stays still from the toggle until both sides have taken it. Each side then
copies the word into its own register between frames. ``eth_rx`` takes it
outside a frame, before it compares the destination of the next one, and
``eth_tx`` takes it while idle, before it starts a frame. The header bytes
and the IPv4 checksum of a frame therefore always come from one address,
either the old one or the new one. A frame received or sent when the change
arrives keeps the old address to its end, which is at most one frame time
(12.3 us).

``address_ready`` is low while either handshake is busy or held. The copies
have no reset, so a reset of ``rx_clk`` or ``tx_clk`` keeps the address in
force. After a reset of either crossing the held word is sent again, because
the change in flight may have been lost. The source must offer its address
once after its own reset, because the copies hold no valid address after
configuration until the first word arrives.

Receive
-------

``rgmii_rx`` forms each byte as ``{rxd_fall, rxd_rise}``, with RX_DV from
``rxctl_rise`` and RX_ER from ``rxctl_rise ^ rxctl_fall``. RX_ER with RX_DV low
(carrier extension or false carrier) is ignored.

``eth_rx`` takes any number of 0x55 bytes and then 0xD5 as the start of a
frame, and an 0xD5 at once when the PHY has dropped the preamble. RX_DV with
any other byte, or with RX_ER, before the start frame delimiter is a receive
error, and the burst is ignored until RX_DV falls. The frame length N counts
the bytes from the destination address through the FCS.

Every field is checked as it arrives, and the frame is judged when RX_DV falls.
The first check in the table that fails gives the outcome, which is counted
once. A payload is committed to the ring only with ``FRAMES_GOOD``.

==== ===================== =====================================================
Code Outcome               Frame taken or dropped because
==== ===================== =====================================================
0    ``FRAMES_GOOD``       every check passed and the ring took the payload
1    ``ARP_ANSWERED``      an ARP request for ``local_ip``, the reply is queued
2    ``DROP_ERROR``        RX_ER during the frame, or a burst without a start
                           frame delimiter
3    ``DROP_RUNT``         N below 64
4    ``DROP_OVERSIZE``     N above 1,518
5    ``DROP_FCS``          the CRC-32 over the frame is not the residue
                           0xDEBB20E3
6    ``DROP_ADDRESS``      the destination is neither ``local_mac`` nor
                           broadcast
7    ``DROP_PROTOCOL``     EtherType other than 0x0800 and 0x0806, IPv4
                           protocol other than 17, IPv4 destination other than
                           ``local_ip``, or an ARP frame that is not a request
                           for ``local_ip`` over Ethernet and IPv4
8    ``DROP_IP_HEADER``    version and IHL not 0x45, or a bad header checksum
9    ``DROP_FRAGMENT``     MF set or a nonzero fragment offset
10   ``DROP_LENGTH``       UDP length not IPv4 total length minus 20, UDP
                           length below 8, or an IPv4 packet longer than the
                           frame
11   ``DROP_PORT``         UDP destination port other than ``local_port``
12   ``DROP_UDP_CHECKSUM`` a nonzero UDP checksum that does not verify over the
                           pseudo-header, header and payload
13   ``DROP_BUSY``         the ring had no room, the reply to an earlier ARP
                           request was still pending, or the ring was emptied
                           by a reset while the frame arrived
==== ===================== =====================================================

Bytes after the IPv4 packet and before the FCS are padding and are ignored.
VLAN tags, IPv4 options, fragments and jumbo frames are not supported.

The 14 outcome counters are 16 bits wide, wrap, and are cleared by a reset of
``rx_clk``. They sit in distributed RAM and share one incrementer, and a
counter is read by setting ``counter_select`` to its code. ``outcome_valid``
and ``outcome`` report every frame as it ends, for counters kept in another
domain.

Receive frame buffer
--------------------

The ring holds 2,048 words of 32 bits in four EBRs, one byte lane each in the
2,048 x 9 organization, so no multiplexer follows the RAMs. Each frame takes
four header words and then its payload, packed in wire order with the first
byte in bits 31:24. The header keeps the sender of the frame, because
:doc:`protocol` answers every request to the address it came from.

====== =====================================================================
Word   Content
====== =====================================================================
0      source UDP port in bits 31:16, payload length in bits 10:0
1      source MAC address bits 47:32 in bits 15:0
2      source MAC address bits 31:0
3      source IPv4 address
====== =====================================================================

The reader sees the header only as ``slot_length``, ``slot_mac``, ``slot_ip``
and ``slot_port``, and ``read_address`` 0 is the first payload word. A 12-byte
record of :doc:`formats` is therefore three words, the first holding bits
95:64, and the records of a position frame start at word 3 of its payload,
after the 12-byte message header of :doc:`protocol`.

Payload words are written as the bytes arrive, behind the header of the frame
at the ring position after the last committed frame. A frame that fails is not
committed, and the next frame writes over it. A good frame has its header
written last, and only then is the new commit pointer passed to the read side.
The read side fetches the header, raises ``slot_ready`` with the header
fields, and serves ``read_address`` relative to the first payload word.
``release_slot`` while ``slot_ready`` is high frees the frame, and the read
pointer is passed back to the write side. Both pointers cross by toggle handshake with the value held in
a register of the sending side until it is taken, and updates that arrive while
a handshake is busy are folded into the next one.

A frame is taken only if, when its byte 41 arrives, at most 2,048 - 372 = 1,676
words are in use, so that the largest payload (1,472 bytes, 368 words, and its
header) always fits. The largest message of :doc:`protocol` is a position frame
of 1,464 bytes, which takes 370 words.

==================================================== ==========================
Item                                                 Value
==================================================== ==========================
position frames held with no release, 4 x 370 <=     5
1,676 < 5 x 370
wire time of one position frame, 1,530 bytes         12.24 us
read time of one position frame at 100 MHz,          3.8 us
366 words and about 14 cycles of fetch and release
longest reader pause in a line-rate burst of         49 us, 4 frame times
position frames with no frame refused
minimum frames (18-byte payload, 9 words) held       187
==================================================== ==========================

The reader must therefore drain at least the line rate on average, which takes
31% of its cycles with position frames, and may pause for up to 49 us at a time.
The ring is at least as deep as the four-frame write queue that
:doc:`protocol` describes. A minimum frame arrives every 672 ns, so up to six of
them can arrive while a largest frame is being read. The ring absorbs them
easily, while fixed slots of 2 KiB would have needed eight slots and twice the
EBRs to do the same.

Transmit
--------

The message engine hands each payload to ``eth_mac`` as a request of 32-bit
words through ``source_valid`` and ``source_ready``. A request crosses to
``tx_clk`` through a Gray-pointer FIFO of 16 words in distributed RAM.

====== =======================================================================
Word   Content
====== =======================================================================
0      payload length in bytes in bits 15:0, 0 to 1,472
1      destination MAC address bits 47:32 in bits 15:0
2      destination MAC address bits 31:0
3      destination IPv4 address
4      destination UDP port in bits 15:0
5 on   payload, most significant byte first, ceil(length / 4) words
====== =======================================================================

A request with a length above 1,472 is taken whole and dropped, and sets
``tx_length_error``. ``eth_tx`` stores each request in one of two slots of 512
words, which are two EBRs in the 1,024 x 18 organization, one per half word.
The payload fills the slot from word 0 and the destination words go to words
508 to 511, which no payload reaches. A frame is sent only once its whole
request is in a slot, so the line never waits for the source in mid-frame. The
loader fills one slot while the other is sent. A request of a 1,464-byte
position frame is 371 words, at least 3.7 us from a 100 MHz source, well inside
the 12.24 us the frame before it takes on the wire, so force frames leave back
to back with the minimum gap.

Each frame is sent as 7 bytes of 0x55, 0xD5, the headers below, the payload,
zero padding up to 60 bytes, and the FCS. The next frame starts no earlier than
12 byte times after the FCS, and exactly then when it is waiting.

============ ===================================================================
Header       Fields
============ ===================================================================
Ethernet     destination from the request, source ``local_mac``, type 0x0800
IPv4         0x45, 0x00, total length, identification, 0x4000 (don't fragment),
             TTL 64, protocol 17, header checksum, source ``local_ip``,
             destination from the request
UDP          source ``local_port``, destination from the request, length,
             checksum 0
============ ===================================================================

The identification counts payload frames. The UDP checksum is sent as zero,
which RFC 768 allows for IPv4 and :doc:`protocol` specifies. The FCS already
covers the datagram on the link, and a real checksum would need the whole
payload summed before the header leaves.

An ARP reply goes to the requester's MAC address with opcode 2, ``local_mac``
and ``local_ip`` as sender, and the requester's addresses as target, padded to
60 bytes. The address of one request is held until its reply has been sent,
and a further request that ends in the meantime is dropped with
``DROP_BUSY``. A waiting reply goes ahead of a waiting payload frame, except
straight after another reply, so a flood of requests cannot hold back the
payload.

Crossings
---------

====================== ====== ====== ===========================================
Crossing               From   To     Built from
====================== ====== ====== ===========================================
ring commit pointer    rx     read   toggle handshake carrying 12 bits
ring read pointer      read   rx     toggle handshake carrying 12 bits
ring data              rx     read   dual-clock EBR, a word is read only after
                                     the commit pointer that covers it
ARP request            rx     tx     toggle handshake carrying 80 bits
transmit requests      source tx     Gray-pointer FIFO, 16 words
local addresses        addr.  rx, tx two toggle handshakes carrying no data, the
                                     word held on the source clock, see Local
                                     addresses
====================== ====== ====== ===========================================

All of them come from the crossing library and are listed with their routed
delay bounds in :doc:`clocks`.

Resets
------

A crossing is reset as one unit. While either side of a ring pointer handshake
is held, both sides of the ring return to empty, so a reset of either clock
loses the frames in the ring. ``read_held`` tells the reader that this is
happening. A frame that arrives while the ring is held is dropped with
``DROP_BUSY``.

============== ==================================================================
Reset          Effect
============== ==================================================================
``rx_clk``     the frame being received, the ring and the outcome counters are
               lost, and a pending ARP request is dropped
``read_clk``   the ring is lost, and a frame arriving meanwhile is dropped
``tx_clk``     a frame on the wire is cut short and fails its FCS at the host,
               both slots, the request FIFO and a pending ARP request are lost
``source_clk`` the request FIFO is lost, and a request already partly in a slot
               is dropped, so the source starts again with a length word once
               ``source_held`` has fallen
============== ==================================================================

No port takes a transfer while the logic behind it is in reset or held:
``slot_ready`` and ``source_ready`` stay low, and the transmitter stays idle.

Verification
------------

The unit testbench drives ``eth_mac`` at the RGMII boundary with frames that it
builds with its own table-driven CRC-32 and its own IPv4 and UDP checksums, on
clocks of 125 MHz, 124.97 MHz and 100 MHz that drift against each
other. The reader reads every payload in a shuffled word order with idle
cycles, and every transmitted frame is decoded back.

=============================== ================================================
Check                           Case
=============================== ================================================
good frames intact              payloads of 0 to 1,472 bytes, every word
                                alignment, broadcast, zero UDP checksum, a
                                short or missing preamble, a 5-byte gap
one drop per outcome            bad FCS, IPv4 checksum, IPv4 options, UDP
                                checksum, MAC, port, IPv4 destination, protocol,
                                EtherType, runt of 63 bytes, 1,519 and 3,046
                                byte frames, fragments, lengths, RX_ER, no
                                start frame delimiter, ARP for another address
back to back                    160 frames at the minimum gap, largest and
                                smallest mixed
ring full                       a stalled reader, refusals counted, the held
                                frames intact
ARP                             reply bytes, a request refused while a reply
                                waits, a reply between payload frames
transmitted frames              preamble, FCS, padding, headers, checksum,
                                payload, identification, gap of at least 12
                                and exactly 12 when frames wait
address changes                 40 changes while short frames pass both
                                ways, no received frame taken whose MAC and
                                IPv4 destinations belong to different
                                addresses, every sent frame with one whole
                                address and a good checksum
resets                          each of the four resets alone in mid-traffic,
                                and an access in the first cycle after it
unknown outputs                 a four-state run in Icarus, every control output
                                known from the first edge after reset
=============================== ================================================

Each check is shown to fail on a fault planted in a copy of the RTL, one fault
at a time. Each module is timed out of context at 166 MHz, a third above
125 MHz, and the figures are kept in the run records.
