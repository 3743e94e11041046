# recovery_loop out of context

The recovery loop and bit slicer (recovery_loop with loop_slicer) were
synthesized alone and placed and routed on the LFE5U-85F (speed 8, CABGA756)
against the trigger-domain target of 83 MHz. The final version meets it on both
seeds with 94 MHz or more. It took five runs, and the table below lists each.

```
flow/ooc/loop.sh                       (make ooc-loop)
  yosys: read_slang rtl/pkg/dso_pkg.sv rtl/chain/loop_slicer.sv rtl/chain/recovery_loop.sv
         synth_ecp5 -nowidelut -top recovery_loop
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83 --placer static --seed 1|2
```

## Results

| Run | Change before the run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 1 | first version | 79.95, missed | not run | 2,717 + 1,101 | not kept | 2,160 |
| 2 | early-edge test compared for every candidate | 85.41 | 89.94 | 2,752 + 1,155 | 5,368 | 2,160 |
| 3 | one anchor edge per bit, edge compares in 23 bits, shared steps and start conversions | 89.52 | 91.55 | 2,389 + 1,053 | 4,803 | 2,096 |
| 4 | edge error with the period multiple from a register, bit end kept relative to the block before | 92.48 | 95.91 | 2,311 + 1,153 | 4,961 | 2,152 |
| 5 | centre-count compares in 23 bits | 96.36 | 93.98 | 2,296 + 1,142 | 4,922 | 2,131 |
| | Requirements' estimate | | | | 2,200 | |

No run used block RAM or multipliers, as the estimate requires. TRELLIS_COMB
counts both halves of every carry cell. Runs 1 and 2 still had a signedness
fault in the slicer (elements of a packed port array compared as unsigned),
which the unit testbench found afterwards, so their figures are for slightly
different logic. The latency is 5 clocks, as LAT_LOOP requires, and the unit
testbench checks it on every block.

Final run, seed 1:

```
Info: 	          TRELLIS_FF:    2131/  83640     2%
Info: 	        TRELLIS_COMB:    4922/  83640     5%
Info: Max frequency for clock 'clk': 96.36 MHz (PASS at 83.00 MHz)
```

## Worst paths and fixes

Run 1 missed because of the slicer, not the loop. The own edge of bit 0 was
selected first and only then compared with C_0 - T, so a 36-bit compare chain sat
between two mux trees (3.39 ns logic, 9.12 ns routing from `slot_3` to the
anchor mux). We compared every candidate edge and the pending edge in parallel
and selected the result with the edge, which gave run 2.

In run 3 the worst paths were the phase detector (seed 1, `centre` to
`edge_error_3`, 3.30 ns logic and 7.87 ns routing) and the end-time recurrence
of the slicer (seed 2, `end_prev` to `end_prev`, 4.39 ns logic and 6.54 ns
routing). The detector subtracted C_k, whose value came from an adder in the
same stage, so we rewrote the error as (t + T/2 - c) - k*T, with k*T taken from
registers. The recurrence ended in a subtract of U to rebase the end time. It
now keeps the end relative to the block before and folds U into the limits and
steps, which stage 3 prepares.

From run 4 on, both seeds end in the phase detector, from the centre register
through the 23-bit edge compare, the multiple select and the 36-bit subtract
(run 5, seed 1: 3.08 ns logic, 7.30 ns routing). About 70 % of the delay is
routing. The centre recurrence was not the worst path in any run, and run 5
narrowed its compares to 23 bits to give it more margin.

## Size against the estimate

The unit takes about 4,900 LUTs against the estimate of 2,200. Every time is
exact in 36 bits, and the design has about 66 carry chains: the period update
and its clamps, the centre steps and limits, the edge compares and errors for
three edges, the centres and bit-end candidates for three bits, and the short
time conversions. The stage that prepares values one clock ahead adds three
adders for every edge. Nothing was cut to approach the estimate, and the excess is
reported for the device budget.

## Not checked

Hold time was not analysed, because the out-of-context run reports setup only.
nextpnr reports only the worst path of the clock, so the slack of the centre
recurrence alone is not known, only that it is better than the figures above.
The unit was placed alone, so the figures do not include congestion from the
other units of the channel.

