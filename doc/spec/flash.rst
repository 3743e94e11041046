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
An uncompressed bitstream of this design for the LFE5U-85F is 2.40 MB, with
its block RAM contents, so either image fits in its 4 MiB region.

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
writes it out uncompressed, whatever ``ecppack`` gave it. That is 1,927,721
bytes for a design of the LFE5U-85F without block RAM contents, and
2,400,593 bytes for this design, whose 204 initialized block RAMs add 2,304
bytes of data and 14 bytes of commands each. It sets the boot address of every image to the image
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

The golden image is release 1.0 built with the golden flag, which sets bit 8
of FLASH_STATUS, so the host can tell which image runs. The flag is the
parameter ``GOLDEN`` of the flash writer, which ``dso_top`` passes through. In
synthesis it is loaded at reset into a strap flip-flop whose set or reset kind
carries the value, as the build id is in the global registers, so two builds
of one tree give the same netlist apart from that kind and place and route
alike.

Field update
^^^^^^^^^^^^

Release 1.1 reaches a device in the field as an update of the shipped region
through the flash writer of release 1.0, while the golden region keeps the
release 1.0 image. The host takes the region, 0x000000 to 0x3FFFFF, from a
flash file that ``ecpmulti`` assembled with the new shipped image, because
the image there carries the boot address of the golden image and the bare
bitstream does not.

The device looks for the bitstream preamble (0xFFFFBDB3) from address 0 and
boots the golden image through the jump when it finds none (*assumed*, as
above). The update therefore removes the preamble first and writes it last:

1. Erase sectors 0 to 63 of the region in that order. Sector 0 holds the
   preamble, so from the first erase on the region has none.
2. Program every page of the new region that holds anything but 0xFF, in
   address order, except page 1 (0x000100 to 0x0001FF), which holds the
   preamble.
3. Read back every programmed page and compare it with the file, and check
   that page 1 still reads as 0xFF. On any difference, start again at step 1.
4. Program page 1, then read it back and compare it.

A power cut or reset anywhere in steps 1 to 3 leaves a region without a
preamble, the next power-up boots the golden image, and the host runs the
update again from step 1. The one window left is the program of page 1
itself, at most 3 ms, which a cut can leave with the preamble but with the
first configuration commands half written. The boot then relies on the
bitstream's CRC, as for any damaged image.

The preamble is at 0x00011D because ``ecpmulti`` puts 256 bytes of 0xFF in
front of each image, and ``ecppack`` starts the bitstream with a 29-byte
comment header (0xFF 0x00, ``Part: LFE5U-85F-8CABGA756``, 0x00 0xFF). We read
this from the flash file of the CI case, where the preamble is at 0x00011D,
0x40011D and 0x80011D in the three images and the only other 0xFFFFBDB3 in
the file is that of the jump at 0xFFFF10. ``make flash-image`` on commit
7d787bd found the same preamble addresses in the release file, and a shipped
image that ends at 0x24A251, which is 9,378 pages with data (pages 1 to
9,378) in 37 sectors. The small designs of the CI case end at 0x1D6B29
instead, because they have no block RAM contents.

At the typical times of the part class (*assumed*), an update takes about
20 s: 64 erases of 0.15 s, 9,378 programs of 0.9 ms and 9,378 read-backs of
0.2 ms.

Checking the update
^^^^^^^^^^^^^^^^^^^

``scripts/flash_update_replay.py`` replays the update on a model of the
flash with the sector and page sizes of the testbench's SPI flash model, in
which an erase sets a sector to 0xFF and a program only clears bits. It stops
after every erase and every program and fails unless the region then holds
the old image, the new image or no preamble at all, and unless it holds the
new image at the end. ``check-flash-update`` runs it on two flash files of
the small designs of ``check-flash-image``, with one design as the old image
in the shipped and golden regions and the other as the new shipped image.
On commit 7d787bd all 7,595 stops passed. ``check-flash-update-bad`` runs two
wrong procedures,
which must fail. Programming page 1 first fails at step 65, its program, and
erasing from sector 63 down fails at step 35, the erase of sector 29, where
the old image has lost its end but not its preamble. The replay stops
between commands and does not model a cut inside a program or erase.

