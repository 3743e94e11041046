MDIO master
===========

The MDIO master gives the host the PHY's management registers through the
register bus, and owns the PHY's reset and interrupt pins. It runs clause 22
frames in the control domain and acts only on host commands, so the image
works with the PHY's strapped settings and never writes the PHY by itself.

Frames
------

MDC is the control clock divided by 24 (2.08 MHz, 12 clocks high and 12
low), which keeps 17 % below the 2.5 MHz limit of clause 22. A frame is 32
preamble ones, then start ``01``, the op code (``10`` read, ``01`` write), the
5-bit PHY address, the 5-bit register address, the turnaround and 16 data
bits, most significant bit first. The first MDC period of a frame samples
the released line, which the pull-up holds high, so the PHY sees a 33rd
preamble one. The 64 bits follow, and MDC stops after the period that
samples the last data bit, so an access takes 65 MDC periods, 31.2 µs.

The master changes ``phy_mdio`` at the falling edge of MDC, which leaves
240 ns of setup and hold at the PHY. It drives the pin only while it sends,
and releases it from the turnaround of a read until the frame ends. The
board is *assumed* to pull MDIO up. Read data pass a two-flop synchronizer
and are taken from the pin two control clocks before MDC rises, 440 ns
after the rising edge that launched them. A PHY clock-to-output of up to
300 ns (clause 22) leaves 140 ns.

MDC runs only while a frame is sent. MDC, MDIO and its enable each leave an
I/O register, so MDIO changes at the pin in the same clock as MDC falls, and
the first register of the read synchronizer is the input register of the pin.
A write frame releases MDIO at the falling edge of the last MDC period,
after the PHY has sampled the last bit, and the line stays released between
frames.

In a read the PHY drives the second turnaround bit low. If the master sees
it high, no PHY answered, and it sets bit 4 of MDIO_STATUS and returns
0xFFFF.

PHY reset and interrupt
-----------------------

``phy_rst_n`` is low while the control domain is in reset. When the reset
ends, the master keeps it low for another 10 ms and then refuses commands
for 5 ms while the PHY starts, which is the same sequence that a write of
PHY_RESET starts. Both times are *assumed* for the part class. The receive
clock, and with it the Ethernet domain, comes back only when the PHY has
linked again, so a PHY reset sent over Ethernet cuts the host off for the
link start-up time. Its reply can be lost, and the host gets it from the
stored replies when it repeats the command (Ethernet MAC and register
bridge, resets).

``phy_int_n`` is active low. It passes a two-flop synchronizer, its level is
bit 2 of MDIO_STATUS, and each assertion sets PHY_IRQ bit 0. The host polls
it, because the protocol has no message from the image to the host.
An interrupt that is already asserted when the control reset ends counts as an
assertion. An assertion that arrives in the clock of a write clearing PHY_IRQ
wins over the clear, so the host sees it at its next poll. The reset and start-up times are parameters of the master (500,000
and 250,000 control clocks), which a testbench may shorten.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x5100
     - MDIO_ID
     - R
     - 0x4D44494F
     - unit identity
   * - 0x5101
     - MDIO_STATUS
     - R
     - \-
     - bit 0 busy, bit 1 MDIO level, bit 2 PHY interrupt asserted, bit 3 PHY
       reset sequence running, bit 4 no PHY answered the last read
   * - 0x5102
     - MDIO_COMMAND
     - W
     - \-
     - bit 31 read, PHY address in bits 25:21, register in bits 20:16,
       write data in bits 15:0
   * - 0x5103
     - MDIO_DATA
     - R
     - 0
     - data of the last read in bits 15:0
   * - 0x5104
     - PHY_RESET
     - W
     - \-
     - bit 0 starts the PHY reset sequence
   * - 0x5105
     - PHY_IRQ
     - RW1C
     - 0
     - bit 0 set at each assertion of ``phy_int_n``

The host writes MDIO_COMMAND, polls MDIO_STATUS until bit 0 is clear, and for
a read then takes MDIO_DATA. This is a register sequence of one master. The
write of MDIO_COMMAND claims MDIO_COMMAND and MDIO_DATA for the master that
made it, and the other master's transfers to them are refused with
``0xE000000A`` until a write frame ends, or after a read frame until the
owner reads MDIO_DATA. The claim also lapses when the owner has not accessed
the two registers for 10 ms while no frame runs. MDIO_STATUS, PHY_RESET and
PHY_IRQ answer both masters.

MDIO_COMMAND and PHY_RESET read as zero, and a write of PHY_RESET with bit 0
clear is acknowledged and changes nothing. Other offsets are answered with
``0xE0000004``, and writes of the read-only registers with ``0xE0000005``.

Reset and crossings
-------------------

The master and its pins belong to the control domain, whose reset resets
every other domain too. A frame cut by that reset is harmless, because the
PHY finds the start of the next frame after its preamble. No other domain
reset reaches the master. The only crossings are the two synchronizers of
``phy_mdio`` and ``phy_int_n`` into the control clock.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of MDIO_COMMAND while a frame runs
     - Answered with ``err`` and the code ``0xE0000007`` (busy). The frame
       is not disturbed.
   * - A write of MDIO_COMMAND or PHY_RESET during the reset sequence
     - Answered with ``0xE0000007``.
   * - A write of PHY_RESET while a frame runs
     - Answered with ``0xE0000007``. The host resets the PHY after the frame.
   * - The bridge and the debug master both use the master
     - The second master's command and its read of MDIO_DATA are refused
       with ``0xE000000A`` until the first master's frame has ended and, for
       a read, the first master has taken MDIO_DATA. So each master reads
       the data of its own frame.
