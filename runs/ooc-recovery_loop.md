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
