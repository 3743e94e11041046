# khaki-dso acquisition image

The acquisition FPGA image of a four-channel 500 MS/s oscilloscope with a
real-time 8b/10b pattern trigger, for the LFE5U-85F (speed grade 8, CABGA756),
in SystemVerilog with the open ECP5 flow (Yosys with `read_slang`,
nextpnr-ecp5, ecppack).

Each channel's samples arrive on eight LVDS lanes at 500 Mb/s, are trained and
geared to 125 MHz, and cross an elastic buffer into the 62.5 MHz trigger
domain, eight samples per clock. There every channel runs a trigger chain:
gain and offset correction and a three-tap filter, an interpolated edge
detector with a code-density correction table, a phase-accumulator recovery
loop that slices 1 to 125 Mb/s, comma alignment, an 8b/10b decoder with
running disparity, and a masked compare of up to 16 symbols with error, edge
and level modes. Every trigger is decided 30 clocks after its block enters the
chain and released 256 samples after its trigger time, so the latency is the
same on every channel and rate. The raw codes go into a 64K-sample ring per
channel. A bit-exact C++ model of the chain is the reference for the RTL.

When all four rings have frozen on a trigger, the segment drain writes a
header and the four records into a slot of the 64 MB SDR SDRAM. The host
lists and reads segments over gigabit Ethernet (RGMII) with a UDP protocol
of sessions, sequence numbers and stored replies, which also carries the
register bus and the flash commands. The flash writer updates the shipped
image and refuses the golden image's region, and a JTAG debug master reaches
the register bus without the network.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: trigger chain arithmetic, registers and event list, segment manager |
| `doc/interface.rst` | top-level ports with pins and I/O standards, register map, bus protocol |
| `doc/spec/clocks.rst` | clocks, resets and every clock crossing, the release check rule, interface timing, floorplan |
| `doc/spec/capture.rst` | LVDS capture, lane and SYNC training, elastic buffer, retrain |
| `doc/spec/trigger_chain.rst`, `doc/spec/trigger_registers.rst` | the chain's formats and arithmetic, the trigger registers and event list |
| `doc/spec/sdram.rst`, `doc/spec/segments.rst`, `doc/spec/segment_header.rst` | SDRAM controller and drain, segment manager and readout, segment layout |
| `doc/spec/ethernet.rst`, `doc/spec/host_protocol.rst` | MAC, parser, transmitter and register bridge; UDP command, reply and readout formats, replay rules |
| `doc/spec/flash.rst`, `doc/spec/mdio.rst`, `doc/spec/jtag_debug.rst` | flash layout, writer and golden image; MDIO master; JTAG debug master |
| `doc/spec/model.rst`, `doc/spec/statistics.rst` | the model's interface, the generator, the statistics and board calibration |
| `doc/spec/verification.rst` | the top-level testbench, its cases and what they cover |
| `doc/spec/mutants.rst` | planted faults that CI must catch |
| `doc/design_review.rst` | the review table: failing case, severity, fix, covering test |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls after installing what it needs, is

    make test

It runs every check in `tests/checks.txt` (model unit tests, generator,
calibration tool, documents, lint, unit testbenches of every unit with their
planted faults, synthesis of each unit and of the whole design with a pack
for the device and the frozen check of its I/O and clock cells, the pin check and the pin table of `doc/interface.rst`, the
routed crossing check on a two-clock design with its planted slow bound and
a planted LUT before a synchronizer, the synchronizer inputs of the synthesized
design and of the two-clock design with and without that LUT, the
routed path report on a small design and its planted bad dumps, the
shared-target audit of the checks and its fixture, the router watch on recorded logs, the build-strap netlist comparison on its fixtures, the release report on made-up results, the area gate on a made-up netlist, the frozen check on the three PLLs with a planted phase step in each and the receive clock at its release 1.0 phase, the interface budgets on a made-up report, the clock lines of the place-and-route summary and the flash-image step on a made-up seed with a planted unconstrained clock, the
flash image layout check and its bad images, the Murphi planted-fault check,
the top-level testbench cases against the model with their planted
expectations, and the planted faults of `tests/mutants.tsv`), several at a
time, and ends with `checks: N passed, M failed`. A single check is `make
check-NAME`. Checks listed in `tests/known_misses.txt` are expected to fail,
are reported as misses, and fail the run if they pass. Build outputs go to
`$(BUILD)`, `build/` by default.

