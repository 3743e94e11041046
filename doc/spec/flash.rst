Flash layout and writer
=======================

The configuration flash holds two images, the golden image and the shipped
image. The device loads the shipped image at power-up and falls back to the
golden image when the shipped one fails to configure. The flash writer lets
the host erase, program and read back the shipped region from the running
image, and refuses every access to the golden region, so a failed update
still boots the golden image. Pins, I/O standards and clocks are the same in
both images.

The flash is *assumed* to be a 128 Mb (16 MiB) 3.3 V SPI NOR part with 64 KiB
sectors, 256-byte pages, 3-byte addresses and the common commands: write
enable (0x06), read status (0x05, bit 0 write in progress), sector erase
(0xD8), page program (0x02), read (0x03) and JEDEC ID (0x9F). Its page
program takes at most 3 ms and its sector erase at most 2 s, also *assumed*.
A bitstream of the LFE5U-85F is 1.93 MB uncompressed, so either image fits in
2 MiB.

Layout
------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Region
     - Contents
   * - 0x000000 to 0x3FFFFF
     - shipped (sectors 0 to 63)
     - shipped image at 0x000000
   * - 0x400000 to 0x7FFFFF
     - golden
     - golden image at 0x400000
   * - 0x800000 to 0xFFFEFF
     - golden
     - a second copy of the golden image at 0x800000, the multiboot next image
   * - 0xFFFF00 to 0xFFFFFF
     - golden
     - jump to the golden image

The flash file is assembled with ``ecpmulti`` from Project Trellis:

``ecpmulti --flashsize 128 --input shipped.bit --golden golden.bit
--goldenaddr 0x400000 --input golden.bit --address 0x800000 --output
flash.bin``

``ecpmulti`` (1.4) places each image 256 bytes of 0xFF after its address and
writes it out uncompressed (1,927,721 bytes for the LFE5U-85F), whatever
``ecppack`` gave it. It sets the boot address of every image to the image
that follows it in the file, so the shipped image points at the golden image
(0x400000), the golden image at its copy (0x800000), and the copy back to 0.
The last 256 bytes hold the jump: a bitstream preamble, a write of control
register 0, and command 0x7E with the SPI read 0x03 of address 0x400000.
``ecpmulti`` needs a second ``--input`` whenever it is given a golden image,
which is why the copy at 0x800000 exists. That copy is loaded only by a
refresh command from the golden image, which the image never issues.

The device boots from address 0 in SPI master mode. When the shipped image
fails its CRC, or address 0 holds no image at all, the device reads the jump
at the end of the flash and loads the golden image. Both are *assumed* device
behaviour of the ECP5 dual-boot scheme and have not been tried on a board.

A field update writes the first 4 MiB of a flash file built with the new
shipped image. That image carries the boot address that ``ecpmulti`` wrote,
so the shipped region must be taken from the assembled file and not from the
bare bitstream. The golden image is the same design built with the golden
flag, which sets bit 8 of FLASH_STATUS, so the host can tell which image runs.
The flag is the parameter ``GOLDEN`` of the flash writer, which ``dso_top``
passes through. In synthesis it is loaded at reset into a strap flip-flop
whose set or reset kind carries the value, as the build id is in the global
registers, so the two builds give the same netlist apart from that kind and
place and route alike.

Building and checking the flash file
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make flash-image`` places and routes the design twice on the committed
seed, once with ``GOLDEN=1``, and assembles the two bitstreams with the
command above. It needs the full place and route and is not part of CI, and
it gives no flash file while the whole device misses timing, because the
place and route then writes no bitstream. Before assembling, it compares
the two netlists with ``flow/netlist_same.py``, which fails on any difference
but the strap's kind. Its results are in the release record. The
script ``scripts/check_flash_image.py`` then reads the flash file back and
fails on any of these:

* an image missing at 0x000000, 0x400000 or 0x800000, or not behind its 256
  bytes of 0xFF, or a second image inside a region;
* an image that runs past its region, does not end with the program done
  command, has no VERIFY_ID of the LFE5U-85F, or fails its CRC when
  ``ecpunpack`` reads it;
