Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete case that breaks
the plan, with the fix taken into the design and the test or run that covers
it. Rows R1 to R12 come from the first review of the architecture, rows B1 to
B6 from a second review of the plan, rows P1 onwards from the model check
of the segment and host protocol, and rows S1 to S5 from the review of the
sequence trigger option.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A threshold written by the host crosses into the trigger domain and
       lands in one of two neighbouring blocks, differently from run to run.
       An edge in that block makes RTL and model disagree, and the loop state
       differs from then on. Arming, invalidation and release after training
       behave the same way.
     - high
     - Every change that reaches a chain takes effect at a block start chosen
       by the trigger domain, is logged with its sample index, and the model
       replays the log.
     - testbench case ``settings_change``
   * - R2
     - Channels with different filter taps (bypass, [1/4 1/2 1/4], [1/2 1/2])
       put one step up to 2 samples apart, and an even length adds half a
       sample, while the rings hold raw codes.
     - high
     - Fixed odd length N = 3 with symmetric taps, output labelled by its
       centre sample, so the group delay is removed. A tap change invalidates
       the block at which it applies, which flushes the filter.
     - testbench case ``tap_sets``
   * - R3
     - SYNC launched from the 16 ns trigger clock reaches an ADC near its 2 ns
       sampling edge, so after some power-ups that channel restarts its ramp
       one sample off, unseen.
     - medium
     - SYNC launch delay adjustable in sub-sample steps, swept in training,
       with a calibrated nominal phase (see B1); margin reported.
     - testbench case ``sync_powerup``, capture unit testbench
   * - R4
     - In overwrite mode at 1,300 triggers/s the drains write 351 MB/s and
       readout needs 124 MB/s, 475 MB/s against about 434 usable. With drain
       priority readout falls to about 280 records/s.
     - medium
     - The SDRAM arbiter reserves at least 125 MB/s for readout. Drain time
       0.9 ms, trigger rate about 1,000 full-depth records/s.
     - testbench case ``sdram_refresh`` (refresh deadline held with every
       drain and readout at full rate, ``READ_WAIT_MAX`` within 82);
       ``make rate-run``, 457.9 records/s (``runs/rate-run.md``)
   * - R5
     - A 48-bit sample index wraps after 6.5 days, and release compares near
       the wrap fire early or never.
     - medium
     - 64-bit index, bounded modular compares inside.
     - testbench case ``index_2p24``, ``index_2p32``, ``index_2p64``, model unit test
   * - R6
     - A trigger PLL unlock or a trigger-domain reset loses every channel's
       alignment while no ADC clock stopped, so nothing retrains or reports.
     - high
     - PLL lock loss, trigger-domain reset, or a buffer distance out of band
       marks the channels invalid and reruns SYNC training on each, flagged
       as retrained.
     - testbench cases ``trig_reset``, ``pll_unlock``
   * - R7
     - A 1 us ADC clock stop escapes the 2 us clock monitor while the elastic
       buffer runs dry in tens of ns, and a long stop feeds stale words to the
       chain for up to 4 us, firing error triggers on the stall.
     - high
     - The trigger domain detects the stop from the buffer within a few
       clocks and marks the channel invalid at that block. The invalid block
       resets the chain and discards the channel's held event. The monitor
       only starts the retrain.
     - testbench cases ``stop_1us``, ``stop_long``
   * - R8
     - With pre plus post equal to 65,536, a trigger at T released at T + L
       freezes the ring at T + L + post, so the oldest L pre-trigger samples
       are overwritten under a header that claims full depth.
     - medium
     - The ring is written through a delay of more than L samples, and the
       pre-trigger condition is tested against T.
     - testbench case ``full_depth``
   * - R9
     - In overwrite mode a re-request for a lost frame can arrive after its
       slot was rewritten and return another trigger's data under the first
       header. A host that restarts can hold slots for ever.
     - medium
     - Segments are named by slot and generation, stale names are refused,
       and reading holds a lease with a timeout.
     - Murphi model of the segment protocol; testbench case
       ``proto_overwrite_rerequest``
   * - R10
     - The PHY receive clock on a general pin of bank 4 crosses about 90
       tiles to the clock network, arriving about 5 ns late with spread near
       the 0.75 ns left in the RGMII window.
     - high
     - The receive clock enters on the lower-right PLL input (AD32, bank 3,
       2.5 V) and drives the receive registers through that PLL with a set
       phase.
     - pin check ``check-pins``; the receive budget of Clocks, resets and
       floorplan (interface timing); testbench cases ``net_ppm_plus100`` and
       ``net_ppm_minus100``
   * - R11
     - 33 jumbo frames of a segment take 2.184 ms of the 2.273 ms available
       per segment at 440/s, so a 100 us host round trip per request or a
       separate release brings the rate to 419 to 438 records/s.
     - medium
     - At least two read requests queued in the FPGA; a read request can
       release an earlier segment (see B2 for which one).
     - testbench case ``proto_naive_release``; ``make rate-run`` with a 100
       us host turnaround, 457.9 records/s (``runs/rate-run.md``)
   * - R12
     - The lower half of the device has one multiplier row, so quadrant
       regions give the lower right channel exactly the multipliers it needs
       and no more.
     - medium
     - Each channel's EBRs and multipliers fixed on sites of its quadrant,
       taken from all its rows in turn (region constraints could not be
       legalized at this fill; Clocks, resets and floorplan, floorplan). The
       lower right quadrant has 24 multiplier sites for the 16 it uses.
     - ``flow/regions.py`` stops when a channel's block count differs;
       whole-device runs of ``runs/pnr-full.md``. With the channels' blocks
       fixed, router1 routed four seeds of four in runs r25 (commit 8c0889e)
       and r26 (commit cad5b3f), and seed 1 of r26 met every clock. On run
       r35 (commit 3e3fb35) five seeds of five routed and four met every
       clock; the release run is in ``runs/release-1.0.md``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - SYNC launch is swept over one sample period and set half a period
       from where the ramp restart moves. With the restart moving at 0.9 ns
       on one ADC and 1.1 ns on another, the launches land at 1.9 and 0.1 ns
       and the two channels restart one sample apart, with full margin
       reported on both.
     - high
     - Each ADC has a calibrated nominal SYNC phase. Training sweeps all 128
       DELAYF taps (about 3.2 ns, more than one period), takes the restart
       step nearest the nominal phase, counting a step seen at tap t also as
       the step one period earlier that may lie below tap 0, and always
       launches half a period after the step taken.
     - capture unit testbench (31 power-ups, steps at 0.9 and 1.1 ns and
       skews of 1.65 and 1.7 ns give one latency); testbench case
       ``sync_powerup``
   * - B2
     - With read requests queued, a request that releases the previous
       segment frees it while its last frame can still be lost on the
       network; the host's re-request then names a stale segment and the
       record is lost.
     - high
     - A read request releases only a segment that the host names as
       completely received; a release of a segment with a burst queued or in
       progress is refused. Four leases.
     - Murphi model of the segments (the naive rule is a planted variant and
       is caught); protocol case ``naive_release_rerequest`` and testbench
       case ``proto_naive_release``
   * - B3
     - The release check bounded gray-coded buses by one destination period
       (16 ns from capture to trigger), but the write pointer changes every
       8 ns, so two bits 12 ns apart can show a pointer value that never
       existed.
     - medium
     - A gray-coded or handshake bus must be routed within the shorter of
       the two periods less setup and clock uncertainty (7 ns here).
     - ``flow/crossings.py`` checks every routed register path between two
       clocks by its structure, gray pointers and synchronizer inputs against
       the bound, and every handshake bus by its launch and capture
       registers; ``check-crossings`` and ``check-crossings-bad`` (planted
       0.3 ns bound) in CI on a two-clock design. On the routed netlist of the
       fifth round (run r15, seed 2) four groups missed the bound and got
       launch registers (commit ce94fa3). On every seed of runs r25 and r26
       (eighth round, router1, four of four routed) the check passed: 1,648
       paths in 198 groups and 1,652 in 200, 1,596 and 1,598 of them bounded,
       no failure. It passed the same way on every seed of runs r34 and r35
       (tenth round, 1,652 paths in 200 groups, 1,598 bounded)
   * - B4
     - An error trigger on a symbol with no edge in its last five bits (a
       link stuck high) has no defined time, and a three-bit count of
       periods wraps and puts the trigger 32 samples early.
     - medium
     - A bit with no edge in its last five bits takes its end from the
       slicer's centre plus half a period, and every bit end is kept within
       one period after its centre.
     - model unit test of the stuck-high symbol; testbench case
       ``stuck_high``
   * - B5
     - DELAYF reaches about 3.2 ns, but centring on two eye edges needs up to
       4 ns, so a lane whose first edge is beyond about 1.2 ns cannot be
       centred; using one edge naively can put two lanes one bit apart.
     - high
     - A single edge is accepted and the delay set half a bit from it on the
       side within range; the pattern phase of the eight lanes is then
       compared and a one-bit difference corrected in logic.
     - capture unit testbench (70 lanes with their first edge beyond 1.2 ns)
   * - B6
     - A full-depth record that does not start on a word boundary shares one
       ring address between its first and last word, so writing the last
       word in full destroys the oldest samples.
     - medium
     - The last word is written only for the samples of the record, with a
       write enable per sample.
     - capture ring unit testbench; testbench case ``full_depth``

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With one ADC per bank (banks 7, 6, 2, 3), both ADCs of a side get
       edge clock 0 of their own bank from nextpnr, but only CLKDIV0 takes
       edge clock 0, so the second ADC of each side cannot be packed. The
       placement attribute for the edge clock buffer is ignored by the tool.
     - high
     - Both ADCs of a side share the side's 64-pin bank (6 on the left, 3 on
       the right) on its two PCLK pairs, where they get edge clocks 0 and 1
       and reach CLKDIV0 and CLKDIV1. Banks 7 and 2 stay free.
     - ``check-pins``; every routed seed of runs r25 and r26 packs both
       ADCs of a side on edge clocks 0 and 1 (``runs/pnr-full.md``, eighth
       round)
   * - C2
     - The correction table needs three lookups and a host write in one
       clock; one EBR and a distributed copy give three ports, so a write
       that meets three lookups is lost.
     - medium
     - Three EBRs, one per lookup slot, each written with every update.
     - edge detector unit testbench (a table write every clock)
   * - C3
     - With the register bus master tied off in synthesis, Yosys removes
       every register and most of the trigger logic behind them, so the
       synthesized design is not the product.
     - high
     - A debug master on the JTAG user register drives the bus in the
       product; the testbench path is used only in simulation.
     - ``check-synth`` and ``make area`` (``runs/area.md``): the trigger
       chains keep their logic, about 40,000 LUTs in the trigger unit on
       r25, and ``make netlist-smoke`` reaches the registers through the
       JTAG master of the synthesized netlist (``runs/netlist-smoke.md``)

