# Timing of the capture units

The capture logic was synthesized with `synth_ecp5 -nowidelut` and placed and
routed by `flow/ooc/capture.sh` (`make ooc-capture`), which runs for each unit:

    yosys -p "read_slang <sources> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json <unit>.json \
      --pre-pack clocks.py --placer static --seed <1|2>

`capture_fifo` is placed with `--placer heap` since its buffer went into block
RAM, because the static placer no longer legalises its flip-flops when the
buffer is placed alone. Its flip-flop overlap stayed at 24.2 % until we
stopped the runs, after several minutes on seed 1 and 3 minutes on seed 2,
while HeAP places the unit in 3 s. The whole design is placed with HeAP too.

`clocks.py` sets 165 MHz on the capture clock, 83 MHz on the trigger clock and
66 MHz on the control clock. The I/O primitives cannot be placed out of
context (`ERROR: DELAYF 'u_io.u_sync_delay' must be connected directly to top
level input or output`), so the four logic units were timed alone, and the
whole `adc_capture` was placed in context with the ADC 0 pins on trial sites
in bank 7 (data clock on PCLKT7_0, P6). Those sites are only for this run and
are not the pin plan. All other ports of the unit were placed by nextpnr on
free pins (`--lpf-allow-unconstrained`), which stretches some paths to the
ports, so the in-context figures are only a first look.

## Third round

Post-route Fmax, seeds 1 and 2, with the block RAMs and the other changes of
the third round in `runs/capture-area.md`. Both columns come from the same
script, before on the tree of commit 98799d2 and after on that tree with the
capture files replaced. The buffer before was placed with the static placer,
as the script did then.

| Unit | Clock | Target | Before seed 1 / 2 | After seed 1 / 2 |
|---|---|---|---|---|
| `capture_lanes` | capture | 165 MHz | 224.1 / 205.4 MHz | 210.1 / 203.2 MHz |
| `capture_fifo` | write (capture) | 165 MHz | 338.2 / 358.3 MHz | 248.0 / 254.1 MHz |
| `capture_fifo` | read (trigger) | 83 MHz | 209.3 / 203.0 MHz | 196.2 / 195.5 MHz |
| `capture_align` | trigger | 83 MHz | 131.4 / 139.3 MHz | 110.0 / 117.2 MHz |
| `capture_ctrl` | control | 66 MHz | 163.0 / 171.8 MHz | 175.5 / 170.1 MHz |
| `adc_capture` in context | capture | 165 MHz | 193.8 / 193.6 MHz | 205.1 / 197.8 MHz |
| `adc_capture` in context | trigger | 83 MHz | 142.7 / 134.8 MHz | 106.4 / 104.7 MHz |
| `adc_capture` in context | control | 66 MHz | 164.5 / 160.5 MHz | 157.6 / 147.9 MHz |

Every clock meets its target on both seeds. The trigger clock lost most,
because the sweep now picks the nearer candidate before it compares it with
the best distance, which puts a multiplexer and a second compare in series.
It keeps 2.6 ns of slack in context. Worst paths after the change, seed 1:

* `capture_lanes`: the registered lane record through the setting adders to
  `pick_tap`, 4.76 ns.
* `capture_fifo`: write clock from the synchronized sub-word offset through
  the write-side shift to the data input of the RAM, 4.03 ns. Read clock from
  the RAM output to `read_block`, 5.10 ns, of which 4.26 ns is in the RAM and
  its output.
* `capture_align`: `tap` through both candidate distances and the compare with
  the best one to the enable of `best_distance`, 9.10 ns.
* `capture_ctrl`: `state` to the reset of `timer`, 5.70 ns.
* `adc_capture` in context: capture clock from the lane record to `pick_tap`
  (4.88 ns), trigger clock from `tap` to the enable of `transition` (9.40 ns),
  control clock within `timer` (6.34 ns).

