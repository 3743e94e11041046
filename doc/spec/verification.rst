Verification
============

Top-level testbench
-------------------

The top-level testbench drives ``dso_top`` through its pins and compares what
the trigger domain does with the bit-exact model, block by block. It is built
with Verilator 5 and ``--timing``, because the ADC models, the PLL model and the
I/O primitives are behavioural code with delays. The SystemVerilog wrapper
``tb_top`` holds the board: four ADC models on the LVDS pins, the two clock
sources, and idle SDRAM, PHY and flash. The C++ side (``tb_main.cpp``) runs a
case script in its own thread and hands one command at a time to the wrapper's
command loop (a bus transfer, a wait, a clock stop, a power cycle or a ring
read), while the checks run in every trigger clock. Only one of the two threads
runs at a time, so the simulation stays deterministic.

The Verilated model is built once, and every case runs from the same binary
with ``--case FILE``. The build stops on an instance with an open port, so a
port list that changed under the testbench never simulates a floating input. A case that cannot run fails: an unreadable script, a
time-out of simulated time (``--limit-us``), a bus transfer without an answer,
or a reference that refuses its input.

Board
^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - ADC sample clocks
     - sample ``k`` of every ADC is taken at ``k * 2 ns``, so the four ADCs sample at the same instants
   * - ADC pins
     - eight lanes at 500 Mb/s and the DDR data clock, each lane with its own skew (800 ps spread) and 15 ps jitter
   * - SYNC
     - latched on the ADC's own sample clock after a board skew of 1 ns +-0.7 ns, drawn at every power-up
   * - sample reference
     - 125 MHz, rising 0.6 ns after every fourth sample instant, as from the board's clock generator
   * - oscillator
     - 50 MHz, unrelated phase
   * - PHY
     - 125 MHz receive clock, receive data and control low, MDIO pulled up
   * - SDRAM, flash
     - data lines pulled up, MISO high

Each power-up draws new lane skews, data clock phases and SYNC skews for the
four ADCs from the case's seed. A clock stop through the ADC serial port (the
retune register) stops the data clock, and it comes back with a new phase.

Register access
^^^^^^^^^^^^^^^

The wrapper drives the testbench master of the register bus (``debug_req`` and
``debug_rsp`` of ``dso_top``, with ``DSO_DEBUG_BUS`` defined). A transfer is an
``en`` pulse of one control clock, and the answer (``ack`` or ``err``) is
awaited for 2,000 control clocks. Settings are written to the channel
registers and applied with the channel's apply bit, and arming, forcing, the
system registers and the event list use the system registers, as the trigger
registers section describes.

Reference
^^^^^^^^^

At every trigger clock the wrapper samples, by hierarchical name, the block
that enters each chain (``chain_index``, ``chain_tag`` and ``chain_x`` of the
register path) and every event list entry as it is written (``event_valid``
and ``event_rec``). The SET, ARM and FORCE entries are posted to
``dso::System`` at their own index, and the model is stepped with the same
samples and valid flags, 96 clocks behind the RTL. The delay lets the entries
of an apply, which are written a few clocks after the tagged block entered,
reach the model before its block is stepped. An entry that arrives later than
that fails the case. This is how the RTL and the model agree although the
crossings from the control and capture domains land in clocks that vary.

A reset of the trigger domain clears the pipelines and restarts the sample
index, so the reference is restarted with it. The blocks that were still in
the chains (the last 71 before the reset) are not compared.

With ``--dump PREFIX`` the testbench also writes the model's input of the first
run (``PREFIX.blocks``, ``PREFIX.events`` and, after table writes,
``PREFIX.tables``) in the format of the model's
command line, so that a difference can be replayed with ``dsomodel`` alone.

Comparison
^^^^^^^^^^

Records are keyed by their data block and compared as ordered lists for each
block, once the model has stepped block ``b + 31``. Any difference fails the
case, and the first eight differences of each record stream are printed with
both sides in full.

