Clocks, resets and floorplan
============================

The image runs from three board clocks and the four ADC data clocks. The
50 MHz oscillator is the control clock and also feeds the system PLL, so the
register bus and the Ethernet link keep running while the sample clock
generator is unlocked or retuned. The 125 MHz sample reference feeds the
trigger PLL, and the PHY receive clock feeds its own PLL. Every ADC brings its
data clock into its own bank.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Net
     - Frequency
     - Source
     - Drives
   * - ``clk_ctrl``
     - 50 MHz
     - oscillator pin B3 (``osc_clk``), straight onto a global net
     - register bus and slaves, reset sequencing, clock status, ADC SPI,
       MDIO, flash, LEDs, clock monitors
   * - ``clk_sys``
     - 125 MHz
     - system PLL ``CLKOP`` (upper left), from ``osc_clk``
     - SDRAM I/O registers and controller, ring read side, RGMII transmit data
   * - ``clk_sys_90``
     - 125 MHz, 90 degrees
     - system PLL ``CLKOS``
     - RGMII ``TXC`` output register only
   * - ``clk_sdram``
     - 125 MHz, 4.0 ns (180 degrees)
     - system PLL ``CLKOS2``
     - SDRAM clock output register only
   * - ``clk_trig``
     - 62.5 MHz
     - trigger PLL ``CLKOP`` (lower left), from ``sample_ref_clk``
     - sample index, trigger chains, combiner, ring write, elastic buffer read
   * - ``clk_eth_rx``
     - 125 MHz, ``CLKOS`` 0.4 ns after ``CLKOP``
     - Ethernet PLL ``CLKOS`` (lower right), from ``rgmii_rxc``
     - RGMII receive registers and the receive side of the MAC
   * - ADC edge clock
     - 250 MHz
     - ``adcN_dco`` on ``PCLKT<bank>_0`` or ``_1`` through ``ECLKSYNCB``
     - ``IDDRX2F`` of that ADC only
   * - ``adc_clk[N]``
     - 125 MHz
     - ``CLKDIVF`` of the ADC's side, divide by 2
     - lane training, elastic buffer write, clock monitor toggle

The three PLLs run their VCO at 625 MHz. A coarse phase step is one VCO
cycle (1.6 ns) and a fine step an eighth of it (0.2 ns), so 90 degrees of a
125 MHz clock is one coarse and two fine steps. The lock output of every PLL
goes to the reset logic raw and to the clock status register through a
two-flop synchronizer. The trigger PLL lock also goes raw to every capture
unit, which synchronizes it into its own domains.

The ECP5 has two ``CLKDIVF`` on each side, and ``CLKDIV0`` takes only edge
clock 0 of either bank of its side, ``CLKDIV1`` only edge clock 1. nextpnr
0.11 gives the first edge clock user of every bank index 0 whatever is asked,
so two ADCs in two banks of one side could not both reach a divider. Both
ADCs of a side therefore sit in one bank, bank 6 on the left and bank 3 on
the right. ADC 0 and ADC 2 bring their data clocks in on ``PCLKT<bank>_0``
and use edge clock 0 and ``CLKDIV0``, and ADC 1 and ADC 3 on
``PCLKT<bank>_1`` use edge clock 1 and ``CLKDIV1``. The region script places
the edge clock cells so.

Resets
------

There is no reset pin. The control domain is held in reset while the system
PLL is unlocked. That PLL runs from the same oscillator as ``clk_ctrl``, so it
only loses lock when the control clock itself is gone, and its lock output is
low from configuration on, which gives every simulator a defined start. Every
other domain reset is requested from the control domain, from its own PLL
lock and from its soft reset bit in the global registers.

A reset request asserts the domain reset at once, without a clock, and the
release waits until the request has been absent for a number of the domain's
own clocks after a two-flop synchronizer. The domain logic uses its reset as
a synchronous active-high reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requested by
     - Release after
   * - ``rst_ctrl``
     - system PLL unlocked
     - 1,024 control clocks of lock
   * - ``rst_sys``
     - ``rst_ctrl``, system PLL unlocked, ``SOFT_RESET`` bit 0 (for 1,024
       control clocks when the network sets it)
     - 16 system clocks
   * - ``rst_trig``
     - ``rst_ctrl``, trigger PLL unlocked, ``SOFT_RESET`` bit 1
     - 16 trigger clocks
   * - ``rst_eth_rx`` and ``rst_eth_tx``
     - the system request, Ethernet PLL unlocked (no ``RXC``), ``SOFT_RESET``
       bit 2 (for 1,024 control clocks when the network sets it)
     - 16 clocks of ``clk_eth_rx`` and of ``clk_sys``
   * - capture reset of ADC N
     - the capture unit (clock monitor, retrain), ``rst_ctrl``
     - the capture unit's own sequence

