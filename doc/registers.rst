Register map
============

The registers are 32 bits wide and sit in two places. Those whose values live
in the sdram domain (the step flags, the setup values, the load state and the
counters of the message engine) are answered by the message engine itself.
Every other address is passed to the register bus of the mgmt domain through a
word handshake, and the answer returns the same way (see Units and interfaces,
Register bus). The host reaches both with the REG_READ and REG_WRITE messages
of the step protocol, whose ADDRESS is the word address in the table below.

No register has a side effect on read, and a write stores its value and nothing
more, so a request that is sent twice does no harm. The exceptions are the soft
resets of ``CONTROL``, which start only on a rising bit, and the PHY reset that
``PHY_CONTROL.HOLD_RESET`` requests, which a repeated write does not start
again while it runs. Reserved bits read as zero and are ignored on write. A
read of an address that is not in the map is answered ``BAD_ADDRESS``, and a
write to a read-only register ``READ_ONLY``.

Every register write outside IDLE (in RUN, ABORT or UPDATE) is refused. The
reply is ``BUSY``, nothing is written, and ``REG_BUSY`` counts the refusal.
Addresses from 0xFF00 up are answered ``BAD_ADDRESS`` in every state. The
per-system values are loaded only in IDLE and cross to the core once, with the
start of a step (see Units and interfaces, Step control), so nothing a step
uses can change while it runs. An attempt is stopped with the ABORT message,
not through a register.

=======  ================  ======  =============  ==============  ======
Address  Name              Access  Reset value    Group           Domain
=======  ================  ======  =============  ==============  ======
0x000    ID                R       0x5344_4D44    identification  mgmt
0x001    VERSION           R       0x0001_0000    identification  mgmt
0x010    CONTROL           RW      0              control         mgmt
0x011    STATUS            R       live           status          both
0x012    LINK_STATUS       R       live           status          mgmt
0x013    ABORT_REASON      RW      0              status          sdram
0x014    STEP_FLAGS        R       0              status          sdram
0x020    GRID_X            R       0              system setup    sdram
0x021    GRID_Y            R       0              system setup    sdram
0x022    GRID_Z            R       0              system setup    sdram
0x023    CELL_EDGE_X       R       0              system setup    sdram
0x024    CELL_EDGE_Y       R       0              system setup    sdram
0x025    CELL_EDGE_Z       R       0              system setup    sdram
0x026    RC2_HIGH          R       0              system setup    sdram
0x027    RC2_LOW           R       0              system setup    sdram
0x028    FILTER_RC2        R       0              system setup    sdram
0x029    TABLE_EXP         R       0              system setup    sdram
0x02A    FORCE_SHIFT       R       0              system setup    sdram
0x02B    SCALE14_LJ        R       0              system setup    sdram
0x02C    ATOMS             R       0              system setup    sdram
0x030    REGIONS           R       0              loads           sdram
0x031    TOPO_ERROR        R       0              loads           sdram
0x032    TOPO_ERROR_ID     R       0              loads           sdram
0x040    MAC_ADDRESS_HIGH  RW      0x0000_0253    network         mgmt
0x041    MAC_ADDRESS_LOW   RW      0x4400_0001    network         mgmt
0x042    IP_ADDRESS        RW      0xC0A8_01C8    network         mgmt
0x043    UDP_PORT          R       0x0000_5344    network         mgmt
0x050    RX_FRAMES         RW      0              counters        mgmt
0x051    RX_FCS_ERROR      RW      0              counters        mgmt
0x052    RX_IGNORED        RW      0              counters        mgmt
0x053    RX_MALFORMED      RW      0              counters        sdram
0x054    RX_STALE          RW      0              counters        sdram
0x055    RX_BUSY           RW      0              counters        sdram
0x056    RX_FULL           RW      0              counters        mgmt
0x057    RX_DUPLICATE      RW      0              counters        sdram
0x058    TX_DISCARDED      RW      0              counters        sdram
0x059    STEP_ABORTS       RW      0              counters        sdram
0x05A    REG_BUSY          RW      0              counters        sdram
0x060    FLASH_STATE       R       0              flash           mgmt
0x061    FLASH_LENGTH      R       0              flash           mgmt
0x062    FLASH_NEXT        R       0              flash           mgmt
0x063    FLASH_RESULT      R       0x0000_0006    flash           mgmt
0x064    FLASH_ID          R       read at start  flash           mgmt
0x070    PHY_CONTROL       RW      build setting  PHY             mgmt
0x071    PHY_DOWNSHIFT     R       build setting  PHY             mgmt
0x072    MDIO_COMMAND      RW      0              PHY             mgmt
0x073    MDIO_DATA         RW      0              PHY             mgmt
0x074    MDIO_STATUS       R       0              PHY             mgmt
=======  ================  ======  =============  ==============  ======

