Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete case that breaks
the plan, with the fix taken into the design and the test or run that covers
it. Rows A1 to A12 come from the first review of the architecture, rows B1 to
B6 from a second review of the plan, and rows P1 onwards from the model check
of the segment and host protocol. The Status column says whether the covering
test exists and passes at the commit that the README names.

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
   * - A1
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
   * - A2
     - Channels with different filter taps (bypass, [1/4 1/2 1/4], [1/2 1/2])
       put one step up to 2 samples apart, and an even length adds half a
       sample, while the rings hold raw codes.
     - high
     - Fixed odd length N = 3 with symmetric taps, output labelled by its
       centre sample, so the group delay is removed. A tap change invalidates
       the block at which it applies, which flushes the filter.
     - testbench case ``tap_sets``
   * - A3
     - SYNC launched from the 16 ns trigger clock reaches an ADC near its 2 ns
       sampling edge, so after some power-ups that channel restarts its ramp
       one sample off, unseen.
     - medium
     - SYNC launch delay adjustable in sub-sample steps, swept in training,
       with a calibrated nominal phase (see B1); margin reported.
     - testbench case ``sync_powerup``, capture unit testbench
   * - A4
     - In overwrite mode at 1,300 triggers/s the drains write 351 MB/s and
       readout needs 124 MB/s, 475 MB/s against about 434 usable. With drain
       priority readout falls to about 280 records/s.
     - medium
     - The SDRAM arbiter reserves at least 125 MB/s for readout. Drain time
       0.9 ms, trigger rate about 1,000 full-depth records/s.
     - full-length readout run (not built yet)
   * - A5
     - A 48-bit sample index wraps after 6.5 days, and release compares near
       the wrap fire early or never.
     - medium
     - 64-bit index, bounded modular compares inside.
     - testbench case ``index_carry``, model unit test
   * - A6
     - A trigger PLL unlock or a trigger-domain reset loses every channel's
       alignment while no ADC clock stopped, so nothing retrains or reports.
     - high
     - PLL lock loss, trigger-domain reset, or a buffer distance out of band
       marks the channels invalid and reruns SYNC training on each, flagged
       as retrained.
     - testbench case ``trig_reset``
   * - A7
     - A 1 us ADC clock stop escapes the 2 us clock monitor while the elastic
       buffer runs dry in tens of ns, and a long stop feeds stale words to the
       chain for up to 4 us, firing error triggers on the stall.
     - high
     - The trigger domain detects the stop from the buffer within a few
       clocks and marks the channel invalid at that block. The invalid block
       resets the chain and discards the channel's held event. The monitor
       only starts the retrain.
     - testbench cases ``stop_1us``, ``stop_long``
   * - A8
     - With pre plus post equal to 65,536, a trigger at T released at T + L
       freezes the ring at T + L + post, so the oldest L pre-trigger samples
       are overwritten under a header that claims full depth.
     - medium
     - The ring is written through a delay of more than L samples, and the
       pre-trigger condition is tested against T.
     - testbench case ``full_depth``
   * - A9
     - In overwrite mode a re-request for a lost frame can arrive after its
       slot was rewritten and return another trigger's data under the first
       header. A host that restarts can hold slots for ever.
     - medium
     - Segments are named by slot and generation, stale names are refused,
       and reading holds a lease with a timeout.
     - Murphi model of the segment protocol
   * - A10
     - The PHY receive clock on a general pin of bank 4 crosses about 90
       tiles to the clock network, arriving about 5 ns late with spread near
       the 0.75 ns left in the RGMII window.
     - high
     - The receive clock enters on the lower-right PLL input (AD32, bank 3,
       2.5 V) and drives the receive registers through that PLL with a set
       phase.
     - pin check ``check-pins``; Ethernet receive budget (not built yet)
   * - A11
     - 33 jumbo frames of a segment take 2.184 ms of the 2.273 ms available
       per segment at 440/s, so a 100 us host round trip per request or a
       separate release brings the rate to 419 to 438 records/s.
     - medium
     - At least two read requests queued in the FPGA; a read request can
       release an earlier segment (see B2 for which one).
     - full-length readout run with a 100 us host turnaround (not built yet)
   * - A12
     - The lower half of the device has one multiplier row, so quadrant
       regions give the lower right channel exactly the multipliers it needs
       and no more.
     - medium
     - Regions drawn from the EBR and multiplier rows, the middle multiplier
       row split between the two channels of a side.
     - floorplan report of the full place and route
