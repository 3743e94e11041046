# edge_detect out of context

The interpolated edge detector was synthesized alone and placed and routed on
the LFE5U-85F (speed 8, CABGA756) against the trigger-domain target of 83 MHz.
The final design passes on both seeds at 110 MHz and above. It took three
rounds, described below.

```
flow/ooc/front.sh edge_detect
  yosys: read_slang rtl/pkg/dso_pkg.sv rtl/chain/edge_detect.sv; synth_ecp5 -nowidelut -top edge_detect
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83 --placer static --seed 1|2
```

## Results

| Design | Seed | Fmax (MHz) | LUT | FF | EBR | RAMW | Multipliers |
|---|---|---|---|---|---|---|---|
| 1: one EBR, sign taken after the pick | 1 | 71.46 (fail) | | | 1 | 128 | 0 |
| 2: one EBR, magnitudes in the arming stage | 1 | 106.95 | 4,718 | 1,652 | 1 | 128 | 0 |
| 2 | 2 | 107.77 | 4,718 | 1,652 | 1 | 128 | 0 |
| 3: two EBRs and a distributed copy (final) | 1 | 110.22 | 4,724 | 1,651 | 2 | 128 | 0 |
| 3 (final) | 2 | 113.37 | 4,724 | 1,651 | 2 | 128 | 0 |
| Variant: three EBRs, adopted | 1 | 121.20 | 3,425 | | 3 | 0 | 0 |
| Requirements' estimate | | | 2,000 | | 1 | | 8 |

LUT is the TRELLIS_COMB count of nextpnr. It includes both halves of the 706
carry cells and the 512 cells of the distributed copy, which with its read
multiplexer takes about 1,300 of the 4,724. RAMW counts the write-control cells
of the distributed copy. The interpolation uses three restoring dividers and no
multiplier. The latency is 9 clocks, as LAT_EDGE requires, and the unit
testbench checks it on every block.

## Round 1: negation after the pick

The first version kept the signed differences `f[n] - th` and `f[n] - f[n-1]`
through the arming stage and took their magnitudes after choosing the first
three edges. That put a 17-bit carry chain behind the priority pick and the
8-to-1 selection, and the placer spread the path across the die:

```
Info:    routing  4.18  12.17 Net picked[24] (61,11) -> (65,81)
Info: 2.89 ns logic, 11.11 ns routing
ERROR: Max frequency for clock 'clk': 71.46 MHz (FAIL at 83.00 MHz)
```

The magnitudes are now formed for all eight samples in the arming stage, in
parallel with the arming walk, and the pick stage only selects. This costs
about 90 more carry cells and gave 107 MHz.

## Round 2: table writes

The second version kept one EBR. Port A served slot 0, port B served slot 1,
and the distributed copy served slot 2. A table write had to take port B, so
it was held until a clock in which slot 2 was empty, with the held data
bypassed to matching lookups. Timing was met, but the trigger-domain command
path can issue one table write per clock, and a second write that arrives while
a block with three edges holds the first one is lost from the EBR. With one EBR
and one distributed copy this cannot be avoided, because three reads and a write
in one clock need four ports and the two memories have three. A second
distributed copy instead of the second EBR would cost about 1,300 more LUTs.

The final version gives every slot its own copy (two EBRs and the distributed
copy) and writes all three one clock after the write arrives. A lookup in that
clock takes the data from the write register, because the EBR does not define
a read that meets a write on the other port. Writes never wait, and the unit
testbench issues bursts of one write per clock to both banks.

## Worst path of the final design

On both seeds the worst path is the first divider stage, two restoring steps
from `division_pick` to `division[0]`, and most of it is routing:

```
Info: 2.46 ns logic, 6.62 ns routing
Info: Max frequency for clock 'clk': 110.22 MHz (PASS at 83.00 MHz)
```

## Not checked

Hold time was not analysed, because the out-of-context run reports setup only.
The variant with three EBRs was placed on one seed only.

