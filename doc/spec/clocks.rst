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
     - 125 MHz, 5.2 ns (234 degrees)
     - system PLL ``CLKOS2``
     - SDRAM clock output register only
   * - ``clk_trig``
     - 62.5 MHz
     - trigger PLL ``CLKOP`` (lower left), from ``sample_ref_clk``
     - sample index, trigger chains, combiner, ring write, elastic buffer read
   * - ``clk_eth_rx``
     - 125 MHz, 90 degrees after ``RXC``
     - Ethernet PLL ``CLKOS`` (lower right), from ``rgmii_rxc``
     - RGMII receive registers and the receive side of the MAC
   * - ADC edge clock
     - 250 MHz
     - ``adcN_dco`` on ``PCLKT<bank>_0`` through ``ECLKSYNCB``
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
clock 0 of either bank of its side, ``CLKDIV1`` only edge clock 1. The upper
ADC of each side (banks 7 and 2) must therefore use edge clock 0 and the
lower one (banks 6 and 3) edge clock 1. The region script places the edge
clock cells so. Note that nextpnr 0.11 gives the first edge clock user of
every bank index 0 whatever is asked, so a design with both ADCs of a side on
``CLKDIVF`` fails to pack (see the place and route record).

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
     - ``rst_ctrl``, system PLL unlocked, ``SOFT_RESET`` bit 0
     - 16 system clocks
   * - ``rst_trig``
     - ``rst_ctrl``, trigger PLL unlocked, ``SOFT_RESET`` bit 1
     - 16 trigger clocks
   * - ``rst_eth_rx`` and ``rst_eth_tx``
     - the system request, Ethernet PLL unlocked (no ``RXC``), ``SOFT_RESET`` bit 2
     - 16 clocks of ``clk_eth_rx`` and of ``clk_sys``
   * - capture reset of ADC N
     - the capture unit (clock monitor, retrain), ``rst_ctrl``
     - the capture unit's own sequence

``rst_eth_rx`` and ``rst_eth_tx`` come from one request, so both sides of the
Ethernet receive FIFO leave reset together. The same rule holds for every
crossing FIFO: its owner resets both sides from the union of the two domain
resets, and the sending side sees the FIFO as not ready while either side is
in reset.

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
       slave, and through the other requests every other domain. Nothing in
       the fabric runs on while it is asserted.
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
       writes until both sides are out of reset, and the channel settings on
       the control side, which the chains take again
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

Every crossing is between unrelated clocks and uses one of three structures.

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

Figures marked *assumed* are board or part data that the requirements do not
give. nextpnr 0.11 does not time input and output pins, so these budgets are
derived here and are not checked by a tool.

**RGMII receive.** The PHY is *assumed* to send ``RXC`` edge-aligned with the
data (no internal delay), with a skew of ±0.5 ns at its pins and ±0.1 ns of
board mismatch. Each half period of 4 ns then holds a valid window of 2.8 ns
that starts 0.6 ns after the ``RXC`` edge. ``RXC`` enters the lower-right PLL
input (AD32), and the PLL drives the ``IDDRX1F`` of bank 4 through a global
net, 90 degrees (2.0 ns) after the pin clock. The PLL feedback does not
include the global tree, so the real sampling point is 2.0 ns plus the tree
delay less the data input delay. The window leaves ±1.4 ns around its centre
for that difference, and the phase can be moved in 0.2 ns steps
(``CLKOS_FPHASE``) once the routed insertion delay is known. General routing
from a bank 4 pin would add about 5 ns of unmatched delay, which is why the
clock uses the PLL pin.

**RGMII transmit.** ``TXD`` and ``TX_CTL`` leave ``ODDRX1F`` registers on
``clk_sys`` and ``TXC`` leaves an identical register on ``clk_sys_90``, so the
clock is 2.0 ns after the data at the pins. The PHY must be set for no
internal transmit delay. With ±0.3 ns between the two clock trees and the
output cells and ±0.1 ns of board mismatch (*assumed*), setup and hold at the
PHY are both 1.6 ns against the 1.0 ns that RGMII asks.

**SDRAM.** Commands, address and write data leave I/O registers on
``clk_sys``, and the data enable leaves a fabric register, so the controller
raises it one clock before the first write data. The SDRAM clock leaves an
``ODDRX1F`` on ``clk_sdram``, 5.2 ns after ``clk_sys``. The *assumed* figures
are: FPGA output delay 2.5 to 4.0 ns with ±0.5 ns between any two outputs,
0.2 ns of board flight each way with ±0.2 ns mismatch, input delay to the I/O
register 0.5 to 1.0 ns, clock tree delay to it 1.5 to 2.5 ns, and a part with
``tIS = 1.5 ns``, ``tIH = 0.8 ns``, ``tAC = 5.4 ns`` and ``tOH = 2.7 ns`` at CAS
latency 3.

At the SDRAM, setup is at least 5.2 - 0.5 - 0.2 = 4.5 ns and hold at least
8 - 5.2 - 0.5 - 0.2 = 2.1 ns. For reads, the SDRAM clock reaches the part
7.9 to 9.4 ns after the launching ``clk_sys`` edge. Data is then valid at the
FPGA pins from 9.4 + 5.4 + 0.2 = 15.0 ns until 7.9 + 8 + 2.7 + 0.2 = 18.8 ns,
and at the input register from 16.0 to 19.3 ns. The capturing edge, 16 ns plus
the tree delay, falls at 17.5 to 18.5 ns, which leaves 1.5 ns of setup and
0.8 ns of hold. At 180 degrees the hold side would have been 0.4 ns short,
which is why the clock sits later. The SDRAM controller owns the final budget
and may move ``clk_sdram`` in 0.2 ns steps once the routed delays are known.

**ADC control.** SYNC and the serial port run from the capture and control
domains in the ADC's own bank. Their budget belongs to the capture unit.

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
the trigger core and the placeholders are free, so the capture units stay at
their pins.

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
