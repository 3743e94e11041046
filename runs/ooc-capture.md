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
| `capture_lanes` | capture | 165 MHz | 211.3 MHz | 204.9 MHz |
| `capture_fifo` | write (capture) | 165 MHz | 338.2 MHz | 358.3 MHz |
| `capture_fifo` | read (trigger) | 83 MHz | 209.3 MHz | 203.0 MHz |
| `capture_align` | trigger | 83 MHz | 104.6 MHz | 111.5 MHz |
| `capture_ctrl` | control | 66 MHz | 188.3 MHz | 186.7 MHz |
| `adc_capture` in context | capture | 165 MHz | 202.3 MHz | 194.3 MHz |
| `adc_capture` in context | trigger | 83 MHz | 106.3 MHz | 114.9 MHz |
| `adc_capture` in context | control | 66 MHz | 142.7 MHz | 141.7 MHz |

These figures are for the tree after the lane training was reworked to handle
one lane at a time, and after the SYNC step search below tap 0 was added to
`capture_align`, which lowered that unit from 150.9 MHz to 104.6 MHz. The
same search had pulled the capture clock in context down to 149.8 and
129.1 MHz before the rework. All other ports of the unit were placed by
nextpnr on free pins (`--lpf-allow-unconstrained`), which stretches some paths
to the ports, so these figures are only a first look. The packer accepted
every primitive:

    Info: IOLOGIC component u_io.u_sync_delay connected to PIO Bel X0/Y20/PIOA
    Info: IOLOGIC component u_io.g_lane[0].u_delay connected to PIO Bel X0/Y26/PIOA

Worst paths, seed 1:

* `capture_lanes`: the registered lane record through the setting adders to
  `pick_tap`, 4.73 ns.
* `capture_align`: `transition` through the launch tap and the margin
  compares to `margin`, 9.56 ns.
* `capture_ctrl`: `state` to `timer`, 5.31 ns.
* `capture_fifo`: `sub_word` through the offset sum to `read_pointer`,
  4.78 ns.

## Resources

| Unit | LUT4 and carry (COMB) | FF | LUT RAM (RAMW) | EBR | Multipliers |
|---|---|---|---|---|---|
| `capture_lanes` | 807 | 392 | 10 | 0 | 0 |
| `capture_fifo` | 400 | 189 | 16 | 0 | 0 |
| `capture_align` | 685 | 219 | 0 | 0 | 0 |
| `capture_ctrl` | 832 | 334 | 8 | 0 | 0 |
| `adc_capture` in context | 2,658 | 1,155 | 34 | 0 | 0 |

Synthesis of the whole unit reports 1,536 LUT4, 314 CCU2C, 34 TRELLIS_DPR16X4
and 1,155 flip-flops, 2,368 LUT4 in all when every CCU2C counts as two and
every RAM as six. The requirements estimate 900 LUTs per ADC with no RAM and
no multipliers, so we are at about 2.6 times the estimate. The lane records
and the register copies of the results sit in LUT RAM. The largest parts left
are the SYNC sweep arithmetic, the buffer read window and the lane logic that
runs in every capture clock. Nothing was cut to reach the estimate.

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
time, and the unit reaches 205 to 211 MHz. A run between the second and third rows was made while a second copy of
the script wrote to the same directory, and its figures were dropped.

## Not checked

The routed delay of the Gray pointer bus (`*_gray`) against the 8 ns capture
period was not checked, because the release flow that bounds routed crossing
delays does not exist yet. Hold was not reported separately in these runs.
