# Area of the capture unit

One `adc_capture` placed at 2,681 LUT4 (logic, carry and LUT RAM as nextpnr
counts them), three times the requirements' estimate of 900 per ADC. Most of it
was training logic that is idle in normal operation but was built once per
lane. `capture_lanes` kept the scan state of all eight lanes in flip-flops and
updated it in parallel, and the slip step picked lanes out of those registers
through wide multiplexers. `capture_ctrl` held a second copy of the eight lane
results (256 flip-flops) behind a 32-bit read multiplexer of 21 inputs.

## What we changed

In `capture_lanes` only the stability test still looks at all eight lanes in
every clock. Each lane now has a record (state of the edge search, both edges,
setting, captured bit, slip) in an 8-word LUT memory, and one datapath works
through the lanes. After each tap it reads one record per clock and writes it
back two clocks later, while the delays move and settle for the next tap, so
the tap scan keeps its length. The settings take five clocks per lane and the
slips two. Only the settings (for the delay load) and the slips (for the
regrouping) stay in flip-flops, because they are needed for all lanes at once.

A few smaller rewrites are exactly equivalent to the old logic:

* The stability test compares each word with the one before and checks the
  pattern only on the last word, so `word_first` and the per-clock pattern test
  are gone.
* The edge distance is rounded from its magnitude with two compares (`h` and
  `3h`) instead of four signed compares.
* The bit slip in `capture_lanes` and the sample window in `capture_fifo` are
  two-stage shifters.

`capture_ctrl` no longer takes a 256-bit bus. It drives a lane select into the
lane memory, which the capture side addresses only while it is idle, and copies
the eight records and the two SYNC results into its own 16-word LUT memory, one
word per clock after the done toggle. The register read then takes one memory
output instead of ten 32-bit registers. The sequencer timer is 19 bits, enough
for the 10 ms time-out (500,000 clocks).

In the first in-context run the capture clock reached only 162.05 MHz on
seed 2. The worst path went from `update_lane` through the eight-way pick of
the lane's stability bit into the record update. We now register that bit with
the record read, and the capture clock reaches 194 MHz or more.

## Results

Synthesis with `synth_ecp5 -nowidelut` and place and route by
`flow/ooc/capture.sh`, seeds 1 and 2. LUT4 is the logic count, and the total
adds two LUT4 per CCU2C and six per TRELLIS_DPR16X4 (four RAM and two RAMW), as
in the nextpnr report:

    Info:     Total LUT4s:      2368/83640     2%
    Info:         logic LUTs:   1536/83640     1%
    Info:         carry LUTs:    628/83640     0%
    Info:           RAM LUTs:    136/10455     1%
    Info:          RAMW LUTs:     68/20910     0%
    Info:      Total DFFs:      1155/83640     1%

| Unit | LUT4 | CCU2C | DPR16X4 | FF | Total LUT4 | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|
| `capture_lanes` before | 629 | 122 | 0 | 534 | 873 | 171.5 / 173.3 MHz |
| `capture_lanes` after | 505 | 79 | 10 | 392 | 723 | 211.3 / 204.9 MHz |
| `capture_fifo` before | 275 | 17 | 16 | 189 | 405 | 368.7 / 379.8, read 203.3 / 208.9 MHz |
| `capture_fifo` after | 244 | 17 | 16 | 189 | 374 | 338.2 / 358.3, read 209.3 / 203.0 MHz |
| `capture_align` (unchanged) | 311 | 119 | 0 | 219 | 549 | 104.6 / 111.5 MHz |
| `capture_ctrl` before | 696 | 105 | 0 | 649 | 906 | 176.1 / 182.9 MHz |
| `capture_ctrl` after | 528 | 101 | 8 | 334 | 778 | 188.3 / 186.7 MHz |
| `adc_capture` before | 1,861 | 362 | 16 | 1,555 | 2,681 | see below |
| `adc_capture` after | 1,536 | 314 | 34 | 1,155 | 2,368 | see below |

`adc_capture` placed in context with the trial pins:

| Clock | Target | Before seed 1 / 2 | After seed 1 / 2 |
|---|---|---|---|
| capture | 165 MHz | 149.8 / 129.1 MHz (fail) | 202.3 / 194.3 MHz |
| trigger | 83 MHz | 105.1 / 111.1 MHz | 106.3 / 114.9 MHz |
| control | 66 MHz | 154.5 / 156.4 MHz | 142.7 / 141.7 MHz |

Before the change the capture clock already failed in context on both seeds.
Its worst path ran from `lane_index` to the enable of `lowest` in the slip
step (7.74 ns on seed 2). That step is now fed from registered records. The
worst capture path after the change runs from the registered record to
`pick_tap` (5.15 ns, seed 2). `capture_align` was not changed. Its worst path
still runs from `transition` to `margin` (9.56 ns).

The logic count of the unit fell by 17 % and the flip-flops by 26 %. The LUT
RAM adds 108 LUT4, so the total fell by 12 %, from 2,681 to 2,368. That is
still 2.6 times the estimate.

Checks run on the final tree, with `BUILD=build/capture-area`:

| Check | Result |
|---|---|
| `check-lint-capture`, `check-synth-capture`, `check-unit-ecp5-models`, `check-unit-capture`, `check-lint` | pass |
| `check-unit-capture` | 24 power-ups and 7 directed ones, `index = sample + 114` every time, 70 lanes with a first edge beyond 1.2 ns, 31 slipped, margin 40, raw latency 104 to 108, as before |
| `tb-all` (25 cases) | 25 pass |

The unit testbench now also compares every `LANE` register with the tap of its
`DELAYF` model and the slip in use. A copy of `capture_ctrl` whose lane select
was off by one failed it with 59 errors in all nine trainings of a run with two
power-ups:

    FAIL 125220000 ps: run 0 lane 3: LANE reads tap 12 slip 1, in use tap 84 slip 0

## Behaviour

The training arithmetic and every number in the specification stay as they
were. Lane training takes 28 capture clocks (0.2 us) longer. The results reach
their registers over eight control clocks after lane training ends, and over
two after the SYNC step. In the failed state the timer now stops at the retry
point. The old 24-bit timer wrapped every 335 ms and counted the same failure
again when auto retrain was off. The new timer counts it once.

## Tried and dropped

We also tried one distance unit for the SYNC sweep bookkeeping and the margin
in `capture_align`. Its operand multiplexers cost more than the subtractors it
saved (549 to 572 LUT4 in total). A ramp check with one shared incrementer
saved 6. Neither was kept.

## Not done or not checked

Most of what remains runs in every clock or keeps an exact register rule. We
estimated the parts by removing them from trial copies. In `capture_lanes` the
bit slip, the stability test, the pattern check and the eight setting compares
take about 250 LUT4. The buffer (374) is mostly its read window and pointer
checks. `capture_align` (549) is mostly the SYNC sweep arithmetic and the ramp
check, and the compares of the 24-bit steady and lock counters take about 80.
Counting those times down from the register value would be cheaper. It would,
however, restart the wait when the host writes `STEADY_TIME` or `LOCK_HOLD`,
instead of comparing the time already counted with the new value.

The lane memory is read from the control domain through its asynchronous read
port. The address comes from a control flip-flop and the data goes to a
control flip-flop. The select between the two read addresses changes only when
the capture side starts or ends a training, and the sequencer copies only
after the done toggle, while the capture side is idle. This path is
timed only as part of the control clock and has no testbench assertion of its
own beyond the `LANE` check. The routed delay of the Gray pointer bus was not
checked, as before.
