LVDS capture
============

Each ADC has its own ``adc_capture``. It receives the eight data lanes and the
data clock, trains the lanes and the SYNC timing, and hands eight samples per
trigger clock to the channel's chain, with a valid flag. The logic sits in three
clock domains:

* the capture clock ``adc_clk`` (125 MHz), the ``CLKDIVF`` output, which runs
  the lane training and the write side of the elastic buffer;
* the trigger clock (62.5 MHz), which runs the read side of the buffer, the
  SYNC training, the release and the stop detection;
* the control clock (50 MHz), which runs the sequencer, the clock monitor, the
  ADC serial port and the register slave.

Data path
---------

Lane ``i`` carries bit ``i`` of every sample at 500 Mb/s. It passes a
``DELAYF`` and an ``IDDRX2F``, which is clocked by the 250 MHz edge clock from
``ECLKSYNCB`` and by ``adc_clk``. Each ``adc_clk`` delivers four bits per lane,
``Q0`` being the oldest. We keep the previous word of every lane, so a lane can
be delayed by 0 to 3 bits in logic (its bit slip) before the lanes are
regrouped into four samples. ``ALIGNWD`` is tied low, because every lane sees
the same word boundary and the buffer offset absorbs the framing.

The elastic buffer holds 32 words of four samples in block RAM. It is kept
twice, and the second copy is written one address lower, so one read address
gives two neighbouring words in one trigger clock at either parity. Both clocks
come from one board clock generator, so the buffer only absorbs phase. The
write pointer crosses in Gray code (``write_pointer_gray``,
``write_pointer_meta_gray``, ``write_pointer_sync_gray``). The read side starts
four words behind the synchronized write pointer. It can then be moved back by
a whole number of samples: whole words by the read pointer, and 0 to 3 samples
on the write side, where every word is written late by that many samples, its
first samples taken from the word before. A block is therefore valid only when
its word pair and the pair before it pass the buffer checks.

The sub-word offset crosses to the capture clock through two flops. It changes
only when the SYNC step starts and when it moves the buffer, and the words
already written keep the old offset, so the blocks of the next few trigger
clocks are a mixture. No block is valid at that time, and the SYNC step
checks the moved buffer only at the next launch but one.

The chain sees ``out_x`` (sample 0 first) with ``out_valid``, both registered,
and labelled with the ``block_index`` of the same clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Meaning
   * - ``adc_d[7:0]``, ``adc_dco``
     - in
     - pins
     - P sides of the data pairs and of the 250 MHz DDR data clock (PCLK pair)
   * - ``adc_csb``, ``adc_sclk``, ``adc_sdio_o``, ``adc_sdio_oe``
     - out
     - control
     - ADC serial port, SDIO driven while ``adc_sdio_oe`` is high
   * - ``adc_sdio_i``
     - in
     - control
     - SDIO as seen at the pin
   * - ``adc_sync``
     - out
     - trigger
     - SYNC, from the output register of its I/O cell through its ``DELAYF``
   * - ``clk_ctrl``, ``rst_ctrl``
     - in
     - control
     - 50 MHz clock and its synchronous reset
   * - ``bus_req``, ``bus_rsp``, ``bus_ready``
     - in, out, out
     - control
     - register bus; ``bus_ready`` is low while ``rst_ctrl`` is asserted
   * - ``clk_trig``, ``rst_trig``
     - in
     - trigger
     - 62.5 MHz clock and its synchronous reset
   * - ``trig_pll_locked``
     - in
     - none
     - lock of the trigger PLL, synchronized inside
   * - ``block_index[60:0]``
     - in
     - trigger
     - block entering the chains this clock
   * - ``out_x[7:0][7:0]``, ``out_valid``
     - out
     - trigger
     - eight samples and their valid flag
   * - ``retrain_pulse``
     - out
     - trigger
     - high with the first valid block after every training except the first
   * - ``adc_clk``
     - out
     - capture
     - the ``CLKDIVF`` output, for the clock plan

The parameter ``ADC`` (0 to 3) sets the register base ``0x2000 + ADC * 0x100``.

Lane training
-------------

