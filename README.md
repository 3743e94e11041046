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

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: trigger chain arithmetic, registers and event list, segment manager |
| `doc/interface.rst` | top-level ports with pins and I/O standards, register map, bus protocol |
| `doc/spec/clocks.rst` | clocks, resets and every clock crossing, with the release check rule |
| `doc/spec/capture.rst` | LVDS capture, lane and SYNC training, elastic buffer, retrain |
| `doc/spec/host_protocol.rst` | UDP command, reply and readout formats, replay rules |
| `doc/spec/model.rst`, `doc/spec/statistics.rst` | the model's interface and the generator and statistics |
| `doc/spec/verification.rst` | the top-level testbench, its cases and what they cover |
| `doc/spec/mutants.rst` | planted faults that CI must catch |
| `doc/design_review.rst` | the review table: failing case, severity, fix, covering test |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls after installing what it needs, is

    make test

It runs every check in `tests/checks.txt` (model unit tests, generator,
documents, lint, unit testbenches, synthesis of each unit and of the whole
design with a pack for the device, the pin check, the Murphi planted-fault
check, the 25 top-level testbench cases against the model, and the planted
faults of `tests/mutants.tsv`), several at a time, and ends with
`checks: N passed, M failed`. A single check is `make check-NAME`. Checks
listed in `tests/known_misses.txt` are expected to fail, are reported as
misses, and fail the run if they pass. Build outputs go to `$(BUILD)`,
`build/` by default.

Full-size runs are outside CI:

| Command | What it runs |
|---|---|
| `make pnr` | whole-device place and route on the committed seed and three others, with the clock and crossing reports and a placement picture |
| `make model` | the Murphi models of the segment and command protocol (needs `rumur`) |
| `make stats` | the model statistics: trigger time RMS, code-density DNL and INL, loop lock |
| `make ooc-front`, `ooc-loop`, `ooc-symbol`, `ooc-capture`, `ooc-top` | each unit placed and routed alone against its clock |

The tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13. `.ci/run`
installs `rumur` and `docutils` where they are missing.

## Status

Figures below name the record in `runs/` that they come from. They were
taken on the tree of the commit that last changed this README.

Met:

- The bit-exact model, the link generator and their unit tests pass, and all
  25 top-level testbench cases match the model on every record, with every
  accepted record read back sample by sample (`runs/tb-cases.md`). A model
  with one rounding changed fails the comparison (`check-tb-bad`).
- Trigger time error on clean 125 Mb/s edges: 0.0024 sample RMS with the
  code-density correction table, against the 1/16-sample target
  (`runs/stats-timing.md`).
- Every trigger-domain unit meets about 83 MHz out of context, and the capture
  logic about 165 MHz (`runs/ooc-*.md`, `runs/ooc-trig_apply.md`).
- SYNC training gives one latency on every channel over 31 random power-ups in
  the capture testbench and three in the top-level case (`runs/capture-sync-fix.md`).
- The Murphi models finish with every property checked, and five planted
  protocol faults are caught (`doc/spec/segments.rst`).
- The whole design synthesizes, packs, places and routes on the device with
  the frozen pins, each channel in its own quadrant (`runs/pnr-full.md`;
  timing not met, see the known issues);
  every port has its pin and I/O standard (`check-pins`); six planted faults,
  one in the constraints, are caught (`check-mutants`).
- CI (`.ci/run` on a fresh clone, `make test`) passed 65 checks in 11 min
  13 s on this machine (15 cores).

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The SDRAM controller, segment manager and drain are not built; a
   placeholder holds the SDRAM pins idle behind their I/O registers.
   Segments and readout exist as the specification and the Murphi models.
   The drain also needs from the trigger core an event copy, the trigger
   record held while frozen and an arm gated by the drain (see the SDRAM
   specification), which the core does not have yet.