.. list-table::
   :header-rows: 1

   * - Record
     - RTL, by hierarchical name
     - Model
     - Fields compared
   * - edge
     - ``tap_edge_tag``, ``tap_edges`` of each chain
     - ``edges(c)``
     - slot, position, polarity, raw, corrected, time
   * - bit
     - ``tap_bit_tag``, ``tap_bits``
     - ``bits(c)``
     - slot, value, start, stop
   * - symbol
     - ``tap_symbol_tag``, ``tap_symbol``
     - ``symbols(c)``
     - code, K, data, code error, disparity error, start, stop
   * - qualified event
     - ``decision_tag``, ``decision[0..3]``, and the combiner's ``decision_held`` one clock later
     - ``qualified(c)``
     - every event of the block in order: mode, index, fraction, held
   * - match count
     - ``inc_match`` with ``decision_tag``
     - number of ``qualified(c)`` records of the block
     - count per block
   * - counters
     - ``inc_overflow`` with ``tap_edge_tag``, and the combiner's ``inc_drop`` one clock after the decision
     - growth of ``counters(c)`` in each step
     - edge overflows and dropped events per block
   * - accepted trigger
     - ``accept`` and the trigger record of the combiner
     - ``triggers()``
     - release block, source, mode, index, fraction

Three further checks do not use the model:

* Every valid block at the chain input must hold the samples that its ADC
  sent, at the channel's trained latency. This catches a slipped lane, a stale
  word after a clock stop, and a latency that moved after a retrain.
* Every accepted record is read back through the ring read port in the system
  domain, sample by sample over its full length, and compared with the samples
  that entered the chain. Samples of invalid blocks are counted but not
  compared. The two valid bits of every word read (``rd_valid``, taken by
  hierarchical name because the trigger core leaves it open) must show whether
  the block that wrote sample 0 and sample 7 of the word was valid, for each
  of the two samples that lies in the record. Where the
  last word of a full-depth record shares its address with the first, sample
  0 comes from the last block and sample 7 from the first.
* The event list is read through the bus (EVENT_STATUS, EVENT_HEAD, EVENT_POP)
  and compared with the entries written in the trigger domain, and every change
  of a channel's valid flag at the chain input must have its VALID or INVALID
  entry at the same index.

The sample latency of a channel is the time from an ADC sample to the trigger
clock edge that presents its block to the chain. Before the link starts, every
ADC sends a hash of its sample number, which never repeats, so the first valid
block after training fixes the latency without ambiguity. Each channel keeps
its own latency for the rest of the run, through every retrain. Whether the
four channels share one latency is checked by ``sync_powerup`` alone, and
``tap_sets`` sees it as a wrong winner, so that a SYNC fault does not hide the
chain comparison in every other case.

Cases
-----