The ADC sends the alternating pattern (``0xAA``, ``0x55``, ...), so every lane
toggles on every sample. All eight ``DELAYF`` are loaded to tap 0 and stepped
together through taps 0 to 127. At each tap we wait 8 clocks and look at 16
words. A lane is stable at that tap when all 16 words are equal and are
``0101`` or ``1010``; its level is then ``Q0``. An eye edge (a flip) lies
between the last stable tap of one level and the first stable tap of the other,
and we take the midpoint. The first stable run may start anywhere, so an edge
that lies right at tap 0 is skipped.

A tap is about 25 ps, so the range is about 3.2 ns, and a bit lasts 2 ns (80
taps). When the first edge ``f`` lies beyond 47 taps (about 1.2 ns), the
second edge is out of range. The setting is therefore taken from what we have
seen:

* both edges seen: the midpoint, which is after the first edge;
* one edge with ``f >= h``: ``f - h``, inside the stable run before the edge;
* one edge with ``f < h``: ``f + h`` (at most 127), after the edge.

Here ``h`` is the half bit in taps (register ``HALF_BIT``, default 40).

A lane set after its edge captures the bit before that edge, and one set
before its edge captures the bit after it. So lanes whose edges are close can
end up one bit apart. We derive the captured bit of every lane relative to
lane 0 as ``round((f0 - f) / 2h) - after``, where ``after`` is 1 when the lane
was set after its edge, and delay every lane by its bit minus the smallest
one. This assumes the lanes of one ADC are skewed by less than half a bit.

For example, lanes with edges at 1.1 ns and 1.3 ns (44 and 52 taps) are set to
2.1 ns (84 taps, both edges seen) and 0.3 ns (12 taps). Their bits are -1 and
0, so the second lane gets a slip of one bit and both capture the same sample.

Only the stability test looks at all eight lanes in every clock. The edge
bookkeeping, the setting and the slip arithmetic work on one lane at a time
and keep a record per lane (edges, setting, slip) in an 8-word LUT memory.
The edge fields and the setting fields have their own write enables, so the
setting and slip steps write only their own part of a record.
After each tap the eight records are updated in the next ten clocks, while the
delays move and settle, so the scan takes as long as it would with eight
copies of the arithmetic. The settings and slips take five and two clocks per
lane.

The settings are loaded the same way. All delays are loaded to tap 0 and then
stepped 128 times, and in every step the lanes take turns at one comparator,
one lane per clock from the lane memory. A lane gets a ``MOVE`` pulse while the
step count is below its setting, high for four clocks and low for four, so the
load takes 8 clocks per step (8.2 us). The settings are not kept in flip-flops.

After the settings are loaded, 16 words of aligned samples must all be
``0xAA`` or ``0x55`` and alternate. A lane without an edge, a slip above 3 or a
failed check ends the attempt with an error.

SYNC training
-------------

The ADC latches SYNC on its own 2 ns sample clock and restarts its ramp a fixed
number of samples later. SYNC is launched from the trigger domain every 32
blocks: it rises at the start of the block whose index is a multiple of 32
(``B``) and stays high for four blocks. The buffer output in block ``B + 29``
then holds ramp value ``v`` in sample 0, so the restart lies at sample index
``8B + 232 - v``, and we call ``232 - v`` the raw latency. A measurement is
valid when the eight samples count up by one and ``v <= 232``.

The SYNC ``DELAYF`` is swept over all 128 taps, one launch per tap, and the raw
latency is compared with the tap before. Where it grows by exactly one, the
ADC has moved to the next sample edge (a step). Any other change is counted as
a glitch. The range covers 3.2 ns, so one or two steps are seen.

Steps repeat every sample period, which is ``2h`` taps, so a step seen at tap
``t`` means that there is also one at ``t - 2h``, even when that lies below
tap 0 and cannot be seen. Every step seen therefore gives two candidates,
``t`` and ``t - 2h``, and we take the candidate nearest the calibrated nominal
phase (register ``SYNC_NOMINAL``). SYNC is always launched half a bit after the
step taken, at ``step + h`` (at most 127). For the candidate ``t - 2h`` this is
``t - h``, half a bit before the step seen, and it is used only when
``t >= h``. The margin reported is the distance from the launch tap to the
nearest step that was actually seen.

Taking the step nearest the nominal phase is what keeps one latency after
every power-up. With steps at 0.9 ns on one ADC and 1.1 ns on another, a sweep
of one period that launches on whichever side fits would set 1.9 ns and
0.1 ns and latch one sample apart. Here both launch 1 ns after their step, on
the same sample edge.