A register of the mgmt domain takes its reset value at every reset of that
domain. ``ABORT_REASON`` and the counters of the sdram domain take theirs only
at configuration, so that they still report an abort caused by a reset of the
sdram domain. The other registers of the sdram domain are reset with it.
Addresses from 0xFF00 up carry the flash commands of the message engine on the
register bus.

Identification
--------------

``ID`` reads 0x5344_4D44, the bytes "SDMD". ``VERSION`` holds the major version
in bits 23:16, the minor version in bits 15:8 and the revision in bits 7:0.

Control
-------

``CONTROL`` holds the soft resets. A bit that changes from 0 to 1 resets its
domain once, starting 4,096 mgmt_clk cycles (82 us) after the write so that the
reply leaves first, and lasting 65,536 cycles (1.3 ms). Writing the same value
again does nothing, and the host clears a bit before it can use it again. A bit
that held its domain in reset for as long as it was set would lock the host out
for good when it named the rx or sdram domain, because every message passes
through both. The mgmt domain has no soft reset, because it would clear this
register.

====  ================  ==========================================
Bits  Field             Meaning
====  ================  ==========================================
0     SOFT_RESET_RX     a rising bit resets the rx domain once
1     SOFT_RESET_TX     a rising bit resets the tx domain once
2     SOFT_RESET_SDRAM  a rising bit resets the sdram domain once
3     SOFT_RESET_CORE   a rising bit resets the core domain once
====  ================  ==========================================

Status
------

Bits 0, 1 and 18:16 of ``STATUS`` come from the message engine and the others
from the mgmt domain. The message engine reads the mgmt part and merges its own
bits into the reply.

=====  ================  ======================================================
Bits   Field             Meaning
=====  ================  ======================================================
0      ATTEMPT_HELD      an attempt is held (RUN or ABORT)
1      TOPOLOGY_VALID    STATIC and FAR are committed
2      LINK_GIGABIT      a 1000BASE-T full-duplex link is up
3      UPDATE_OPEN       a flash update is open
4      PLLS_LOCKED       both PLLs are in lock
5      RX_CLOCK_PRESENT  RXC is toggling
8      RX_IN_RESET       the rx domain is in reset
9      TX_IN_RESET       the tx domain is in reset
10     SDRAM_IN_RESET    the sdram domain is in reset
11     CORE_IN_RESET     the core domain is in reset
18:16  STATE             engine state: 0 DOWN, 1 IDLE, 2 RUN, 3 ABORT, 4 UPDATE
=====  ================  ======================================================

``LINK_STATUS`` reports the link that the PHY negotiated and, whenever there is
no 1000BASE-T full-duplex link, the reason. The MAC is idle unless ``REASON``
is 0.

====  ===========  ==========================================================
Bits  Field        Meaning
====  ===========  ==========================================================
0     LINK_UP      the PHY reports a link (register 1, bit 2)
2:1   SPEED        0 none, 1 10 Mb/s, 2 100 Mb/s, 3 1000 Mb/s
3     FULL_DUPLEX  the link is full duplex
7:4   REASON       why there is no 1000BASE-T full-duplex link, below
====  ===========  ==========================================================

While the link is up, SPEED and FULL_DUPLEX give the highest mode common to the
engine's advertisement (registers 4 and 9) and the partner's abilities
(registers 5 and 10). A partner found by parallel detection offers no common
mode under the PHY policy, so SPEED is then 0 although the link is up. REASON
is taken from the first row of the table that applies, from the registers of
the last poll.