``rst_eth_rx`` and ``rst_eth_tx`` come from one request, so both sides of the
Ethernet receive FIFO leave reset together. The same rule holds for every
crossing FIFO: its owner resets both sides from the union of the two domain
resets, and the sending side sees the FIFO as not ready while either side is
in reset.

The Ethernet unit, the bridge and the segment unit take ``rst_eth_tx``
through a stage flop each, fed by a copy of the synchronizer's output, so
they enter and leave the Ethernet reset one system clock after
``rst_eth_tx`` itself. The clock status takes ``rst_eth_tx`` through a
two-flop synchronizer into the control domain, so the network slave's view
of the reset still starts after the units' reset and ends after it.

Every reset domain is listed below with what raises it, what it resets and
what it leaves alone, and with the top-level testbench case that raises it
alone in the middle of traffic.

.. list-table::
   :header-rows: 1

   * - Domain
     - Raised by
     - Resets
     - Leaves alone
     - Case
   * - control (``rst_ctrl``)
     - the system PLL unlocked, which only happens at power-up or when the
       oscillator stops
     - the register bus, its masters' control sides and every control-domain
       slave except the trigger slave's channel register file, which keeps its
       values and written marks, so the replay sends them again (Trigger
       registers and the event list). Through the other requests it resets
       every other domain. Nothing in the fabric runs on while it is asserted.
     - the JTCK side of the JTAG master and its two toggles
     - ``reset_ctrl``
   * - system (``rst_sys``)
     - ``rst_ctrl``, the system PLL unlocked, ``SOFT_RESET`` bit 0
     - SDRAM controller, segment manager, drain and readout, ring read side,
       the bridge's session and stores, and the Ethernet domain with it
     - the trigger and capture domains, which run on (a frozen ring waits for
       the drain), the control-domain slaves, and the bridge's bus master and
       epoch counter
     - ``sys_reset``, ``net_sys_reset``
   * - trigger (``rst_trig`` and its copies)
     - ``rst_ctrl``, the trigger PLL unlocked, ``SOFT_RESET`` bit 1
     - the sample index, the chains, combiner, rings and event list writes,
       and the read side of every elastic buffer. Every channel is marked
       invalid, queued trigger events are dropped, and the SYNC step reruns
       on every channel, which is then flagged as retrained.
     - the capture domains and their lane training, whose buffers refuse
       writes until both sides are out of reset, the channel settings on the
       control side, which the chains take again, the correction tables, and
       a record that froze before the reset, which waits for the drain until
       the next arm. A SYNC command in flight is carried out after the reset.
     - ``trig_reset``, ``trig_reset_settings``, ``pll_unlock``
   * - Ethernet (``rst_eth_rx`` with ``rst_eth_tx``)
     - the system request, the Ethernet PLL unlocked (no ``RXC``),
       ``SOFT_RESET`` bit 2
     - the MAC, its receive FIFO and the readout FIFO, so a datagram in
       flight is lost and the host repeats it with the same sequence number
     - the bridge's session and stored replies, so the repeat is answered and
       never executed twice, the network slave, and everything else
     - ``eth_reset``, ``net_eth_reset``, ``net_link_drop``
   * - capture of ADC N (capture, buffer write and monitor resets)
     - its sequencer: ``rst_ctrl``, the clock monitor losing the clock, a stop
       seen by the trigger domain, ``CONTROL.train``, a failed attempt; the
       buffer alone after a trigger-side loss
     - the lane logic and the buffer of channel N, which the trigger domain
       marks invalid from the buffer until it is retrained and flagged
     - the other channels, the unit's register slave, and the trigger domain
     - ``reset_capture`` (training request), ``stop_1us``, ``stop_long``
       (clock stops)
   * - JTAG port (Test-Logic-Reset, ``JRSTN``)
     - the JTAG host, with TMS high for five TCK
     - the ER1 shift register and the lost flag
     - an open transfer, both toggles and the whole fabric
     - none, because the top-level testbench replaces the JTAG master with
       its own master. ``check-unit-jtag`` resets the TAP between two scans
       and reads a register in the next one, but not while a transfer is open.