## Area reduction

The unit was the largest excess over the estimate in the channel, so we made it
smaller with the same behaviour. Every output port, including the times of bits
that are not valid, is unchanged on every clock, and the latency is still 5
clocks. Four changes carry the gain.

The slicer now selects each bit's end as a 30-bit offset from its centre C_j and
adds C_j once, in stage 4. An end always lies in [C_j, C_j + T], and Tmax is below
2^30 for nominal periods up to 512 samples. The offset of an edge anchor is
e + T - (T >> 1), where e is the phase error that stage 2 already forms, and the
offset of an end carried from the previous bit is the same for all three bits.
This removed the span select, the anchor-end and centre-end adds, the three carry
steps and C_3. Edge times now travel as the 12-bit offset 256 * pos - corr, the
pending edge is kept without its 12 zero bits, and the early test of an edge is a
13-bit compare.

In the loop, the centre recurrence selects the step and then adds once, where it
used to add all four steps and select the sum. The four adds of stage 1 serve the
centre steps of a running block and the acquisition candidates of any other
block, because the run flag of the block is already known from acq_next of the
block ahead of it. An acquisition then goes through the same select and add as
the recurrence, with zero in place of the centre.

| Run | Change before the run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 5 | before this work | 96.36 | 93.98 | 2,296 + 1,142 | 4,922 | 2,131 |
| 6 | edge anchors as offsets from the centre, 12-bit edge times | 94.15 | 92.33 | 2,202 + 1,101 | 4,744 | 2,112 |
| 7 | every end as an offset, one add per bit in stage 4 | 86.12 | 86.32 | 1,942 + 1,010 | 4,274 | 1,933 |
| 8 | one add in the centre recurrence | 85.32 | 88.00 | 2,016 + 954 | 4,220 | 1,933 |
| 9 | centre steps and acquisition candidates share the adds | 85.67 | 88.72 | 2,048 + 902 | 4,136 | 1,900 |
| 10 | acquisition through the recurrence's select and add | 87.80 | 83.19 | 1,981 + 900 | 4,061 | 1,900 |
| | Requirements' estimate | | | | 2,200 | |

Run 10 is the final version, from `make ooc-loop`. Runs 6 to 9 used the same
commands on a copy of the sources. The unit now takes 4,061 LUTs, 861 (17 %)
fewer than run 5, and still about 1.8 times the estimate.

```
Info: 	          TRELLIS_FF:    1900/  83640     2%
Info: 	        TRELLIS_COMB:    4061/  83640     4%
Info: Max frequency for clock 'clk': 83.19 MHz (PASS at 83.00 MHz)
```

Run 5 ended in the phase detector on both seeds. From run 7 on, the worst path
is mostly the end-time recurrence of the slicer, which runs from `end_last`
through the 36-bit clamp compare, the offset select, the add of C_j and the
short-time add into `out_bits` (run 10, seed 2: 5.48 ns logic, 6.54 ns
routing). Before, the clamped ends came from adds of registered values and only a
select followed the compare, so the shared offset costs one carry chain on this
path. Seed 2 of run 10 is the lowest of the four seeds we placed.
Seeds 3 and 4 gave 85.84 MHz (phase detector, `centre` to `phase_error_3`) and
87.47 MHz (slicer recurrence). The centre recurrence was not the worst path of
any seed.

Besides the unit checks and the top-level cases, we compared the new unit with
the previous one clock by clock. Both were driven by the unit testbench's
sequence and then by random settings, links, dense noise, gaps and resets, and
every output port was compared on every clock. No difference was found in about
6 million clocks over 14 seeds. That comparison needs the previous sources, so
it is not kept as a check. Nominal periods above 512 samples are outside the
specified range and were not run, and the 30-bit offsets would overflow once
Tmax reaches 2^30 (a nominal period of about 1,008 samples). Hold time was again
not analysed.

## Narrower formats