2. The Ethernet MAC with IPv4, ARP, ICMP and UDP and the register bridge are
   not built; a placeholder holds the RGMII pins idle behind their I/O cells.
   In the host protocol, a repeat that arrives queued behind a new command
   while a long command runs is answered twice.
3. The flash writer with the golden-region guard and the golden image flow
   (`ecpmulti`) are not built; the flash pins sit behind `USRMCLK` and a
   placeholder. The MDIO master is a placeholder.
4. With the identity correction table the trigger time error is 0.0829 sample
   RMS, which misses the 1/16-sample target; the target is met only with a
   table built from a code-density histogram. The image has no histogram
   counter of its own, so the table for a board must come from outside it.
5. The design takes 63,972 of 83,640 LUT4 (76 %, 82 % of the logic cells
   after packing) before the SDRAM controller and Ethernet exist, against
   the requirements' estimate of 51,800 (62 %). Recovery loop about 4,060
   logic cells against 2,200, edge detector about 2,410 against 2,000, LVDS
   capture about 2,400 against 900 per ADC, and the trigger core's
   `trig_apply` about 2,900 that the estimate has no line for
   (`runs/ooc-*.md`, `runs/capture-area.md`). nextpnr adds about 5,600 logic
   cells as feed-in and feed-out cells of carry chains. Nothing was cut to
   match the estimate.
6. RAM use exceeds the estimate by four EBRs per channel: the correction
   table takes three EBRs (one per lookup slot) and the ring two more for
   the valid state of each word (161 of 208 in all, 39 per channel against
   35).
7. Timing is not met on the whole device (`runs/pnr-full.md`). The first
   finished route (HeAP and router2, seed 1, netlist of commit c22d212)
   reaches 57.95 MHz on the trigger clock against 62.5 and 74.93 MHz on the
   system clock against 125; every capture clock, the control, Ethernet
   receive and JTAG clocks are met. The trigger clock's worst path is a
   routing detour inside a filter next to its multipliers; the system
   clock's was the reset gate of the ring reads, which is gone in the
   current netlist. Router2 converges on some seeds only: on the current
   netlist (commit a1824ce) seeds 1 and 3 to 7 diverged and were stopped,
   with the overuse concentrated in channel 0's quadrant, and seed 2 had no
   overuse but had not finished its timing-driven rip-up when it was
   stopped. Three crossings exceed their 7 ns bound by up to 0.75 ns in the
   finished route.
8. Hold time was analysed only where nextpnr reports it. The JTAG debug
   master misses hold on two of five out-of-context seeds
   (`runs/ooc-jtag_bus_master.md`); the finished whole-device routes
   reported no hold violation.
9. The SYNC launch flop sits in the fabric, not in an I/O register, so its
   delay to the pad is part of the calibrated nominal phase, which a real
   board must calibrate for itself (the reset value of 16 taps holds for the
   testbench board).
10. The DELAYF and JTAGG simulation models take some port behaviour (the
    MOVE edge and DIRECTION polarity of DELAYF, the JTAGG decode edge) from
    the technical notes as recalled, not as read.
11. After a reset of the trigger domain alone the chains return to their
    reset settings while the control-domain register file keeps the host's
    values, so the host must apply the settings again.
12. The crossing check of the place-and-route summary sees only the worst
    path of each clock pair, as nextpnr reports it. In the finished routes
    those are reset requests into the first flop of a synchronizer, so a
    gray or handshake bus behind them is not checked on its own, and the
    pair counts as missed even when the bus meets its bound. There is no CI
    check of these routed delays.
13. Not run yet: the full-length rate runs, line coverage, the smoke test on
    the synthesized netlist, and the four-state Icarus run of the whole top
    (four-state runs exist for units only). The reserve for the sequence
    trigger option (a tenth more compare and qualifier logic) was not tried.
14. The recovery loop assumes a nominal period of 3 to 512 samples, as the
    specification allows, but the register path accepts any 32-bit value;
    from about 1,008 samples the loop's 30-bit end offsets overflow. The host
    must keep the period in range.