The nominal phase is where the step lies for the nominal SYNC skew of the
board. On the board the trigger clock rises 0.6 ns after a sample instant and
SYNC reaches the ADC 1 ns (nominal) after it leaves the ``DELAYF``. At tap 0
SYNC then arrives 1.6 ns after a sample instant, so the step lies at 0.4 ns,
and the reset value of ``SYNC_NOMINAL`` is 16 taps. The SYNC skew changes by
up to ``w`` = 0.7 ns (28 taps) either way from one power-up to the next. Every
step that the board can produce must be nearer the nominal phase than the
steps one period before and after it, and its launch must be in range. So the
nominal phase must lie within ``h - w`` taps (12 taps, 0.3 ns) of the expected
step, and it must not exceed ``127 - h - w`` taps (59).

For example, a SYNC skew of 1.65 ns on the board puts the step at about -10
taps, and the sweep sees only the step one period later (71 in the top-level
testbench). Its candidate at -9 is 25 taps from the nominal phase and the step
at 71 is 55 taps away, so SYNC is launched at tap 31 with 40 taps of margin to
the step at 71. A launch at tap 111, half a bit after the step seen, would make
that ADC latch SYNC one sample later than the others. Note that ``HALF_BIT`` must be half the sample period in taps for
the earlier candidate to be right, as the lane training already requires.

The SYNC launch flop is the output register of the SYNC I/O cell, clocked by
the trigger clock and placed ahead of the ``DELAYF``. Its delay to the pad is
then the same in every build, and the nominal phase depends only on the board.
``capture_align`` passes on only the next value of SYNC, because a register in
the I/O cell can drive nothing but its pad.

At the launch tap, four launches must give the same raw latency ``D``. The
buffer is then moved back by ``target - D`` samples, which must be 0 to 63
(register ``TARGET``, default 128). A further launch must then show exactly
``target``. The buffer pointer distance is watched for 64 clocks, and its
minimum and maximum, widened by the band margin (default 1 word) and limited to
2 to 24 words, become the trained band.

Fixed latency
-------------

After training, the ramp restart caused by a launch at block ``B`` lands at
sample index ``8B + target``. The ADC restarts ``R`` samples after the edge
that latched SYNC, and that edge is ``s`` samples after the launch edge, where
``s`` is fixed by the nominal phase and the board. A sample that the ADC takes
at its sample number ``k`` therefore always gets the index

    ``index = k + target - R - s``

whatever the lane skews, clock phases and SYNC skew at power-up. The unit
testbench launches SYNC on a sample instant, so its step lies at 1 ns and it
writes 40 to ``SYNC_NOMINAL``. The ADC model has ``R = 16``, the launch edge
lies 4 samples before sample ``8B`` of the model's grid and SYNC arrives 1.5
samples later, so ``s = -2`` and every sample ``k`` gets index ``k + 114``.
A sample then enters
the chain 206 to 220 ns after the ADC took it (220 ns for sample 0 of a
block).

The raw latency seen over 24 power-ups of the testbench is 104 to 108 samples.
It is made of the ADC output latency (8), ``R`` (16), up to 3.2 ns of SYNC
delay, the input gearing and lane registers (about 24 samples), the Gray
pointer crossing (about 24) and the read side (about 24). The default target
of 128 leaves 20 samples above the largest raw latency and 43 below the
largest offset. A different ADC part may need another target.

Elastic buffer band and stop detection
--------------------------------------

The read side checks every word pair against the synchronized write pointer.
A pair is good when the distance is 2 to 24 words and, once trained, inside the
band. The synchronized pointer lags the true one, so a pair that passes was
written before it is read. When a released channel reads a pair that fails,
that block and every later block are invalid until the channel is released
again, and the trigger domain reports the stop to the sequencer.

When the ADC clock stops, the read side drains the words already written and
then fails the band. In the testbench the first invalid block comes 7 to 8
trigger clocks after the stop starts, and no stale sample is ever marked valid.

Clock monitor
-------------

``adc_clk`` drives a free-running 4-bit counter, and its top bit (a toggle
every 64 ns) crosses to the control domain through two flops. The clock is
present while the time since the last toggle is below the window (register
``MONITOR_WINDOW``, default 100 clocks, 2 us). It is steady when it has been
present for the steady time (register ``STEADY_TIME``, default 5,000 clocks,
100 us). The trigger side is steady when ``trig_pll_locked`` has been high and
``rst_trig`` low for the lock hold time (register ``LOCK_HOLD``, default 5,000
clocks).