In an earlier run of the third round the capture clock reached only
166.9 MHz in context on seed 1. Its worst path was the lane check after the
delay load, which ABC had built as a chain of seven LUTs from `sample_word` to
the enable of `check_ok`. The check now compares the word with its two allowed
values, and that path left the top of the report.

### Resources of the third round

Synthesis of each unit alone (second round in parentheses). Block RAM is
`DP16KD`.

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | Block RAM | FF |
|---|---|---|---|---|---|
| `capture_lanes` | 452 (479) | 45 (48) | 8 (8) | 0 (0) | 309 (309) |
| `capture_fifo` | 111 (244) | 17 (17) | 0 (16) | 2 (0) | 132 (189) |
| `capture_align` | 345 (299) | 82 (113) | 0 (0) | 0 (0) | 217 (218) |
| `capture_ctrl` | 504 (496) | 95 (95) | 0 (8) | 1 (0) | 328 (334) |
| `adc_capture` in context | 1,337 (1,463) | 239 (272) | 8 (32) | 3 (0) | 1,008 (1,072) |

`capture_align` has more LUT4 and 31 fewer `CCU2C`, because the ramp check now
works on the low and high bits in LUTs. The in-context row is the netlist of
`check-pack-capture`.

## Second round

Post-route Fmax, seeds 1 and 2, on the tree with the SYNC launch register in
its I/O cell and the area changes of the second round in `runs/capture-area.md`.
The previous figures are from the same script on the tree of commit 77e2c1d,
run again for this record.

| Unit | Clock | Target | Before seed 1 / 2 | After seed 1 / 2 |
|---|---|---|---|---|
| `capture_lanes` | capture | 165 MHz | 211.3 / 204.9 MHz | 224.1 / 205.4 MHz |
| `capture_fifo` | write (capture) | 165 MHz | 338.2 / 358.3 MHz | 338.2 / 358.3 MHz |
| `capture_fifo` | read (trigger) | 83 MHz | 209.3 / 203.0 MHz | 209.3 / 203.0 MHz |
| `capture_align` | trigger | 83 MHz | 104.6 / 111.5 MHz | 131.4 / 139.3 MHz |
| `capture_ctrl` | control | 66 MHz | 188.3 / 186.7 MHz | 163.8 / 183.1 MHz |
| `adc_capture` in context | capture | 165 MHz | 202.3 / 194.3 MHz | 196.0 / 193.5 MHz |
| `adc_capture` in context | trigger | 83 MHz | 106.3 / 114.9 MHz | 122.7 / 130.3 MHz |
| `adc_capture` in context | control | 66 MHz | 142.7 / 141.7 MHz | 163.1 / 148.2 MHz |

`capture_fifo` was not changed and gave the same netlist. `capture_align` no
longer computes both margins in one clock, which was its worst path before
(`transition` to `margin`, 9.56 ns). The SYNC launch register now drives only
its delay, and the packer accepted every primitive as before:

    Info: IOLOGIC component u_io.u_sync_delay connected to PIO Bel X0/Y20/PIOA

Worst paths after the change, seed 1:

* `capture_lanes`: the registered lane record through the setting adders to
  `pick_tap`, 4.46 ns.
* `capture_align`: `count` through the shared margin distance to the enable
  of `margin`, 7.62 ns.
* `capture_ctrl`: `state` to the reset of `timer`, 6.10 ns.
* `adc_capture` in context: capture clock from `count` to the enable of
  `delay_move` (5.11 ns), trigger clock from `tap` through the step candidates
  to `launch_before` (8.16 ns).

### Resources

Synthesis of each unit alone, after the change (before in parentheses).

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF |
|---|---|---|---|---|
| `capture_lanes` | 479 (505) | 48 (79) | 8 (10) | 309 (392) |
| `capture_fifo` | 244 (244) | 17 (17) | 16 (16) | 189 (189) |
| `capture_align` | 299 (311) | 113 (119) | 0 (0) | 218 (219) |
| `capture_ctrl` | 487 (528) | 95 (101) | 8 (8) | 334 (334) |
| `adc_capture` in context | 1,470 (1,536) | 273 (314) | 32 (34) | 1,072 (1,155) |

