Verification
============

Top-level testbench
-------------------

The top-level testbench drives ``dso_top`` through its pins and compares what
the trigger domain does with the bit-exact model, block by block. It is built
with Verilator 5 and ``--timing``, because the ADC models, the PLL model and the
I/O primitives are behavioural code with delays. The SystemVerilog wrapper
``tb_top`` holds the board: four ADC models on the LVDS pins, the two clock
sources, the SDRAM, flash and MDIO PHY models, and the RGMII side of the PHY.
The C++ side (``tb_main.cpp``) runs a case script in its own thread and hands
one command at a time to the wrapper's command loop (a bus transfer, a wait, a
clock stop, a power cycle or a ring read), while the checks run in every
trigger clock and the network host runs on the frames that the wrapper passes
up. Only one of the two threads runs at a time, so the simulation stays
deterministic.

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
     - 50 MHz, unrelated phase, or offset so that the system clock runs up to 125 ppm against the PHY (below)
   * - PHY
     - the link partner (``tb/models/rgmii_partner.sv``) on the RGMII pins, the MDIO PHY model on MDC, MDIO, reset and interrupt, in which a case can raise the link events of its interrupt register
   * - SDRAM
     - the SDRAM model, with its timing checks, and a passive monitor of the command and data pins
   * - flash
     - the SPI flash model, with its busy times scaled by 1/10,000 (a page program takes 0.3 us and a sector erase 200 us), which a case can hold busy
   * - lease timer
     - a millisecond lasts 100 us (``MS_CYCLES`` of ``dso_top`` set to 12,500)
   * - shared lines
     - pulled up (SDRAM data, MDIO)

Each power-up draws new lane skews, data clock phases and SYNC skews for the
four ADCs from the case's seed. A clock stop through the ADC serial port (the
retune register) stops the data clock, and it comes back with a new phase.

Every rule that a part model finds broken fails the case at once, and so does a
command that the flash model ignores. The PHY reset sequence of the MDIO master
(15 ms) is cut short in the MDIO case by moving its counter to the end, in two
steps so that the reset is released before the start-up time ends.

Register access
^^^^^^^^^^^^^^^

The wrapper drives the testbench master of the register bus (``debug_req`` and
``debug_rsp`` of ``dso_top``, with ``DSO_DEBUG_BUS`` defined). A transfer is an
``en`` pulse of one control clock, and the answer (``ack`` or ``err``) is
awaited for 2,000 control clocks. Settings are written to the channel
registers and applied with the channel's apply bit, and arming, forcing, the
system registers and the event list use the system registers, as the trigger
registers section describes.

Debug path through JTAG
^^^^^^^^^^^^^^^^^^^^^^^

A second build of the same bench leaves ``DSO_DEBUG_BUS`` out and defines
``TB_JTAG``, so ``dso_top`` keeps its own JTAG debug master and the bench
reaches the register bus through the ``JTAGG`` model of ``sim/ecp5``. The TAP
pins are dedicated and not ports of ``dso_top``, so the bench forces TCK, TMS
and TDI on the model and reads TDO there (``tb/top/tb_jtag_bus.svh``), with TCK
at 24.4 MHz. A transfer is one ER1 scan with the start bit and then status
scans until busy reads 0, about 4.5 us in all, so a case for this build must
not rely on the clock in which an access lands. Its cases live in
``tests/cases/jtag`` and run as ``check-tb-jtag-CASE``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and expectation
   * - ``debug_path``
     - reads, a write and a refused read (``0xE0000001``) over ER1; a write whose scan goes from
       Update-DR straight to Test-Logic-Reset, which must find the transfer open when JRSTN falls
       and leave it alone, so the first status after it reads ack and the register holds the value;
       then FRAME_PAYLOAD, the MAC and IP addresses and the UDP port written by the debug master
       while a burst is on the wire, with the expectations of ``net_address_change``

``check-tb-jtag-bad`` runs ``debug_path`` with the read-back after the TAP reset
planted one bit off and passes only if that check alone fails. The same
commands with ``debug`` (``address_during_read A ip VALUE debug``) also run
in the main build, where the testbench master writes.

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
that fails the case. An apply that carries every field of a channel writes its
54 SET entries two clocks apart, which takes longer than 96 clocks, so a case
with such applies sets a longer delay with ``model_lag``. This is how the RTL and the model agree although the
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
     - every event of the block in order: mode, index, fraction, held, and in sequence mode the distance
   * - match count
     - ``inc_match`` with ``decision_tag``
     - number of ``qualified(c)`` records of the block
     - count per block
   * - counters
     - ``inc_overflow`` with ``tap_edge_tag``, and the combiner's ``inc_drop`` one clock after the decision
     - growth of ``counters(c)`` in each step
     - edge overflows and dropped events per block
   * - A match count
     - ``inc_a_match`` with ``decision_tag``
     - growth of ``counters(c).a_matches`` in each step
     - A matches per block
   * - accepted trigger
     - ``accept`` and the trigger record of the combiner, and the value of the SEQUENCE entry
     - ``triggers()``
     - release block, source, mode, index, fraction, distance

The RTL's qualified events carry no distance. The chain instead shows each A
match with ``inc_a_match`` and the end of A's last symbol in
``decision_offset[0]`` (samples from the start of its block), so the testbench
keeps the index of each channel's latest A and gives a mode 7 decision the
distance from it. A decision and an A match of the same block are taken in
that order, because a symbol that completes both patterns fires B for the
earlier A. The accepted trigger's distance is the value of its SEQUENCE entry.
That entry must follow the TRIGGER entry of an accepted sequence trigger, with
the trigger index and the source channel, within 16 trigger clocks of the
acceptance. Only a VALID, INVALID, RETRAIN or SET entry may come between the
two, and no other entry may be a SEQUENCE entry.

The trigger record's distance (``seg_distance`` of the trigger core) may
change only in the two trigger clocks after an acceptance. It must hold from
then until the next acceptance, through a trigger reset too, so that a record
that froze before a reset keeps its own distance and a later record never
carries an older one.

Two latencies are checked on every decision and every trigger, in every mode.
A decision or an A match of data block ``b`` must be seen in the trigger clock
in which block ``b + 30`` enters the chain, and an accepted trigger must be
released in the clock in which the block holding ``trigger index + 256``
enters. The comparison by data block alone would not see a latency that moved.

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

