# corr_filter out of context

The correction and trigger filter was synthesized alone and placed and routed on
the LFE5U-85F (speed 8, CABGA756) against the trigger-domain target of 83 MHz.
Both seeds pass with more than 50 MHz to spare, so nothing was changed after the
first run.

```
flow/ooc/front.sh corr_filter
  yosys: read_slang rtl/pkg/dso_pkg.sv rtl/chain/corr_filter.sv; synth_ecp5 -nowidelut -top corr_filter
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83 --placer static --seed 1|2
```

## Results

| Seed | Fmax (MHz) | LUT | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 154.20 | 1,437 | 1,028 | 0 | 16 |
| 2 | 139.12 | 1,437 | 1,028 | 0 | 16 |
| Requirements' estimate | | 1,500 | | 0 | 16 |

LUT is the TRELLIS_COMB count of nextpnr, which includes both halves of every
carry cell (280 CCU2C and 747 LUT4 after synthesis).
The latency is 5 clocks, as LAT_CORR_FILTER requires, and the unit testbench
checks it on every block.

## Worst paths

Seed 1 ends in the output stage, where the two products are added, rounded and
saturated:

```
Info: 2.79 ns logic, 3.69 ns routing
Info: Max frequency for clock 'clk': 154.20 MHz (PASS at 83.00 MHz)
```

Seed 2 runs from a tap register through a multiplier into its product register:

```
Info:      logic  3.07  5.42 Source product_centre_TRELLIS_FF_Q_6_DI_MULT18X18D_P9.P10
Info: 3.46 ns logic, 3.73 ns routing
Info: Max frequency for clock 'clk': 139.12 MHz (PASS at 83.00 MHz)
```

## Notes

The operand and product registers around each multiplier are written so that
they could sit inside the MULT18X18D, but Yosys leaves them in the fabric, where
they take about 600 of the 1,028 flip-flops. Timing is met without them, so no
vendor primitive is instantiated.

Hold time was not analysed, because the out-of-context run reports setup only.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-front` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| corr_filter | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.0) | 154.2 / 141.0 | 139.1 / 149.2 |
| Logic cells (TRELLIS_COMB) | 1,437 / 1,325 | |
| Flip-flops | 1,028 / 1,028 | |

The 32 chains lost 112 logic cells (7.8 %). The Fmax moved by the usual seed-to-seed amount, once down and once up, and both seeds meet 83 MHz.