The unit was still the largest excess over the estimate in the channel, and
most of its carry chains were 36 bits wide. Only the centre, the edge errors
and their sum need that width, because an edge far before a pushed-out centre
has an error near -2^33. Everything the slicer uses belongs to a bit of the
block, whose centre lies in [0, U), so those values are narrow. Every output is
unchanged for every valid bit, the latency is still 5 clocks, and the function
and the specification's formats are the same, so the model and the statistics
did not change.

* The period and its multiples take 30 to 32 bits, and t + T/2 takes 30. This
  holds Tmax for nominal periods below about 1,008 samples, the same limit the
  30-bit end offsets already set.
* The slicer gets C_0, C_1 and C_2 in 23 bits, C_0 - T in 31 and T - (T >> 1)
  from a register. The bit ends are 30-bit sums. The last end and the pending
  edge stop at -2^30 on their way back, where they compare low against every
  limit, and the start of the next bit comes from a saved copy of the last end
  with its own block.
* Every compare is the sign of a difference. Yosys maps a relational operator
  to the chain and about one LUT4 per bit, as the edge detector's record found.
* The edge compares C_j <= t use r = t - j*T. Its low 12 bits are those of
  -j*T for every edge, because t has none, so stage 1 forms only bits 22 to 12
  per edge, with the borrow of the low bits as an extra operand bit. Written
  as a third operand, the borrow made Yosys build a row of adders in LUTs. The
  low 12 bits are compared once, one clock ahead from the new centre, and
  each edge compares only bits 22 to 12 with that flag below them.
* Each bit's end is an AND-OR of the candidate ends, with an early anchor
  taking none.

Two changes were tried and dropped. One shared subtract for the edge error
and its low 30 bits, with the mask as a synchronous reset, came out about 90
cells larger, because Yosys then merges t + T/2 - c - k*T into one adder of
three operands and maps it to a row of full adders in LUTs. Adding the error
sum in two chains instead of one such row cost 55 cells more.

| Run | Change before the run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 10 | before this work | 87.80 | 83.19 | 1,981 + 900 | 4,061 | 1,900 |
| 11 | narrow formats, ends as AND-OR, start of a bit from its own short time | 73.23, missed | 73.83, missed | 1,844 + 855 | 3,832 | 1,812 |
| 12 | saved last end and block in place of the short time | 84.35 | 86.42 | 1,902 + 855 | 3,892 | 1,819 |
| 13 | compares as signs, edge compares split into a shared low part and an upper part per edge | 82.57, missed | 80.50, missed | 1,682 + 846 | 3,668 | 1,773 |
| 14 | one 24-bit compare per edge again, upper bits from 13-bit subtracts | 98.99 | 94.98 | 1,652 + 870 | 3,674 | 1,773 |
| 15 | shared low compare made one clock ahead from the new centre | 93.60 | 94.40 | 1,662 + 846 | 3,648 | 1,753 |
| | Requirements' estimate | | | | 2,200 | |

Run 15 is the final version, from `make ooc-loop`, and runs 11 to 14 used
the same script on a copy of the sources. The unit now takes 3,648 cells, 413
(10 %) fewer than run 10, and 1,652 fewer for the four channels. It is still
1.7 times the estimate.

```
Info: 	          TRELLIS_FF:    1753/  83640     2%
Info: 	        TRELLIS_COMB:    3648/  83640     4%
Info: Max frequency for clock 'clk': 93.60 MHz (PASS at 83.00 MHz)
```

Run 11 missed because the short time of the last stop was formed after the
select of the last end, so a 21-bit add followed the end-time recurrence
(`end_last` to the saved stop, 5.80 ns logic, 7.86 ns routing). Run 12 saves
the end and its block instead and adds them when the next bit starts. Run 13
missed in the phase detector: the shared compare of the low bits and the
compare of each edge were two chains in a row (`centre` to `edge_error_3`,
4.13 ns logic, 8.30 ns routing on seed 2). With one chain per compare again,
and the compares of the slicer's recurrence as signs, run 14 has more margin
than run 10. Its worst path on both seeds is the phase detector, from `centre`
to `edge_error_3` (3.82 ns logic, 6.70 ns routing on seed 2). Run 15 moves the
shared compare behind the centre recurrence, where the low bits of the new
centre come early out of its add. The worst path of seed 1 is still the phase
detector (3.57 ns logic, 7.11 ns routing), and that of seed 2 is now the
recurrence into the flag (`limit_2` to `low_within`, 4.09 ns logic, 6.50 ns
routing).