* a boot address other than the ones above;
* a jump that is not to 0x400000, or bytes other than 0xFF between the images;
* with the input bitstreams given, an image whose configuration differs from
  its input beyond the boot address.

CI runs the same script on a flash file built from two small designs for the
same device (``check-flash-image``), and shows it failing on a file with the
golden image at 0x200000 and on one with a single bit of the golden image
flipped (``check-flash-image-bad``).

So the layout that the dual-boot scheme relies on is checked, and so is the
guard of the writer, which refuses every address from 0x400000 up. That a
device whose shipped image fails its CRC really reads the jump and boots the
golden image, and that a PROGRAMN or power cycle after a cut update does so,
is device behaviour that cannot be shown without a board. It has not been
tried.

Flash writer
------------

The writer sits in the control domain on the register bus. After
configuration it reaches the flash through the configuration pins of bank 8,
with the clock driven through ``USRMCLK``. It runs SPI mode 0 at 12.5 MHz (the
control clock divided by 4) and samples ``flash_miso`` at the rising edge of
the clock. Half a period of 40 ns covers the flash's clock-to-output of 8 ns
and about 20 ns of ``USRMCLK``, pin and board delay (*assumed*).

A command is given by writing FLASH_ADDRESS, then FLASH_COMMAND. Before every
command the writer reads the flash status until the write-in-progress bit is
clear, so an erase or program that a reset interrupted on the FPGA side has
finished inside the flash before the next command starts. Erase and program
send write enable first and then poll the status until the flash is done.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Address used
     - Done when
     - Time limit
   * - 1
     - erase sector
     - ``[23:16]``
     - write in progress clear
     - 4 s
   * - 2
     - program page from FLASH_BUFFER
     - ``[23:8]``
     - write in progress clear
     - 10 ms
   * - 3
     - read ``length`` bytes into FLASH_BUFFER
     - ``[23:0]``
     - last byte read
     - \-
   * - 4
     - read JEDEC ID into FLASH_JEDEC
     - \-
     - three bytes read
     - \-

A command that passes its time limit ends with FLASH_STATUS bit 1 set. The
status polls before a command have the limit of an erase, 4 s, so a flash
that never clears write in progress (or no flash at all, where ``flash_miso``
floats high) ends the command with bit 1 set and nothing else sent. An op
code that is not listed is acknowledged and does nothing.

Each transfer is one chip select. Chip select falls 120 ns before the first
rising clock edge, rises 60 ns after the last falling one, and stays high for
at least 200 ns between transfers. The JEDEC ID gives the manufacturer in
bits 23:16, the memory type in bits 15:8 and the capacity in bits 7:0. A read
of fewer than four bytes in its last word writes zeros into the rest of that
word, and leaves the words after it as they were. The page buffer is one
block RAM, which the bus uses while the writer is idle and the SPI engine
while it is busy.

Golden region
^^^^^^^^^^^^^

The writer refuses a command whose bytes reach 0x400000 or above. That is an
erase or program at an address of 0x400000 or more, or a read whose last
byte, ``address + length - 1``, is at 0x400000 or more. The write of
FLASH_COMMAND is then answered with ``err`` and the code ``0xE0000008``, and
nothing is sent to the flash. The check uses all 32 bits of FLASH_ADDRESS, so
an address beyond the flash is refused the same way.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x5000
     - FLASH_ID
     - R
     - 0x464C5348
     - unit identity
   * - 0x5001
     - FLASH_STATUS
     - R
     - \-
     - bit 0 busy, bit 1 the last command passed its time limit, bit 8 golden
       image running, bits 23:16 last flash status byte read
   * - 0x5002
     - FLASH_ADDRESS
     - RW
     - 0
     - byte address
   * - 0x5003
     - FLASH_COMMAND
     - W
     - \-
     - op in bits 3:0, ``length - 1`` in bits 15:8 for a read
   * - 0x5004
     - FLASH_JEDEC
     - R
     - 0
     - manufacturer, type and capacity bytes in bits 23:0
   * - 0x5040 to 0x507F
     - FLASH_BUFFER
     - RW
     - \-
     - 256-byte page, byte ``4i + j`` in bits ``8j+7 : 8j`` of word ``i``