Ports in reset
^^^^^^^^^^^^^^

In every control clock the wrapper also asserts the port rule of Clocks,
resets and floorplan (Resets): no transfer reaches a slave during a control
reset, the trigger, SDRAM and network slaves refuse what reaches them in the
reset of the domain behind them, and a capture unit refuses serial port and
training setting writes while its sequence runs. A port that takes such a
transfer fails the case. ``check-tb-reset-bad`` runs ``sys_reset`` with an
SDRAM slave that stays ready through the system reset and passes only if the
rule fails on it.

Memories without collision logic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Eight kinds of memory are built with ``no_rw_check``, so a read and a write of
one address in the same clock leave the read data undefined on the device.
The simulation returns the old word instead, and no other check would see the
difference. The wrapper therefore watches the addresses of every such memory
in every clock and fails the case on a meeting that its memory's own rule
does not allow:

.. list-table::
   :header-rows: 1

   * - Memory
     - A meeting is allowed when
   * - drain event table
     - the fetch of entry 0 before the generator starts meets a scan write,
       because that fetch repeats in every clock. The generator must not load
       an event address from a fetch that met a write and was not repeated
   * - bridge command store
     - no command runs
   * - bridge reply store
     - the sender is idle or sends a reply built from header fields
   * - ring delay lines
     - never, once the first reset has loaded the addresses
   * - correction tables
     - the lookup takes the write data in the next clock
   * - ``trig_apply`` replay buffer
     - the replay does not take that read in the next clock
   * - symbol rings of the trigger record
     - the copy does not take that read in the next clock
   * - capture training results
     - never

``check-tb-rw-bad`` runs a testbench whose drain stops its fetch at the scan's
first write, so the fetch that meets it is not repeated, and passes only if
``net_readout`` then fails on the event table rule.

No case reaches the correction table rule, and none can through the pins. The
trigger slave refuses a table write to the bank in use, and the lookup address
holds the bank of its block. A write to the bank that an apply has just left
waits in the ordered command path behind that apply, which holds every later
command until the tagged block has left the chain, so the old bank's last
lookup is over before the write. The rule is kept for a future change of that
order, and the edge detector's unit bench drives the table port directly with
writes that meet their own lookup on each slot.

The replay buffer rule is met at the top level (the count is printed at the
end of a case). Its margin is one clock: a SET is written in the clock of its
pop, and the replay of an apply popped in the next clock reads its first word
at the following edge. The ``trig_apply`` unit bench asserts for every word
the replay takes that it is the SET popped for its position and was read at
least one clock after that pop, and counts the words read with exactly one
clock to spare (2 of 13). ``check-unit-trig_apply-late-bad`` builds a copy
that writes the buffer a clock after the pop, as the settings are written, and
passes only if the assertion fails.

The sample latency of a channel is the time from an ADC sample to the trigger
clock edge that presents its block to the chain. Before the link starts, every
ADC sends a hash of its sample number, which never repeats, so the first valid
block after training fixes the latency without ambiguity. Each channel keeps
its own latency for the rest of the run, through every retrain. Whether the
four channels share one latency is checked by ``sync_powerup`` alone, and
``tap_sets`` sees it as a wrong winner, so that a SYNC fault does not hide the
chain comparison in every other case.

Network host
^^^^^^^^^^^^

The link partner is the PHY's side of RGMII. It sends the data edge-aligned
with its 8 ns clock, 0.5 ns after each edge, the largest data to
clock skew at the transmitter of *Reduced Gigabit Media Independent Interface
(RGMII)* version 2.0 (section 3.3, timing specifics, ``TskewT`` within
±500 ps). The simulation has no input buffers, routing or clock tree, so the
partner drives ``rgmii_rxc`` 1.6 ns after that clock, the image's nominal
clock path to its ``IDDRX1F`` less the data path (Clocks, resets and
floorplan, interface timing). The image then samples 1.5 ns after each data
change and 2.5 ns before the next, with ``CLKOS`` 0.4 ns after
``rgmii_rxc``. It sends each frame with seven preamble bytes, the SFD and the FCS,
at least 12 idle bytes after the one before. A frame can be sent with an
inverted FCS, with ``RX_ER`` in one byte, or to another MAC, IP address or UDP
port, and a command datagram can be dropped or held back.

On the transmit side the partner samples ``rgmii_txd`` and ``rgmii_tx_ctl`` on
both edges of ``rgmii_txc`` and fails the case on any of these:

* fewer or more than seven preamble bytes, or no SFD;
* fewer than 12 idle bytes between two frames;
* a frame shorter than 64 bytes with its FCS, a wrong FCS, or ``TX_ER``;
* an IPv4 header that is not version 4 with five words, a wrong header
  checksum, flags other than DF alone, a TTL other than 64, or a total length
  beyond the frame;
* a UDP checksum other than zero, or a UDP length that does not match;
* a frame to another MAC, IP address or port than the host's, or from
  another than the image's.

A data frame that ends with an inverted FCS is an underrun, which fails the
case too. Every IPv4 frame, the underrun included, must carry the
identification of the frame before it plus one, and the first after an
Ethernet or system reset must carry 1. ARP replies carry none. While a case
changes the image's address, frames may come from the old address until the
first one comes from the new, and never after it. Only a reset of the Ethernet or system domain may cut a frame, and
the steps that make one accept it.

The host on the C++ side answers nothing by itself. It sends ARP requests,
pings and the commands of Host protocol, files every reply and data frame,
and checks each reply's opcode, epoch and sequence number against the
command. A step that waits for a frame polls the wrapper once per receive
clock, so it resumes in the clock in which the frame ends.

**Receive clock offset.** The PLL model measures its reference in whole
picoseconds, so it cannot follow a receive clock a fraction of a picosecond
off 8 ns, and its output would drift through the receive window. The offset is
therefore made on the other side. The receive clock stays at 8 ns, and the
oscillator takes 20,004 ps (a system clock of 8,001 ps) or 19,999 ps (7,999 ps)
in a share of its periods that gives the average asked for. What the receive
FIFO sees is the same, one clock running up to 125 ppm against the other.