Training sequence
-----------------

After ``rst_ctrl`` the capture domain and the buffer are held in reset, and the
sequencer runs:

#. wait until the capture clock and the trigger side are steady;
#. edge clock start-up: ``ECLKSYNCB`` stop, ``CLKDIVF`` and ``IDDRX2F`` reset,
   release, start, 8 control clocks each;
#. release the capture domain and write the alternating pattern to the ADC;
#. lane training;
#. write the ramp pattern, release the buffer on both sides;
#. SYNC training;
#. write the normal pattern and wait 32 control clocks, so that the last ramp
   samples have left the buffer;
#. release the channel in the trigger domain, which makes the next block valid.

Lane training takes about 39 us and the SYNC step about 73 us (128 launches
32 blocks apart), so a full training takes about 121 us once the clock is
steady. Each command crosses as a toggle, with its parameters held still until
the answer toggle comes back. The host therefore cannot change ``SYNC_NOMINAL``,
``TARGET`` or ``HALF_BIT`` while a sequence runs: from the edge clock start-up
to the release (``STATUS`` states 2 to 13 and 17) a write of any of them is
refused with error ``0xE0000007`` and the register keeps its value. The write
is taken while the sequencer waits for the clock or the trigger side (states
0, 1 and 15), runs (14) or has failed (16), and a setting written there is used
by the next training. To change a setting of a running channel, the host
writes it and then sets ``CONTROL.train``. A step that takes longer than 10 ms or reports an
error ends the attempt.

Steps 5 to 8 need the trigger side. When it goes down during one of them, the
sequencer leaves the step as it leaves a running channel, holds the buffer in
reset, waits until the trigger side has been steady for the lock hold time and
runs steps 5 to 8 again. No failure is counted for that. The SYNC command is
answered when the trigger side's answer toggle equals the command toggle, and
neither toggle has a reset. A reset of the trigger side therefore never
answers a command, and a command that it interrupts stays open. The trigger
side carries it out 32 of its clocks after its reset and the buffer reset
end, and the sequencer sends a new command only when the last one has been
answered. The trigger side is held in reset while the sequencer waits in
state 15, so a setting written there is read only when the open command is
carried out. A release that reaches the trigger side in a reset is withdrawn
without an answer, because the SYNC step must run again first. The failure is counted in the status, and the whole
sequence is retried 41 us later while auto retrain is on.

Retraining
----------

In normal operation the sequencer starts again from the top when the monitor
loses the clock, when the trigger domain reports a stop, or when the host sets
``CONTROL.train``. A 1 us stop can pass unseen by the monitor, so the stop seen
by the trigger domain is enough on its own. The capture domain stays in reset
until the clock has been steady again for the steady time.

A loss of trigger PLL lock makes the channel invalid in the next block, and a
trigger-domain reset does so at once. The capture side keeps its lane
training. When the trigger side has been steady for the lock hold time, the
sequencer resets the buffer and runs only steps 5 to 8.

Every release after the first sets the sticky retrain flag, counts the retrain
and raises ``retrain_pulse`` with the first valid block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_ctrl``
     - The sequencer, monitor and serial port restart, the capture domain and
       the buffer are held in reset, and the full training runs again. The
       register slave answers every access with an error while it is asserted.
   * - ``rst_trig``
     - The read side and the SYNC training restart and the channel is invalid
       at once. The sequencer sees the trigger side go down and, after the lock
       hold time, runs the SYNC step again. The capture domain runs on.
   * - capture domain
     - There is no external reset. The sequencer holds it while the clock is
       missing and during the start-up sequence.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Structure
   * - ``write_pointer_gray``
     - capture
     - trigger
     - Gray pointer, two flops
   * - sub-word offset of the buffer
     - trigger
     - capture
     - two flops per bit, changes only during the SYNC step
   * - capture and buffer reset requests
     - control
     - capture
     - two flops
   * - buffer reset request, PLL lock
     - control, none
     - trigger
     - two flops
   * - lane training toggle, half bit
     - control
     - capture
     - toggle, two flops, parameter held still
   * - ``lane_result_cdc``, ``train_error_cdc``
     - capture
     - control
     - held still, read after the done toggle
   * - ``lane_select``
     - control
     - capture
     - read address of the lane records, used only after the done toggle,
       when the capture side is idle
   * - SYNC training and release toggles, nominal, target, margin
     - control
     - trigger
     - toggle, two flops, parameters held still; the SYNC toggle has no reset
   * - ``sync_result_cdc``, ``latency_result_cdc``, ``align_error_cdc``
     - trigger
     - control
     - held still, read after the done toggle
   * - released, stopped, alive, done toggles
     - trigger
     - control
     - two flops; the done toggles have no reset
   * - monitor toggle
     - capture
     - control
     - two flops
   * - ``eclk_stop``, ``cdiv_reset``
     - control
     - edge clock
     - primitive inputs, asynchronous by design
   * - lane ``DELAYF`` controls
     - capture
     - ``DELAYF``
     - driven from ``adc_clk`` flops
   * - SYNC ``DELAYF`` controls
     - trigger
     - ``DELAYF``
     - driven from trigger flops

