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
for the device, the pin check and the pin table of `doc/interface.rst`, the
routed crossing check on a two-clock design and its planted slow bound, the
router watch on recorded logs, the release report on made-up results, the
flash image layout check and its bad images, the Murphi planted-fault check,
the top-level testbench cases against the model with their planted
expectations, and the planted faults of `tests/mutants.tsv`), several at a
time, and ends with `checks: N passed, M failed`. A single check is `make
check-NAME`. Checks listed in `tests/known_misses.txt` are expected to fail,
are reported as misses, and fail the run if they pass. Build outputs go to
`$(BUILD)`, `build/` by default.

Full-size runs are outside CI. `make release` runs all of them from a clean
checkout, side by side, records each in `runs/release-1.0.md` and fails
unless every one passed:

| Command | What it runs |
|---|---|
| `make pnr` | whole-device place and route (router1) on the committed seed and three others, with the clock report, the routed crossing check and a placement picture; a seed whose router stops gaining is stopped and counts as failed; `PNR_DIAGNOSE=1` lets nextpnr write its reports on a timing miss, and the summary still fails |
| `make rate-run` | twenty full-depth four-channel records read back to back over UDP, with records per second, SDRAM MB/s and the counted bursts |
| `make flash-image` | the shipped and golden builds on the committed seed and the flash image assembled with `ecpmulti`, checked by `scripts/check_flash_image.py` |
| `make coverage` | line coverage of the RTL over every top-level case, per file, failing under 90 % |
| `make netlist-smoke`, `netlist-smoke-bad` | the synthesized netlist with the ECP5 cell models in the top-level bench, one trigger read back over UDP; and the same with one LUT planted wrong, which must fail |
| `make fourstate`, `fourstate-bad` | the whole top in Icarus through every reset, failing on an unknown control output or handshake; and the same with one reset removed, which must fail |
| `make area` | the area of every unit beside the requirements' estimate |
| `make model` | the Murphi models of the segment and command protocol (needs `rumur`) |
| `make stats`, `make calib-run` | the model statistics: trigger time RMS, code-density DNL and INL, loop lock; board calibration on generated segments |
| `make ooc-front`, `ooc-loop`, `ooc-symbol`, `ooc-trig`, `ooc-capture`, `ooc-sdram`, `ooc-seg`, `ooc-eth`, `ooc-bridge`, `ooc-flash`, `ooc-jtag`, `ooc-mdio`, `ooc-top` | each unit placed and routed alone against its clock, with the carry-chain rewrite of the whole device |

The tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, ecpmulti, Verilator 5.046, Icarus Verilog 13.
`.ci/run` installs `rumur` and `docutils` where they are missing.

## Status

Figures below name the record in `runs/` that they come from and the tree
they were taken on.

Met:

- The bit-exact model, the link generator and their unit tests pass. All 46
  top-level testbench cases match the model on every record, and every
  segment read back over UDP matches the model's ring content sample by
  sample, with its header (`runs/tb-cases.md`, commit 3aacf0b). Planted
  faults in the model, in a readout sample and in the link partner's frame
  checks fail the bench (`check-tb-bad`, `check-tb-seg-bad`, `check-tb-net`).
- Every unit of the product is built: LVDS capture, the four trigger chains,
  trigger core, rings, SDRAM controller, segment manager, drain and readout,
  Ethernet MAC with ARP, ICMP and UDP, register bridge, flash writer with the
  golden-region guard, MDIO master and JTAG debug master. Each has a unit
  bench written from the specification, seen failing on a planted fault.
- A repeat queued behind a new command while a long command runs is answered
  once: the fault is fixed in the specification, the Murphi commands model
  (with the old rule as a planted variant) and the RTL, with a protocol case.
- Full-rate readout: 20 full-depth records read back to back at 457.9
  records/s against 440, refresh gap at most 1,045 clocks, `READ_WAIT_MAX` 82
  against at most 82 (no clock of margin), no underrun (`runs/rate-run.md`,
  commit b3a325e).