Besides the unit checks (lint, mapping, unit testbench, four-state reset run)
and all 25 top-level cases, the new unit was compared with run 10 clock by
clock under random links, dense noise, quiet gaps, resets, applies and
periods from 3 to 512 samples. Six runs of 3 million clocks gave 13.9 million
valid bits and two runs of 2 million clocks at 512 samples with kp = 0 gave
0.8 million, with no difference in any valid bit or status output. The last
end reached its -2^30 stop in about 88,000 clocks of these runs, but the
pending edge only in 142, because a far centre needs edges just before it and
then a quiet line. The comparison bench needs the previous sources and is not
kept. The unit testbench now has a directed case at 512 samples with kp = 0
that reaches a carried end 279 blocks after the previous one and a pending
edge 310 blocks old, and it requires both. With either stop planted at -2^28
the testbench fails. Removing a stop altogether is not seen, because at those
ages the 32-bit end does not yet wrap and the wrapped pending edge still
compares as early. Hold time was not analysed.

The whole design was synthesized and packed with `make check-synth` on the
tree of commit 651e310, with and without this change and the pattern
qualifier's (in `runs/ooc-pattern_qualifier.md`). The logic cells went from
68,973 (82.5 %) to 65,670 (78.5 %), 3,303 fewer, where the out-of-context figures of the two units
add up to 3,828 for four channels. FF went from 47,525 to 46,113. The device
is still above the 75 % aimed at. The design was not placed after the change.

```
before  Info: 	        TRELLIS_COMB:   68973/  83640    82%
after   Info: 	        TRELLIS_COMB:   65670/  83640    78%
```

## Fine time of 14 bits

Most of the unit's carry chains still carried 12 fraction bits more than
the edges that feed it. We cut the fine time from 2^-20 to 2^-14 sample,
which the loop statistics showed to be the smallest fraction that keeps
their figures (runs/stats-loop.md). This is a change of function, unlike the
runs above, so the model, the specification and the unit testbench's
reference changed with it. The PERIOD register keeps 2^-20 sample, the loop
takes its bits 29 to 6, and the status port returns the period in the same
format with the six low bits zero.

The RTL now derives every width from `FINE_FRAC_BITS`. The centre takes
F + 13 bits, the errors and their sum F + 16, the period and the bit-end
offsets F + 10 and the block-relative centres F + 3, so each of these chains
is six bits shorter. The edge times still travel as the 12-bit offset
256 * pos - corr, with F - 8 zero bits below it, and the 11 upper bits of
each edge compare and the 20-bit pending edge keep their width. With the
package set back to 20 bits, the new sources pass the previous unit
testbench on seeds 1 to 3, which shows that only the format changed.

| Run | Change before the run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 15 | before this work, rerun on the sources of commit cf1a6f4 | 93.60 | 94.40 | 1,662 + 846 | 3,648 | 1,753 |
| 16 | fine time of 2^-14 sample | 100.01 | 96.53 | 1,400 + 726 | 3,146 | 1,529 |
| | Requirements' estimate | | | | 2,200 | |

Both runs are from `make ooc-loop`, and the rerun of run 15 gave the figures
recorded above to the cell and the tenth of a MHz. The unit now takes 3,146
cells, 502 (14 %) fewer than run 15, and 2,008 fewer for the four channels.
FF fell by 224. It is still 1.4 times the estimate.

```
Info: 	          TRELLIS_FF:    1529/  83640     1%
Info: 	        TRELLIS_COMB:    3146/  83640     3%
Info: Max frequency for clock 'clk': 100.01 MHz (PASS at 83.00 MHz)
```

The worst paths are the same two as in run 15, each a little shorter. On
seed 1 it is the recurrence into the shared low compare (`centre` to
`low_within`, 3.79 ns logic, 6.21 ns routing), and on seed 2 the phase
detector (`centre` to `edge_error_3`, 3.33 ns logic, 7.03 ns routing).