The routed delay of the Gray bus must stay below 8 ns, the capture period,
because that is the shorter of the two periods.

Serial port
-----------

A transfer is 24 bits, MSB first: read flag, two zero length bits, a 13-bit
address, then one data byte. SCLK is the control clock divided by 4 (12.5 MHz)
and idles low. Data changes while SCLK is low and is sampled on its rising
edge. In a read the FPGA releases SDIO after the 16th bit and the ADC drives the
data byte. The training writes register ``0x0D`` (pattern: 0 normal, 1
alternating, 2 ramp).

Registers
---------

A transfer is answered with ``ack`` in the clock after ``en`` is seen, and
``en`` is ignored in that clock, so the master must drop ``en`` after ``ack``.
An error is ``ack`` with ``err``. Offsets are word addresses from the base.

The results (``SYNC_RESULT``, ``LATENCY_RESULT`` and the ``LANE`` registers)
are copied into a block RAM of the control domain when their step ends, one
word in every clock that takes no register transfer, so the eight lanes are
updated over at least eight clocks. The copy waits for a transfer, so that a
result is never read and written in the same clock. They read 0 after
``rst_ctrl`` until the first copy.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CONTROL``
     - rw
     - [0] train (write 1 to start a full training, reads 0), [1] auto retrain
       (reset 1)
   * - 0x01
     - ``STATUS``
     - r
     - [4:0] sequencer state (14 running), [5] training, [6] channel valid,
       [7] lane error, [8] pattern check error, [11:9] SYNC error (1 no step,
       2 unstable, 3 offset out of range, 4 target not met, 7 time-out),
       [12] stop seen, [13] trigger side up, [14] clock present, [15] clock
       steady, [23:16] failed attempts since the last release
   * - 0x02
     - ``RETRAIN``
     - r, w1c
     - [15:0] retrain count, [31] sticky retrain flag (write 1 to clear)
   * - 0x03
     - ``MONITOR_WINDOW``
     - rw
     - [15:0] control clocks without a toggle that mean no clock (reset 100)
   * - 0x04
     - ``STEADY_TIME``
     - rw
     - [23:0] control clocks of steady clock before training (reset 5,000)
   * - 0x05
     - ``LOCK_HOLD``
     - rw
     - [23:0] control clocks of trigger lock before the SYNC step (reset 5,000)
   * - 0x06
     - ``SYNC_NOMINAL``
     - rw
     - [6:0] nominal SYNC step in taps (reset 16). A write is refused with
       ``0xE0000007`` from the edge clock start-up to the release.
   * - 0x07
     - ``SYNC_RESULT``
     - r
     - [6:0] step seen that the launch is set from, [7] launch half a bit
       before it (the step taken is one period earlier), [14:8] launch tap,
       [22:16] margin in taps, [27:24] steps seen, [31:28] glitches
   * - 0x08
     - ``LATENCY_RESULT``
     - r
     - [7:0] raw latency, [14:8] offset added, [20:16] smallest and [25:21]
       largest pointer distance seen in words
   * - 0x09
     - ``TARGET``
     - rw
     - [7:0] target latency in samples (reset 128), [17:16] band margin in
       words (reset 1). A write is refused as for ``SYNC_NOMINAL``.
   * - 0x0A
     - ``HALF_BIT``
     - rw
     - [6:0] half bit in taps (reset 40). A write is refused as for
       ``SYNC_NOMINAL``.
   * - 0x0B
     - ``SPI``
     - rw
     - write [31] read, [20:8] address, [7:0] data to start a transfer; read
       [7:0] last read data, [8] busy. A write is refused with ``0xE0000007``
       while the ADC trains or a transfer is running.
   * - 0x10 to 0x17
     - ``LANE0`` to ``LANE7``
     - r
     - [6:0] delay tap, [9:8] slip, [10] set after its edge, [11] lane good,
       [22:16] first edge, [30:24] second edge, [31] second edge seen