- Trigger time error on clean 125 Mb/s edges: 0.0024 sample RMS with the
  code-density correction table, against the 1/16-sample target
  (`runs/stats-timing.md`); a board's table is made on the host by `calib`
  from segments of a random-phase link, 0.0029 sample RMS on generated
  segments (`runs/calibration.md`).
- Out of context every trigger-domain unit meets 83 MHz, the capture logic
  165 MHz, and on the system clock the SDRAM controller (267.59 and 271.74
  MHz), the Ethernet unit (171.82 and 165.29), the bridge (177.90 and
  178.28) and the segment unit (174.52 and 174.40) meet 165 MHz on seeds 1
  and 2 (`runs/ooc-*.md`, commits bf5a72f and dca7afe); the JTAG debug
  master meets hold on all five seeds (`runs/ooc-jtag_bus_master.md`).
- SYNC training gives one latency on every channel, and the SYNC launch
  register sits in its I/O cell in every build (checked after each pack).
- The Murphi models finish with every property checked, and six planted
  protocol faults are caught (`doc/spec/segments.rst`).
- The design fills 73.4 % of the logic cells after packing (61,403 of
  83,640, run r21 on commit 4a62485), within the aim of 75 %, with 204 of
  208 EBRs (`runs/area.md`, seventh round).
- Whole-device routing converges with every unit in: router1 routed four
  seeds of four on the netlist of commit f67cd30 (run y1), three of four on
  commit 4a62485 (r21) and three of four on commit a09dc66 (r23). The
  trigger clock meets 62.5 MHz on every routed seed but one (62.46 MHz),
  the capture, control and JTAG clocks on every routed seed, the Ethernet
  receive clock on all but one, and no hold violation is reported
  (`runs/pnr-full.md`, seventh round).
- The routed crossing check passes on every routed seed of the seventh
  round: 1,637 to 1,648 paths between clocks in 198 or 199 named groups,
  every gray and handshake bus within its bound, the smallest margin 1.63
  ns; with every bound 5 ns shorter it fails on 38 or 39 groups.
- The whole design synthesizes and packs on the device with the frozen pins;
  every port has its pin and I/O standard (`check-pins`); six planted
  faults, one in the constraints, are caught (`check-mutants`). The routed
  crossing check passes on a two-clock design and fails on a planted slow
  bound (`check-crossings`, `check-crossings-bad`). The carry-chain rewrite
  of `flow/synth.sh` matches its RTL in simulation and fails on a planted
  wrong carry start (`check-carry-chains`, `check-carry-chains-bad`).
- CI (`.ci/run` on a fresh clone of commit dca7afe, `make test`, empty
  HOME): 127 checks passed in 6 min 49 s on a 15-core machine, with a
  whole-device route sharing it.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The system clock misses 125 MHz on every routed seed: 86.48 to 117.74
   MHz (`runs/pnr-full.md`, seventh round). The causes found so far and
   their fixes: unregistered block RAM reads from the trigger core into the
   drain (fixed, commit c6bacb6, measured in r22 and r23), the segment
   manager's oldest-ready search (fixed, commit dca7afe, not yet routed),
   and, still open, the SDRAM write-data request through the drain's fill
   logic, the Ethernet transmit reset across the die into the parser, and
   the drain's record-size test from a far length register. The runs used
   `PNR_DIAGNOSE=1` (`--timing-allow-fail`) so that reports are written.
2. Router1 stalls on some placements: it slows to 100 to 340 s per
   thousand arcs with 16,000 to 250,000 arcs left (seed 4 of r21, seeds 1,
   3 and 4 of r22, seed 3 of r23), and these were stopped by hand. `make
   pnr` waits for them up to its four-hour limit; no watch stops them yet.
   Router2 diverges on every seed tried, so it is kept only for its
   congestion maps, and router1 writes none.