A port never takes a transfer while the logic behind it is in reset. During a
control reset no transfer reaches a slave, and the JTAG master answers its
host with ``0xE0000006`` (JTAG debug master, special cases). The trigger,
SDRAM and network slaves refuse a transfer with ``err`` while the domain
behind them is in reset, and a capture unit refuses serial port writes and
training settings while its sequence runs. A transfer presented in the first
control clock after a reset ends, or after a capture unit's release, is
answered normally.

The top-level testbench raises each reset alone during traffic with
``reset DOMAIN`` (``ctrl``, ``sys``, ``trig``, ``eth`` or ``adc0`` to
``adc3``). It presents a transfer during the reset and one in the first
control clock after it, and in every control clock it asserts that no
transfer reaches a slave during a control reset, and that the trigger, SDRAM
and network slaves refuse every transfer that reaches them three or more
control clocks into the reset behind them (their ready comes through a
two-flop synchronizer). The control reset is raised by stopping the
oscillator for 2 us, so the system PLL loses lock, and the capture reset by a
training request.

Clock crossings
---------------

Every crossing is between unrelated clocks. It uses a gray-pointer FIFO, a
two-flop synchronizer, a handshake that holds a word still while its flag
crosses, or a dual-clock block RAM that is read only while its writer is
stopped.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - capture (8 ns)
     - trigger (16 ns)
     - samples, valid
     - gray-pointer asynchronous FIFO (elastic buffer)
   * - control (20 ns)
     - trigger (16 ns)
     - setting commands
     - gray-pointer asynchronous FIFO
   * - trigger
     - control
     - event list
     - gray-pointer asynchronous FIFO
   * - trigger
     - system (8 ns)
     - ring and symbol record contents
     - dual-clock EBR, control by request and acknowledge handshake
   * - trigger
     - control
     - counter snapshot, with the 5-bit counter select that goes the other
       way behind the request toggle
     - request and acknowledge handshake, the select quasi-static
   * - system
     - control
     - SDRAM status and counter snapshot, with the 5-bit register select
       that goes the other way behind the request
     - request and acknowledge handshake, the select copied into a system
       register before the word is chosen
   * - control
     - capture
     - training commands
     - toggle through a two-flop synchronizer, applied by handshake
   * - control
     - capture
     - capture, buffer and clock monitor resets
     - two-flop synchronizer, fed from a register of the capture unit that
       is set while ``rst_ctrl`` is asserted
   * - capture
     - control
     - clock monitor toggle, training results
     - two-flop synchronizer, quasi-static words behind a toggle
   * - Ethernet receive (8 ns)
     - system
     - received frames
     - gray-pointer asynchronous FIFO with a committed write pointer
   * - system
     - control
     - register bridge commands and replies
     - request and acknowledge handshake
   * - any PLL, any domain
     - control
     - lock, domain reset state, ``armed``
     - two-flop synchronizer
   * - control
     - system, trigger, Ethernet
     - reset requests
     - asynchronous assertion, synchronized release
   * - control
     - system
     - clear of the network settings and counters, while ``rst_ctrl`` or
       the system reset is seen
     - two-flop synchronizer, fed from a register of the network slave
   * - control
     - system
     - SDRAM settings and clear
     - quasi-static apply word behind a request and acknowledge handshake
   * - control
     - system, Ethernet receive
     - network addresses and frame payload
     - quasi-static words behind a request toggle, applied by handshake
   * - system, Ethernet receive
     - control
     - network counters and bridge status
     - snapshot loop of request and acknowledge toggles
   * - trigger
     - system
     - ``ring_frozen``, and the record inputs behind it
     - two-flop synchronizer, the words static while frozen
   * - system
     - trigger
     - ``drain_ready``, ``rearm`` toggle
     - two-flop synchronizer
   * - JTCK
     - control
     - JTAG request word
     - request toggle through a two-flop synchronizer, the word quasi-static
   * - control
     - JTCK
     - JTAG result word
     - done toggle through a two-flop synchronizer, the word quasi-static

Release check rule
------------------

A gray-coded pointer or a handshake bus is only safe when all its bits land
in the same destination clock. Its routed delay, from the source register to
the first synchronizer register, must stay below

    ``min(T_source, T_destination) - t_setup - t_uncertainty``

with ``t_setup = 0.5 ns`` and ``t_uncertainty = 0.5 ns`` (*assumed*). The
shorter period matters because the source can change the pointer once per
source period. For example the capture write pointer changes every 8 ns, so
the capture to trigger pointer must arrive within 7 ns, although the
destination period is 16 ns. The bound is 7 ns for every crossing that
touches a 125 MHz domain and 15 ns between the control and trigger domains.
The place and route summary applies it to the worst path of every pair of
clocks and fails the run when a path exceeds it. That is stricter than
needed for two-flop synchronizers of single bits, which pass it easily when
a register beside them feeds them. A synchronizer whose input would come
through logic or from a register across the die therefore gets a launch
register in the source domain, inside its own unit.