======  ================================================  ===========================
REASON  Condition                                         Meaning
======  ================================================  ===========================
1       the PHY is held in reset, or no poll has ended    PHY in reset or not set up
        since the last PHY reset
2       no link, negotiation not complete, register 5     no cable, or no partner
        zero
3       no link, negotiation not complete, register 5     negotiation has not
        not zero                                          completed
5       master-slave fault (register 10, bit 15)          master-slave configuration
                                                          fault
4       no link, negotiation complete, the partner does   the partner does not offer
        not offer 1000BASE-T full duplex                  1000BASE-T full duplex
3       no link otherwise                                 negotiation has not
                                                          completed
6       link up without a common 1000BASE-T full-duplex   link up at a lower speed or
        mode                                              half duplex
7       link up at 1000BASE-T full duplex, RXC absent     RXC is absent
0       otherwise                                         the MAC runs
======  ================================================  ===========================

``ABORT_REASON`` records what aborted attempts since it was last cleared. A bit
is set by the engine and stays set until the host writes zero to it. It names
the domain of every reset that cut a step, except that a reset of the sdram
domain together with others sets ``SDRAM_RESET`` alone (see Step protocol, Link
loss and resets). It is kept through a reset of the sdram domain, whose own bit
is set once that reset has ended. The step protocol reports the same event in
the ``RESET`` status with its domain number.

====  ===========  ===================================================
Bits  Field        Set when
====  ===========  ===================================================
0     RX_RESET     a reset of the rx domain aborted an attempt
1     TX_RESET     a reset of the tx domain aborted an attempt
2     SDRAM_RESET  a reset of the sdram domain aborted an attempt
3     CORE_RESET   a reset of the core domain aborted an attempt
4     HOST_ABORT   an ABORT message aborted an attempt
5     NEW_ATTEMPT  a step header with another label aborted an attempt
6     LINK_LOST    a loss of link aborted an attempt
====  ===========  ===================================================

``STEP_FLAGS`` holds the status flags of the attempt held, or of the last
attempt once it has ended, with the bit layout of the status message. It is
cleared when an attempt starts.

====  =============
Bits  Field
====  =============
0     CONTRIB_SAT
1     OUT_SAT
2     FP_OVERFLOW
3     CLOSE_CONTACT
4     CELL_MISMATCH
5     CORE_FAULT
====  =============

System setup
------------

These registers show the values in force. They are read-only, because each
value has one home. The grid and the cell edges come from the last step header
that was accepted, and the other values from the last SETUP commit that passed
its checks. The message engine holds them, and they cross to the core with the
start of each step.

======================  ====  ======================  ============================
Register                Bits  Content                 Loaded from
======================  ====  ======================  ============================
GRID_X, GRID_Y, GRID_Z  3:0   cells per axis, 3 to 8  step header NX, NY, NZ
CELL_EDGE_X, _Y, _Z     26:0  cell edge, u            step header
RC2_HIGH                16:0  bits 48:32 of ``RC2``   SETUP word 0
RC2_LOW                 31:0  bits 31:0 of ``RC2``    SETUP word 1
FILTER_RC2              18:0  ceil(``RC2`` / 2^30)    computed at the SETUP commit
TABLE_EXP               31:0  k0, -8 to 63            SETUP word 2
FORCE_SHIFT             31:0  G, -1,024 to 1,024      SETUP word 3
SCALE14_LJ              31:0  binary32                SETUP word 4
ATOMS                   15:0  static records loaded   SETUP word 5
======================  ====  ======================  ============================

``RC2`` has 49 bits, so that the largest cutoff of 2^24 u gives ``RC2`` =
2^48. ``TABLE_EXP`` and ``FORCE_SHIFT`` read as two's complement words. The
engine holds them in 8 and 12 bits, the widths of the pipeline ports, and
sign-extends them on read.

Loads and topology
------------------

