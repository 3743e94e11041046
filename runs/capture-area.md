# Area of the capture unit

One `adc_capture` placed at 2,681 LUT4 (logic, carry and LUT RAM as nextpnr
counts them), three times the requirements' estimate of 900 per ADC. Most of it
was training logic that is idle in normal operation but was built once per
lane. `capture_lanes` kept the scan state of all eight lanes in flip-flops and
updated it in parallel, and the slip step picked lanes out of those registers
through wide multiplexers. `capture_ctrl` held a second copy of the eight lane
results (256 flip-flops) behind a 32-bit read multiplexer of 21 inputs.

Three rounds of changes brought it to 1,863 in context, with three EBRs, and
1,809 per ADC in the synthesized whole design, still twice the estimate. The
first two rounds are below as they were recorded, the third follows them.

## First round

### What we changed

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

### Results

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

### Behaviour

The training arithmetic and every number in the specification stay as they
were. Lane training takes 28 capture clocks (0.2 us) longer. The results reach
their registers over eight control clocks after lane training ends, and over
two after the SYNC step. In the failed state the timer now stops at the retry
point. The old 24-bit timer wrapped every 335 ms and counted the same failure
again when auto retrain was off. The new timer counts it once.

### Tried and dropped

We also tried one distance unit for the SYNC sweep bookkeeping and the margin
in `capture_align`. Its operand multiplexers cost more than the subtractors it
saved (549 to 572 LUT4 in total). A ramp check with one shared incrementer
saved 6. Neither was kept.

### Not done or not checked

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

## Second round

The first round left about 2,300 LUT4 per ADC in the synthesized whole design
(6,123 logic, 2,536 in carry and 544 as RAM for the four ADCs). We looked for
logic whose cost came from the way it was built rather than from what it does:
per-lane copies of arithmetic that runs once per training, record fields kept
after their last use, and control that was wider than its job.

### What we changed

`capture_lanes` loaded the delays by comparing the step count with the setting
of every lane in every step, so it kept the eight settings in flip-flops (56)
with eight 8-bit compares behind them. The lanes now take turns at one
comparator, one lane per clock straight from the lane memory, and each `MOVE`
is high for four clocks and low for four. The load takes 8.2 us instead of
4.1 us.

The lane record kept the last stable tap after the scan and the captured bit
after the slip step, although neither is used again. The setting now takes the
place of the last stable tap and the slip that of the captured bit, so the
record has 29 bits instead of 38 and fits in eight `DPR16X4` instead of ten.
The clear of a record is written last in its process, so that it maps onto the
reset of the write data register instead of a multiplexer input.

The edge distance was rounded to whole bits by comparing it with h and with 3h,
which kept 3h in a register with an adder to make it. It now subtracts h once
and compares the rest with 2h, which is h shifted.

`capture_align` computed the margin to the first and to the last step seen in
the same clock, with two distance units and a compare. It now uses one unit
over the two clocks of the delay load that follows. This was also the worst
path of the unit (9.56 ns), which now reaches 131 MHz or more.

`capture_ctrl` assigned its 19-bit timer in nearly every state, which built a
multiplexer tree in front of it. The timer is now one increment with a clear
and a hold. The release guard of 8 clocks is an OR of the upper timer bits
instead of a compare along the whole timer, and the 24-bit steady and lock
counters stop on the carry out of their increment instead of an all-ones
compare.

Moving the SYNC launch flop into its I/O cell (see the LVDS capture
specification) takes one more flip-flop out of the fabric.

### Results

Whole design synthesized by `flow/synth.sh` on the tree of commit 77e2c1d with
only the capture files replaced, and counted by `flow/area.py`:

| Four ADCs | LUT4 logic | LUT4 in carry | LUT4 as RAM | FF | LUT4 per ADC |
|---|---|---|---|---|---|
| before | 6,123 | 2,536 | 544 | 4,599 | 2,300 |
| after | 5,850 | 2,240 | 512 | 4,267 | 2,150 |

    | LVDS capture and lane training | 4 | 5,850 | 2,240 | 512 | 4,267 | 0 | 0 | 2,150 | 900, 0, 0 |

The whole design packs at 63,307 LUT4 instead of 63,874. `adc_capture` placed
in context with the trial pins of `flow/ooc/capture.sh`, seeds 1 and 2 (nextpnr
adds two RAMW LUT4 per `DPR16X4` to its total):

| | Logic | Carry | RAM | RAMW | Total LUT4 | FF | Capture | Trigger | Control |
|---|---|---|---|---|---|---|---|---|---|
| before | 1,536 | 628 | 136 | 68 | 2,368 | 1,155 | 202.3 / 194.3 MHz | 106.3 / 114.9 MHz | 142.7 / 141.7 MHz |
| after | 1,470 | 546 | 128 | 64 | 2,208 | 1,072 | 196.0 / 193.5 MHz | 122.7 / 130.3 MHz | 163.1 / 148.2 MHz |

