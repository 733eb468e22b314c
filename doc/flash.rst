Flash and PHY
=============

The QSPI flash on the bank 8 configuration pins holds a golden image, which the
update path cannot write, and a primary slot, which the host updates over the
network. The device boots the primary image and falls back to the golden image
when the primary fails configuration.

Layout
------

The flash is assumed to be a 128 Mbit serial NOR device with 64 KiB erase
sectors, 256-byte pages and 3-byte addresses. The image is assembled by
``ecpmulti``, which puts the primary image at address 0, the golden image at
0x800000 and a jump to the golden image in the last 256 bytes of the flash.

============  ========  ========  ======================  ==================  ====================
Region        Start     End       Size                    Contents            Update path
============  ========  ========  ======================  ==================  ====================
primary slot  0x000000  0x1FFFFF  2 MiB, sectors 0 to 31  primary image       erase, program, read
spare         0x200000  0x7FFFFF  6 MiB                   erased              refused
golden        0x800000  0x9FFFFF  2 MiB                   golden image        refused
spare         0xA00000  0xBFFFFF  2 MiB                   erased              refused
golden copy   0xC00000  0xDFFFFF  2 MiB                   golden image again  refused
spare         0xE00000  0xFFFEFF  2 MiB less 256 bytes    erased              refused
jump table    0xFFFF00  0xFFFFFF  256 bytes               jump to 0x800000    refused
============  ========  ========  ======================  ==================  ====================

======================================  ==========================================
Quantity                                Value
======================================  ==========================================
LFE5U-85F bitstream, uncompressed       1,927,725 bytes
image in a slot, with its 256-byte pad  1,927,981 bytes, 29.4 sectors
update LENGTH, rounded up to 1,024      1,928,192 bytes, 1,883 FLASH_DATA messages
primary slot                            2,097,152 bytes (32 sectors), 8.1% spare
flash                                   128 Mbit (16 MiB), 3-byte addresses
erase sector                            64 KiB (command 0xD8)
program page                            256 bytes (command 0x02)
======================================  ==========================================

Every image begins with 256 bytes of 0xFF, and its preamble follows at
0x000100 in its slot. The next-image address written into each image chains
primary to golden (0x800000), golden to the copy (0xC00000) and the copy back to
0. This version of ``ecpmulti`` takes a golden image only together with at
least one further image, so the golden image is placed twice. The chain matters
only for a reconfiguration started on the board (PROGRAMN, or a refresh over
JTAG), because a power-up always starts at address 0. The full image is built
from the two bitstreams as::

  ecpmulti --flashsize 128 --input primary.bit --input golden.bit \
           --address 0xC00000 --golden golden.bit --goldenaddr 0x800000 flash.bin

``ecpmulti`` writes every image again with its own settings. It keeps neither
compression nor the configuration clock and SPI mode given to ``ecppack``, so
the images load uncompressed, with single-bit reads at the default master
clock. The boot time has not been measured.

The update sends the first 2 MiB of such an image, the primary slot alone, as
built for the new primary bitstream. The golden image and the jump table are
written once, at manufacture.

Boot and fallback
-----------------

At power-up the device configures in master SPI mode from address 0. When the
primary slot holds no valid preamble, or its image fails the CRC checks of the
bitstream, the device reads the jump command from the last 256 bytes and
configures from the golden image. This is the dual-boot behaviour of the ECP5
and ECP5-5G sysCONFIG Usage Guide. The golden image carries the same update
path as the primary, so a board that has fallen back can always be updated
again. The design has no way to start its own reconfiguration, so a new primary
image is used from the next power-up or PROGRAMN.

Update
------

The flash engine in the mgmt domain runs the update that the FLASH_BEGIN,
FLASH_DATA and FLASH_CHECK messages of the step protocol request. The message
engine passes each of them on as a write on the register bus, above the
addresses that the host can use, and for FLASH_DATA it first puts the 256 data
words into the flash data FIFO (see Units and interfaces, Register bus).

=======  ===================================  =================
Address  Command                              Value
=======  ===================================  =================
0xFF30   FLASH_BEGIN                          LENGTH
0xFF31   FLASH_DATA, 256 words from the FIFO  OFFSET
0xFF32   FLASH_CHECK of the first sector      CRC
0xFF33   FLASH_CHECK of the body              CRC
0xFF34   close the update, for ABORT          zero
=======  ===================================  =================

The answer carries the flash CODE in value bits 31:24 and NEXT in bits 23:0,
and bit 0 of its code is set while the update is open, which is how the message
engine knows when to enter and leave UPDATE. A FLASH_DATA whose offset is not
programmed still takes its 256 words from the FIFO, so the FIFO always stays in
step with the commands.

The engine follows these rules:

1. FLASH_BEGIN erases the sectors that LENGTH covers, sector 0 first, so the
   primary image fails configuration from the first erase on.
2. FLASH_DATA programs 1,024 bytes, four pages, at its offset, beginning at
   65,536 (sector 1) and in order to the end of the image.
3. FLASH_CHECK of the body reads bytes 65,536 to LENGTH back and compares
   their CRC-32 with the host's. Only a match opens sector 0.
4. Sector 0 is then programmed, from offset 0 in order, and FLASH_CHECK of the
   first sector reads it back and closes the update.

