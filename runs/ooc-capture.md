# Timing of the capture units

The capture logic was synthesized with `synth_ecp5 -nowidelut` and placed and
routed by `flow/ooc/capture.sh`, which runs for each unit:

    yosys -p "read_slang <sources> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json <unit>.json \
      --pre-pack clocks.py --placer static --seed <1|2>

`clocks.py` sets 165 MHz on the capture clock, 83 MHz on the trigger clock and
66 MHz on the control clock. The I/O primitives cannot be placed out of
context (`ERROR: DELAYF 'u_io.u_sync_delay' must be connected directly to top
level input or output`), so the four logic units were timed alone, and the
whole `adc_capture` was placed in context with the ADC 0 pins on trial sites
in bank 7 (data clock on PCLKT7_0, P6). Those sites are only for this run and
are not the pin plan.

## Results

Post-route Fmax, seeds 1 and 2.

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| `capture_lanes` | capture | 165 MHz | 171.5 MHz | 173.3 MHz |
| `capture_fifo` | write (capture) | 165 MHz | 368.7 MHz | 379.8 MHz |
| `capture_fifo` | read (trigger) | 83 MHz | 203.3 MHz | 208.9 MHz |
| `capture_align` | trigger | 83 MHz | 150.9 MHz | 158.7 MHz |
| `capture_ctrl` | control | 66 MHz | 176.1 MHz | 182.9 MHz |
| `adc_capture` in context | capture | 165 MHz | 166.7 MHz | 171.5 MHz |
| `adc_capture` in context | trigger | 83 MHz | 150.2 MHz | 145.7 MHz |
| `adc_capture` in context | control | 66 MHz | 156.5 MHz | 160.3 MHz |

In context the capture clock passes with little margin on seed 1 (166.7 MHz
against 165 MHz). All other ports of the unit were placed by nextpnr on free
pins (`--lpf-allow-unconstrained`), which stretches some paths to the ports,
so these figures are only a first look. The packer accepted every primitive:

    Info: IOLOGIC component u_io.u_sync_delay connected to PIO Bel X0/Y20/PIOA
    Info: IOLOGIC component u_io.g_lane[0].u_delay connected to PIO Bel X0/Y26/PIOA

Worst paths, seed 1:

* `capture_lanes`: `centred` to the enable of `lowest`, 5.83 ns, in the
  per-lane slip computation.
* `capture_align`: `tap` through the step comparison to the enable of
  `transition`, 6.63 ns.
* `capture_ctrl`: `timer` to the enable of `state`, 5.68 ns.
* `capture_fifo`: synchronized write pointer through the distance and band
  compare to `pair_ok`, 4.92 ns.

## Resources

| Unit | LUT4 and carry (COMB) | FF | LUT RAM (RAMW) | EBR | Multipliers |
|---|---|---|---|---|---|
| `capture_lanes` | 997 | 534 | 0 | 0 | 0 |
| `capture_fifo` | 431 | 189 | 16 | 0 | 0 |
| `capture_align` | 522 | 202 | 0 | 0 | 0 |
| `capture_ctrl` | 960 | 649 | 0 | 0 | 0 |
| total per ADC | 2,910 | 1,574 | 16 | 0 | 0 |

Synthesis of the whole unit reports 1,810 LUT4, 318 CCU2C, 16 TRELLIS_DPR16X4
and 1,537 flip-flops. The requirements estimate 900 LUTs per ADC with no RAM
and no multipliers, so we are at about three times the estimate. The largest
parts are the per-lane scan state and edge arithmetic of the lane training,
and in the control domain the 24-bit timers with their compares, the register
read multiplexer and the copy of the lane results. Nothing was cut to reach the
estimate.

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
scan. A run between the second and third rows was made while a second copy of
the script wrote to the same directory, and its figures were dropped.

## Not checked

The routed delay of the Gray pointer bus (`*_gray`) against the 8 ns capture
period was not checked, because the release flow that bounds routed crossing
delays does not exist yet. Hold was not reported separately in these runs.