**SDRAM monitor.** A monitor on the SDRAM pins decodes ACTIVATE, WRITE, READ,
PRECHARGE, AUTO REFRESH and LOAD MODE REGISTER at the rising edge of
``sdram_clk`` and keeps every written word with its byte masks. It times the
refreshes from the mode register load on and fails ``expect_refresh`` when two
refreshes lie more than 1,048 clocks apart (the 975-clock interval and the 73
clocks by which a burst may delay a refresh, SDRAM controller and segment
drain, refresh) or ``READ_WAIT_MAX`` exceeds 82 clocks. The monitor also finds
the slot of a segment: the header whose ``trigger_index`` is that of the
trigger gives the slot and generation, so the host knows every segment's name
without a LIST.

Segments
^^^^^^^^

The testbench never takes the ring read address over, because that would
corrupt the drain's reads. From each freeze
on it watches the drain's own ring reads, which cover every word of the
record, and applies the ring checks above to them once all are seen. A
full-depth drain takes about 0.6 ms, so a case waits up to 1 ms for them.

A state change of the model or a RETRAIN entry within 64 blocks of the
boundary that decides a flag cannot be told apart from the RTL's own pipeline
delay, so it fails the case instead of being guessed.

A segment is checked twice, in the SDRAM copy of the monitor once the drain
is idle, and as the host reads it over UDP. The host reads it in two
commands, first the fixed header and the records (``160 + 4 x length``
bytes), which lie within any segment, and then the rest that
``header_bytes`` gives. The two images must be the same, and each is compared
with what the testbench saw in the trigger domain: the accepted trigger, which
the reference has already matched, the event list entries, the symbols of the
chains and the samples that entered them.

The full-rate step of ``sdram_refresh`` and of the rate run reads segments by
LIST and never binds them by name. It checks each one in the SDRAM copy when
the last frame of its burst arrives, because the lease then keeps it from
being overwritten until the next READ releases it. The testbench keeps the
samples that entered the chains for 3.2 ms, so a segment read later than that
is counted as not checked and named in the summary. A segment that is neither
checked nor counted fails the run.

