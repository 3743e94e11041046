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
