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
check, the 24 top-level testbench cases against the model, and the planted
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

Figures below name the record in `runs/` that they come from, at the commit
that this README was last updated with.

Met:

- The model, the generator and their unit tests; every model record matches
  the RTL in 23 of 24 top-level cases (`runs/tb-cases.md`).
- Trigger time error on clean 125 Mb/s edges: 0.0024 sample RMS with the
  code-density correction table loaded, against the 1/16-sample target
  (`runs/stats-timing.md`).
- Every trigger-domain unit meets about 83 MHz out of context, and the capture
  logic about 165 MHz (`runs/ooc-*.md`).
- The Murphi models finish with every property checked (`doc/spec/segments.rst`).
- The whole design synthesizes and packs for the device with the frozen pins.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The SDRAM controller and segment manager are not built; a placeholder holds
   the SDRAM pins idle behind their I/O registers. Segments, the drain and
   readout exist only as the specification and the Murphi models.
2. The Ethernet MAC with IPv4, ARP and UDP and the register bridge are not
   built; a placeholder holds the RGMII pins idle behind their I/O cells.
3. The flash writer with the golden-region guard and the golden image flow
   (`ecpmulti`) are not built; the flash pins sit behind `USRMCLK` and a
   placeholder. The MDIO master is a placeholder.
4. `tb-sync_powerup` fails: an ADC whose SYNC latch skew is 1.65 ns trains one
   sample off the other channels (listed in `tests/known_misses.txt`).
5. With the identity correction table the trigger time error is 0.0829 sample
   RMS, which misses the 1/16-sample target; the target is met only with a
   table built from a code-density histogram. The histogram is taken by the
   model; the image has no histogram counter of its own, so a table for a
   board must come from outside the image.
6. LUT counts exceed the requirements' estimates: recovery loop about 4,900
   against 2,200, edge detector about 3,400 against 2,000, LVDS capture about
   2,900 against 900 per ADC (`runs/ooc-*.md`). Nothing was cut to match.
7. RAM use exceeds the estimate by seven EBRs per channel at most: the
   correction table takes three EBRs (one per lookup slot) and the ring two
   more for the valid state of each word.
8. Hold time was not analysed; the nextpnr runs report setup.
9. The SYNC launch flop sits in the fabric, not in an I/O register, so its
   delay to the pad is part of the calibrated nominal phase and can change
   from build to build.
10. The DELAYF simulation model takes the MOVE edge and the DIRECTION polarity
    from the technical note as recalled, not as read; they were not checked
    against the document.
11. After a reset of the trigger domain alone the chains return to their reset
    settings while the control-domain register file keeps the host's values,
    so the host must apply the settings again.
12. Not run yet: the full-length rate runs, line coverage, the smoke test on
    the synthesized netlist, and the four-state Icarus run of the whole top
    (four-state runs exist for units only).