A case script (``tests/cases/tb/*.tb``) is a list of commands. Most cases take
their links and settings from a generator case in ``tests/cases``, start the
link at a known ADC sample, and run the generator's own events (settings and
arming) at their block. Most cases end by reading the event list through the
bus.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and expectation
     - Review row
   * - ``clean_125m``
     - clean 125 Mb/s links, pattern trigger, two records
     -
   * - ``rate_1m``
     - 1 Mb/s links (2.5 Mb/s on channel 1), three-symbol pattern
     -
   * - ``noise_jitter``
     - noise, random, periodic and sampling jitter, gain and offset errors, edge and error modes with hysteresis
     -
   * - ``ppm_plus300``, ``ppm_minus300``
     - links 300 ppm fast and slow at 125, 62.5 and 10 Mb/s
     -
   * - ``code_errors``
     - injected code errors and bit flips, code error, any error and pattern modes
     -
   * - ``disparity_errors``
     - injected disparity errors, disparity error and any error modes
     -
   * - ``stop_1us``
     - 1 us clock stop of ADC 0 in the post-trigger part of a record: the record holds invalid samples, no trigger comes from stale data, ADC 0 reports one retrain and the others none, the latency is unchanged after the retrain, and a second record is taken
     - R7
   * - ``stop_long``
     - the same with a 20 us stop of ADC 1
     - R7
   * - ``settings_change``
     - threshold, pattern entries, filter taps, loop gains and mode changed during traffic, and two records
     - R1
   * - ``sys_reset``
     - soft reset of the system domain alone during traffic: a read of the SDRAM slave during the reset must be refused, one in the first control clock after the reset ends and one 1 us later must be answered normally, and the trigger chains run on untouched
     -
   * - ``eth_reset``
     - soft reset of the Ethernet domain alone during traffic: the network slave runs in the control domain, so it answers during the reset with the reset shown in its status, and normally in the first clock after it
     -
   * - ``trig_reset``
     - soft reset of the trigger domain alone during traffic: a read of the trigger slave during the reset must be refused and one in the first clock after it answered normally, then every channel retrains its SYNC step and reports it, comes back at its trained latency, and takes a record after the settings are applied again
     - R6
   * - ``pll_unlock``
     - the sample reference stops for 2 us, so the trigger PLL loses lock: the same expectations as ``trig_reset``
     - R6
   * - ``ref_glitch``
     - the sample reference misses one edge during traffic, so the trigger PLL keeps its lock but its output period jumps: the chains must still match the model
     -
   * - ``index_2p24``, ``index_2p32``, ``index_2p64``
     - sample counter started 9,600 blocks below a carry of 2^24, 2^32 and 2^64 samples, so that the carry falls in traffic, with two records
     - R5
   * - ``tap_sets``
     - one linear step on all four channels at once, in edge mode, with four tap sets (bypass, 1/4 1/2 1/4, 1/6 2/3 1/6, 1/8 3/4 1/8): every channel must decide the same index and fraction, and channel 0 wins the tie
     - R2
   * - ``full_depth``
     - record of 65,536 samples with 65,535 pre-trigger samples, read back and checked sample by sample
     - R8
   * - ``sync_powerup``
     - three power-ups, each with new skews and a full retrain: one latency on every channel and after every power-up. The first two set the SYNC skews to 350, 800, 1,250 and 1,650 ps and then in the reverse order, so the SYNC step falls early and late in the sweep
     - R3
   * - ``level_holdoff``
     - level mode with a level time of 16 samples and of 0, edge and pattern modes with holdoffs of 100 and 3,000 samples, and a correction table (bank 1, raw + 3 rising and raw + 5 falling) selected during traffic
     -
   * - ``forced``
     - forced trigger while armed, source 4
     -
   * - ``same_clock``
     - channels 1, 2 and 3 release in the same clock: channel 2, three samples earlier, wins, and after it is switched off channels 1 and 3 tie and channel 1 wins
     -
   * - ``stuck_high``
     - one symbol stuck high (or low, or two symbols) under the code error trigger at 125 and 10 Mb/s, so the symbol has no edge in its last five bits and its end comes from the slicer
     - B4

The start index of the sample counter is written into the register path's
block counter in the first trigger clock after reset, instead of building one
model per ``INDEX_START``. This is the value the parameter would load, so one
build serves every case.

While a record is read back, the testbench takes over the ring read address
from the drain placeholder, which otherwise sweeps the rings continuously. A
full-depth record takes 8,192 system clocks (65.5 us) to read.

Not covered
^^^^^^^^^^^

* The segment drain, SDRAM, Ethernet and flash are placeholders, so records are
  read through the ring port and not over Ethernet, and the symbol record is
  not read.
* The control domain cannot be reset alone, because its reset comes only from
  the system PLL. A power cycle resets it together with every other domain.
* Correction tables are exercised with one bank switch on one channel, the
  level mode and the holdoff with one setting each, so their corner cases
  (a level candidate cancelled by an edge in the next block, a holdoff across
  a run start) rest on the unit testbenches.
* The 1/16-sample timing figure and the code-density histogram come from the
  model runs (see Generated links and statistics), not from this testbench.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make tb-build``
     - builds the Verilated model and the testbench once, with ``-O2`` and a parallel C++ build
   * - ``make check-tb-CASE``
     - runs one case, with its log in ``build/tb/runs/CASE.log``
   * - ``make tb-all``
     - runs every case, ``TB_PARALLEL`` at a time, and prints one line per case
   * - ``make check-tb-bad``
     - links the same Verilated model against a model whose edge interpolation rounds to nearest instead of down, runs ``clean_125m`` and passes only if the edge comparison fails