3. The trigger clock has little margin: 62.46 to 76.33 MHz on routed seeds,
   missed once by 0.04 MHz (r22 seed 2). The worst paths run from the
   trigger index and the arm request into the combiner's slot and pending
   registers across the trigger core (13 to 14 ns).
4. Out of context the units are synthesized without the carry-chain rewrite
   of `flow/synth.sh`, so their figures include nextpnr's feed cells. The
   Ethernet unit passes 165 MHz on seeds 2 and 5 by about 0.3 MHz, limited by
   the route from its receive FIFO's block RAM to its register.
5. The MDIO master was not placed and routed out of context.
6. The DELAYF model's MOVE edge and DIRECTION polarity, and the IDDRX2F
   ALIGNWD behaviour, are still as recalled: no Lattice note was available
   and no open source describes them. The JTAGG port timing (JTDI registered
   on the rising edge of TCK) follows three open designs, one of them a
   logic-analyser capture, with no vendor document.
7. The flash image flow is checked on small bitstreams in CI; `make
   flash-image` at full size needs a whole-device route that meets timing and
   was not run. What is shown of "a failed update boots the golden image" is
   the layout and boot addresses of the assembled image; the fallback itself
   needs a board (`doc/spec/flash.rst`).
8. The rate run's SDRAM figure, 284.7 MB/s over a window of 27 drains and
   20 reads, was not cross-checked against the burst counts; at a steady
   457.9 records/s the records alone come to 247.6 MB/s
   (`runs/rate-run.md`, commit 3aacf0b).
9. The top-level bench does not check the header's matched symbols and
   channel status bits 1 to 3, the IPv4 identification count, a change of
   MAC, IP address, port or FRAME_PAYLOAD during traffic, the PHY interrupt,
   the flash time limits, lease timeouts in real time, or a reset of the
   control domain alone (`runs/tb-cases.md`).
10. The trigger register slave answers an undefined offset and a write of
    the correction-table bank in use with error code 0 instead of
    0xE0000004.
11. The event copy for the drain takes only what the event list takes, so a
    host that stops reading the event list until it fills also loses
    entries of the copy. A re-arm toggle that arrives during a reset of the
    trigger domain is lost, and the host must arm again.
12. Weak spots of the unit benches: the recovery loop bench does not notice
    a removed stop of the end offsets, no bench reaches the holdoff's
    forgetting after 2^24 samples, `check-calib` does not notice the
    calibration tool skipping the first block of a record, and the Ethernet
    unit bench raises the system reset only together with the control reset,
    so a network clear that ignored a system reset alone would pass it.
13. Not run yet: line coverage, the smoke test on the synthesized netlist,
    the four-state Icarus run of the whole top (four-state runs exist for the
    front end and the Ethernet unit), and the reserve for the sequence
    trigger option (a tenth more compare and qualifier logic).
14. Weak spots found by reading the RTL, not yet fixed or shown by a test:
    the capture unit's training settings (half-bit taps, SYNC nominal tap,
    target latency) can be written while an automatic retrain runs; the
    routed crossing dump follows LUTs only, not carry chains or distributed
    RAM write ports, so a crossing through one of them is not listed; the
    bridge may hand a stale reply to a new request after a system reset
    (not checked); `trig_apply` keeps one replay buffer for all channels,
    which is safe only because the register slave closes each channel's
    group with that channel's own apply marker, pops a command during
    reset without writing it, and has one clock of margin between a SET
    written one clock after its pop and the APPLY popped behind it. The
    drain's event table and the bridge's stores leave a read and a write of
    one address in the same clock undefined (`no_rw_check`); the drain
    repeats a fetch that meets a scan write, and two bridge bench monitors
    check the rule, but the top-level bench has no such monitor. The segment
    manager's registered lookups rely on an operation's slot and leases
    staying stable from its first clock, and the SDRAM controller's step
    counter on power-up following every reset; only old-against-new lockstep
    runs check these. Clearing the Ethernet parser's echo flag never, or
    setting the transmitter's echo stream flag out of priority order, passes
    `tb_eth`.