While bit 0 of FLASH_STATUS is set, a write of FLASH_COMMAND and any access to
FLASH_BUFFER are answered with ``err`` and the code ``0xE0000007`` (busy).
Busy is checked before the golden region.

FLASH_ADDRESS, FLASH_COMMAND and FLASH_BUFFER form a register sequence that
belongs to one master at a time. The first write of any of them claims the
sequence for the master that made it, and the other master's transfers to
these three registers are refused with ``0xE000000A`` until the sequence
ends. That refusal is checked before busy and the golden region. The
sequence ends when the owner's erase, program or JEDEC ID command ends,
when the owner writes a command that is refused or starts nothing, and
after a read when the owner reads the FLASH_BUFFER word that holds the
read's last byte (word ``(length - 1) / 4``). It also lapses when the owner
has not accessed the three registers for 10 ms while no command runs.
FLASH_ID, FLASH_STATUS and FLASH_JEDEC answer both masters, so either can
poll a command of the other. FLASH_COMMAND reads as zero, writes
of the read-only registers are refused with ``0xE0000005``, and addresses
outside the table with ``0xE0000004``.

Bridge commands
^^^^^^^^^^^^^^^

The register bridge (Ethernet MAC and register bridge) turns the flash
commands of Host protocol into these register sequences and polls
FLASH_STATUS every 10 µs until bit 0 is clear.

.. list-table::
   :header-rows: 1

   * - Command
     - Sequence
     - Reply
   * - FLASH_ERASE
     - FLASH_ADDRESS, FLASH_COMMAND = 1, poll
     - ``OK``, ``GOLDEN``, or ``BUS_ERROR`` when refused as busy or timed out
   * - FLASH_PROGRAM
     - 64 writes of FLASH_BUFFER, FLASH_ADDRESS, FLASH_COMMAND = 2, poll
     - as above
   * - FLASH_READ
     - FLASH_ADDRESS, FLASH_COMMAND = 3 with the length, poll, then
       ``ceil(length / 4)`` reads of FLASH_BUFFER
     - the data, or a status as above

A page program takes about 0.2 ms of bus transfers and SPI plus the program
time, at most 3.2 ms. Updating the 1.93 MB of the shipped image takes 30
sector erases and 7,531 page programs, about 11 s with the typical 0.15 s
erase and 0.7 ms program of the part class (*assumed*).

Reset
-----

The writer resets with the control domain, which happens only at power-up
or when the oscillator fails. Chip select rises at once. An erase or
program already started finishes inside the flash. A page program whose data
transfer is cut leaves the page partly written or unchanged, as the part
decides, so the host checks every page by read-back. No other domain reset
reaches the writer. A system reset during a flash command lets the command
finish but loses its reply and the session (below).

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A FLASH_PROGRAM and queued readout bursts
     - The bursts go on at full rate, because the writer shares nothing with
       SDRAM or readout. READ commands sent after the program wait behind it
       in command order, at most 3.2 ms for a program and 2 s for an erase.
   * - A repeat of a FLASH_PROGRAM while it executes
     - Dropped without a reply. The reply follows when the program ends.
   * - A repeat after the program has ended
     - Answered from the stored reply. The page is programmed once.
   * - A host that loses its session during a program
     - The outcome is unknown to it, and it reads the page back. Programming
       the same data again leaves the page as it is, because a program only
       clears bits.
   * - The debug master gives a command while the bridge's command runs
     - Refused with ``0xE000000A``, because the bridge's sequence holds the
       registers until its command ends.
   * - The debug master writes FLASH_BUFFER while the bridge fills it
     - Refused with ``0xE000000A``, and the page is programmed with the
       bridge's data alone.
   * - A FLASH_PROGRAM, FLASH_ERASE or FLASH_READ while the debug master
       holds the sequence
     - Its first transfer is refused and the command answers ``BUS_ERROR``
       without reaching the flash. The host sends it again later.