Sequence trigger option
-----------------------

The plan of the sequence trigger option (release 1.1) was reviewed once, from
the requirements and the plan alone, before the option was written. Rows S1
to S5 are its findings. The Status column gives the state at the commit that
the README names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A time window kept as a countdown of trigger clocks from A's
       decision, or closed when its limit passes in real time, loses a B
       that ends inside the window but is decided up to 30 blocks later, and
       a limit below the decision latency never fires. A decision delay that
       jumps by a block between symbols refuses a B exactly at ``256 Wt`` or
       takes one 1/256 sample past it.
     - high
     - The window is defined on trigger times. One counter runs in data
       blocks from the block part of ``tA + 256 Wt``, and the last block
       compares ``tB`` with the stored end inside it.
     - testbench cases ``seq_window`` (A's trigger time over every sample
       phase of its block, ``Wt`` from the model's ``tB - tA`` rounded up
       and down, 40 samples and beyond 2^20) and ``seq_1m``; model cases of
       ``check-model-sequence``; qualifier bench
     - passes
   * - S2
     - With A = K28.5 and B = K28.5 D16.2, B completes one symbol after A on
       B's own comma, so B alone fires. With A = B = K28.5 K28.5, three
       commas count as two occurrences.
     - medium
     - B must begin after A ends: at least ``PB`` symbols completed since
       A's last symbol, whatever the limit kind, and ``Nc`` counts from
       ``PB``.
     - testbench case ``seq_gate``; model cases; qualifier bench and
       ``check-unit-pattern_qualifier-bad`` (no PB gate)
     - passes
   * - S3
     - Separate time and count counters, a 36-bit distance, a 32-bit A
       counter and the register read-back take about 280 LUT4 per channel
       against the allowance of about 190.
     - high
     - One shared counter for both limit kinds, the registers and the
       distance in the trigger core, and an area gate at 110 % of the
       release 1.0 count with carry cells as two LUT4.
     - ``make area`` against ``flow/area_release-1.0.tsv``;
       ``check-area-gate`` and ``check-area-gate-bad`` (one carry cell too
       many)
     - passes, 2,050 to 2,077 LUT4 per channel against 2,092 to 2,115 on
       the release 1.1 run
   * - S4
     - An update cut off halfway leaves the preamble, the setup and half of
       the frames, each with a correct CRC, then erased flash. No CRC fails.
     - high
     - Erase the whole shipped region starting with the preamble's sector,
       program every page but the one with the preamble, read back and
       compare, then program that page.
     - ``check-flash-update`` (replay stopped after every erase and program,
       full region) and ``check-flash-update-bad``; testbench case
       ``flash_update`` over UDP (reduced region); release step
       ``flash-image``. Booting the golden image needs a board and is not
       run.
     - passes, boot not run
   * - S5
     - A PLL phase, an I/O attribute or a ``CLKDIVF`` setting changed in the
       RTL leaves the constraint text unchanged, so a text comparison passes
       while the board sees a moved SDRAM or RGMII clock.
     - medium
     - The frozen check compares every I/O cell and every PLL, ``CLKDIVF``,
       ``ECLKSYNCB`` and ``DCC`` of the netlist with the list of release
       1.0, in which a deliberate change of 1.1 is a named line with its
       reason, and the interface budgets are recomputed from the 1.1 routes.
     - ``flow/frozen.py`` in ``check-synth`` (packed) and release step
       ``frozen`` (routed); ``check-frozen-bad`` (a phase step in each PLL,
       the receive clock at its 1.0 phase, a change from a value the list
       does not hold); ``budgets.md`` of every seed of ``make pnr``
     - frozen check passes on the packed design and the routed seed 1 of
       the release 1.1 run; budgets pass on its seeds 1, 3 and 4