The capture clock keeps more than 165 MHz on both seeds. The figures of each
unit alone are in `runs/ooc-capture.md`. In all, the unit is 6.5 % smaller in
the whole design and 6.8 % in context, and has 7 % fewer flip-flops.

### Behaviour

The training arithmetic, every register and every number of the specification
stay as they were, except that lane training takes 38.8 us instead of 34.7 us
and a full training about 121 us instead of 116 us (sequencer trace of the
unit testbench, one power-up). The margin reaches its register during the
delay load, long before the done toggle. The unit testbench prints the same
training results as before on all 31 power-ups (taps, slips, SYNC steps,
launches, margins, raw latencies, offsets and index = sample + 114); only the
retune stop is seen after 124 trigger clocks instead of 123.

### Tried and dropped

Changes are in LUT4 as counted above (logic, two per `CCU2C`, four per
`DPR16X4`). ABC moves the in-context figure by up to about 10 LUT4 for changes
that should not matter, so we kept only what gained in context.

| Trial | Measured on | Change |
|---|---|---|
| constant compares written as bit tests (serial port bit count, sequencer state range, buffer limits, SYNC window, latency range) | each unit alone | −4 to +5 per unit, Yosys already reduces them |
| buffer limits of 2 and 24 words folded into the band registers | units alone | +15 in `capture_align`, −3 in `capture_fifo` |
| read data chosen by the low offset bits, with one range check | `capture_ctrl` alone, in context | −14, +8 |
| ramp check split into the low three bits and the high part against the first and last sample | `capture_align` alone | −2 |
| SYNC step distances kept as counters along the sweep | `capture_align` alone | +18 |
| SYNC and latency results in flip-flops, which removes the copy multiplexer | in context | −11, with 55 more flip-flops |
| 16-bit monitor counter saturated by its carry out | in context | −1 |
| ramp check without carry chains (b is a + 1 when b + ~a is zero) | `capture_align` alone | +3 |

Sharing one adder for the once-per-lane arithmetic was not tried again. In the
first round its operand multiplexers cost more than the adders they saved, and
on this device an adder costs one LUT4 per bit, like a 2:1 multiplexer.

### Where the rest goes

Trial removals in context, which size the parts but are not working designs:
the buffer read window and word-pair swap take about 195, the ramp check of the
SYNC measurement 113, the bit slip of the eight lanes about 104 with the
flip-flops that feed it, and the compares of the steady, lock and window
counters with their registers 63. The carry chains of `capture_ctrl` (about
88 `CCU2C`, 176 LUT4) are the 24-bit steady and lock counters and their compares,
the 19-bit timer and the 16-bit monitor and retrain counters. Reading back the
configuration registers costs about 100. Each of these runs in every clock or
keeps an exact register rule.

Two larger steps remain open. Each `IDDRX2F` has its own `ALIGNWD`, which could
take the bit slip out of the fabric, but its behaviour in our model comes from
the technical notes as recalled, so we did not build on it. Counting the
steady and lock times down from their registers would save about 60, but would
restart the wait when the host writes `STEADY_TIME` or `LOCK_HOLD`.

### Checks

Run on the final tree with the build folder of this work:

| Check | Result |
|---|---|
| `check-lint-capture`, `check-synth-capture`, `check-unit-ecp5-models` | pass |
| `check-unit-capture` | pass, 24 and 7 power-ups, results as above; 4,824 SYNC launches and all 256 register offsets checked |
| `check-pack-capture` | pass; with `syn_useioff` removed it fails (`OUTREG.OUTREGMODE is 'unset'`) |
| whole design packed with `constraints/dso.lpf`, SYNC check on all four ADCs | pass; the same check on the netlist of 77e2c1d fails on all four |
| `ooc-capture`, seeds 1 and 2 | every clock meets its target |
| top-level cases `sync_powerup`, `stop_1us`, `stop_long`, `pll_unlock` | pass on the tree of 77e2c1d with the capture files replaced, and again on a later tree with changes to other units; in `sync_powerup` every channel gets index = ADC sample − 10,458 |

### Not done or not checked

The other top-level cases, the planted faults and the crossing check were not
run. Whole-device place and route was not run. The delay from the SYNC output
register through its `DELAYF` to the pad is fixed by the cell but is not
reported by nextpnr, so it was not measured.

## Third round

The second round left 2,199 LUT4 in context (2,208 as it was recorded, on an
earlier tree). This round moves the two memories whose read is registered
anyway into block RAM, takes the sub-word window of the buffer from the read
side to the write side, and rewrites a few compares and a record whose cost
came from the way they were written.