The top-level case ``flash_update`` runs the same procedure over UDP through
the bridge and the writer against the SPI flash model. An old image of two
pages is written first, with a page in sector 1 that stands for the rest of
a longer image. The update then erases the two sectors of a region cut to
that size, programs a new image of three pages with page 1 last, and reads
every programmed page back, along with page 1 before its program and the old
page of sector 1 after the erase. The case checks the order of erases and
programs on the flash pins. On commit 8ea7ba7 it took 2.0 ms of
simulated time and 177 s of CPU. The whole region would be about 3 s of simulated time
even with the model's shortened busy times, which is far too long for the
bench. A byte planted wrong in the expected image fails the case
(``check-tb-flash-update-bad``).

Building and checking the flash file
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make flash-image`` (``flow/flash_image.sh``) builds the release flash file
outside CI. The golden image is release 1.0 itself. The step clones the
repository into its build folder, checks out the release 1.0 commit
(6b3447d) and runs that tree's own ``make pnr`` with ``GOLDEN=1`` on that
tree's committed seed, so that sources, flow, seed and build id (6b3447d5)
are those of the release. An archive of the commit would not do, because
the build id comes from ``git`` and would be that of whatever repository the
build folder sits in. The shipped image is this tree's build on its committed
seed, with the option built in when ``FLASH_OPTION`` gives the setting that
selects it. Both builds run side by side, need the full place and route, and
give no flash file when either misses timing, because the place and route
then writes no bitstream.

The netlist comparison (``flow/netlist_same.py``) checks that a build option
reaches the netlist only as the kind of a strap flip-flop. With the option,
the shipped netlist is compared with a synthesis of this tree without it.
Without it, the shipped netlist is compared with this tree's synthesis with
``GOLDEN=1``, as in release 1.0. The release 1.0 golden netlist is not
compared with the shipped one, because their RTL differs. The comparison
accepts a difference only in the straps that ``flow/netlist_same.py`` names,
so an option strap must be named there too. The step then
assembles the file with the command above and reads it back with
``scripts/check_flash_image.py``, which fails on any of these:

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

Last, the step writes the shipped region of the file for a field update and
replays the update on it, with the golden image standing for the release
1.0 shipped image, which the step does not build. Its log gives these lines
for the release report, one for each build or clock where a name is shown:

.. list-table::
   :header-rows: 1

   * - Line starts with
     - Content
   * - ``flash-image: golden build:``, ``flash-image: shipped build:``
     - commit, image kind or option, seed
   * - ``flash-image: clock golden CLOCK:``, ``flash-image: clock shipped CLOCK:``
     - frequency reached and constraint in MHz, ``met`` or ``missed``, from
       the last timing report in the seed's ``pnr.log``
   * - ``flash-image: timing golden:``, ``flash-image: timing shipped:``
     - ``every clock met on seedN``, or ``not met on seedN:`` and the clocks
   * - ``flash-image: netlist compared:``
     - which two netlists are compared
   * - ``flash-image: netlist:``
     - ``same netlist, N strap flip-flops, M of them of another kind``, or the
       differences
   * - ``flash-image: layout:``
     - the output of ``scripts/check_flash_image.py``, ending with ``layout
       of FILE passed`` or its failures
   * - ``flash-image: update:``
     - the replay: preamble address, pages, commands and stops
   * - ``PASS flash-image:``, ``FAIL flash-image:``
     - the verdict of the step

On commit 7d787bd, with no option yet, the step passed. Both builds met every
clock on seed 1 with the figures of the release 1.0 run (``clk_sys`` 144.43,
``clk_trig`` 84.90 and ``clk_eth_rx`` 150.38 MHz), because the RTL of the two
trees is still the same. The shipped netlist and this tree's golden synthesis
were the same apart from one of 33 straps, the layout check passed, and the
replay on the release file passed at all 9,442 stops.

So the layout that the dual-boot scheme relies on is checked, and so are the
guard of the writer, which refuses every address from 0x400000 up, and the
order of the field update. That a device whose shipped image fails its CRC,
or whose shipped region holds no preamble, really reads the jump and boots
the golden image, and that a PROGRAMN or power cycle after a cut update does
so, is device behaviour that cannot be shown without a board. It has not
been tried.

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
at least 200 ns between transfers. SCLK pauses for three control clocks
(60 ns) after every byte, so a byte takes 700 ns and a transfer of ``m``
bytes holds chip select low for ``80 + 700 m`` ns. The JEDEC ID gives the
manufacturer in bits 23:16, the memory type in bits 15:8 and the capacity in
bits 7:0. A read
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
time, at most 3.2 ms. A field update (above) takes 64 sector erases, 9,378
page programs and as many reads.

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