Protocol model check
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The host reads A, then B with a release of A. A's last frame is lost,
       and the re-request is refused because the read of B released A.
     - high
     - A read names the segment to release, which must be completely
       received and idle; otherwise the release is refused with IN_USE.
     - Murphi segment model; case ``naive_release_rerequest``, testbench
       case ``proto_naive_release``
   * - P2
     - A re-requested frame of A arrives late, the host sends "read B,
       release A", the release is refused, and B finds no free lease.
     - medium
     - Four leases, one more than the three segments of the pipeline.
     - Murphi segment model; case ``release_in_use``, testbench case
       ``proto_release_in_use``
   * - P3
     - A read sent just before a host restart can run before the new
       session opens and holds a lease that nobody owns.
     - low
     - Accepted: the lease timeout returns the slot.
     - case ``restart_orphan_lease``, testbench case ``proto_orphan_lease``
   * - P4
     - A command delayed across a host restart runs as command 1 of the new
       session.
     - high
     - OPEN carries a 64-bit nonce, sessions have an epoch, and a command of
       another epoch is refused with SESSION.
     - Murphi command model; case ``restart_delayed_command``, testbench
       case ``proto_delayed_command``
   * - P5
     - With fewer stored replies than unanswered commands, the host gets
       SEQ_OLD for a command it still waits on and never learns the outcome.
     - medium
     - Four stored replies; the host keeps at most four commands unanswered.
     - Murphi command model; case ``replay_window``, testbench case
       ``proto_replay_window``
   * - P6
     - Command n runs long (a flash erase), the host sends n + 1 and then
       repeats n. The bridge has stopped reading at n + 1, so the repeat
       waits in the receive FIFO and is read only after n has been answered;
       it then gets the stored reply, and n is answered twice.
     - medium
     - The bridge takes up to four commands into a command store and keeps
       reading while one runs, so a repeat of a command taken and not yet
       answered is seen in time and dropped.
     - Murphi command model with execution apart from receipt (the old rule
       is the planted variant ``bad_stops_at_new_command``); case
       ``long_command_repeat``; testbench case ``flash_regions``; bridge unit
       bench and ``check-unit-bridge-fault``