.. list-table::
   :header-rows: 1

   * - Part
     - Expected
   * - fixed header
     - magic, version, slot and generation of the name, trigger index, fraction, source and mode of the accepted trigger, ``pre`` and ``length`` as armed, ``sequence_distance`` (the distance of a sequence trigger, otherwise 0), ``record_start``, ``header_bytes = 160 + 16 (event_count + symbol_count)``
   * - matched symbols
     - the pattern length (the source's PAT_LENGTH in pattern mode, its SEQ_B_LENGTH in sequence mode, 1 in an error mode, 0 otherwise) and that many symbols of the model's source channel, the last one ending at the trigger time, zero beyond them
   * - channel status
     - the every-sample-valid flag, the count and the first index of the samples whose block did not enter the chain valid (all ones when none); the retrained flag from the RETRAIN entries of the event list by the rule of Trigger registers (segment drain outputs); the loop acquired and aligner locked flags from the model, acquired from the first bit and locked from the first symbol of each run, at the release block of the trigger
   * - events
     - the event list entries written from the arm to the freeze with an index inside the record, in order. The ARM entry that restarted the copy may be present or not.
   * - symbols
     - for each channel in turn, up to ``floor((502 - event_count) / 4)`` entries (two more or fewer are accepted), the newest first: the newest is one of the last eight symbols decoded before the freeze, and each following entry is the next older symbol decoded since the arm
   * - records
     - every sample of a valid block equals the sample that entered the chain
   * - data frames
     - slot, generation, offset and the low 16 bits of the READ's sequence number, the payload of ``FRAME_PAYLOAD`` bytes (the last shorter), and the last flag on the last frame of the burst only

Protocol cases
^^^^^^^^^^^^^^

The command ``protocol FILE`` runs a case of Host protocol (Protocol test
cases) step by step. ``config`` writes ``SLOT_COUNT``, ``OVERWRITE`` and
``LEASE_TIMEOUT``, sets ``FRAME_PAYLOAD`` to 1,024 bytes and ``LENGTH`` to
``frames x 256`` samples, clears the slots and sets the re-arm after every
segment. The records then fill ``frames`` whole frames, and the header makes
the segment longer, so every frame that a case names is a full one. A
``segment`` step forces a trigger, waits for ``SEGMENTS`` to count it, and
binds the name through the SDRAM monitor. A ``frame`` step compares the frame
with the SDRAM copy of its segment. ``expect leases=N`` counts the leased
entries of a LIST of the testbench's own, which takes the next sequence number,
so the case's later numbers go out one higher. ``expect flash_programs=N``
counts the page programs on the flash pins.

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
     - soft reset of the system domain alone during traffic: a read of the SDRAM slave during the reset must be refused with ``0xE0000002``, one presented in the first control clock after ``rst_sys`` falls, while the slave still shows the reset, and one 1 us later must be answered normally, and the trigger chains run on untouched
     -
   * - ``eth_reset``
     - soft reset of the Ethernet domain alone during traffic: the network slave runs in the control domain, so it answers during the reset with the reset shown in its status, and normally in the first control clock after both Ethernet resets have fallen
     -
   * - ``trig_reset``
     - soft reset of the trigger domain alone during traffic: a read of the trigger slave during the reset must be refused with ``0xE0000002`` and one presented in the first control clock after ``rst_trig`` falls, while the slave still shows the reset, answered normally, then every channel retrains its SYNC step and reports it, comes back at its trained latency, and takes a record after the settings are applied again
     - R6
   * - ``reset_ctrl``
     - the oscillator stops for 2 us during traffic, so the system PLL loses lock and every domain is reset with the control domain: a read of SCRATCH during the reset reaches no slave and gets no answer, one in the first clock after it reads the reset value 0, every channel trains again at its latency, and a record is taken once the settings are written again
     -
   * - ``reset_capture``
     - a training request of ADC 2 alone during traffic: during the sequence the serial port and ``HALF_BIT`` refuse writes with ``0xE0000007`` and the other channels stay valid, the serial port takes a write in the first control clock after the release, ADC 2 reports one retrain and the others none, and a second record is taken
     -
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
   * - ``trig_reset_settings``
     - the ``trig_reset`` sequence without the second ``configure``: the pattern trigger, which the reset values do not give, must fire again, so the chains took the host's settings back by themselves
     - R6
   * - ``period_range``
     - PERIOD written with 3 and 512 samples and the values just outside, all ones and zero: the outside values are refused with a bus error and leave the register as it was
     -
   * - ``arm_before_freeze``
     - edge trigger on channel 0 with PRE 0 and LENGTH 65,536, and a second arm sent as soon as TRIG_STATUS shows the trigger accepted, while its record is still written: the arm is ignored and writes no ARM entry, one trigger and one TRIGGER entry, and every accepted trigger has its segment, checked in the SDRAM, or is counted in DROPPED
     -
   * - ``arm_while_armed``
     - PRE 30,000, an arm, a second arm 2 us later while TRIG_STATUS still shows armed and nothing accepted, then a force: one ARM entry, and the forced trigger lies PRE samples after it
     -
   * - ``rearm_trig_reset``
     - re-arm after every segment, a forced trigger with PRE 30,000 and LENGTH 65,536, and a trigger reset of 2 us 50 us into its drain: the segment is whole, and the re-arm, which comes after the reset, arms the trigger (TRIG_STATUS bit 1 set, bit 4 clear) with one ARM entry
     -
   * - ``rearm_pll_loss``
     - the same with the sample reference stopped for 10 us instead of the reset, so that the trigger PLL loses lock
     -
   * - ``counter_read_trig_reset``
     - no traffic, PERIOD of channel 1 at 0x00500000, and fourteen trigger resets of 2 us, each after an odd number of counter reads. The first read after each reset is presented 0 to 6 control clocks after the reset ends at its source and names another counter than the read before it, LOOP_PERIOD of channel 1 or MATCHES of channel 2. Every read gives its own counter's value, 0x00500000 or the reset period 0x00400000 for LOOP_PERIOD and 0 for MATCHES
     -
   * - ``counter_read_in_flight``
     - no traffic, PERIOD of channel 1 at 0x00500000, and eighteen counter reads that each name another counter than the read before them, LOOP_PERIOD of channel 1 or MATCHES of channel 2, with the sample reference stopped for 2 us from 0 to 8 control clocks after the read is presented, so that the trigger PLL loses lock while the read may be in flight. That read gives its own counter's value or is refused with ``0xE0000002`` or ``0xE0000003``, and every read after the relock, the first of them in the control clock after the reset ends at its source, gives its own counter's value
     -
   * - ``rearm_sys_trig_reset``
     - re-arm after every segment, and SOFT_RESET = 3 for 4 us after two forced segments and again after one more, then a trigger reset and SOFT_RESET bit 0 alone after one more. After every reset TRIG_STATUS bits 1 and 4 read 0 and no ARM entry was written
     -
   * - ``event_replay_raise``
     - arm, force and an apply of channel 0's offset written back to back, with PRE stepped in half blocks so that the apply meets every block from 12 after to 12 before the acceptance block: every apply has its INVALID entry at the index of its SET entry and VALID one block later, also where the TRIGGER entry delays the SET entry
     -
   * - ``replay_written_mark``
     - fields 0x01 to 0x16 of channels 0 and 3 written and applied, a trigger reset of 2 us, and KP of channel 3 written in the first clock after it: STATUS bit 0 of channel 3 stays set after the replay, and the next apply of channel 3 sends KP
     -
   * - ``drain_record_trig_reset``
     - two slots laid out for full-depth records, SEG_CONTROL 1 and OVERWRITE 0. Two forced segments fill both slots, and OVERWRITE set and cleared again re-arms the trigger. A forced trigger then waits for a slot (SEG_STATUS bits 1 and 2), the trigger domain is reset, and 30 us later the host releases the oldest segment. The record must be drained into that slot with a header checked in full against the accepted trigger (source 4, mode 0, PRE and LENGTH as armed, the FORCE and TRIGGER entries), SEGMENTS one higher, DROPPED 0, and TRIGGER the same before and after the reset. Three rounds take PRE 392, 568 and 64, LENGTH 1,496, 1,528 and 1,024 and resets of 3, 7 and 2 us
     -
   * - ``drain_record_trig_reset_fit``
     - the same with the slots laid out for LENGTH 1,200, where a header of another LENGTH would not fit its slot. Two rounds take PRE 200 and 1,000, LENGTH 1,200 and 1,100 and resets of 5 and 2 us
     -
   * - ``sync_trig_reset``
     - STEADY_TIME and LOCK_HOLD of 250 clocks, a trigger reset of 2 us, and a second one of 3 us some 19 launches into the SYNC step that follows. During the second reset ADC 0 waits for the trigger side (state 15). It is still waiting 3 us after the reset and runs the SYNC step again within 20 us. Every channel must be valid again within 300 us with STATUS 0x0000E04E outside bit 12 (no SYNC error, no failed attempt), count one retrain and keep its trained latency
     -
   * - ``sync_trig_reset_train``
     - the same with a training of ADC 0 requested by CONTROL = 3 in place of the first reset, and a reset of 7 us some 58 launches into its SYNC step
     -
   * - ``sync_trig_reset_manual``
     - the ``sync_trig_reset`` sequence with auto retrain off on ADC 0 (CONTROL = 0) from its SYNC step on and a reset of 5 us some 8 launches in. ADC 0 must come back all the same
     -
   * - ``trigger_kept_trig_reset``
     - forced triggers without training, with PRE 600 and LENGTH 1,024, and a trigger reset of 2 us after one acceptance, after three more and after two more: 30 us after each reset TRIGGER reads the trigger that it read before the reset and TRIG_STATUS reads 0x04, and the next acceptance replaces it
     -
   * - ``trigger_ctrl_reset``
     - one forced trigger, then the oscillator stops for 2 us: TRIGGER reads 0, 0, 0 and TRIG_STATUS 0 after the control reset, and the next forced trigger shows in TRIGGER and is kept through a trigger reset
     -
   * - ``corr_bank_ctrl_reset``
     - CORR_BANK 1 applied on channels 1 and 2, then the oscillator stops for 2 us and the host opens a new session: CORR_BANK and APPLIED_BANK read 1 and the replay writes a SET entry of CORR_BANK with 1. A later apply of THRESHOLD alone writes one SET entry, after which APPLIED_BANK still reads 1 and a TABLE_DATA write into bank 1 is refused with ``0xE0000004``, while bank 0 takes one and TABLE_ADDR steps
     -
   * - ``table_write_trig_reset``
     - eighteen TABLE_DATA writes into bank 1 of channel 1 (rising, raw 128 to 145) before the channels are trained, each with a trigger reset near it: SOFT_RESET = 2 written 0 to 8 control clocks after the write's answer, then the sample reference stopped for 2 us from 0 to 8 control clocks after the write is presented, so that the trigger PLL loses lock while the write may be in flight. After each reset TABLE_ADDR has stepped past a write answered ok and stands still after one refused with ``0xE0000002``, which is then written again and answered ok. After training, bank 1 is applied with the threshold at 128.5 codes, and for 40 us the chain's edges are compared with the reference, which holds every entry answered ok, and must include a rising edge at every raw position from 128 to 145. The table is seen only through the edges, and no table RAM is read
     -
   * - ``table_write_busy``
     - every field of every channel written back with the value it reads and the four channels applied back to back, so that the trigger side replays 54 fields and holds after each apply, then at once six TABLE_DATA writes into bank 1 of channel 1, three times (the second time with twelve writes of PRE, LENGTH and SOURCES behind the last apply, the third time with channel 1 applied last), eighteen entries in all (rising, raw 128 to 145). Each write is presented in the control clock after the last answer and read back through TABLE_ADDR. A write answered ok must have stepped TABLE_ADDR, one refused with ``0xE0000003`` or ``0xE0000002`` must have left it and is written again, and no answer may take more than 255 control clocks. The case logs every write's answer time. After training, bank 1 is applied and checked through the edges as in ``table_write_trig_reset``. The longest answer is 94 control clocks, the first write behind the last apply, so the host cannot make either wait reach 100 clocks and the ``0xE0000003`` refusal is not reached. The reference runs 160 clocks behind the RTL in this case (``model_lag``), because the SET entries of an apply that carries every field are written over more than 96 clocks
     -
   * - ``net_soft_reset_sys``, ``net_soft_reset_eth``
     - SOFT_RESET bit 0 or bit 2 written over UDP, with the host repeating the write and SOFT_RESET = 0 every 20 us and opening a new session on ``SESSION`` or after 100 us of silence, for up to 400 us: the domain is reset once for 1,024 control clocks (20.48 us, up to 1 us more), after a system reset a new session works, after an Ethernet reset the session is kept and the repeat gets the stored reply, and SOFT_RESET then reads 0
     -
   * - ``record_one_word``
     - LENGTH 1 and PRE 0, so the forced record is sample 0 of one ring word, taken while ADCs 1 and 3 are stopped: channels 0 and 2 have the every-sample-valid flag, no invalid sample and a first invalid index of all ones, and channels 1 and 3 one invalid sample at the record start
     -

The cases below run the system units through the pins. Each uses a record of
512 to 4,096 samples, so that it ends within about two minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and expectation
     - Review row
   * - ``net_readout``
     - ARP, a ping and OPEN, then a pattern trigger on clean 125 Mb/s links drained and read over UDP: header, events, symbols and every sample, in the SDRAM and over UDP, and the refresh check
     -
   * - ``net_frames``
     - ARP, pings of 64 and 1,400 bytes, three pings of 1,000 bytes back to back all answered and a flood of eight in which every ping not answered is counted in ``RX_DROPPED``, and commands with a bad FCS, ``RX_ER``, another MAC, IP address or port, or a bad UDP checksum, each dropped without a reply and counted in its own counter
     -
   * - ``net_registers``
     - REG_READ and REG_WRITE over UDP against the debug master on SCRATCH, three rounds in which the bridge's request meets an open debug transfer, the bus errors of an unmapped address and a read-only register as ``BUS_ERROR``, and datagrams with a wrong magic, version, opcode or body length answered with ``BAD_COMMAND`` without using up their sequence number
     -
   * - ``net_ppm_plus100``, ``net_ppm_minus100``
     - the receive clock 100 ppm fast and slow against the system clock: pings of 1,400 bytes and a segment read over UDP
     -
   * - ``net_sys_reset``
     - system reset alone while a burst is on the wire, with the bus accesses of ``sys_reset``: the old session is refused with ``SESSION``, a new one opens, and a new segment is read
     -
   * - ``net_eth_reset``
     - Ethernet reset alone while a burst is on the wire, with the bus accesses of ``eth_reset``: the repeated READ gets its stored reply and no burst, the frames that did not arrive are read again, and the segment is whole
     -
   * - ``net_link_drop``
     - the receive clock stops for 3 us while a burst is on the wire, so the Ethernet PLL loses lock and the Ethernet domain resets: the repeated READ, sent to arrive in the first clocks after the reset, gets its stored reply, and the segment is read whole
     -
   * - ``sdram_refresh``
     - drains as fast as pattern triggers come, in overwrite mode with the re-arm after every segment, while the host reads four segments with two reads queued: the refresh deadline, ``READ_WAIT_MAX`` and the SDRAM model's checks hold, and every segment read is checked in full
     - R4
   * - ``rearm_segments``
     - four pattern triggers with the re-arm after every segment, the second and third a few microseconds after their re-arm (about 62 and 92 symbols decoded per channel, against a share of 125): every header holds only the symbols decoded since its own arm, checked in the SDRAM for all four and over UDP for the last
     -
   * - ``proto_naive_release``, ``proto_release_in_use``, ``proto_orphan_lease``, ``proto_delayed_command``, ``proto_replay_window``, ``proto_overwrite_rerequest``, ``proto_overwrite_spares_leased``, ``proto_sequence_gap``
     - the protocol cases of the same names in ``tests/cases/protocol``
     - R11, B2, P1, P2, P3, P4, P5, R9
   * - ``flash_regions``
     - sector erase, page program and read-back in the shipped region over UDP, erase, program and read reaching the golden region or beyond the flash refused with ``GOLDEN`` and nothing on the flash pins, and a repeat of a FLASH_PROGRAM queued behind a new command while the program runs, answered once
     -
   * - ``flash_update``
     - a field update of the shipped region over UDP by the procedure of the flash specification, on a region cut to two sectors: an old image written first, the preamble's sector erased first and its page read back erased, the other pages programmed and read back, the preamble page programmed last and read back, the old page of the second sector read back erased, and the erases and programs in that order on the flash pins; ``check-tb-flash-update-bad`` plants one byte of the expected image wrong
     -
   * - ``mdio_access``
     - MDIO read and write of the PHY model's registers through the register bus, and a read of an absent PHY that gives bit 4 of MDIO_STATUS and 0xFFFF
     -
   * - ``sequence_owners``
     - the bridge over UDP and the debug master on the register sequences: a bridge MDIO read holds MDIO_COMMAND and MDIO_DATA until the bridge takes the data, and a debug write frame holds them until it ends; a MAC_ADDR_HIGH write of either master holds the pair until its MAC_ADDR_LOW; a debug FLASH_BUFFER write holds the flash sequence until the debug program ends, so a FLASH_PROGRAM over UDP gets ``BUS_ERROR`` and a FLASH_READ after the program is answered, and a debug read of 4 bytes holds it, with a FLASH_READ over UDP refused, until the debug master reads the buffer's first word. Every refused debug transfer gets ``0xE000000A``, and every refused command over UDP ``BUS_ERROR``
     -
   * - ``header_status``
     - channels 2 and 3 retrain before the arm onto data without commas and onto a flat line, and channel 1 retrains into a record of 32,768 samples with 32,000 before the trigger: the matched symbols and the flags of every channel against the model, and the flags the case aims at (``0x0D``, ``0x0E``, ``0x05``, ``0x01``)
     -
   * - ``net_ip_id``
     - the identification of pings, replies and an echo burst counted from 1, ARP replies without one, and from 1 again after an Ethernet reset and after a system reset
     -
   * - ``net_address_change``
     - FRAME_PAYLOAD, MAC_ADDR, IP_ADDR and UDP_PORT written over UDP while a burst is on the wire: the burst keeps its payload and the next takes the new one; the reply to each address write comes from the old address, the burst arrives whole, a command to the old address is dropped and counted, one to the new is answered, and ARP answers the new IP address only
     -
   * - ``mdio_interrupt``
     - events of the PHY model raise ``phy_int_n``: MDIO_STATUS bit 2 follows the pin, PHY_IRQ bit 0 is set at each assertion, stays set after the pin is released, is cleared by a write of 1 only, and a disabled event sets nothing
     -
   * - ``flash_limits``
     - the flash model held busy by a program, by an erase and before a command: the writer's limit is loaded with 500,000 control clocks (10 ms) or 200,000,000 (4 s), is then cut to 2,000 clocks, and the command ends with FLASH_STATUS bit 1, ``BUS_ERROR`` over UDP and no transfer after the last status poll; a program and read-back work afterwards
     -
   * - ``lease_timeout``
     - with LEASE_TIMEOUT at 2 ms, a segment read whole and again in part after 1 ms: the lease ends 2 ms of ``MS_CYCLES`` clocks after the end of the last frame of the second read, not more than 1 us before and not more than 2 us after (the burst ends a few clocks before its frame, and LEASE_TIMEOUTS is read through the counter snapshot), and then no lease is listed
     -

Sequence cases
^^^^^^^^^^^^^^

The cases of the sequence option compare everything above with the model, as
every case does, and in addition check that the stimulus did what the case
aims at. For that the testbench watches the model's decoded symbols of each
channel. It finds A and B with full masks in the pattern entries that the
event list carries, and notes every B that follows an A by at least ``PB``
symbols, with A's end ``tA``, B's end ``tB`` and whether the model gave a mode
7 event at B's block. ``expect_candidates`` counts the model's sequence events
of a channel in the blocks since its last count.

``seq_limit up`` sets a channel's time limit from its own ``tB - tA``, rounded
up to whole samples, and ``seq_limit down`` sets one sample less. The distance
is taken once three instances in a row agree, because the loop settles for a
while after the link starts, or else from the last of two more instances.
``expect_sequence`` then looks at the instances whose A comes after the apply.
Each must fire exactly when ``tB - tA <= 256 Wt``, and one of them must have
the distance that the limit came from and fire (up) or not (down). Where the
distance moves from one instance to the next (a link with a rate offset, or
the slow loop at 1 Mb/s), the first instance that rounds up to the same whole
sample takes its place. If none of eight instances does, the case fails,
because the limit then tested nothing. For example, a B that ends 160
samples after its A (40,960/256) fires with a limit of 160 and not with 159.
``traffic aligned`` starts the link at the first sample of a block, so that
``link_start`` places A's end at a chosen sample of its block.

The image without the option is the same RTL with ``SEQUENCE_OPTION = 0`` on
``dso_top``, built as a second Verilated model with the reference built as
``System(false)``. The cases of release 1.0 run unchanged on the image with
the option and never write mode 7.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and expectation
   * - ``seq_window``
     - A = K28.1 D10.2 and B = D21.5 D3.0 two symbols later, with A's end at samples 0 to 3 of its block on the four channels, then A = K28.1 and B = D21.5 right after it (a limit of 40 samples, below the decision latency) at samples 4 to 7: on every channel B fires at the limit rounded up and not one sample below, so every sample phase is tested both ways. Then the first link 300 ppm fast and slow, where A to B is no whole number of samples and moves by a few 1/256 sample from one instance to the next, is tested the same way. The first sequence trigger, which all four channels decide within a few samples, goes to the earliest, and its record and header are checked. MATCHES and A_MATCHES are read over the bus
   * - ``seq_gate``
     - on idle ``K28.5 D16.2``: A = K28.5 with B = K28.5 D16.2 (channel 0, 300 ppm slow with noise) and A = B = K28.5 K28.5 on three commas in a row (channel 1) raise no candidate, and B = D16.2 K28.5, whose first symbol directly follows A and whose K28.5 opens the next window, fires at every other symbol through a holdoff of 1,000 samples (channel 2, and channel 3 300 ppm fast with noise and jitter)
   * - ``seq_count``
     - count limit: B three symbols after A fires with ``Nc = 3`` and never with ``Nc = 2`` (300 ppm fast with noise and jitter), B before A and A repeated in the window fire once, counted from the second A, and of three B after one A the first fires, the second is suppressed by a holdoff of 100 samples and closes the window, and the third finds none (300 ppm slow with noise and jitter)
   * - ``seq_events``
     - windows of about 8,000 samples, which an offset apply (an invalid block), an apply of SEQ_LIMIT with the value it held and a 1 us ADC clock stop with its retrain close on one channel each, while the fourth fires; then a link restart one bit later, so that every aligner locks again, and a trigger-domain reset after a sequence trigger was recorded, after which B finds no window, also with a limit of 2^28 - 1 samples
   * - ``seq_1m``
     - 1 Mb/s, one link on channels 0, 2 and 3 with the time limit, a count limit of 1 and one of 70,000 (taken as 65,535): each decides the same B, and the combiner takes the earliest, again once channel 0 is off. Their loops start from different data before the link, so the three B ends differ by a few samples. Channel 1, left out of the sources, fires at its limit rounded up and not one sample below
   * - ``seq_index_2p24``, ``seq_index_2p32``, ``seq_index_2p64``
     - the traffic starts 600 blocks below a carry of the sample index at 2^24 (the 21-bit block tags of the chain), 2^32 (the 32-bit trigger index and block count of the trigger record, which form the distance) and 2^64, so that the first window of every channel spans it and fires, all four channels decide the same B and the earliest wins, and the first record holds the carry
   * - ``no_option/seq_mode7``
     - on the image without the option, mode 7 and the sequence settings of ``seq_gate``: no candidate, no A match, no trigger, and CAPABILITY bit 0 reads 0

The bench summary gives, for every mode, how many decisions and A matches were
checked at block ``b + 30`` and how many releases at index + 256. The 15
checks of the sequence cases took 799 s of one core together on commit
7ae10b7, the planted runs included, 3 at a time on a shared machine. The
longest is ``check-tb-no-option`` at 138 s, of which about 65 s is the second
Verilated build. The others took 30 to 70 s each.

The command ``capability`` reads VERSION, which must be ``0x00010100``, and
CAPABILITY, whose bit 0 must show how the image was built. ``seq_window`` and
the case without the option use it.

The start index of the sample counter is written into the register path's
block counter in the first trigger clock after reset, instead of building one
model per ``INDEX_START``. This is the value the parameter would load, so one
build serves every case.

The testbench checks a record in the rings through the drain's own reads
(Segments). After training it waits until the SDRAM is initialized and a slot
is allocated, and clears ``SEG_CONTROL`` bit 0, so that these cases arm the
trigger themselves. Every arm, from the
script or from a case event, first waits for ``drain_ready`` (``SEG_STATUS``
bit 4), as a host must, because the trigger domain ignores an arm while the
drain holds the rings. The arm then lands later than the generator case
places it, which the reference follows through the event list.

Not covered
^^^^^^^^^^^

* A sequence window is never followed to its end beyond 2^20 samples. That
  takes 2.1 ms of simulated time, about 210 s at the testbench's speed, so the
  cases use limits beyond 2^20 samples only with a B well inside them.
* The RTL's distance of a qualified event is formed by the testbench from the
  chain's A match outputs (Comparison), not read from the RTL, which carries it
  only for the accepted trigger.

* The full-rate readout of R4 and R11 with full-depth records is a separate
  run outside CI (``make rate-run``). The CI cases use records of at most
  4,096 samples.
* The time limits of the flash writer (4 s for an erase, 10 ms for a program)
  are checked as the values loaded into the writer's limit counter, which is
  then cut short by hierarchical name. The count down through the full 10 ms
  or 4 s is not simulated.
* A millisecond of the lease timer lasts 100 us in the testbench (``MS_CYCLES``
  of 12,500), so ``lease_timeout`` checks the timer in units of ``MS_CYCLES``
  clocks, not with the 125,000 of the product.
* The PHY model's interrupt cannot be asserted while the control reset
  ends, because the master holds the PHY in reset then. The MDIO unit bench
  holds the line low from the board side through a control reset instead, and
  expects one assertion counted when the reset ends
  (``check-unit-mdio-master``, seen failing by ``check-unit-mdio-master-irq-bad``).
* The IPv4 identification after 65,535 frames (its wrap) is not reached here.
  The Ethernet unit bench moves the counter to 0xFFFD and expects 0xFFFE,
  0xFFFF and 0x0000 on three pings (``check-unit-eth``, seen failing by
  ``check-unit-eth-gaps-bad``). The same bench reads the echo and command
  streams out of the receive FIFO with every seventh clock held: the echo
  reply ends at its first gap with an inverted FCS and is counted, and the
  command reaches the bridge whole.
* The control domain cannot be reset alone, because its reset comes only from
  the system PLL and requests every other domain reset. ``reset_ctrl`` stops
  the oscillator, which resets every domain, and runs in the main build, so
  the JTAG master's own answer during the reset is left to its unit
  testbench. That bench also resets the TAP with a transfer open, once with
  each value of the request toggle (``check-unit-jtag``, seen failing by
  ``check-unit-jtag-tap-reset-bad``).
* Only ``debug_path`` runs through the JTAG master, so the other cases use
  the testbench master at ``debug_req``.
* Correction tables are exercised with one bank switch on one channel, the
  level mode and the holdoff with one setting each, so their corner cases
  (a level candidate cancelled by an edge in the next block, a holdoff across
  a run start) rest on the unit testbenches.
* The 1/16-sample timing figure and the code-density histogram come from the
  model runs (see Generated links and statistics), not from this testbench.

Netlist and four-state runs
---------------------------

Two runs outside CI take the design as the tools leave it. ``make
netlist-smoke`` puts the synthesized netlist in place of ``dso_top`` in the
top-level testbench, beside an RTL copy that gives the bench its view inside,
and runs ``readout_smoke`` (a pattern trigger drained and read over UDP).
``make fourstate`` runs the whole top in Icarus with four-state values
through every domain reset. Both take tens of minutes, so they are steps of
``make release``.

Cell models of the netlist run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The logic cells (``LUT4``, ``TRELLIS_FF``, ``CCU2C``, ``TRELLIS_DPR16X4``)
run on the models installed with Yosys. The I/O, clock and PLL cells run on
the models in ``sim/ecp5``, the same ones the RTL copy uses, so an error in
them is not found by this run. The installed ``DP16KD`` (``ecp5/cells_sim.v``
of the Yosys share folder) declares its ports and parameters and has no body,
and ``MULT18X18D`` is not installed at all, so both run on models of our own
in ``tb/netsim``. Because the installed block RAM has no behaviour, the
netlist cannot run on it and no bench can compare the two models. We check
ours against what Yosys does provide instead (``check-netsim-dp16kd``):

* The ports, their directions and the parameter defaults of our model must
  match the installed declaration, which the check reads where it lies. It
  fails if that file is missing, and also if the installed cell ever gains a
  body, so that the model is then compared with it or replaced.
* ``tb_dp16kd`` maps nine block RAMs with ``synth_ecp5``, which reads the
  installed block RAM rules and mapping, and runs the mapped cells on our
  model beside their source for 20,000 clocks of each port, with random
  enables, byte enables, addresses at both ends of each RAM and resets. Every
  output bit must match the source once the source has loaded it.

.. list-table::
   :header-rows: 1

   * - RAM
     - Widths
     - Ports
     - Write mode and output reset
     - Contents at start
   * - ``wide``, ``cleared``
     - 36
     - A writes with four byte enables, B reads
     - none, and a synchronous reset on B for ``cleared``
     - set, and zero for ``cleared``
   * - ``row``
     - 18
     - both read and write, two byte enables
     - A reads the old word, B keeps its output and has a synchronous reset
     - set
   * - ``half``
     - 18
     - A writes with two byte enables, B reads
     - A reads the old word
     - zero
   * - ``byte_mem``
     - 9
     - both read and write
     - both keep their output, asynchronous reset on B
     - zero
   * - ``table_mem``
     - 9
     - A writes, B reads
     - A reads the old word
     - set
   * - ``nibble``, ``pair``, ``single``
     - 4, 2, 1
     - A writes, B reads
     - A reads the old word
     - zero

The design's block RAMs fall in eight configurations (widths, write mode of
each writing port, reset mode when a reset pin is driven, output registers,
contents), and ``netlist-smoke`` fails unless each is one that the bench runs
(``scripts/netsim/dp16kd_cover.py``). This shows that our model does what the
Yosys mapping assumes of the cell in these modes. It does not show that the
device does the same. ``check-netsim-dp16kd-bad`` takes the ``INITVAL``
contents in 18-bit instead of 20-bit fields and must fail on the first read
of set contents.