The nextpnr count of the unit in context, seed 1:

    Info:     Total LUT4s:      2208/83640     2%
    Info:         logic LUTs:   1470/83640     1%
    Info:         carry LUTs:    546/83640     0%
    Info:           RAM LUTs:    128/10455     1%
    Info:          RAMW LUTs:     64/20910     0%
    Info:      Total DFFs:      1072/83640     1%

## Closure of `capture_lanes`

The first run missed 165 MHz by a wide margin. The slip computation took the
smallest captured bit of all eight lanes in one clock and subtracted it in the
same clock. These steps only run once per training, so we spread them over
more clocks, one lane at a time, and registered the selected scan entry and
the rounded edge distance.

| Change | Seed 1 | Seed 2 |
|---|---|---|
| all lanes in one clock | 83.6 MHz | not run |
| one lane per clock | 95.7 MHz | 96.0 MHz |
| three clocks per lane, scan entry registered | 131.3 MHz | 126.2 MHz |
| four clocks per lane, rounding registered | 171.5 MHz | 173.3 MHz |

The training takes 32 more capture clocks, which is nothing next to the tap
scan. Since then the lane arithmetic works on one registered lane record at a
time. A run between the second and third rows was made while a second copy of
the script wrote to the same directory, and its figures were dropped.

## Not checked

The routed delay of the Gray pointer bus (`*_gray`) against the 8 ns capture
period was not checked, because the release flow that bounds routed crossing
delays does not exist yet. Hold was not reported separately in these runs.
The clock-to-out of the block RAMs (about 4.1 ns) is inside the figures
above, but where the placer puts the three RAMs of each ADC in the whole
design was not checked. The in-context run does not report where the SYNC
register went. That is checked by `check-pack-capture` on the ADC 0 pins of
the pin plan and on the packed whole design (`runs/capture-area.md`).

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-capture` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| capture_lanes | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 165.0) | 210.1 / 212.4 | 203.2 / 221.8 |
| Logic cells (TRELLIS_COMB) | 638 / 616 | |
| Flip-flops | 309 / 309 | |

| capture_fifo | seed 1 | seed 2 |
|---|---|---|
| `write_clk` Fmax (MHz, target 165.0) | 248.0 / 250.4 | 254.1 / 252.2 |
| `read_clk` Fmax (MHz, target 83.0) | 196.2 / 195.7 | 195.5 / 195.5 |
| Logic cells (TRELLIS_COMB) | 171 / 151 | |
| Flip-flops | 132 / 132 | |

| capture_align | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.0) | 110.0 / 107.6 | 117.2 / 108.2 |
| Logic cells (TRELLIS_COMB) | 607 / 549 | |
| Flip-flops | 217 / 217 | |

| capture_ctrl | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 66.0) | 175.5 / 168.2 | 170.1 / 161.2 |
| Logic cells (TRELLIS_COMB) | 744 / 712 | |
| Flip-flops | 328 / 328 | |

| adc_capture | seed 1 | seed 2 |
|---|---|---|
| `clk_ctrl` Fmax (MHz, target 66.0) | 115.7 / 149.0 | 122.6 / 153.9 |
| `adc_clk` Fmax (MHz, target 165.0) | 208.1 / 205.3 | 182.2 / 199.6 |
| `clk_trig` Fmax (MHz, target 83.0) | 112.1 / 111.3 | 105.5 / 109.2 |
| Logic cells (TRELLIS_COMB) | 2,091 / 1,957 | |
| Flip-flops | 1,010 / 1,010 | |

Every unit lost between 20 and 134 logic cells. Five chains of `adc_capture`, `capture_align` and `capture_lanes` have a carry out read in the middle and were kept as they were. The control clock of `adc_capture` in context rose from 116 to 123 MHz to 149 to 154 MHz, and `capture_align` lost 2 to 9 MHz. Every clock meets its target on both seeds.