Any other offset answers with an error.

Primitive models
----------------

The capture benches and the top-level testbench use our own models of
``DELAYF``, ``IDDRX2F``, ``CLKDIVF`` and ``ECLKSYNCB`` (``sim/ecp5``). We
checked them against what the installed tools describe and against Lattice's
simulation library models of ``DELAYF`` and ``IDDRX2F`` for the ECP5, which we
read in an open-source board project that carries them. The installed Yosys
ECP5 library declares these cells as black boxes with their ports and
parameter defaults only (``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 0), and
its simulation library has no model of them. The installed Project Trellis
database gives the configuration bits and wires of the I/O logic and edge
clock tiles, and the cell timing of speed grade 8.

.. list-table::
   :header-rows: 1

   * - Question
     - Source
     - Answer
     - Our model
   * - ``DELAYF`` range
     - Trellis, ``DELAY.DEL_VALUE`` of the I/O logic tiles
     - 7 bits, taps 0 to 127
     - as before
   * - ``DELAYF`` tap
     - Lattice model
     - 25 ps per tap in simulation, no characterized value
     - as before
   * - ``MOVE`` edge
     - Lattice model
     - a step at the falling edge
     - corrected, it stepped at the rising edge
   * - ``DIRECTION``
     - Lattice model, Trellis (fixed wire, no inversion bit)
     - low increases the delay, high decreases it. The level is taken at a
       step and used from the next step on, and ``LOADN`` low resets it to
       increase.
     - corrected, it used the level at the step itself
   * - ``CFLAG``
     - Lattice model
     - set at 127 while increasing and at 0 while decreasing. It masks
       ``MOVE``, so a saturated delay leaves its end only through ``LOADN``.
     - corrected, it followed the ``DIRECTION`` pin
   * - ``LOADN``
     - Lattice model, Trellis (``LOADNMUX`` is the constant 1 when the pin
       is not used)
     - active low, holds ``DEL_VALUE`` while low
     - as before
   * - ``IDDRX2F`` word
     - Lattice model
     - ``Q0`` is the oldest bit
     - as before
   * - ``IDDRX2F`` ``ALIGNWD``
     - Lattice model, Trellis (the I/O logic tiles have no ``ALIGNWD``
       wire, only ``CLKDIVF`` in the edge clock tiles has one)
     - sampled on the rising edge of ``ECLK``, and each rising edge of it
       moves the word boundary one bit later
     - corrected, it was sampled on ``SCLK``
   * - ``IDDRX2F`` timing
     - Trellis, speed grade 8
     - D setup 284 ps and hold 98 ps at the rising edge of ``ECLK``,
       ``SCLK`` to Q 353 ps, ``ECLK`` pulse at least 1,250 ps
     - not modelled, used in the interface budget (Clocks, resets and
       floorplan, interface timing)
   * - ``CLKDIVF`` ``ALIGNWD``
     - none found
     - not settled
     - as recalled, one input cycle dropped per rising edge

The design does not depend on the points we corrected. Every scan and every
setting starts with ``LOADN`` low, ``DIRECTION`` is held low, and no tap
beyond 127 is asked for, so the delays only ever increase from 0 and never
saturate. A lane ``MOVE`` pulse is high for two or four clocks and low as
long before the delays settle, and a SYNC pulse is one clock long, so the
step at the falling edge still comes before the words are looked at.
``ALIGNWD`` is tied low on both cells. The ``DELAYF`` step of the real part
and the behaviour of ``CLKDIVF`` ``ALIGNWD`` remain open, and none of this
has been tried on a board.

ADC model
---------