Interface timing
----------------

nextpnr 0.11 does not time input and output pins, so we derive the budget of
every external interface here, and no tool checks it. Part and board figures
marked *assumed* are not given by the requirements and are typed in for the
usual class of part. The delays of the FPGA's I/O cells come from the
Project Trellis timing database of speed grade 8, which nextpnr also uses
(``IOLOGIC`` and ``PIO`` cells, fastest to slowest corner). The delay of the
global clock tree to an I/O cell is not in that database, and nextpnr treats
the global networks as ideal, so it is *assumed* to be 1.5 to 2.5 ns and the
same within ±0.3 ns for any two I/O cells of one edge.

``make pnr`` recomputes the margins of this section on every routed seed with
``flow/budgets.py``. It takes the clock phases from the PLL parameters of the
routed netlist and the worst path between a pin and a register of each clock
from nextpnr's report, applies the figures of this section and writes the
margins to the seed's ``budgets.md``. A negative margin
fails the seed, and the release criterion counts only seeds whose budgets pass.
The routed figures quoted below come from ``make pnr`` on the release 1.0
commit (6b3447d), committed seed 1, router1, which met every clock (``clk_sys``
144.43 MHz). The release run of 1.2 recomputes them on each of its seeds
(``runs/release-1.2.md``).

On the release 1.2 run (commit 01a402f) seeds 1, 3 and 4 were routed with
every clock met, and their budgets passed with these margins: SYNC 0.78 ns
either side of the sample edge, SDRAM output setup 1.15 and hold 2.40, SDRAM
read setup 1.28 and hold 1.62, RGMII transmit 0.60 on either side at the
PHY, RGMII receive 0.60 at either end of the window, JTAG 14.22 or more, and
the SDRAM data enable 0.57 to 1.56 (4.89 ns routed on seed 1 from the enable
register of ``g_dq[4]`` to ``sdram_dq[24]``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Figure (ns)
   * - ``IDDRX2F``, D setup and hold at ``ECLK``
     - 0.284 and 0.098
   * - ``IDDRX1F``, D setup and hold
     - 0.305 and 0.197
   * - input register (``IREG``), D setup and hold
     - 0.317 and 0.258
   * - output register (``OREG``), clock to output
     - 1.018
   * - ``ODDRX1F``, clock to output
     - 0.739 to 0.743
   * - LVCMOS33 output buffer, data and enable to pad
     - 1.819 to 2.193 and 2.113 to 2.542
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
   * - LVCMOS25 output buffer, data and enable to pad
     - 1.736 to 1.766 and 1.747 to 1.940
   * - LVCMOS25 input buffer
     - 0.826 to 0.876
   * - LVDS input buffer
     - 0.437

Most interfaces keep their registers in the I/O cells. Where a register sits
in the fabric, nextpnr times its path to or from the pin as an unclocked start
or end point and reports the worst one of each clock (last table of this
section).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Valid window or need
     - Board delay
     - FPGA I/O delay
     - Margin
   * - ADC lanes, in
     - ``adcN_dco``, 250 MHz both edges, 2.0 ns bit
     - 1.4 ns (±0.3 ns data to clock, *assumed*)
     - ±0.1 ns lane to clock (*assumed*), trained out
     - ``IDDRX2F`` 0.38 ns aperture, ``DELAYF`` 25 ps taps
     - 0.8 ns, ±0.4 ns about the trained point
   * - SYNC, out
     - the ADC's 2.0 ns sample clock
     - 0.2 ns setup and 0.2 ns hold (*assumed*)
     - 1.0 ns, ±0.7 ns from one power-up to the next
     - I/O cell register on ``clk_trig``, ``DELAYF`` 0 to 3.2 ns
     - 0.8 ns either side, less one tap
   * - ADC serial port
     - SCLK 12.5 MHz (``clk_ctrl`` / 4)
     - 5 ns setup and hold, read data 10 ns after SCLK falls (*assumed*)
     - 0.5 ns each way (*assumed*)
     - fabric registers, routed
     - 20.7 ns on reads, 30.1 ns on writes
   * - SDRAM command, address, write data, out
     - ``clk_sys``, SDRAM clock from ``clk_sdram`` 4.0 ns later
     - ``tIS`` 1.5 ns, ``tIH`` 0.8 ns (*assumed*)
     - 0.2 ±0.2 ns (*assumed*)
     - ``OREG`` and ``ODDRX1F``, LVCMOS33
     - 1.1 ns setup, 2.4 ns hold
   * - SDRAM read data, in
     - ``clk_sys``, two cycles after the SDRAM clock edge
     - ``tAC`` 5.4 ns, ``tOH`` 2.7 ns at CAS latency 3 (*assumed*)
     - 0.2 ±0.2 ns each way (*assumed*)
     - ``IREG``, LVCMOS33
     - 1.3 ns setup, 1.6 ns hold
   * - RGMII receive
     - ``RXC`` 125 MHz both edges, sampled on ``clk_eth_rx``
     - 2.8 ns per 4 ns half period, 0.6 to 3.4 ns after ``RXC`` (PHY skew
       ±0.5 ns, *assumed*)
     - ±0.1 ns (*assumed*)
     - ``IDDRX1F`` 0.50 ns aperture, LVCMOS25 input 0.83 to 0.88 ns on
       clock and data, routed 0.25 ns to ``CLKI`` and 0.65 ns of feedback,
       clock tree 1.5 to 2.5 ns (*assumed*)
     - 0.60 ns at either end of the window
   * - RGMII transmit
     - ``TXC`` from ``clk_sys_90``, 2.0 ns after the data
     - 1.0 ns setup and hold (RGMII)
     - ±0.1 ns (*assumed*)
     - ``ODDRX1F`` on both, ±0.3 ns between the trees
     - 0.6 ns setup, 0.6 ns hold
   * - SPI flash
     - SCLK 12.5 MHz (``clk_ctrl`` / 4) through ``USRMCLK``
     - output valid 8 ns after SCLK falls, 2 ns setup, 3 ns hold (*assumed*)
     - 0.5 ns each way (*assumed*)
     - I/O registers, SCLK from a fabric register through ``USRMCLK``
     - 22.9 ns on reads, 32.0 ns on writes
   * - MDIO
     - MDC 2.08 MHz (``clk_ctrl`` / 24)
     - 10 ns setup and hold, PHY output 0 to 300 ns after MDC rises
       (clause 22)
     - 0.5 ns (*assumed*)
     - I/O registers, output enable in the fabric
     - 230 ns setup and hold, 140 ns on reads
   * - JTAG
     - TCK up to 25 MHz
     - the device's JTAG pins (*assumed* met up to 25 MHz)
     - 1 ns (*assumed*)
     - ``JTAGG`` port to fabric flops, routed
     - 14 ns of the 20 ns half period, less the port's own delays

**ADC lanes.** Each lane bit lasts 2.0 ns. A 500 MS/s LVDS ADC of the usual
class keeps its data within ±0.3 ns of its data clock (*assumed*), which
leaves 1.4 ns of valid data at the pins. Lane training finds the eye edges of
every lane with its own ``DELAYF`` and sets the delay between them (LVDS
capture, lane training), so a fixed skew on the board or inside the FPGA
costs no margin. The ``IDDRX2F`` aperture of 0.38 ns, one tap of 25 ps and
±0.1 ns of drift after training (*assumed*) leave 0.8 ns, ±0.4 ns about the
trained point. With one edge seen the delay is set ``HALF_BIT`` taps from
it, so the margin holds only while ``HALF_BIT`` matches the tap of the part,
which no board has measured yet.

**SYNC.** SYNC leaves the output register of its I/O cell on ``clk_trig``
and passes its ``DELAYF``, so its delay to the pad is the same in every
build. The ADC latches it on its 2.0 ns sample clock. Training sweeps the
delay and launches half a sample period (``HALF_BIT``, 1.0 ns) from the
sample edge it takes (LVDS capture, SYNC training), so with 0.2 ns of setup
and hold at the ADC (*assumed*) the margin is 0.8 ns on either side, less one
tap. The capture bench measures 40 taps from the launch to the nearest edge
on every power-up.

**ADC serial port.** The serial port registers sit in the fabric of the ADC's
capture unit. SCLK is the control clock divided by 4, 80 ns a bit. SDIO
changes with the falling edge of SCLK and both ends sample it at the rising
edge, so each side has 40 ns. Every routed path from a control-clock register
to a pin is at most 4.45 ns and from a pin to a register at most 1.80 ns. A
read then leaves ``40 - 4.45 - 1.77 - 10 - 0.4 - 0.88 - 1.80 = 20.7 ns`` after
the ADC's 10 ns output delay (*assumed*), and a write ``40 - 4.45 - 0.4 - 5 =
30.1 ns`` over its 5 ns of setup and hold.

**SDRAM.** Commands, address, masks and write data leave output registers on
``clk_sys``, and the SDRAM clock leaves an ``ODDRX1F`` on ``clk_sdram``,
4.0 ns later. Both paths take a clock tree to their I/O cell, so the trees
cancel except for ±0.3 ns. At the SDRAM the clock rises at least

    ``4.0 - 0.3 + (0.739 + 1.819) - (1.018 + 2.193 + 0.4) = 2.6 ns``

after the command changes, and at most ``4.0 + 0.3 + 0.743 + 2.193 + 0.4 =
7.6 ns`` after the ``clk_sys`` edge, while the next change comes at least
``8 + 1.018 + 1.819 = 10.8 ns`` after it. That leaves 1.1 ns over ``tIS``
and 2.4 ns over ``tIH``. For a read the data that the SDRAM clock edge at
4.0 ns launches is taken by the input register at 16 ns. It arrives at most
``4.0 + 0.743 + 2.193 + 0.4 + 5.4 + 0.4 + 0.970 = 14.1 ns`` after the
``clk_sys`` edge, plus the tree delay, and it stays until at least ``4.0 +
0.739 + 1.819 + 8 + 2.7 + 0.921 = 18.2 ns``. Against the capture edge at
16 ns ±0.3 ns that leaves 1.3 ns of setup and 1.6 ns of hold after the
register's own 0.317 and 0.258 ns.

An earlier SDRAM clock adds to the read setup and the write hold and takes
the same amount from the read hold and the write setup, so the phase is
chosen where the smallest of the four margins is largest. ``CLKOS2`` moves in
fine steps of 0.2 ns (an eighth of the 1.6 ns VCO cycle), and 4.0 ns is the
best step:

.. list-table::
   :header-rows: 1

   * - ``clk_sdram`` phase
     - Write setup
     - Write hold
     - Read setup
     - Read hold
   * - 5.2 ns
     - 2.3
     - 1.2
     - 0.1
     - 2.8
   * - 4.2 ns
     - 1.3
     - 2.2
     - 1.1
     - 1.8
   * - 4.0 ns (used)
     - 1.1
     - 2.4
     - 1.3
     - 1.6
   * - 3.8 ns
     - 0.9
     - 2.6
     - 1.5
     - 1.4

Margins are in ns. Every row rests on the *assumed* part, board and clock
tree figures above, so the phase must be set again once a board has measured
its delays.

The data output enable register stays in the fabric. The controller raises it
one clock before the first write data, so its routed delay to the pad, with
the 2.11 to 2.54 ns of the buffer's enable, must stay below one clock. It is
the worst ``clk_sys`` path to a pin: 4.89 ns from the enable register of
``g_dq[4]`` through the enable inverter of ``sdram_dq[25]``, 7.43 ns with the
buffer, so it is within the clock by 0.57 ns. Run r25 had 4.14 ns here, so
this margin moves by most of a nanosecond from one placement to the next, and
it is the smallest of the budget.

**RGMII receive.** The PHY is *assumed* to send ``RXC`` edge-aligned with the
data (no internal delay), with a skew of ±0.5 ns at its pins and ±0.1 ns of
board mismatch. Each half period of 4 ns then holds a valid window of 2.8 ns,
from 0.6 to 3.4 ns after the ``RXC`` edge at the pins. ``RXC`` enters the
lower-right PLL input (AD32), and the PLL drives the ``IDDRX1F`` of bank 4
from ``CLKOS`` through a global net. General routing from a bank 4 pin would
add about 5 ns of unmatched delay, which is why the clock uses the PLL pin.

The PLL aligns its feedback input ``CLKFB`` with its reference input
``CLKI``. ``RXC`` reaches ``CLKI`` through its LVCMOS25 buffer (0.83 to
0.88 ns) and a short dedicated route. The feedback runs from ``CLKOP`` to
``CLKFB`` through general routing, outside the global tree, so ``CLKOP``
leaves the PLL ahead of ``CLKI`` by the feedback delay. ``clk_eth_rx`` leaves
at the ``CLKOS`` phase after ``CLKOP`` and reaches the ``IDDRX1F`` through
the global tree (1.5 to 2.5 ns, *assumed*). The data go straight into their
``IDDRX1F`` through the same kind of buffer. The sampling point after the
``RXC`` edge at the pins is therefore

    clock buffer + route to ``CLKI`` - feedback route + ``CLKOS`` phase + tree - data buffer

``flow/clock_dump.py`` reads the two routes into the PLL from the routed
design after routing, and ``flow/budgets.py`` takes them from there. nextpnr
reports no routed path for the data, so the budget adds one to the data
buffer only where the report gives it. Half the 0.50 ns aperture comes off
each end of the window, which leaves 0.85 to 3.15 ns for the sampling point.
The assumed figures span 1.10 ns, so the phase has 1.20 ns of room.

``CLKOS`` is set 0.4 ns after ``CLKOP``, two fine steps (``CLKOS_CPHASE`` 2
as for ``CLKOP``, ``CLKOS_FPHASE`` 2 against its 0), which is 18 degrees of
the unchanged 125 MHz output. With the routes of
the release 1.2 layout (0.25 ns to ``CLKI`` and 0.65 ns of feedback on every
seed) it samples
1.45 to 2.55 ns after ``RXC``, in the middle of the window:

.. list-table::
   :header-rows: 1

   * - ``CLKOS`` phase
     - Sampling point after ``RXC``
     - After the window opens
     - Before the window closes
   * - 0.0 ns
     - 1.05 to 2.15 ns
     - 0.20
     - 1.00
   * - 0.4 ns (used)
     - 1.45 to 2.55 ns
     - 0.60
     - 0.60
   * - 0.8 ns (release 1.1)
     - 1.85 to 2.95 ns
     - 1.00
     - 0.20
   * - 2.0 ns (release 1.0)
     - 3.05 to 4.15 ns
     - 2.20
     - -1.00

Margins are in ns. Without the routes into the PLL, or with routes that
cancel, each sampling point moves 0.40 ns later. The phase used then still
passes with 0.20 ns before the window closes, while the 0.8 ns of release 1.1
misses by 0.20 ns, which ``check-budgets-bad`` shows. The phase must be set
again once a board has measured its tree delay.

**RGMII transmit.** ``TXD`` and ``TX_CTL`` leave ``ODDRX1F`` registers on
``clk_sys`` and ``TXC`` leaves an identical register on ``clk_sys_90``, so the
clock is 2.0 ns after the data at the pins. The PHY must be set for no
internal transmit delay. With ±0.3 ns between the two clock trees and ±0.1 ns
of board mismatch (*assumed*), setup and hold at the PHY are both 1.6 ns
against the 1.0 ns that RGMII asks.

**SPI flash.** The writer runs SPI mode 0 at 12.5 MHz (Flash layout and
writer). Chip select, MOSI and MISO pass I/O registers on ``clk_ctrl``. The
clock pin has no user I/O cell, so SCLK leaves a fabric register and reaches
the pin through ``USRMCLK``. Its routed path is bounded by the worst
control-clock path to a pin, 4.45 ns, and the delay of ``USRMCLK`` itself to
the pin is not in the database (up to 3 ns, *assumed*), so SCLK lags its
register by at most 7.45 ns. MOSI changes in the
same clock as SCLK falls, 40 ns before the rising edge, and holds until the
next falling edge. That leaves at least 41 ns over the flash's setup and
``40 + 2.84 - 7.45 - 0.4 - 3 = 32.0 ns`` over its hold. MISO is taken by its
input register at the clock edge that launches the rising edge of SCLK,
40 ns after the one that launched the falling edge. The SCLK path, the
flash's 8 ns, the board, the input buffer and the register setup leave
``40 - 7.45 - 8 - 0.4 - 0.97 - 0.32 = 22.9 ns``.

**MDIO.** MDC, MDIO and the PHY reset leave output registers on ``clk_ctrl``,
and MDIO changes at the pin in the same clock as MDC falls, 240 ns from
either rising edge. The output enable register sits in the fabric, and its
routed delay only moves the turnaround by a few nanoseconds of its 480 ns
bit. Read data are taken 440 ns after the rising edge that launched them, so
a PHY clock-to-output of up to 300 ns leaves 140 ns (MDIO master). Both
routed paths are bounded by the worst control-clock pin paths, 4.45 ns out
(which is the MDIO enable itself) and 1.80 ns in. ``phy_int_n`` is asynchronous and passes a
two-flop synchronizer.

**JTAG.** The JTAG pins are dedicated and reach the fabric only through the
``JTAGG`` port, whose pin timing is the device's own. The master works on
both edges of JTCK, so every port signal has half a TCK period, 20 ns at
25 MHz, between the edge that changes it and the one that takes it (JTAG
debug master, timing). nextpnr treats the port as unclocked, so its routed
delays to and from the fabric flops are not checked. They take at most
5.77 ns of the 20 ns (below), which leaves 14 ns for the port's own delays,
and those are not known.

The table gives the worst routed path between a pin or port and a fabric
register for every clock that has one, as nextpnr reports them for commit
6b3447d, seed 1. A delay includes the launching flop's 0.395 ns and the LUTs
on the way, and leaves out the pad buffer and the inside of ``USRMCLK`` and
``JTAGG``. Every other path of the same clock and direction is shorter.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst path
     - Routed (ns)
     - Budget
   * - ``clk_sys``
     - pin
     - SDRAM data enable register, the enable inverter, enable of ``sdram_dq[25]``
     - 4.89
     - with the 2.11 to 2.54 ns buffer enable, within the 8 ns clock by 0.57 ns
   * - ``clk_ctrl``
     - pin
     - MDIO enable register, the enable inverter, enable of ``phy_mdio``
     - 4.45
     - SPI flash, ADC serial port and MDIO above
   * - pin
     - ``clk_ctrl``
     - ``adc2_sdio`` to the serial port's read register
     - 1.80
     - ADC serial port, MDIO
   * - JTCK rising
     - port
     - TDO flop to ``JTDO1``
     - 3.68
     - 20 ns half period
   * - port
     - JTCK rising
     - ``JRSTN``, one LUT, TAP reset flop
     - 3.88
     - 20 ns half period
   * - port
     - JTCK falling
     - ``JUPDATE``, two LUTs, enable of a request flop
     - 5.77
     - 20 ns half period

Floorplan
---------

Each channel's chain and ring get one quadrant of the die. The quadrants meet
at the centre column (63) and between the EBR rows at 46 and 70, so the upper
channels own EBR rows 22 and 46 and multiplier rows 10 and 34, and the lower
channels own EBR rows 70 and 82 and multiplier row 58. The pre-pack script
(``flow/regions.py``) checks these rows against the device, then fixes every
block RAM and multiplier of a channel on sites of its quadrant, those of the
chain nearest the quadrant's centre and the ring's around them. The placer
then gathers each channel's logic around its fixed blocks. The capture units,
the trigger core and the system-clock units are free, so the capture units
stay at their pins.

.. list-table::
   :header-rows: 1

   * - Channel
     - Columns
     - Rows
     - EBR sites
     - Multiplier sites
     - Used
   * - 0
     - 0 to 62
     - 0 to 46
     - 54
     - 54
     - 41 EBR, 16 multipliers
   * - 1
     - 0 to 62
     - 47 to 95
     - 54
     - 27
     - 41 EBR, 16 multipliers
   * - 2
     - 64 to 126
     - 0 to 46
     - 50
     - 48
     - 41 EBR, 16 multipliers
   * - 3
     - 64 to 126
     - 47 to 95
     - 50
     - 24
     - 41 EBR, 16 multipliers

A channel uses 36 ring EBRs (32 for the samples, two for their valid state
and two for the delay line in front of them), three for the edge detector's correction table, two for the symbol
record and the 16 multipliers of its filter. The lower right quadrant has 24 multiplier sites, so a channel
can grow by eight multipliers at most, the requirements' figure for the edge
detector. The cells of channel N are those under ``u_trig.g_chan[N]`` and
``u_trig.g_ring[N]``, so those instance names are part of the floorplan.

We first drew region constraints of the same quadrants, and of a finer split
along the multiplier rows before that. nextpnr's strict legaliser searches for
a site around a cell's current position and rejects sites outside its region,
so a cell that the spreader has moved out of its region is never placed. At
this fill the placement failed with HeAP and stalled with the static placer,
so the floorplan now fixes the hard blocks only.

The three Ethernet reset stages are moved after placement. Their copies stay
beside the reset synchronizer, 36 to 55 tiles from the units, because each
copy's inputs are there, and fixing the copies on flop sites before packing
stops nextpnr-ecp5 0.11 on ``slot == nullptr``. A stage's only input is a
flop, so the packer pairs it with no LUT, and the pre-route script
(``flow/reset_stages.py``) moves it to a free slice near the point that
bounds its farthest load, or leaves it where the placer put it when no free
slice nearby brings that load nearer. A flop fed by a LUT keeps that LUT's
slice route when it is moved, so its data input cannot be routed, and the
script refuses a copy that feeds anything but flops
(``check-reset-stages-bad``).