### What we changed

The elastic buffer is block RAM. Its read was already registered, so the RAM's
read register takes the place of the pair register. We keep two copies of the
32 words and write the second one address lower, so one read address gives the
word at the read pointer and the one after it, at either parity. The even and
odd LUT memories, the swap of the word pair and the second read address are
gone.

The read side moved its output back by 0 to 3 samples with a window over the
current and the previous word pair, 64 bits wide. The write side now does it on
32 bits. Each word is written late by the sub-word offset, its first samples
taken from the word before, and the read side registers the pair as it comes
out of the RAM. The offset crosses to the capture clock through two flops. It
changes only when the SYNC step starts and when the step moves the buffer, and
for a few clocks after that the words in the buffer have mixed offsets. No
block is valid then, and the step checks the moved buffer only at the next
launch but one, so the training gives the same results. Outside the SYNC step
every block and its valid flag are the same as before.

The training results of `capture_ctrl` are block RAM too. Its output is
cleared whenever no valid result is read, so it is ORed into the answer. The
copy after a done toggle waits in every clock that takes a transfer, so a
result is never read and written in the same clock and the RAM needs no
collision logic (`no_rw_check`).

Smaller rewrites, each exactly equivalent:

* `nominal + h + h` is one adder with `h` shifted.
* The raw latency and its range check (`v <= 232`) come from one 9-bit
  subtraction, and the lower band limit from one subtraction of the margin.
* The ramp check compares the low three bits of each sample with those of
  sample 0 plus its index, and the high five bits with those of sample 0, or of
  sample 7 where the low bits carried. Only sample 7 needs an adder.
* The sweep first picks the nearer of the two candidates of a step and then
  compares only that one with the best distance so far.
* The edge fields and the setting fields of a lane record have their own write
  enables, so the setting and slip steps no longer pass the edge fields
  through the write data.
* The lane check after the delay load compares the aligned word with the two
  words it allows, 0x55AA55AA and 0xAA55AA55.
* The lane step counter has 4 bits and the SYNC step counter 6, their ranges.

The combinational rewrites (ramp check, candidate choice, band limit, latency,
reach, lane check) were compared with the old expressions by a Yosys miter and
`sat -prove`, which also failed on a planted fault (the ramp check without its
sample 7 term).

### Results

Each step in the order it was made, counted in context on the netlist of
`check-pack-capture` (TRELLIS_COMB plus two per TRELLIS_RAMW after packing, as
in the whole-device count). ABC moves this figure by up to about 10 for changes
that should not matter.

| Step | Cells | Change |
|---|---|---|
| second round | 2,513 | |
| buffer in block RAM, even and odd words | 2,387 | −126 |
| results in block RAM | 2,350 | −37 |
| buffer as two copies, no pair swap | 2,293 | −57 |
| second copy written one address lower | 2,273 | −20 |
| counters at their range | 2,271 | −2 |
| reach with one adder | 2,256 | −15 |
| band limit from one subtraction | 2,252 | −4 |
| latency and range check from one subtraction | 2,230 | −22 |
| ramp check | 2,216 | −14 |
| one compare with the best distance | 2,192 | −24 |
| lane record with two write enables | 2,173 | −19 |
| sub-word offset on the write side | 2,101 | −72 |
| lane check against two words | 2,095 | −6 |

`adc_capture` placed in context with the trial pins of `flow/ooc/capture.sh`,
seeds 1 and 2, second round on the tree of commit 98799d2 and third round on
the same tree with the capture files replaced, both run again for this record
(post-route Fmax):

| | Logic | Carry | RAM | RAMW | Total LUT4 | FF | EBR | Capture | Trigger | Control |
|---|---|---|---|---|---|---|---|---|---|---|
| second round | 1,463 | 544 | 128 | 64 | 2,199 | 1,072 | 0 | 193.8 / 193.6 MHz | 142.7 / 134.8 MHz | 164.5 / 160.5 MHz |
| third round | 1,337 | 478 | 32 | 16 | 1,863 | 1,008 | 3 | 205.1 / 197.8 MHz | 106.4 / 104.7 MHz | 157.6 / 147.9 MHz |

    Info:     Total LUT4s:      1863/83640     2%
    Info:         logic LUTs:   1337/83640     1%
    Info:         carry LUTs:    478/83640     0%
    Info:           RAM LUTs:     32/10455     0%
    Info:          RAMW LUTs:     16/20910     0%
    Info: 	              DP16KD:       3/    208     1%

The unit is 15.3 % smaller in context (2,199 to 1,863 LUT4) and 16.6 % by the
packed count (2,513 to 2,095 cells). It takes three EBRs per ADC, twelve for
the four, where it took none. The figures of each unit alone are in
`runs/ooc-capture.md`.