The testbench ADC (``adc_model``) drives the lanes from its own sample grid
(sample ``k`` at ``2k`` ns), 8 samples after sampling, with a skew per lane and
15 ps of jitter. The data clock toggles once per sample with a power-up phase.
``power_up(seed)`` draws the lane skews (a common offset over one sample plus
up to 0.8 ns of spread), the clock phase and the SYNC skew (within 0.7 ns of
its nominal value). SYNC is latched on the sample grid, and a change within
10 ps of an edge is resolved at random. The ramp restarts 16 samples after the
latch. Its serial port has the chip id (0x01, reads 0x5A), the pattern
(0x0D) and a retune register (0x20) that stops the clock for the written
number of microseconds. ``stop_clock(ps)`` does the same from the testbench,
and the data clock comes back with a new phase. Normal samples come from the
testbench through ``source_index`` and ``source_value``. SDIO is split into
``spi_sdio_in``, ``spi_sdio_out`` and ``spi_sdio_oe``, so the testbench
resolves the wire.

Verification
------------

``tb/unit/capture/tb_capture.sv`` runs one ``adc_capture`` with the ADC model
and the primitive models from ``sim/ecp5``. It checks every valid block
against the samples the model took, and requires one index offset over all
power-ups and retrains. After every training it also works out from the model's
timing how far the launch tap is from the nearest sample edge, and requires at
least 0.95 ns and the reported margin within one tap of it. Every ``LANE``
register must show the tap of its ``DELAYF`` model and the slip in use.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - 24 power-ups, random lane skews, clock phases and SYNC skews
     - all trained, index = sample + 114 every time, 70 lanes with a first
       edge beyond 1.2 ns, 31 lanes slipped, margin 40 taps, raw latency 104
       to 108
   * - lanes with edges at 1.1 and 1.3 ns
     - set to 84 and 12 taps, slip 0 and 1
   * - SYNC steps at 0.9 and 1.1 ns
     - same index offset
   * - SYNC skews of 0.3, 1.65 and 1.7 ns, with the trigger clock edge on a
       sample instant (nominal 40) and 0.6 ns after it (nominal 16)
     - index = sample + 114 in all six. On the second board the steps of
       1.65 and 1.7 ns lie below tap 0 and are taken from the steps seen at
       71 and 69, with launches at 31 and 29 and margins of 40 taps
   * - 1 us stop, 20 us stop, 3 us retune through the serial port
     - invalid 7 to 8 clocks after the clock stops (the retune write itself
       takes about 2 us), retrained, count and sticky flag, one retrain pulse
       each
   * - trigger PLL unlock, trigger reset alone
     - invalid after 4 and 2 clocks, SYNC step rerun, flagged
   * - access during ``rst_ctrl``, in the first clock after it, serial access
       during training
     - error, normal answer, error ``0xE0000007``
   * - ``HALF_BIT`` written while the clock is missing, then ``HALF_BIT``,
       ``SYNC_NOMINAL`` and ``TARGET`` written during the lane and SYNC steps
       of a host-requested training
     - taken, then each refused with ``0xE0000007`` and unchanged, and the
       channel retrains at the same index offset
   * - a training while the host reads the result registers back to back
     - every ``LANE`` register as in use after the copy, same index offset
   * - every offset from 0x00 to 0xFF read once
     - error with data 0xE0000004 exactly at the offsets outside the map
   * - SYNC launch register in every launch of every run
     - rises at the start of a block whose index is a multiple of 32 and falls
       four blocks later, except where a trigger-side reset ends it

``check-synth-capture`` fails unless the synthesized unit has exactly three
block RAMs (the two buffer copies and the results) and no multiplier.
``check-pack-capture`` synthesizes the unit as the whole-design flow does, packs
it on the ADC 0 pins of the pin plan and fails unless the SYNC pad is driven by
an I/O logic cell whose output register is in flip-flop mode, clocked by
``clk_trig``, with the output delay enabled.

``tb/unit/capture/tb_ecp5_models.sv`` checks the primitive models: the
``DELAYF`` load value, the step at the falling edge of ``MOVE``, saturation
at 0 and 127 and its lock until ``LOADN``, ``DIRECTION`` taken for the next
step, ``CFLAG`` and ``LOADN``; the ``CLKDIVF`` reset and divide and the cycle
dropped by ``ALIGNWD``; the ``IDDRX2F`` word order and the one-bit move by
``ALIGNWD``; the ``ECLKSYNCB`` stop without short pulses. Run on the models
from before the correction, it fails four of its checks.