``REGIONS`` holds one committed bit per load region. A step header is refused
with ``NOT_READY`` while any bit is clear. The bits are flops of the message
engine in the sdram domain and never live in SDRAM. A commit clears its bit when
it starts and sets it only when every check has passed.

====  =========  ===========================================================
Bits  Field      Cleared by
====  =========  ===========================================================
0     SETUP      LOAD_DATA or LOAD_COMMIT to SETUP, sdram reset
1     STATIC     LOAD_DATA or LOAD_COMMIT to STATIC, LOAD_DATA to SETUP or
                 FAR, sdram reset
2     FAR        LOAD_DATA or LOAD_COMMIT to FAR, sdram reset
3     TYPE_PAIR  LOAD_DATA or LOAD_COMMIT to TYPE_PAIR, sdram or core reset
4     TABLE      LOAD_DATA or LOAD_COMMIT to TABLE, sdram or core reset
====  =========  ===========================================================

``STATUS.TOPOLOGY_VALID`` is the STATIC and FAR bits together. A reset of the
sdram domain alone can cut an activate or a write and damage the static records
or far lists in SDRAM, and it resets the flops that hold the commit state, so
every sdram-domain reset, whatever its source, clears all five bits. Steps are
then refused until the regions are loaded and committed again. A reset of the
core domain clears the TYPE_PAIR and TABLE bits, because the core's copy of
those tables is lost, and a commit of either region that is running at the
time does not set its bit. A reset of the mgmt domain leaves the bits alone.

``TOPO_ERROR`` gives the reason the last STATIC commit was refused, and
``TOPO_ERROR_ID`` (bits 14:0) the ID of the atom whose record failed. Both are
cleared when a STATIC commit starts. A commit refused with ``ORDER``,
``BAD_REGION`` or ``BAD_RANGE`` does not start.

==========  =============================================
TOPO_ERROR  Refused because
==========  =============================================
0           no error since the last STATIC commit started
1           a far list longer than 16 entries
2           a far entry of class 0 or 3
3           an offset class code of 3
4           a far list beyond the words of the last FAR
            commit
==========  =============================================

Network
-------

``MAC_ADDRESS_HIGH`` holds the first two bytes of the MAC address in bits 15:0,
first byte on the wire in bits 15:8, and ``MAC_ADDRESS_LOW`` the other four.
``IP_ADDRESS`` holds the IPv4 address, first byte in bits 31:24. The reset
values give 02:53:44:00:00:01 and 192.168.1.200. ``UDP_PORT`` reads the fixed
port 21316. A write to an address register is answered from the old address.
The three registers are offered to the MAC together 1 ms (50,000 mgmt_clk
cycles) after the last write to any of them, by which time the reply has left,
so a MAC address written as two words within 1 ms reaches the MAC whole. The
receive and transmit sides each take the new address between frames, a few
cycles after it is offered or at the end of the frame in progress (see
Ethernet, Local addresses). Every frame is received and sent with either the
old address or the new one, never a mix.

Counters
--------

The counters are 32 bits wide and wrap. A write stores its value, so writing
zero clears a counter. The counters of the mgmt domain count the receive
outcomes of the MAC (see Ethernet, Receive), which reach the mgmt domain as
batched increments through a word handshake.

============  ===========================================================
Counter       Counts
============  ===========================================================
RX_FRAMES     frames taken into the receive frame buffer (``FRAMES_GOOD``)
RX_FCS_ERROR  frames whose FCS failed (``DROP_FCS``)
RX_IGNORED    frames dropped by the MAC for any other reason, ARP requests
              and ``DROP_BUSY`` excluded
RX_MALFORMED  messages of a bad version, type, length or frame index
RX_STALE      step messages whose label or state does not match
RX_BUSY       step messages received during an abort
RX_FULL       frames refused with ``DROP_BUSY``, because the receive
              frame buffer was full or being reset or the reply to an
              earlier ARP request was still pending
RX_DUPLICATE  position frames already written
TX_DISCARDED  messages dropped by the message engine while the link was down
              or the transmit payload FIFO was being reset
STEP_ABORTS   aborts started
REG_BUSY      register writes refused with ``BUSY``
============  ===========================================================

