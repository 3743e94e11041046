Ethernet MAC and register bridge
================================

The host reaches the image over 1000BASE-T through the PHY's RGMII port. The
MAC runs at gigabit only and carries Ethernet II frames with IPv4, ARP, ICMP
echo and UDP. A single UDP port (``UDP_PORT``) carries the commands of the
host protocol and the readout data frames. The register bridge executes the
commands, on the register bus or at the segment manager, and keeps the
session and replay state of Host protocol.

The PHY is *assumed* to be strapped for RGMII without internal delays and to
advertise only 1000BASE-T full duplex, because the image does not set it up
through MDIO. A link at 10 or 100 Mb/s gives a receive clock that the
Ethernet PLL cannot lock to, so the Ethernet domain then stays in reset.

Receive path
------------

``rgmii_rxc`` enters the lower-right PLL input (AD32), and the PLL output
``clk_eth_rx`` clocks the ``IDDRX1F`` of ``rgmii_rxd[3:0]`` and
``rgmii_rx_ctl`` in bank 4 from ``CLKOS``, 0.4 ns after the PLL's ``CLKOP``,
which puts the sampling point in the middle of the data window (Clocks,
resets and floorplan, interface timing). The rising edge gives the low nibble and
``RX_DV``, the falling edge the high nibble and ``RX_DV xor RX_ER``.

The receiver waits for ``RX_DV`` and skips preamble bytes (0x55) up to the
SFD (0xD5). It then checks the frame as it arrives and keeps it only if all
of these hold:

* the destination is ``MAC_ADDR``, or broadcast with type ARP (0x0806);
* the type is IPv4 (0x0800) or ARP;
* the frame, FCS included, is 64 to 1,518 bytes long;
* ``RX_ER`` was never asserted and the FCS is correct.

A kept frame goes into the receive FIFO without its FCS. A dropped one is
counted and leaves no trace in the FIFO. A frame with a bad FCS or ``RX_ER``
counts as an FCS error whatever its address and length, because those fields
cannot be trusted in it. The receiver writes each byte five bytes late, so the
last data byte can carry the end-of-frame flag when ``RX_DV`` falls and the
FCS never enters the FIFO.

Receive FIFO
^^^^^^^^^^^^

The FIFO holds 4,096 entries of 9 bits (a byte and an end-of-frame flag) in
two EBRs and crosses from ``clk_eth_rx`` to ``clk_sys``. The write side
writes a frame at a working pointer and publishes it in one step at the end
of the frame, when the FCS is known, by copying the working pointer to the
committed pointer. A bad frame rewinds the working pointer instead. Only the
committed pointer crosses, in Gray code through a two-flop synchronizer, so
the read side never sees a byte that is not committed. The published copy
follows the committed pointer by one entry per clock rather than in one jump,
because a jump would change several Gray bits at once. A frame therefore
becomes visible over as many clocks as it has bytes, which the parser reads at
the same rate. A frame that does not fit in the free space is dropped whole
and counted.

The read side keeps a frame at its head until the parser releases it, so the
parser can read the frame a second time from any byte of it. The head pointer
crosses back to the write side in the same way, one entry per clock, and only
a released frame frees space. The FIFO is two EBRs of 2,048 x 9, each with a
fabric register right behind its output, because the EBR output takes about
4.3 ns without its own register. The read side therefore fetches up to four
bytes ahead into registers, and a seek to a mark empties them and costs a few
clocks. The write side takes the FIFO as full at 4,094 entries, because its
full flag is a clock late. Two frames of the largest size
always fit in an empty FIFO, and the longest command (FLASH_PROGRAM) is a
frame of 322 bytes.

The two clocks differ by up to 200 ppm (*assumed* ±100 ppm at each end), and
the read side takes a byte every clock, so the FIFO only fills when the
parser waits for the transmitter (below).

Frame parser
^^^^^^^^^^^^

The parser reads one frame at a time from the FIFO in the system domain. It
reads the whole frame once, keeping bytes 6 to 41 and adding up the IPv4
header and the ICMP or UDP sums as the bytes pass, and it decides at the end,
when the length of the frame is known. A UDP datagram or an echo request is
then read a second time from a mark taken in the first pass, by the bridge or
by the transmitter. The frame is handled as follows, and everything else is
dropped and counted.

.. list-table::
   :header-rows: 1

   * - Frame
     - Accepted when
     - Action
   * - ARP request
     - hardware type 1, protocol IPv4, target address ``IP_ADDR``
     - ARP reply to the sender
   * - IPv4
     - version 4, header length 5 (no options), header checksum correct,
       MF clear and fragment offset 0, destination ``IP_ADDR``, total length
       within the frame
     - passed on by protocol
   * - ICMP echo request
     - type 8, code 0, ICMP checksum correct
     - echo reply to the sender
   * - UDP
     - destination port ``UDP_PORT``, checksum correct or zero, UDP length
       equal to the IPv4 payload and at least one byte of payload
     - datagram to the register bridge

