# Whole-device place and route with the real units

This is the first place and route of the complete top level: four real
capture units, the four trigger chains, the combiner, the rings, the register
bus with the JTAG debug master, and the placeholders of the SDRAM, Ethernet,
flash and MDIO units behind their I/O cells. It misses. The record says what
was run, what came out, and what we take from it into the next step.

The netlist was synthesized from the tree of commit 5807b9a with
`flow/synth.sh` (`read_slang`, `synth_ecp5 -nowidelut`), before the SYNC step
fix and the shared lane datapath of the capture unit, which change the
capture unit by a few hundred LUTs. Every run used nextpnr-ecp5 0.11 with
`--85k --package CABGA756 --speed 8 --lpf constraints/dso.lpf
--pre-pack flow/regions.py`.

## Utilization

After packing (`placed3.log`):

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, RAM LUTs) | 77,041 | 83,640 | 92 % |
| TRELLIS_FF | 48,867 | 83,640 | 58 % |
| DP16KD | 153 | 208 | 73 % |
| MULT18X18D | 65 | 156 | 41 % |
| EHXPLLL | 3 | 4 | |
| CLKDIVF | 4 | 4 | |
| ECLKSYNCB | 4 | 10 | |
| JTAGG | 1 | 1 | |
| TRELLIS_IO | 136 | 365 | |

Before packing nextpnr counted 71,400 LUT4 (44,004 logic, 25,086 carry, 1,540
RAM, 770 RAMW). The requirements estimate 51,800 LUTs for the finished
product, so the design is already 38 % above it without the SDRAM controller
and Ethernet. The edge clocks packed as planned: `Promoted 'u_adc0.u_io.eclk'
to bank 6 ECLK0`, `'u_adc1.u_io.eclk' to bank 6 ECLK1`, and the same for
ADCs 2 and 3 in bank 3.

## Runs

| Run | Placer | Regions | Result |
|---|---|---|---|
| `make pnr`, seeds 1 and 2 | static | yes | stopped after 30 minutes in `Strict legalising 71369 cells`, no progress in the log |
| `make pnr`, seeds 3 and 4 | static | yes | stopped after 23 minutes in the same step to make room for the runs below |
| seed 4 | HeAP | yes | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2307$CCU2_COMB0' ... after 10001 attempts` |
| seed 3, `--no-route` | static | no | placed in 28.5 minutes, timing estimated after placement |
| seeds 1, 2, 3 | static | no | placed in about 35 minutes; routing still running after 75 minutes (seed 3 stopped, its router no longer progressing) |

Estimated Fmax after placement, without regions (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_trig` | 62.5 | 38.80 | 37.50 | 38.31 |
| `clk_sys` | 125 | 67.13 | 62.63 | 73.22 |
| `adc_clk[0]` | 125 | 136.82 | 162.79 | 145.45 |
| `adc_clk[1]` | 125 | 145.84 | 141.62 | 145.45 |
| `adc_clk[2]` | 125 | 139.18 | 169.98 | 140.86 |
| `adc_clk[3]` | 125 | 175.53 | 120.73 | 169.98 |
| `clk_eth_rx` | 125 | 336.25 | 375.38 | 283.13 |
| control (`osc_clk`) | 50 | 57.28 | 59.39 | 54.20 |
| `u_jtag.jtck` | 12 | 203.96 | 236.91 | 255.69 |

The crossings miss their bound too. Seed 3 reports, among others, `Max delay
posedge osc_clk -> posedge clk_sys: 13.19 ns`, `osc_clk -> clk_eth_rx: 15.67
ns` and `osc_clk -> adc_clk[2]: 12.36 ns`, against 7 ns (the shorter period
less setup and uncertainty).

![placement](pnr-full-placement.png)

The picture (`flow/placement_png.py` on the placed netlist of seed 3) shows
one colour per channel: red channel 0, orange 1, blue 2, purple 3, grey the
rest.

## Cause

Without regions the placer interleaves the four channels over the whole die.
Channel 1 (orange) spreads from the top-left corner to the centre, channel 3
(purple) sits partly top left and partly right, and each chain's pipeline
crosses the other channels' logic, so the trigger clock loses more than half
of the out-of-context Fmax of its slowest unit (87 MHz). With regions the
legalizer cannot fit the carry chains into the region shapes at 92 % of the
logic cells in use, because each region is a list of single sites cut along
the EBR and multiplier rows, with the middle row split in x.

## Next step

1. Bring the logic down, so the regions have room. The largest units against
   their estimates are the recovery loop (about 4,900 LUTs against 2,200), the
   edge detector (3,400 against 2,000) and the capture (2,400 against 900 per
   ADC), and about a third of all LUTs are carry halves of wide compares and
   adders. The figures per unit are in `runs/ooc-*.md`.
2. Draw the regions as rectangles of whole slice columns, so that a carry
   chain always has a legal column, and constrain only the chains and rings,
   not the glue.
3. Register the settings and the decisions once more on the way between the
   trigger core and the chains, so that a long route costs a clock of
   latency inside the padded 30 clocks instead of cycle time.
4. Rerun with the router's progress bounded by a time limit in the flow.

Not checked in this run: hold time (no routed netlist), the routed delay of
each gray bus on its own, and the pin timing budgets.