The unit testbench passes on seeds 1 to 3 with the reference in 2^-14
sample. Its largest centre is 44,646,208 (2^25.4, against 2^27) and its
largest error sum 117,316,480 (2^26.8, against 2^29). The directed case
keeps its worked values, because its error of half a sample shifts exactly
in both formats. A new step writes PERIOD with only bit 0 changed in mid-run
while the loop's period is off its nominal value, and requires that the
period is kept. Four faults were planted in a copy and each made seed 1 fail:
a reload on any change of the 32-bit register, the status without its shift,
a short time taken one bit too low, and the period taken one bit too low.

The whole design was synthesized and packed with `make check-synth` on the
tree of commit cf1a6f4, with and without this change (the loop sources and
the package only). The logic cells went from 64,828 (77 %) to 62,783 (75 %),
2,045 fewer, close to the 2,008 that the out-of-context figures give for four
channels. FF went from 45,835 to 44,851. The units that are not yet in that
commit will add to both figures. The design was not placed after the change.

```
before  Info: 	        TRELLIS_COMB:   64828/  83640    77%
after   Info: 	        TRELLIS_COMB:   62783/  83640    75%
```

Hold time was not analysed, and the unit was placed alone, as in the runs
above.

## Centres shared by the count, the compares and the errors

With every unit in, the device still did not route, and the loop was the
largest excess in the channel. This pass changes structure only. The
function, the formats and the latency of 5 clocks are the same, so the model
and the statistics did not change. These changes carry the gain.

* Stage 2 now forms C_1, C_2 and C_3 from the low RW bits of c, and counts
  the centres in the block from the bits of C_1 and C_2 above RW. This
  replaced the two limits U - T and U - 2T of stage 1, their two compares and
  the two adds that formed C_1 and C_2 for the slicer. The centre update
  selects C_m and adds (E >>> kp) - U, in place of selecting one of four
  steps that stage 1 had added to j*T.
* A block that does not run holds t0 + T/2 of its first edge in the centre
  register. An acquisition is then the same update with E = 0, because the
  first candidate t0 + T/2 + j*T - U that is not negative is C_m - U. This
  removed the acquisition candidates, so stage 1 keeps one step instead of
  four. The clamp at 0 now applies to an acquisition as well, as the model
  does. It cannot act with a nominal period of 3 samples or more.
* An edge compares its time with each C_j rounded up to the 2^-8 sample grid
  of the edge times, in one 14-bit subtract per edge and centre, with the
  round-up as an extra operand bit. The per-edge subtracts t - j*T of stage 1
  and the shared compare of the low bits one clock ahead are gone.
* The error of an edge is (t + T/2) - C_k, with C_k selected from c, C_1, C_2
  and C_3 by the edge's count. One subtract per edge replaces the two that
  formed t + T/2 - c and then took k*T off it.
* The slicer gets C_0 - T + U, which is one subtract from the concatenation
  of U and C_0, in place of C_0 - T. The pending edge is kept relative to the
  start of the block before, like the end of the last bit, so neither needs
  the add of U that the carried-end limit and a new pending edge had before.
* Until the first bit after an acquisition, the saved start holds
  C_0 - (T >>> 1) of the block behind, so the first bit takes its start
  through the same conversion to short time as every other first bit.
* The low 11 bits of an edge's offset 256 * pos - corr are taken from its
  stamp, which the edge detector forms with the same subtract. The offset
  is negative only for a correction at sample 0.
* The period clamp compares the low 24 bits of the sum with Tmin and Tmax
  and decides a sum outside [0, 2^24) from its upper bits. The slicer adds
  T >> 1 to the edge error with the low bit of T as an extra operand bit, so
  the add that formed T - (T >> 1) is gone.