Four-state run
^^^^^^^^^^^^^^

The four-state run reads and writes registers through the JTAG port, as the
netlist run does, and reads back every status frame of ER1 (Debug master).
It fails on a frame with an unknown bit, on a transfer still busy after 40
polls, on a status other than ack for each transfer, on nonzero bits 17 to 4
or data after a write, and on a global identity other than ``0x4B44534F``
after power-up and after a TAP reset. Until the first transfer after
power-up is answered, only the busy, lost and zero bits of a frame are
checked. The status registers have no reset and hold their configuration
value, zero, on the device, which the simulation does not give them, and the
frames that start the first transfer and poll it still show that value.
``make fourstate-status-bad`` builds the run
with the master's status data never loaded from a result and must fail on an
unknown status frame and on nothing else. It takes as long as the run itself,
so it is not a step of ``make release``.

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
   * - ``make check-tb-net``
     - runs the frame checks of the link partner on a clean frame and on frames with a planted fault (wrong FCS, six preamble bytes, a gap of 11 bytes, a wrong IPv4 header checksum, a UDP checksum, 59 bytes) and passes only if the clean frame passes and every fault is found
   * - ``make check-tb-seg-bad``
     - runs ``net_readout`` with one sample of channel 2 planted wrong in the expected segment and passes only if exactly that sample fails, in the SDRAM copy and over UDP
   * - ``make check-tb-rw-bad``
     - builds the testbench with two planted faults, the drain of Memories without collision logic and an SDRAM slave that stays ready through a system reset, runs ``net_readout`` and passes only if the event table rule fails
   * - ``make check-tb-reset-bad``
     - runs ``sys_reset`` on the same build and passes only if the port rule of Ports in reset fails on the SDRAM slave
   * - ``make check-tb-header-bad``, ``check-tb-ip-id-bad``, ``check-tb-address-bad``, ``check-tb-irq-bad``, ``check-tb-flash-limit-bad``, ``check-tb-lease-bad``
     - run ``header_status``, ``net_ip_id``, ``net_address_change``, ``mdio_interrupt``, ``flash_limits`` and ``lease_timeout`` with a wrong expectation planted by ``--plant`` (a matched symbol and channel 3's acquired flag, the third identification, the source port of the address write replies and the payload of the next burst, the PHY_IRQ bit, the program limit, and the lease end moved 20 us later) and pass only if the planted check fails
   * - ``make check-tb-seq-window-bad``, ``check-tb-seq-gate-bad``, ``check-tb-seq-count-bad``, ``check-tb-seq-events-bad``, ``check-tb-seq-1m-bad``, ``check-tb-seq-index-bad``
     - run ``seq_window``, ``seq_gate``, ``seq_count``, ``seq_events``, ``seq_1m`` and ``seq_index_2p32`` with a wrong expectation planted by ``--plant`` (the outcome of every limit test and the phase count, one sequence event more on channel 0 and the header's ``sequence_distance``, one more A match on the bus, one sequence event more, the outcome of channel 1's limit tests, and a window across the carry missed on channel 0) and pass only if the planted check fails
   * - ``make check-tb-no-option``
     - builds the second Verilated model with ``SEQUENCE_OPTION = 0``, runs ``no_option/seq_mode7``, which must pass, and runs it again with the CAPABILITY expectation planted wrong, which must fail on it
   * - ``make tb-jtag-build``, ``make check-tb-jtag-CASE``
     - builds the bench with the JTAG debug master (Debug path through JTAG) and runs one case of ``tests/cases/jtag``, with its log in ``build/tb-jtag/runs/CASE.log``
   * - ``make check-tb-jtag-bad``
     - runs ``debug_path`` with the read-back after the TAP reset planted wrong and passes only if that check fails
   * - ``make check-netsim-dp16kd``, ``check-netsim-dp16kd-bad``
     - compare the ``DP16KD`` model with the installed declaration and run ``tb_dp16kd`` on it (Cell models of the netlist run); the bad check runs a model with a planted fault in its initial contents and passes only if the bench fails
   * - ``make netlist-smoke``, ``fourstate``, ``fourstate-bad``, ``fourstate-status-bad``
     - the netlist and four-state runs and their planted faults, outside CI
   * - ``make rate-run``
     - twenty full-depth four-channel records read back to back over UDP with a host turnaround of 100 us, outside CI, reporting records per second against 440 and the SDRAM rate, writes and reads, against about 230 MB/s