Whole design synthesized by `flow/synth.sh` on commit 98799d2 and on that tree
with the capture files replaced, counted by `flow/area.py`:

| Four ADCs | LUT4 logic | LUT4 in carry | LUT4 as RAM | FF | EBR | LUT4 per ADC |
|---|---|---|---|---|---|---|
| before | 5,788 | 2,230 | 512 | 4,266 | 0 | 2,132 |
| after | 5,146 | 1,962 | 128 | 4,010 | 12 | 1,809 |

    | LVDS capture and lane training | 4 | 5,146 | 1,962 | 128 | 4,010 | 12 | 0 | 1,809 | 900, 0, 0 |

Both netlists packed by `flow/pack.sh` with `constraints/dso.lpf`, which also
passes the SYNC check on all four ADCs:

| Whole design | TRELLIS_COMB | TRELLIS_RAMW | FF | EBR |
|---|---|---|---|---|
| before | 71,281 (85.2 %) | 536 | 53,799 | 177 |
| after | 69,705 (83.3 %) | 440 | 53,543 | 189 |

The capture takes 1,576 fewer logic cells and 96 fewer RAM write cells on the
device, about 440 cells per ADC counting two per write cell, and twelve of the
31 EBRs that were free.

### Behaviour

The training arithmetic, every register and every number of the
specification stay as they were. Before the new case below was added, the unit
testbench printed the same training results as before on all 31 power-ups
(flips, settings, slips, SYNC steps, launches, margins, steps, glitches, raw
latencies, offsets and bands), the same index (sample + 114) and the same
stop, retune, unlock and reset lines, with 10,839 valid blocks checked. The six top-level cases that train the capture
write the same logs as on commit 98799d2, apart from the run time, so every
channel has the same valid and invalid blocks and the same records, and in
`sync_powerup` every channel gets index = ADC sample − 10,458 as before.

With the new case the later disturbances fall at other phases, and the retune
stop is seen after 123 trigger clocks instead of 124. The copy of the results
can now take more than eight control clocks when the host reads or writes the
unit while it runs. The blocks read during the few
trigger clocks after a change of the sub-word offset differ from before, but
they fall inside the SYNC step, where no block is valid.

### Tried and dropped

| Trial | Measured on | Change |
|---|---|---|
| move counter of the delay load at 7 bits | in context | +9 |
| clamp of `f + h` as a bit test | in context | +3 |
| offset range check from one 9-bit subtraction | in context | +8 to +17 |
| lane records in block RAM | in context, trial copy | −44 |
| configuration registers read back from the result RAM | in context, read-back removed | −64 at most |

The lane records in block RAM would save 44, but the RAM's clock-to-out is
4.1 ns. A test design with one 8-bit adder behind such a read reached only
136.6 MHz against 165, so the record path would need one more pipeline stage,
and the unit would take a fourth EBR. The configuration registers could be
read back from the spare words of the result RAM. Taking their six read-backs
out of the read multiplexer saves 64, but the write path they need (masks,
reset values, a write port shared with the copy) would take most of it, so it
was not built.

### Checks

Run with the build folder of this work. The top-level cases ran on commit
98799d2 with only the capture files and `mk/capture.mk` replaced, on commit
98799d2 itself for the comparison, and once more on the working tree, where
other units were being changed at the same time.

| Check | Result |
|---|---|
| `check-lint-capture`, `check-unit-ecp5-models`, `check-pack-capture` | pass |
| `check-synth-capture` | pass, three `DP16KD`; fails on the capture files of 98799d2, which have none |
| `check-unit-capture` | pass, 24 and 7 power-ups with every printed result as before, then the new case below |
| `check-unit-capture`, new case: one more training while the host reads the result registers back to back (2,025 reads) | pass, every `LANE` register as in use and index = sample + 114; with a `capture_ctrl` whose copy moves on while it waits, only this case fails (3 lanes and the SYNC result wrong) |
| `check-unit-capture` with the write-side shift reversed for odd offsets | fails, 19 errors with two power-ups (`run 0 did not train`) |
| `ooc-capture`, seeds 1 and 2 | every clock meets its target |
| top-level cases `sync_powerup`, `clean_125m`, `stop_1us`, `stop_long`, `pll_unlock`, `tap_sets` | pass, and each log equals that of 98799d2 except for the run time; pass on the working tree too |

### Not done or not checked

Whole-device place and route and the crossing check were not run. The
crossing check should find the new sub-word crossing under its synchronizer
rule (`u_fifo.u_shift_sync`). The buffer no longer crosses through LUT RAM,
so no timed path runs from the capture clock to the trigger clock through its
data. The placement of the three EBRs of each ADC is left to the placer, like
the rest of the unit. The block RAM collision that the copy avoids cannot be
seen in simulation, where the memory reads the old word in either case.