Flash
-----

The flash update runs through the FLASH_BEGIN, FLASH_DATA and FLASH_CHECK
messages. These registers report it and cannot start or change it.

============  ====  ===================================================================
Register      Bits  Content
============  ====  ===================================================================
FLASH_STATE   2:0   0 closed, 1 erasing, 2 writing the body, 3 writing the first sector
FLASH_LENGTH  23:0  LENGTH of the open or last update, bytes
FLASH_NEXT    23:0  NEXT, the offset the engine expects
FLASH_RESULT  7:0   ``DONE`` or ``BAD_CRC`` from the check of the first sector
                    of the last update, ``NO_UPDATE`` (6) after configuration
FLASH_ID      23:0  JEDEC manufacturer and device ID, read after each mgmt reset
                    once the flash is free, 0 until then
============  ====  ===================================================================

PHY and MDIO
------------

The mgmt domain owns MDC, MDIO and the PHY reset. ``MDIO_COMMAND`` starts one
clause 22 access each time its ``TAG`` changes, so writing the same command
twice does not repeat the access. An access that is still running when
``MDIO_COMMAND`` changes again is finished first, and the last command written
meanwhile runs after it. A command replaced before it starts is not run. The
access is complete when ``MDIO_STATUS.TAG`` equals the tag written.

=============  =====  ===========  =====================================================
Register       Bits   Field        Meaning
=============  =====  ===========  =====================================================
PHY_CONTROL    0      HOLD_RESET   write 1 to request one PHY reset, reads 1 until it has
                                   ended
PHY_CONTROL    1      POLICY       reads 1, the PHY policy follows every PHY reset (see
                                   Flash and PHY, PHY policy), writes ignored
PHY_CONTROL    12:8   PHY_ADDRESS  MDIO address of the PHY for the policy and the link
                                   report, read-only
PHY_DOWNSHIFT  4:0    REGISTER     vendor register that holds the downshift enable
PHY_DOWNSHIFT  31:16  CLEAR_MASK   bits the policy clears in that register, zero for no
                                   write
MDIO_COMMAND   4:0    REGISTER     register address
MDIO_COMMAND   12:8   PHY_ADDRESS  PHY address
MDIO_COMMAND   16     WRITE        1 for a write of MDIO_DATA[15:0]
MDIO_COMMAND   31:24  TAG          a new tag starts the access
MDIO_DATA      15:0   DATA         value to write
MDIO_STATUS    15:0   DATA         value read by the last completed access
MDIO_STATUS    31:24  TAG          tag of the last completed access
=============  =====  ===========  =====================================================

``PHY_CONTROL.PHY_ADDRESS`` and ``PHY_DOWNSHIFT`` hold build settings of the
mgmt unit for the PHY fitted on the board and cannot be written, and ``POLICY``
always reads 1. They cannot come from the host, because the host can reach the
engine only over a gigabit link that the policy must first set up, and a wrong
value written over that link would stop it for good. ``HOLD_RESET`` resets to
0 and ``POLICY`` to 1.

A write of 1 to ``HOLD_RESET`` requests one PHY reset, which ends by itself. A
reset held for as long as the bit was set would cut the host's only path to the
engine, as Control explains for the soft resets. The reset pin is asserted
4,096 mgmt_clk cycles (82 us) after the write, so that the reply leaves first,
and later by the rest of an MDIO access that runs at the time of the write (at
most 41 us). The pin is held for 10 ms and released, and the 50 ms wait and the
rest of the PHY policy follow (see Flash and PHY, PHY policy). ``HOLD_RESET``
reads 1 from the write until the end of the 50 ms wait and 0 after it. A write
of 0 does nothing, and a write of 1 while the reset runs starts no second one.
The reply to the write carries the written bit and the fixed fields. The link
goes down when the pin is asserted, and the host can reach the engine again once
the PHY has negotiated a 1000BASE-T full-duplex link and a poll has reported it.

Host accesses run between the polls of the link report, and
``MDIO_STATUS.DATA`` is meaningful only after a read.