The three-EBR variant is the one in the design. It saves about 1,300 LUTs per
channel against the distributed copy, for one more EBR per channel, and LUTs are
the scarcer resource on the device. Its second seed has not been run.

## Area reduction

At 3,400 TRELLIS_COMB in this run, the three-EBR design was 1,400 cells over
its estimate. Most of the cells went into work done for all eight samples. Stage 2 formed sixteen magnitudes, each a negation and a
16-bit multiplexer. The 25 compares of stage 1 were written as relational
operators, which Yosys maps to a carry chain plus about one LUT4 per bit. The
priority pick then moved 37-bit records through chains of multiplexers. The
outputs are unchanged on every port and in every clock, and the latency is still
9 clocks.

We made five changes in four steps, each step tested and timed on its own (the
rows of the table below, the first step holding the first two changes):

* Every compare is now the sign bit of a difference, which costs only the chain.
* The divider works on the signed differences, so the magnitudes are gone. A
  falling edge keeps `P = R - 1` in place of its remainder `R <= 0`, so its trial
  `2P + 1 - D < 0` means `2R - D <= 0`, and the sign of the remainder is the
  polarity. The remainder stays within 17 bits and the divisor, whose sign is the
  same, within 16. The flag for `f[n-1] = th` on a falling edge was dropped,
  because `num = den` already gives 255 from the divider.
* The pick selects `f[n]`, `f[n-1]` and the polarity, and only then forms the
  numerator and the divisor, in six chains instead of sixteen.
* The arming stage registers the one-hot slot selects and the dropped count, so
  the pick stage only selects and adds. Yosys maps this about 100 LUT4 smaller,
  and the pick path got shorter.
* The `- 1` of a falling numerator is an extra operand bit below the subtraction
  (`{f, 0} - {th, falling}`), instead of an inverted threshold register.

Bit-exactness was checked in three ways. The unit checks (lint, unit
testbench, mapping, four-state run) pass, and so do the top-level cases
clean_125m, rate_1m, noise_jitter, ppm_plus300, ppm_minus300, code_errors,
stuck_high, settings_change, trig_reset, stop_long and index_2p64, which compare
the whole top level with the model. The new RTL was also run side by side with
the previous one under random stimulus (resets, invalid and first blocks,
applies, hysteresis up to 65,535, samples at and around the levels, table writes
in every clock to the addresses being read). Three seeds of 2,000,000 clocks
gave 9.8 million edges, 959,000 of them with raw 255, and no difference on any
port. Finally, the division steps were checked exhaustively against
`min(255, floor(256 num / den))` for every pair with `1 <= den <= 65535` and
`0 <= num <= den`, 4,294,901,760 cases over both polarities. Neither of these
two benches is in the repository.

| Design | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|
| Three EBRs, before | 1,672 | 706 | 3,400 | 1,643 | 3 | 118.92 / 118.44 MHz |
| Compares as signs, signed division | 1,142 | 643 | 2,710 | 1,596 | 3 | 131.56 / 131.04 MHz |
| Operands formed after the pick | 1,185 | 558 | 2,543 | 1,372 | 3 | 128.72 / 121.76 MHz |
| Slots chosen in the arming stage | 1,068 | 558 | 2,426 | 1,388 | 3 | 121.82 / 128.88 MHz |
| Falling numerator in one chain, after | 1,049 | 558 | 2,407 | 1,388 | 3 | 132.40 / 126.92 MHz |
| Requirements' estimate | | | 2,000 | | 1 | |

LUT4 and CCU2C are the Yosys counts. TRELLIS_COMB also holds the two CCU2C
that nextpnr adds at the ends of every carry chain, 240 cells for the 60 chains
of the final design:

```
Info:     Total LUT4s:      2165/83640     2%
Info:         logic LUTs:   1049/83640     1%
Info:         carry LUTs:   1116/83640     1%
Info: 	        TRELLIS_COMB:    2407/  83640     2%
```