The ARP request must also give address lengths 6 and 4 and operation 1. The
total length of an IPv4 packet must leave room for the 8-byte ICMP or UDP
header. Bytes after the total length are Ethernet padding and are ignored in
every sum. A datagram without payload is dropped, because the command stream
cannot carry an empty datagram and the bridge could not answer it anyway.

The bridge gets the datagram payload on the command stream with the host's
source MAC, IP address and port. If it does not take a byte, the parser waits,
and so does every frame behind it in the FIFO. One ARP reply waits for the
transmitter at a time, and a second ARP request waits at the FIFO head until
the first reply has been taken.

An echo reply is sent straight from the FIFO. The parser holds the request at
the FIFO head until the transmitter takes it, copies the data, and changes
the type and the checksum (incremental update of RFC 1624,
``~(~HC + 0xF7FF)`` in ones' complement for type 8 to 0). The transmitter
builds a new IPv4 header for the reply. So the image answers pings
of any size that the receiver keeps, without a buffer of its own. An echo
request also waits at the FIFO head while an ARP reply waits for the
transmitter, because both replies take the sender's address from one
register. The image never sends an ARP request. Every reply and data frame goes to the MAC, IP
address and UDP port from which its command came.

Transmit path
-------------

The transmitter runs on ``clk_sys``. ``rgmii_txd`` and ``rgmii_tx_ctl`` leave
``ODDRX1F`` cells, and ``rgmii_txc`` leaves an identical cell on
``clk_sys_90``. Every frame starts with seven preamble bytes and the SFD, is
padded to 60 bytes before its FCS, and is followed by at least 12 idle bytes.
IPv4 headers carry DF set, TTL 64, an identification that counts frames, and
a header checksum. The UDP checksum is sent as zero, which IPv4 allows, so a
data frame can leave while its payload is still being read from SDRAM. The
Ethernet FCS protects it on the link.

Between frames the transmitter takes the next frame in this order:

1. a reply of the register bridge,
2. an ARP reply,
3. an ICMP echo reply,
4. the next data frame of the readout engine.

A frame is never interrupted, so a reply waits for at most one data frame
(66.2 µs at 8,192 bytes). The offers are registered in this order every
clock, and the transmitter starts the frame it picked only if that offer
still stands. A frame offered to an idle transmitter therefore starts a clock
after its offer.

Readout frames
^^^^^^^^^^^^^^

A data frame is the Ethernet, IPv4 and UDP headers, the 16-byte readout
header of Host protocol and ``FRAME_PAYLOAD`` bytes of segment data (the
last frame of a burst shorter). The data come from SDRAM through a readout
FIFO of 4 KiB (two EBRs) on ``clk_sys``. Readout asks for a 256-byte burst
whenever the FIFO has room for it. A frame starts when its whole payload, or
at least 2,048 bytes of it, is in the FIFO.

The FIFO cannot run dry in a frame. The link takes 1 byte a clock, and while
the drain competes the SDRAM delivers 256 bytes in every 155 clocks at worst
(a readout burst, a drain burst and a refresh), which is 1.65 bytes a clock.
The first burst of a frame waits at most 82 clocks against a start level of
2,048 bytes. If the FIFO still runs dry, the transmitter ends the frame with
an inverted FCS, so the host drops it and asks again, and counts an
underrun. The FCS follows the last byte at once, because the frame cannot
pause on the wire. After the gap the transmitter reads the rest of that
frame's payload and drops it, so the next data frame starts with its own
first byte. A bridge reply whose bytes come late is ended and counted in the
same way, although the bridge reads its replies from block RAM and is never
late.

A data frame is taken when the transmitter starts it, and ``ro_frame_take``
follows one clock later. An error frame carries only the readout header, with
flag bit 1 set, and is padded to the minimum frame size.

Budget
^^^^^^

On the wire a data frame costs its payload plus 82 bytes: preamble and gap
20, MAC header and FCS 18, IPv4 and UDP 28, readout header 16. A full-depth
segment is 270,336 bytes.

.. list-table::
   :header-rows: 1

   * - ``FRAME_PAYLOAD``
     - Frames per segment
     - Bytes on the wire
     - Time at 1 Gb/s
     - Segments per second
   * - 8,192
     - 33
     - 273,042
     - 2.184 ms
     - 458
   * - 1,024
     - 264
     - 291,984
     - 2.336 ms
     - 428

At 8,192 bytes the link carries 123.8 MB/s of segment data, 4 % above the
440 segments per second required. With 1,024 bytes it falls short, so the
required rate needs jumbo frames. An 8,192-byte frame is 8,254 bytes long
with an IPv4 packet of 8,236 bytes, so the host's interface and any switch on
the way must take that MTU. One reply per segment adds 84 bytes, which is
lost in the margin.

Register bridge
---------------

The bridge takes each datagram from the parser, applies the session and
sequence rules of Host protocol, and executes the command. It keeps the
session nonce and epoch, ``last``, and the four stored replies in one EBR as
four 512-byte entries. The commands go to three places:

* REG_READ and REG_WRITE become one transfer on the register bus;
* LIST, READ and RELEASE go to the segment manager in the system domain;
* FLASH_ERASE, FLASH_PROGRAM and FLASH_READ become the register sequence of
  Flash layout and writer, which polls FLASH_STATUS until the command ends.

The bus master of the bridge sits in the control domain. The bridge passes
it one request at a time with a request and acknowledge handshake and gets
the response back the same way. A transfer that a system reset cuts short
still completes on the bus, and the bridge starts no new request until the
bus master reports it ended, so that a late response never answers a later
request (the OPEN after the reset, for example). A bus ``err`` gives status ``BUS_ERROR``,
except the flash writer's ``0xE0000008``, which gives ``GOLDEN``. A REG_READ
reply that failed carries the error code in place of the data.

Commands run one at a time. A flash erase can hold the bridge for up to 2 s
(*assumed* part, Flash layout and writer). Meanwhile the parser keeps taking
frames, and the bridge takes the commands behind the running one into its
command store of four entries (Host protocol, sequence numbers and replay).
A repeat of a command that has been taken and not yet answered is dropped,
and repeats of answered commands get their stored reply. The bridge stops
reading only at a fifth command in progress, which then waits at the FIFO
head with every frame behind it, and the FIFO drops frames once it is full.
The host repeats them, as it does for any lost command. Bursts already
queued are sent meanwhile, because the readout engine shares nothing with
the bridge.

A change of ``MAC_ADDR``, ``IP_ADDR`` or ``UDP_PORT`` takes effect after the
reply to the command that wrote it has been sent, so that reply still comes
from the old address. ``FRAME_PAYLOAD`` takes effect at the next burst.
The system side applies a new setting only while ``bridge_idle`` is high, and
the transmitter latches its own addresses when it takes a frame, so a reply
that has started keeps the old ones.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x4000
     - NET_ID
     - R
     - 0x4554484D
     - unit identity
   * - 0x4001
     - NET_STATUS
     - R
     - \-
     - bit 0 Ethernet domain in reset, bit 1 Ethernet PLL locked, bit 2
       session open
   * - 0x4002
     - MAC_ADDR_HIGH
     - RW
     - 0x0000024B
     - first two bytes of the MAC address in bits 15:0
   * - 0x4003
     - MAC_ADDR_LOW
     - RW
     - 0x44534F00
     - last four bytes, first in bits 31:24
   * - 0x4004
     - IP_ADDR
     - RW
     - 0xC0A8010A
     - IPv4 address (192.168.1.10)
   * - 0x4005
     - UDP_PORT
     - RW
     - 50000
     - command and readout port
   * - 0x4006
     - FRAME_PAYLOAD
     - RW
     - 8192
     - data bytes per frame, 1,024 to 8,192, a multiple of 8
   * - 0x4008
     - RX_FRAMES
     - R
     - 0
     - frames kept by the receiver
   * - 0x4009
     - RX_FCS_ERRORS
     - R
     - 0
     - frames with a bad FCS or ``RX_ER``
   * - 0x400A
     - RX_DROPPED
     - R
     - 0
     - frames dropped for address, type, length or a full FIFO
   * - 0x400B
     - PARSER_DROPPED
     - R
     - 0
     - kept frames that the parser dropped
   * - 0x400C
     - TX_FRAMES
     - R
     - 0
     - frames sent
   * - 0x400D
     - TX_UNDERRUNS
     - R
     - 0
     - data frames ended with an inverted FCS
   * - 0x400E
     - SESSION_EPOCH
     - R
     - 0
     - epoch of the open session
   * - 0x400F
     - LAST_SEQUENCE
     - R
     - 0
     - ``last`` of the open session

The MAC address after reset is locally administered (02-4B-44-53-4F-00), and
the IP address is a default. Both are *assumed* defaults that a board with
more than one unit on a link must change, from the debug master or after the
first contact. A write of MAC_ADDR_HIGH is held until the next write of
MAC_ADDR_LOW, and the six bytes then change together, so the unit never
answers from a mix of two addresses. To change only the first two bytes, the
host writes MAC_ADDR_HIGH and then MAC_ADDR_LOW with its old value. The
write of MAC_ADDR_HIGH claims the pair for its master until that master
writes MAC_ADDR_LOW, and the other master's reads and writes of the pair are
refused with ``0xE000000A`` meanwhile, so the two masters never mix their
halves. The claim lapses after 10 ms without an access of its owner to the
pair. A write
of FRAME_PAYLOAD is rounded down to a multiple of 8
and clamped to its range, and the register reads back the value in use.
Counters are 32 bits and wrap. Each is cleared by the reset of the domain
that counts it, the receive counters by the Ethernet reset and the others by
the system reset. TX_FRAMES counts every frame that reached its FCS, inverted
or not, and a frame cut by a reset is not counted. The IPv4 identification
counts up by one with every IPv4 frame sent, from 1 after an Ethernet reset.

Offsets 0x4007 and 0x4010 to 0x4FFF are refused with ``0xE0000004``, and a
write of a read-only register with ``0xE0000005``. The registers and the
settings behind them belong to the system domain, so they return to their
reset values with it, and the slave answers normally through a reset of the
Ethernet domain alone.

Resets and crossings
--------------------

The Ethernet domain is the receiver on ``clk_eth_rx`` and the parser,
transmitter and readout FIFO on ``clk_sys``, reset together by
``rst_eth_rx`` and ``rst_eth_tx``. The bridge with its session state, the
register slave and the segment manager belong to the system domain. A reset
of the Ethernet domain alone does this:

* a frame on the wire is cut, ``TX_CTL`` falls at once, and the host sees a
  frame with a bad FCS;
* the receive FIFO is emptied, and the commands in it are lost;
* the readout FIFO is emptied, and the readout engine ends the burst on the
  wire and drops the queued bursts, so each lease's burst count falls and its
  timer runs again;
* the bridge keeps its session, ``last`` and stored replies, and every
  command that it has taken completes, but none of their replies is sent.

The host repeats every command it has no reply for, with the same sequence
number, and gets the stored reply or a first execution. It asks again for the
frames it lacks. Nothing outside the Ethernet domain is affected.

A reset of the system domain resets the Ethernet domain with it and ends the
session, so every command but OPEN is refused with ``SESSION`` until the host
opens again. The epoch counter sits with the bridge's bus master in the
control domain and keeps counting through a system reset, so a delayed
command of the old session never matches the epoch of a new one.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - Ethernet receive
     - system
     - kept frames
     - gray-pointer asynchronous FIFO with a committed write pointer
   * - control
     - Ethernet receive
     - ``MAC_ADDR``
     - quasi-static word with an apply handshake
   * - control
     - system
     - ``MAC_ADDR``, ``IP_ADDR``, ``UDP_PORT``, ``FRAME_PAYLOAD``
     - quasi-static words with an apply handshake
   * - system
     - control
     - bridge bus requests and responses
     - request and acknowledge handshake
   * - Ethernet receive, system
     - control
     - counters, status
     - request and acknowledge snapshot, two-flop synchronizer for bits

The settings are offered by a toggle request. The system side copies the
offered words when the request arrives and the bridge is idle, and returns
the toggle. The control side then offers the MAC address that the system side
applied to the receive side the same way. It changes no offered word until
that side has answered. The settings on the system side follow the system
reset, like the registers, so they and an offer that waits for the bridge
survive an Ethernet reset. The receive side comes out of an Ethernet reset
with the reset MAC address, and the control side offers it the applied
address again as soon as the reset has ended. A frame to a changed MAC
address that arrives in the first few hundred nanoseconds after an Ethernet
reset is therefore dropped, and the host repeats it.

The counter snapshots run in a loop. The control side asks, the counting side
copies its counters into a holding register and answers, and the control side
copies the holding register and asks again, about every 100 ns. A register
read is answered at once from the last copy, and a counter of a domain in
reset reads 0.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A reply, an ARP reply, an echo reply and a data frame are ready
     - Sent in that order, each after the frame on the wire.
   * - An echo request at the FIFO head while a data frame is sent
     - The parser waits for the transmitter, and frames behind it wait in
       the FIFO.
   * - The bridge and the debug master on the register bus
     - Granted round robin, and each gets its own responses (Top-level
       interface, register bus).
   * - The two masters on MAC_ADDR_HIGH and MAC_ADDR_LOW
     - The pair belongs to the master that wrote MAC_ADDR_HIGH until it
       writes MAC_ADDR_LOW, and the other is refused with ``0xE000000A``.
   * - A command arrives while a long command executes
     - It is taken into the command store and runs next. A repeat of a
       command in the store or running is dropped without a reply (Host
       protocol, sequence numbers and replay).
   * - FRAME_PAYLOAD is written during a burst
     - The burst keeps its payload, and the next burst takes the new one.