Full-size runs are outside CI. `make release` runs all of them from a clean
checkout, side by side, records each in `runs/release-1.3.md` and fails
unless every one passed (`runs/release-1.0.md` and `runs/release-1.1.md` are
the records of the earlier releases):

| Command | What it runs |
|---|---|
| `make pnr` | whole-device place and route (router1) on the committed seed and three others, with the clock report, the routed crossing check, the worst routed register paths of each clock (`flow/path_dump.py`, which must agree with nextpnr's worst) and a placement picture, and the interface budgets of `doc/spec/clocks.rst` from the routed pin paths and PLL phases (`flow/budgets.py`); a seed whose router stops gaining is stopped and counts as failed; it fails when any seed misses, and its summary says whether the release criterion (every clock, hold, the crossing check and the budgets met on the committed seed and on one of the others) is met, which decides the release step; `PNR_DIAGNOSE=1` lets nextpnr write its reports on a timing miss, and the summary still fails |
| `make rate-run` | twenty full-depth four-channel records read back to back over UDP, with records per second, SDRAM MB/s and the counted bursts |
| `make flash-image` | the golden image built from the release 1.0 commit (6b3447d) in a clone of its own and the shipped image of this tree with the sequence option, each on its committed seed; the shipped netlist compared with this tree's synthesis without the option (`flow/netlist_same.py`); the flash file assembled with `ecpmulti`, checked by `scripts/check_flash_image.py`, and the field update replayed on it (`scripts/flash_update_replay.py`) |
| `make coverage` | line coverage of the RTL over every top-level case, per file, failing under 90 % |
| `make netlist-smoke`, `netlist-smoke-bad` | the synthesized netlist with the ECP5 cell models in the top-level bench, one trigger read back over UDP; and the same with one LUT planted wrong, which must fail |
| `make fourstate`, `fourstate-bad` | the whole top in Icarus through every reset, failing on an unknown control output or handshake; and the same with one reset removed, which must fail |
| `make frozen` | after `make pnr`: every I/O cell, PLL, clock divider, edge clock and global buffer of the packed design and of the committed seed's routed design, with the clock constraints, against the list frozen at release 1.0 (`flow/frozen.py`, `flow/frozen_list.txt`) |
| `make area` | the area of every unit beside the requirements' estimate and release 1.0, failing when a channel's compare and qualifier unit exceeds 110 % of release 1.0 |
| `make model` | the Murphi models of the segment and command protocol (needs `rumur`) |
| `make stats`, `make calib-run` | the model statistics: trigger time RMS, code-density DNL and INL, loop lock; board calibration on generated segments |
| `make ooc-front`, `ooc-loop`, `ooc-symbol`, `ooc-trig`, `ooc-capture`, `ooc-sdram`, `ooc-seg`, `ooc-eth`, `ooc-bridge`, `ooc-flash`, `ooc-jtag`, `ooc-mdio`, `ooc-top` | each unit placed and routed alone against its clock, with the carry-chain rewrite of the whole device |

Every image is synthesized by `flow/synth.sh` from the same sources. The
shipped image of release 1.3 is the default build (`SEQUENCE_OPTION=1`,
`GOLDEN=0`). `SEQUENCE_OPTION=0` builds the image without the sequence
trigger option, where mode 7 acts as off and CAPABILITY bit 0 reads 0, and
`GOLDEN=1` the golden image kind. The flash file's golden region holds the
image of release 1.0, built from commit 6b3447d with `GOLDEN=1` by `make
flash-image`. The image kind, the option and the build id reach the netlist
only as the set or reset kind of strap flip-flops (one for the image kind,
32 for the build id, and for the option one in the global registers and one
in each channel's qualifier), so every image of one tree has the same
netlist apart from those kinds and places and routes alike.

The tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, ecpmulti, Verilator 5.046, Icarus Verilog 13.
`.ci/run` installs `rumur` and `docutils` where they are missing.

## Status

Figures below name the record in `runs/` that they come from and the tree
they were taken on. This README describes the code of commit f73a4a4, the
release 1.3 commit; the commits after it change records and documents only.

Release 1.0 is commit 6b3447d: `make release` from a clean clone of it
passed all nine steps in 3,604 s (`runs/release-1.0.md`). Pins, I/O
standards and clock frequencies are frozen at that release. Two listed items
of the frozen list differ from it: the RGMII receive PLL's `CLKOS_CPHASE`,
which with its unchanged `CLKOS_FPHASE` puts `CLKOS` 0.4 ns after `CLKOP`,
and the JTCK constraint. Release 1.1, with the sequence trigger option, is
commit 672a95c (`runs/release-1.1.md`), and release 1.2 is commit 01a402f
(`runs/release-1.2.md`).

Release 1.3 is commit f73a4a4: `make release` from a clean clone of it
passed all ten steps in 3,261 s (`runs/release-1.3.md`):

| Step | Result on f73a4a4 |
|---|---|
| pnr | passed: release criterion met on the committed seed 1 and on all three others, each with every clock met (`clk_sys` 125.83, 139.96, 138.79 and 139.72 MHz, `clk_trig` 73.5 to 80.5 MHz, JTCK 139.2 MHz or more against 25), 0 hold violations, 0 crossing failures of 1,684 paths and every interface budget (smallest 0.60 ns, RGMII receive at either end, on every seed) |
| rate-run | passed: 457.9 records/s against 440, SDRAM 284.7 MB/s, `READ_WAIT_MAX` 81 against 82 |
| flash-image | passed: golden image of release 1.0 (commit 6b3447d) and shipped image both met every clock on seed 1 (`clk_sys` 144.43 and 125.83 MHz); the netlists with and without the option differ only in the 5 option straps of 38; layout check passed; the update replay on the real file held a complete image or no preamble at all 9,442 stops |
| coverage | passed: 95.8 % (6,142 of 6,410 lines) |
| netlist-smoke | passed, and the planted LUT failed |
| fourstate | passed, and `fourstate-bad` failed as planted |
| test | passed: 243 checks, 0 failed, no known misses (1,345 s beside the other steps) |
| frozen | passed: 3,907 items of release 1.0 unchanged and 1 changed as listed in the packed design, 3,917 unchanged and 2 changed as listed in the routed seed 1 |
| area | passed: the compare and qualifier unit 2,059 to 2,063 LUT4 per channel against limits of 2,092 to 2,115 (110 % of release 1.0), 1,713 flip-flops against 1,791 |
| tools | passed |

Met:

- The sequence trigger option (mode 7) is built as specified in the trigger
  chain chapter: both halves of the compare history, one window counter per
  channel for the time and count limits with the `PB` gate, the A match
  counter, registers 0x13 to 0x16 with their range refusals and replay, the
  SEQUENCE entry, the header's distance, CAPABILITY and VERSION. The model
  follows the same chapter (51 unit cases and a planted PB-gate fault,
  `check-model-sequence`), and the top-level cases `seq_window`, `seq_gate`,
  `seq_count`, `seq_events`, `seq_1m`, `seq_index_2p24`, `_2p32`, `_2p64`
  and `no_option/seq_mode7` match it, each failing on a planted expectation;
  mutant rows M17, M18 and M20 are caught and M19 is equivalent. Review rows
  S1 to S5 are in `doc/design_review.rst`.
- Defects of release 1.0 fixed, each shown by a case that failed before:
  PRE and LENGTH range-checked on the whole word (`cov_trig_refusals`), a
  PHY interrupt edge in the clock of its clear, register sequences owned by
  the master that began them (0xE000000A, `sequence_owners`), an access held
  through the first clocks after a domain reset (`trig_reset`), the symbol
  record restarting at every arm (`rearm_segments`), the four-state bench's
  status frames, and the drain's event window across the carry of 2^64
  (`seq_index_2p64`).
- Defects of arming, re-arming and the event list fixed in release 1.1, each
  shown by a top-level case that failed before: an arm is ignored while
  armed and from an acceptance until the drain has taken the record
  (`arm_while_armed`, `arm_before_freeze`); the drain's re-arm survives a
  trigger reset or a trigger PLL loss during a drain (`rearm_trig_reset`,
  `rearm_pll_loss`); a replayed SET no longer hides an entry of a source that
  raises again (`event_replay_raise`); a field written during a replay keeps
  its written mark (`replay_written_mark`); a system or Ethernet reset
  written over UDP releases itself after 1,024 control clocks
  (`net_soft_reset_sys`, `net_soft_reset_eth`); and a record inside one ring
  word takes its own sample's valid bit (`record_one_word`). `ring_frozen`
  leaves the trigger domain from a register, and both the synthesized
  netlist (`check-sync-inputs`) and the routed crossing check fail a
  synchronizer fed through logic (`check-sync-inputs-bad`,
  `check-crossings-logic-bad`).
- Defects of the clock crossings fixed in release 1.2, each shown by a
  top-level case that failed before: TRIGGER keeps the last accepted trigger
  through a trigger reset after any number of acceptances, and returns to 0
  with a control reset (`trigger_kept_trig_reset`, `trigger_ctrl_reset`);
  after a control reset APPLIED_BANK and the TABLE_DATA refusal follow the
  bank that the replay sent (`corr_bank_ctrl_reset`); a counter read just
  after a trigger reset returns its own counter (`counter_read_trig_reset`);
  and a system reset is never counted as a refused re-arm
  (`rearm_sys_trig_reset`). The toggles behind them keep their values
  through a reset of their own domain, as the JTAG master's already did.
- Defects of the trigger reset fixed in release 1.3, each shown by a
  top-level case that failed before: a record that waits for a slot when a
  trigger reset comes gives its own segment, with its trigger, PRE, LENGTH,
  symbols and events, or is dropped only when it does not fit
  (`drain_record_trig_reset`, `drain_record_trig_reset_fit`); a trigger
  reset inside the SYNC step makes the sequencer run steps 5 to 8 again
  after the lock hold time, with the channel valid 82 to 83 us after the
  reset, no SYNC error and no failed attempt, also after a host training and
  with auto retrain off (`sync_trig_reset`, `sync_trig_reset_train`,
  `sync_trig_reset_manual`); and a TABLE_DATA write answered OK reaches the
  table whatever reset follows, while one that the reset removes is refused
  with 0xE0000002 and TABLE_ADDR does not step (`table_write_trig_reset`).
  A counter read in flight when the trigger PLL loses lock gives its own
  counter or an error (`counter_read_in_flight`, which passed before the
  change too), and table writes right behind four applies of every field are
  answered within 94 control clocks (`table_write_busy`).
- The bit-exact model, the link generator and their unit tests pass. Every
  top-level testbench case in CI matches the model on every record, and
  every segment read back over UDP matches the model's ring content sample
  by sample, with its header's matched symbols and channel status flags
  (`runs/tb-cases.md`). Planted
  faults in the model, in a readout sample, in the link partner's frame
  checks and in each new kind of expectation fail the bench
  (`check-tb-bad`, `check-tb-seg-bad`, `check-tb-net`, `check-tb-*-bad`).
- Every unit of the product is built: LVDS capture, the four trigger chains,
  trigger core, rings, SDRAM controller, segment manager, drain and readout,
  Ethernet MAC with ARP, ICMP and UDP, register bridge, flash writer with the
  golden-region guard, MDIO master and JTAG debug master. Each has a unit
  bench written from the specification, seen failing on a planted fault.
- Every domain reset is raised alone during traffic by a top-level case
  (`sys_reset`, `trig_reset`, `eth_reset`, `reset_ctrl`, `reset_capture`),
  with an access during it and in the first control clock after its slave
  sees it end. The bench asserts in every control clock that no port takes a
  transfer while the logic behind it is in reset, and checks every memory
  built with `no_rw_check` for a read and a write of one address in one clock
  against its own rule; planted faults fail both (`check-tb-reset-bad`,
  `check-tb-rw-bad`, `runs/reset-cases.md`).
- The bench also checks the IPv4 identification of every frame, changes of
  MAC, IP address, port and `FRAME_PAYLOAD` during a burst, the PHY
  interrupt, the flash writer's loaded time limits and the lease timer, each
  failing on a planted expectation (`runs/tb-cases.md`).
- Defects found by reading are fixed, each shown by a case first: a stale
  bridge reply after a system reset, capture training settings written
  during a retrain (now refused with 0xE0000007), the trigger slave's error
  codes (0xE0000004 for an undefined offset or the bank in use, 0xE0000005
  for a read-only register), the drain's event copy, which now takes every
  trigger whatever the host does with the event list, and a re-arm during a
  trigger reset, now refused and shown in `TRIG_STATUS` bit 4.
- Full-rate readout: 20 full-depth records read back to back at 457.9
  records/s against 440. The SDRAM figure of 284.7 MB/s is 388,560 counted
  bursts of 32 bytes in the 43.673 ms window (26 records written, 20 read).
  `READ_WAIT_MAX` is 81 clocks against the arbiter's bound of 82 and the
  readout FIFO's need of at most 183 (`runs/rate-run.md`, commit 8c0889e).
  The release runs on commits 8e22415, cfd5dc1 and 6b3447d gave the same
  rate and window, with `READ_WAIT_MAX` 81 and no transmit underrun
  (`runs/release-1.0.md`).
- Trigger time error on clean 125 Mb/s edges: 0.0024 sample RMS with the
  code-density correction table, against the 1/16-sample target
  (`runs/stats-timing.md`); a board's table is made on the host by `calib`
  from segments of a random-phase link, 0.0029 sample RMS on generated
  segments (`runs/calibration.md`).
- Line coverage of the top-level testbench: 94.5 % of the 6,157 RTL lines
  that Verilator counts, over 61 cases, against 90 % (92.9 % with the 107
  arms that Verilator cannot count taken as missed), per file with the
  uncovered lines and their reasons (`runs/coverage.md`, commit 67a8e23).
  In the release run on commit 6b3447d, `make coverage` passed at 94.6 %
  (5,852 of 6,185 lines), with only the listed miss failing. On commit 6e07cf4, with the
  sequence and JTAG cases, it passed at 95.7 % (6,091 of 6,368 lines), and
  in the release 1.3 run at 95.8 % (6,142 of 6,410 lines).
- The synthesized netlist, with the carry-chain rewrite, runs in the
  top-level bench with the ECP5 cell models: the segment read over UDP
  matches the model sample by sample with its header, and 21 control pins
  match an RTL copy on every clock; one LUT bit planted wrong fails it
  (`runs/netlist-smoke.md`).
- A four-state run of the whole top in Icarus through the control, system,
  trigger, Ethernet, each capture and JTAG resets shows no unknown control
  pin or unit handshake after its reset; it fails with the SDRAM
  controller's phase reset removed (`runs/fourstate.md`).
- Out of context, with the carry-chain rewrite of the whole device, every
  trigger-domain unit meets 83 MHz (the combiner 115.69 and 119.10 MHz),
  and on seeds 1 and 2 the SDRAM controller (265.82 and 266.74 MHz), the
  Ethernet unit (174.22 and 174.49) and the bridge (184.09 and 172.38) meet
  165 MHz; on commit 0c3ce49 the bridge meets it on both seeds (174.03 and
  190.04 MHz), and on commit 74678cf the segment unit (169.95 and 173.07
  MHz) and the Ethernet unit with the readout stream slice (173.52 and
  168.07 MHz), and on commit f73a4a4 the bridge with its new receiver
  (185.87, 190.37 and 183.49 MHz on seeds 1 to 3). The MDIO
  master reaches 235.8 MHz or more on its 66.7 MHz aim (`runs/ooc-*.md`).
- Whole-device timing: on the release run of commit f73a4a4 (without
  `--timing-allow-fail`) all four seeds routed in 2,480 to 2,725 s and met
  every clock with its constraint, JTCK at 25 MHz included: `clk_sys`
  125.83, 139.96, 138.79 and 139.72 MHz, `clk_trig` 73.5 to 80.5 MHz,
  `clk_eth_rx` 156.5 to 167.9 and the capture clocks 171 or more. The build
  id, the image kind and the option reach the netlist only as the set or
  reset kind of strap flip-flops, so every build of one tree places and
  routes alike, and `flow/netlist_same.py` checks it for the two flash
  builds (`runs/pnr-full.md`, tenth to fourteenth rounds). A router1 seed that
  gains fewer than 6,000 arcs in 10 minutes of routing, scaled by its share
  of a core, is stopped and counted as failed (`check-router-watch`). Every
  routed seed lists its ten worst register paths per clock.
- The full-size flash image: on the release run the shipped and golden
  builds met every clock on the committed seed (`clk_sys` 125.83 and
  144.43 MHz), and the image assembled with `ecpmulti` passed
  `scripts/check_flash_image.py` and the update replay.
- The routed crossing check passes on every routed seed of r45, r46 and
  the release 1.3 run: 1,684 paths in 201 named groups, every gray and handshake bus
  within its bound and no synchronizer fed through logic.
- The whole design synthesizes and packs with the frozen pins; every port
  has its pin and I/O standard (`check-pins`), and the pin table of
  `doc/interface.rst` is compared with the constraints (`check-pin-table`,
  failing on a moved pin). Fifteen live planted faults of rows M1 to M16, in the trigger
  chain, the SDRAM controller, the segment manager, drain and readout, the
  Ethernet parser and transmitter, the bridge, the flash writer, the
  constraints and a lint waiver, are each caught by a check of their own
  unit; one drawn row is equivalent and listed (`runs/mutants-second.md`).
- `doc/interface.rst` gives every slave's registers, reset values, fields
  and error codes, and the outcome wherever two requests meet. Every
  external interface has a timing budget in `doc/spec/clocks.rst` from the
  Trellis speed-8 I/O delays and the routed pin paths, with its assumed
  figures marked; the SDRAM clock moved to 4.0 ns to leave 1.1 to 2.4 ns on
  every side of it. The RGMII receive budget carries the `RXC` input buffer
  and the routed delays into the receive PLL (`flow/clock_dump.py`), and
  `CLKOS` at 0.4 ns after `CLKOP` leaves 0.60 ns at either end of the window
  over the assumed clock tree of 1.5 to 2.5 ns on every release seed; the
  0.8 ns of release 1.1 misses by 0.20 ns where the routes into the PLL
  cancel (`check-budgets-bad`).
- The segment bench checks the readout fetcher's own flags in every clock,
  on the behavioural SDRAM port and on the real controller: `rd_done` never
  with a word, at most 1,024 words in the FIFO and at most 960 at each
  issue, FIFO pointers that agree with the count of its write and read
  strobes, no read of an empty FIFO, and no open burst or uncounted word
  while `fetch_busy` is clear (1,191 bursts in each bench). Six planted
  faults fail it (`check-unit-seg-fetch-busy-bad`, `-busy-early-bad`,
  `-room-bad`, `-done-bad`, `-empty-read-bad`, `-write-pointer-bad`).
- CI (`.ci/run` on a fresh clone of commit 7059ea1, whose code is that of
  f73a4a4, `make test`, empty HOME): 243 checks passed, 0 failed and no
  known misses in 14 min 51 s on the 15-core machine with nothing else
  running, within the twenty minutes that CI aims at. As the release's test
  step on f73a4a4, beside the place and route, rate run and coverage, `make
  test` took 1,345 s.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The committed seed keeps only 0.05 ns of `clk_sys` on the release 1.3
   run (125.83 MHz): the Ethernet transmitter's stream flags reach the
   enable of the bridge reply's `answer_select` through five LUTs and
   3.19 ns of route. Runs r45 and r46 of the earlier RTL of this release
   missed `clk_sys` on the committed seed (120.02 and 124.46 MHz) in the
   bridge receiver's header, which the release RTL rewrote (known issue 3).
   The router watch scales its window by nextpnr's share of a core,
   but takes that share over the whole process, whose placement runs on two
   threads, so on a loaded machine it reads 1.00 and does not lengthen the
   window. It stopped seed 2 of the release 1.1 run that way; a share over
   the routing alone is not built.
2. Router1 stalled on some placements of the seventh round (100 to 340 s
   per thousand arcs with 16,000 to 250,000 arcs left), which were stopped
   by hand. No seed of r25, r26 or the release runs stalled, so the watch
   that now stops such a seed has been seen working only on recorded logs,
   and the stalling log of its check (`tests/cases/router`) is partly typed
   after the seventh round's description. Router2 diverges on every seed
   tried and is kept only for its congestion maps.
3. The bridge's header now takes its byte, shift and clear from registers,
   its checks start from a decoded opcode, and the answer sender and the
   executor read copies of its fields, so no header path is among the worst
   of the release 1.3 run. The executor's `body_addr`, `word_count` and
   `request_addr`, the bus master's `done` and the reply's `answer_select`
   still take an enable or clear from logic far from them, and are not
   rewritten: they are the worst `clk_sys` paths of seed 3 of r46 (7.74 ns
   to `request_addr`), seed 4 of the release run (4.86 ns of route to the
   clear of `done`) and seed 1 of the release run (known issue 1).
4. The Ethernet reset copies now feed a stage flop in each unit, which
   `flow/reset_stages.py` moves among its loads before routing, because
   fixing a flop on a site before packing makes nextpnr-ecp5 0.11 stop on
   `slot == nullptr` and a moved flop fed by a LUT cannot be routed. The
   search takes only wholly free slices, so near the PHY the stage can
   still sit 20 to 40 tiles from its farthest load. `(* keep *)` does not
   stop Yosys from merging equal flops, so the command skid copies survive
   only because each reads its own output. Each ring's banks now read in
   every clock, but one flop per bit of the read address still drives all
   34 block RAMs of a ring.
5. The DELAYF and IDDRX2F models follow Lattice's simulation models of the
   cells, read in a public repository; the installed Yosys and Trellis files
   give only the ports, the 7-bit `DEL_VALUE` and the IDDRX2F timing. The
   25 ps tap is the model's value, not a characterized figure, and CLKDIVF's
   `ALIGNWD` (tied low in the design) is still as recalled. The JTAGG port
   timing follows three open designs, with no vendor document. The SDRAM
   clock phase and every interface budget rest on assumed part, board and
   clock-tree figures, because nextpnr treats global clocks as ideal. The
   SDRAM data-enable path leaves the smallest margin of all interfaces
   (0.57 ns on seed 1 of commit 6b3447d, `flow/budgets.py`). The flash clock
   path is bounded by the worst control-clock pin path, not measured alone.
6. That a failed update boots the golden image needs a board and has not
   been tried (`doc/spec/flash.rst`). The update replay stops only between
   whole erases and programs, not inside one, and a cut during the last
   program of the preamble page (up to 3 ms) relies on the bitstream's CRC.
   The top-level update case runs on a region cut to two sectors, because
   the full region would take about 3 s of simulated time; the replay
   covers the full region. No simulation reads the build id, the golden
   flag or the option strap back from a netlist, so the straps' values are
   checked only in the RTL benches and by the netlist comparison.
7. The sequence cases never follow a window beyond 2^20 samples to its end
   (2.1 ms of simulated time); they use such limits only with B well inside
   them. At 1 Mb/s and on links with a rate offset the model's `tB - tA`
   moves by a few 1/256 sample from one instance to the next, so the
   rounding test there is exact only to the sample. The hardware forms the
   A-to-B distance only for the accepted trigger, so the bench forms the
   distance of every qualified event from the chain's A match outputs. No
   case has B completing on the same bit as a lock. A relock and every other
   window-closing event are covered (`seq_events`).
8. An access to the system or trigger slaves in the 2 to 3 control clocks
   after their reset ends is now held by the interconnect until the slave is
   ready, and refused with 0xE0000002 only after 255 clocks. The reset cases
   present one in the first control clock after the reset ends at its
   source, but `sys_reset` passes on the old interconnect too, so only
   `trig_reset` shows the hold. Until commit 6f44383 a race at time 0 of the
   bench set every ADC's SYNC skew to 0, so CI's power-ups trained without
   the board's skews; the coverage figure was measured with the skews
   applied.
9. Bench gaps: the flash time limits are checked as the values loaded into
   the writer's counter, which the bench then cuts short, and the lease
   timer with a millisecond of 12,500 clocks. The memory monitor's rule for
   the correction tables cannot be reached through the pins, because the
   trigger slave refuses a write to the bank in use and the ordered command
   path keeps a write to the bank just left behind its apply; the edge
   detector's unit bench drives the meeting, and it has not been seen
   failing there. The control reset always resets every other domain with
   it. The full-rate step checks every segment it reads, but only while the
   bench still holds its samples (3.2 ms), so the rate run checked 1 of its
   20 segments. `tb_eth` watches the parser's echo stream and the
   transmitter's stream flags by hierarchical name, because a fault of
   either flag alone is masked at the unit's ports. The behavioural SDRAM
   responder of the segment bench ends every read burst 3 clocks after its
   last word, so only the bench on the real controller reaches the 1-clock
   gap that the readout's fetch flags rely on, and the readout FIFO peaks
   at 1,022 words in both benches, so its 1,024-word limit has been seen
   failing only with a planted fault.
10. Weak spots found by reading, not shown by a test: the routed crossing
    dump follows LUTs only, not carry chains or distributed RAM write ports;
    the routed path list takes its cell delays typed in from the Trellis
    database and follows neither distributed RAM writes, multipliers nor
    I/O registers, so it is trusted only where it agrees with nextpnr's
    worst path, which its report checks; the segment manager's registered
    lookups rely on an operation's slot and leases staying stable from its
    first clock, and the SDRAM controller's step counter on power-up
    following every reset, which only old-against-new lockstep runs check.
    A register sequence (flash buffer and command, MDIO command and data,
    MAC address pair) belongs to the master whose write began it, and the
    other master is refused with 0xE000000A; the claim lapses 10 ms after
    its owner's last access, so a host with longer gaps can still be
    interleaved, and that lapse is checked only in the unit benches. The
    SEQUENCE entry follows its TRIGGER entry, but a pending VALID, INVALID,
    RETRAIN or replayed SET entry can come between them (specified).
11. The netlist smoke run shares the `sim/ecp5` primitive models with its
    RTL copy, so an error in them is not found. `DP16KD` and `MULT18X18D`
    are the project's own models, because Yosys installs `DP16KD` as a
    black box and no `MULT18X18D`. The `DP16KD` model matches the installed
    declaration and the Yosys block RAM mapping in every configuration the
    design uses (`check-netsim-dp16kd`), which does not show what the
    device does. The four-state run takes the RTL as elaborated by
    `read_slang` (Icarus 13 cannot read named assignment patterns or
    packed-array constants), which is more pessimistic than the source. It
    sets the JTAG master's six handshake flops, which rely on their
    configuration value, by hand, and until the first transfer is answered
    it checks only the busy, lost and zero bits of the status frames,
    because the status registers rely on their configuration value too.
    `fourstate-status-bad` (15 minutes) is outside CI and the release run.
12. Verilator 5.046 never counts an `if` or `case` arm that holds a
    `return`, so the coverage report lists those lines apart. The JTAG
    master is driven through the JTAGG model by the top-level case
    `debug_path`; only its control-reset answer is left to its unit bench.
13. A planted RTL fault that passes its unit checks runs all top-level cases
    one after another before it is reported, which would take most of an
    hour.
14. The area split between neighbouring units follows Yosys' names of LUT
    output nets, so channels of the same RTL differ by up to 21 LUT4 and a
    change elsewhere can move a few tens of LUT4 into or out of a channel's
    compare unit. The area gate compares each channel with its own release
    1.0 count.
15. The RGMII receive budget rests on the assumed global tree of 1.5 to
    2.5 ns (nextpnr treats global clocks as ideal), and takes the routed
    delays into the receive PLL's `CLKI` and `CLKFB` from nextpnr's
    database as they are, not from a characterized figure. The feedback
    route is 0.651 ns on every seed of the release 1.3 run but was 0.72 ns
    on two seeds of r46, where the budget left 0.53 and 0.67 ns. An accepted
    trigger whose record a trigger reset ends before the freeze gives no
    segment and is not counted as dropped, as the trigger registers chapter
    states.
16. Weak spots of the trigger reset's crossings, not shown by a test. The
    TABLE_DATA write's two waits of 100 control clocks were never run out
    from the host (the longest answer took 94 clocks in `table_write_busy`),
    so its refusal with 0xE0000003, before or after the command is pushed,
    is shown by no case. A trigger reset between
    the SYNC answer and the sequencer's copy of the results (two control
    clocks) leaves the cleared results in the result registers until the
    step, which the sequencer then runs again, replaces them (found by
    reading). A system reset, alone or with the trigger reset, while the
    drain waits to re-arm writes the frozen record again into the cleared
    memory, as the SDRAM chapter states, and no case shows it. The bench's
    ring read-back stops at a trigger reset, so a record frozen before the
    reset and drained after it is compared only in the SDRAM check, and the
    bench's `release` command has not been seen to fail.