Of the 2,407 cells, the divider takes about 890, the compares of stage 1 about
650, the pick about 600 and the three stamps about 110. The worst path on both
seeds is again the first divider stage, from `division_pick` to `division[0]`:

```
Info: 3.15 ns logic, 4.40 ns routing
Info: Max frequency for clock 'clk': 132.40 MHz (PASS at 83.00 MHz)
```

After the third change the worst path was the pick stage, from `edge_arm`
through the selection into the new carry chains (8.21 ns on seed 2, 5.95 ns of
it routing), which is why the selects moved into the arming stage.

Two further steps were tried and dropped. Independent compares that share one
carry chain, with a guard bit between the fields, saved only 10 cells, because
the chains were split again at the constant carry after each guard (nextpnr
still added 240 end cells). One chain for the three slots of each divider step
cost 33 cells more and lowered Fmax to 98.6 MHz on seed 1.

The unit is still about 400 cells over its estimate. Closing that gap needs a
different divider (for example a reciprocal table and one multiplier per slot),
which was not tried. Hold time was not analysed, and the unit was not placed in
the whole device after the change.

## Second look at the area

The unit was left as it was. We reran `flow/ooc/front.sh edge_detect` on the
unchanged source (2,407 cells, 1,388 FF, 132.40 and 126.92 MHz on seeds 1
and 2) and tried two more ideas against the three large parts.

The pick selects `f[n]` and `f[n-1]` by one-hot AND-OR. Selecting by a 3-bit
position instead, with indexed reads, was synthesized and packed at 2,610
cells, 203 more, so the one-hot form stays.

A non-restoring divider would drop the restore select, 16 LUT4 in each of
the 24 steps, if each step were one carry chain whose add or subtract is set
by the carry cell's own inversion input. Yosys does not build that from RTL:
`s ? x - y : x + y` maps to two chains and a select, and
`x + (y ^ {17{s}}) + s` to one chain and an XOR LUT4 per bit, which is no
smaller than the restoring step. It was not built.

The remaining gap to the estimate (about 400 cells) still needs a different
divider, as noted above.

## Third look at the area

The unit was left as it was again. `flow/ooc/front.sh edge_detect` on the
unchanged source gave the figures of the last table to the cell and the
tenth of a MHz (2,407 cells, 1,388 FF, 132.40 and 126.92 MHz on seeds 1 and
2). About 1,100 of the cells are carry chains, in five groups: the 24
divider steps, the 25 compares of stage 1, the two levels, the six operand
subtracts of the pick and the three stamps. We looked at each group for work
that is repeated or not needed in every clock, and found none that can be
removed without changing an output.

* Every sample is compared with the threshold and both levels in every
  clock, and a block can hold three edges in every clock, so neither the
  compares nor the dividers can share a chain in time.
* The two levels change only with an apply, but the block that carries the
  apply already compares against the new levels, so they are formed in
  every clock.
* The compare of the sample before the block repeats the last compare of the
  block before, except when an apply changes the threshold, so it stays.
* The pick forms `f[n] - th` again for the numerator. Taking it from stage 1
  would still need the extra 1 of a falling edge, and with it a subtract per
  slot, so nothing is saved.
* A stamp built from one shared decrement of the block index and a select per
  slot counts about 8 cells more per slot than the 32-bit subtract, and it
  was not built.
* The select after each divider step could go into the carry cells only by
  instantiating CCU2C directly, which would need a simulation model in every
  bench that holds the unit. This was not done.

The recovery loop now takes the low 11 bits of each edge's offset from the
stamps formed here (`runs/ooc-recovery_loop.md`), so the stamp subtract also
serves the loop. The unit is still about 400 cells over its estimate, and
hold time was not analysed.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-front` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| edge_detect | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.0) | 132.4 / 123.8 | 126.9 / 127.5 |
| Logic cells (TRELLIS_COMB) | 2,407 / 2,221 | |
| Flip-flops | 1,388 / 1,388 | |

The 60 chains lost 186 logic cells (7.7 %). Both seeds meet 83 MHz, seed 1 with 8.6 MHz less than before.