| Run | Change before the run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 16 | before this work | 100.01 | 96.53 | 1,400 + 726 | 3,146 | 1,529 |
| 17 | C_1 to C_3 in stage 2, acquisition through the centre update | 94.35 | 97.52 | 1,325 + 657 | 2,909 | 1,405 |
| 18 | period clamp compares in 25 bits | not placed | not placed | 1,309 + 652 | 2,883 | 1,405 |
| 19 | edge compares against the rounded centres | 96.67 | 87.95 | 1,357 + 590 | 2,763 | 1,327 |
| 20 | T - (T >> 1) as a carry into the end add | 90.74 | 90.07 | 1,334 + 582 | 2,720 | 1,303 |
| 21 | edge error from C_k | 86.99 | 86.62 | 1,389 + 536 | 2,671 | 1,300 |
| 22 | first start through the saved start | not placed | not placed | 1,399 + 528 | 2,661 | 1,283 |
| 23 | C_0 - T + U to the slicer, pending edge from the block before | 87.80 | 88.61 | 1,373 + 522 | 2,619 | 1,282 |
| 24 | edge offset from the stamp | 90.09 | 88.94 | 1,396 + 504 | 2,594 | 1,282 |
| | Requirements' estimate | | | | 2,200 | |

Every placed run used `flow/ooc/loop.sh` on the sources of its row, and
runs 21, 23 and 24 were run through `make ooc-loop`. Run 16 is the baseline
of this pass on the unchanged sources, which gave the figures recorded above
to the cell. Runs 18 and 22 were synthesized and packed only. Run 24 is the final
version. The unit now takes 2,594 cells, 552 (18 %) fewer than run 16 and
2,208 fewer for the four channels. FF fell by 247. It is still 1.18 times
the estimate.

```
Info: 	          TRELLIS_FF:    1282/  83640     1%
Info: 	        TRELLIS_COMB:    2594/  83640     3%
Info: Max frequency for clock 'clk': 88.94 MHz (PASS at 83.00 MHz)
```

Most of the margin went into the phase detector, whose compares now follow
the adds that form C_1 and C_2. In run 24 the worst path of seed 1 runs from
`centre` through the add of C_2, the compare of an edge, the select of C_k
and the error subtract into `edge_error_3` (4.14 ns logic, 6.97 ns
routing), and that of seed 2 from `period_x3_2` through the add of C_3 and
the same select and subtract (3.72 ns logic, 7.52 ns routing). The shared
low compare, the worst path of run 17 on seed 1, is gone.

Yosys maps the same logic differently with small changes of form, and we
kept the smaller one each time. The early test of run 23 came out 19 cells
larger when written in a procedural loop, which Icarus also does not
elaborate. Two further changes were tried and dropped. Keeping one subtract
per edge and masking its result for the error sum came out 179 LUT4 larger,
because Yosys merged it with t + T/2 - c into an adder of three operands.
Sharing one shifter between the two gains would put a second shifter behind
the first and save nothing.

Besides the unit checks (lint, mapping, unit testbench on seeds 1 to 3,
four-state reset run), the final unit was compared with run 16 clock by
clock in the unit testbench's sequence on seeds 1 to 9, 289,082 clocks with
365,374 valid bits, with no difference in any valid bit, in the tag or in
the status outputs. The slots that hold no valid bit can differ, because a
block that does not run now holds the time of its first edge as its centre.
This comparison needs the previous sources and is not kept. The unit
testbench now gives every edge the stamp that the edge detector forms, and
with the sign of the offset forced to 0 it failed seed 1 with 46,899
errors. Hold time was not analysed, and the unit was placed alone.

`make area` on the working tree of this pass, which also held changes to
other units, counts the loop and slicer at 2,820 LUT4 per instance, 4,020 of
them in carry cells for the four channels, where `runs/area.md` has 3,138 and
5,800. That count takes two LUT4 per carry cell and leaves out the feed-in
cells that nextpnr adds. The whole design was not packed or placed after the
change.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-loop` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| recovery_loop | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.0) | 90.1 / 91.0 | 88.9 / 89.7 |
| Logic cells (TRELLIS_COMB) | 2,594 / 2,458 | |
| Flip-flops | 1,282 / 1,282 | |

The 47 chains lost 136 logic cells (5.2 %). Both seeds meet 83 MHz with less than 9 MHz of margin, as before.
