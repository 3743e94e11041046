JTAG debug master
=================

The JTAG debug master gives a host with an ordinary JTAG adapter read and write
access to the register bus, without the Ethernet bridge. It sits behind the
ECP5 JTAG port (the ``JTAGG`` primitive) and uses the user data register ER1,
which the instruction ``0x32`` selects. Every ER1 scan does two things at once:
it returns the result of the last bus transfer and, if the host asked for it,
starts the next one. The master is the second master of ``bus_master_mux``
(``debug_req`` and ``debug_rsp`` of ``dso_top``) in every build without
``DSO_DEBUG_BUS``, so synthesis keeps the registers and the logic behind them.

The shift register lives in the JTCK domain and the bus side in the control
domain (``clk_ctrl``, 50 MHz). They meet through a request toggle and a done
toggle, each with a two-flop synchronizer. The request and result words cross
without synchronizers, because they are only read while their toggle says they
are stable.

ER1 frame
---------

ER1 is 50 bits long and is shifted least significant bit first, as every JTAG
data register. The same bit positions carry the command on TDI and the status
on TDO.

.. list-table:: Bits shifted in (TDI)
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - start
     - 1 starts a transfer at Update-DR, 0 only reads the status
   * - 1
     - read
     - 1 for a read, 0 for a write
   * - 17:2
     - addr
     - word address on the register bus
   * - 49:18
     - wdata
     - write data, ignored for a read

.. list-table:: Bits shifted out (TDO), loaded at Capture-DR
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - busy
     - a transfer is still open, the other status bits belong to the one before
   * - 1
     - ack
     - the last transfer was answered with ack
   * - 2
     - err
     - the last transfer was answered with err
   * - 3
     - lost
     - the last start was ignored because a transfer was open
   * - 17:4
     - zero
     - always 0
   * - 49:18
     - data
     - read data after ack, the error code after err

After configuration, and whenever no transfer was made yet, the status is all
zeros.

Host sequence
-------------

The host selects ER1 once and then works with data scans only.

#. Shift ``0x32`` into the 8-bit instruction register.
#. Shift the command frame with start set and go through Update-DR. The status
   that comes out belongs to the previous transfer.
#. Shift frames with start clear until busy reads 0. The status then holds the
   answer.

For example, a write of ``0xCAFEF00D`` to the scratch register (address
``0x0003``) is the frame ``0x32BFBC034000D``, and a read of the identity
register (address ``0x0000``) is the frame ``0x0000000000003``. The poll that
follows the read returns ``0x12D114D3C0002``: ack with the data ``0x4B44534F``.

The status is loaded at Capture-DR, which comes only two or three TCK cycles
after the Update-DR that started the transfer, so the scan right after a start
normally reads busy. A host can wait in Run-Test/Idle instead. A transfer takes
at most about 262 control clocks (5.3 µs): the interconnect timeout of 255
clocks, the mux and the two synchronizers. At 25 MHz that is 132 TCK cycles,
after which the first poll holds the answer. A poll that still reads busy is
simply repeated.

Handshake
---------

At Update-DR of an ER1 scan with start set, and with no transfer open, the
master stores read, addr and wdata and flips the request toggle. The control
domain sees the flip two or three clocks later, copies the stored words into
``debug_req`` with a one-clock ``en`` pulse, and holds addr, read and wdata
until ``debug_rsp`` brings ack or err. It then stores the answer and flips the
done toggle. The JTCK side copies the answer when the synchronized done toggle
differs from its last value, and busy (request toggle unequal to the copied
done toggle) falls at the same edge.

Both toggles keep their values through every reset, so the two domains always
agree on whether a transfer is open. The FPGA starts both at 0 after
configuration.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - start while busy
     - ignored, and lost is set until the next accepted start
   * - Update-DR of another data register (IDCODE, BYPASS, ER2)
     - ignored, because the master only acts on an update after it saw the ER1 clock enable (``JCE1``) in Capture-DR
   * - Test-Logic-Reset
     - clears the shift register and lost, and leaves an open transfer and the toggles alone
   * - control-domain reset with a transfer open
     - the transfer is answered with err and the code ``0xE0000006``
   * - start that reaches the control domain during reset
     - answered the same way, with ``0xE0000006``

A reset of the control domain (``rst_ctrl``) also resets the master mux and
the interconnect, so an open transfer would never be answered. To avoid a host
that waits forever, the master answers it with err and ``0xE0000006`` while
reset is asserted, and flips the done toggle. The stored answer is only
changed in that case, because the JTCK side may be copying an earlier answer
at the same moment. Whether the slave saw the write before the reset is not
known, so the host must read the register back.

The codes ``0xE0000001`` to ``0xE0000005`` come from the interconnect and the
slaves, as the register bus defines them.

Timing
------

The port allows TCK up to 25 MHz. The JTCK domain holds about 140 flip-flops,
and nextpnr promotes ``jtck`` to a global clock. The paths between JTCK and
``clk_ctrl`` need no timing, because every word that crosses is stable for at
least two clocks of the receiving domain before it is used. They must be kept
out of timing closure and not constrained as related clocks.

Verification
------------

``check-unit-jtag`` runs the master with the behavioural ``JTAGG`` model, the
real ``bus_master_mux``, ``bus_interconnect`` and ``global_regs``, and a TAP
driver at 24.4 MHz that forces the dedicated pins of the model. The other
slaves echo their address, ADC 0 never answers and ADC 1 is held in reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - IDCODE after Test-Logic-Reset
     - ``0x41113043`` (LFE5U-85F)
   * - first ER1 status
     - all zeros
   * - reads of identity, build, clock status, scratch, trigger and MDIO ranges
     - ack with the register value or the echoed address
   * - writes of scratch and LED
     - ack, and the LED outputs follow
   * - unmapped address (``0x6000``, ``0x2400``)
     - err, ``0xE0000001``
   * - slave in reset (``0x2100``)
     - err, ``0xE0000002``
   * - silent slave (``0x2000``)
     - err, ``0xE0000003``
   * - unknown offset, write to a read-only register
     - err, ``0xE0000004`` and ``0xE0000005``
   * - start while the silent slave is open
     - busy in that scan, lost with the timeout answer, and the scratch register unchanged
   * - data scans under IDCODE and BYPASS with start set
     - no transfer
   * - control-domain reset during a transfer, and a start during reset
     - err, ``0xE0000006``, then normal transfers

``check-unit-jtag-fault`` builds a copy of the master without the reset answer
and passes only if the testbench fails on the reset case.

The model of ``JTAGG`` follows the documented port behaviour. It decodes
``JSHIFT``, ``JUPDATE``, ``JRSTN``, ``JCE1``, ``JCE2``, ``JRTI1`` and
``JRTI2`` from the TAP state on the falling edge of TCK, and ``JSHIFT`` and
``JUPDATE`` are not qualified by the instruction. It has not been compared
with the silicon.