Until the last page of sector 0 is written and checked, the slot holds no
complete image. An update cut by a power loss, a reset or a lost link leaves a
primary slot whose preamble is missing or whose CRC fails, so the device boots
the golden image. The preamble sits in the second page of sector 0, so a cut
after that page and before the end of sector 0 leaves an image that fails its
CRC.

Every erase and program address is formed from an offset that the engine has
checked to be below LENGTH, and LENGTH is at most the 2 MiB of the slot. The
engine also forces address bits 23:21 to zero in every command it sends, so an
erase or program at or above 0x200000 cannot be issued.

The erase runs one sector at a time between messages, so the engine answers
``ERASING`` to every flash message while it runs. An ABORT closes the update
after the sector in progress, and the flash finishes that erase on its own.
Before every WRITE ENABLE, every READ and the READ ID that follows a reset, the
engine polls the write-in-progress bit until it is clear, so no command reaches
the flash while it is busy. A reset can fall in an erase, so after a reset the
engine repeats the poll between messages, as it does during an erase, and sends
READ ID once the bit is clear. ``FLASH_ID`` reads 0 until then.

The engine drives the flash in single-bit SPI mode 0 through ``USRMCLK``, with
SCK at 25 MHz (half of ``mgmt_clk``). MOSI changes while SCK is low, and MISO is
taken as SCK rises, 20 ns after the falling edge at which the flash launched
it. The flash's clock-to-output time and the pad and board delays must fit in
those 20 ns. That margin is assumed and has not been checked against a board.
CS# stays high for at least eight cycles (160 ns) between commands.

==========================================  =========================================
Operation                                   Time at 25 MHz
==========================================  =========================================
one page sent (260 bytes)                   83 us, then the program time of the flash
one FLASH_DATA (four pages)                 0.33 ms plus four program times
read-back of the first sector               21 ms
read-back of the body of a full slot        0.6 s (1,862,656 bytes)
==========================================  =========================================

The message engine handles no other message while a FLASH_DATA or FLASH_CHECK
is carried out, so the times above also delay register access during an
update.

============  ====  =====================================
Command       Code  Use
============  ====  =====================================
WRITE ENABLE  0x06  before every erase and program
SECTOR ERASE  0xD8  one 64 KiB sector of the primary slot
PAGE PROGRAM  0x02  one 256-byte page of the primary slot
READ          0x03  read-back for FLASH_CHECK
READ STATUS   0x05  poll the write-in-progress bit
READ ID       0x9F  FLASH_ID after each mgmt reset
============  ====  =====================================

Write protection
----------------

The golden image is protected in three ways.

- The flash's block-protect bits are set at manufacture to protect the upper
  half, 0x800000 to 0xFFFFFF, which holds the golden image, its copy and the
  jump table. The flash then ignores an erase or program there.
- The flash engine never addresses an erase or program outside the primary
  slot, as above.
- The flash engine has no command that writes the flash status register, so
  the block protection cannot be cleared over the network.

WP# and HOLD# are on IO2 and IO3, which the engine holds high in single-bit
mode, and the pins have pull-ups while the engine does not drive them.

PHY policy
----------

The engine supports only 1000BASE-T full duplex. After the mgmt domain leaves
reset, and after every PHY reset that ``PHY_CONTROL.HOLD_RESET`` requests, the
mgmt unit sets the PHY over MDIO (clause 22) at ``PHY_CONTROL.PHY_ADDRESS``.

====  ==========================  ==========================  =====================================
Step  Register                    Write                       Effect
====  ==========================  ==========================  =====================================
1     PHY reset pin               held 10 ms, then released,  the PHY starts from its straps
                                  50 ms wait
2     9 (1000BASE-T control)      bit 9 set, bit 8 clear      advertise 1000BASE-T full duplex only
3     4 (auto-negotiation         bits 8:5 clear, selector 1  advertise no 10 or 100 Mb/s mode
      advertisement)
4     ``PHY_DOWNSHIFT.REGISTER``  clear ``CLEAR_MASK``        downshift off, read-modify-write
5     0 (control)                 bits 12 and 9 set           auto-negotiation on and restarted
====  ==========================  ==========================  =====================================

Steps 2 to 5 each read the register and write it back with only the bits named
changed. Downshift is vendor-specific, so its register and bits come from
``PHY_DOWNSHIFT``, and step 4 is left out when ``CLEAR_MASK`` is zero. MDC runs
at 1.56 MHz (``mgmt_clk`` divided by 32), so one access takes 41 us. The board's PHY must also have its internal transmit delay off
and its internal receive delay on, by strap (see Clocks and resets, RGMII
transmit clock and RGMII receive clock).

The mgmt unit then reads registers 1, 4, 5, 9 and 10 every 10 ms and fills
``LINK_STATUS`` from them and from the RXC monitor, as the register map gives
(see Register map, Status). Register 1 latches a link drop until it is read, so
a drop shorter than the poll period is still reported once.

The MAC runs only while ``REASON`` is 0. With any other reason it neither
receives nor sends, the engine is in DOWN, and ``REASON`` tells the host or the
operator why, for example a 100 Mb/s switch port (6) or a partner that does not
offer 1000BASE-T (4).
