# Out-of-context timing: sdram_ctrl

Command: `make ooc-sdram` (`flow/ooc/sdram.sh`), which maps the unit with `synth_ecp5 -nowidelut` and runs, for seeds 1 and 2,

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json sdram_ctrl.json \
      --pre-pack clocks.py --placer static --seed <seed>

`clocks.py` sets 165 MHz on `clk_sys`, a third above the 125 MHz system clock. nextpnr-0.11.1, on the controller as committed with this record. The MDIO master was mapped by the same script but not placed.

## Result

| Seed | Fmax `clk_sys` after placement (MHz) | Fmax after routing (MHz) | Hold |
|---|---|---|---|
| 1 | 193.12 | 195.54 | met |
| 2 | 197.86 | 203.58 | met |

| Resource | Used |
|---|---|
| LUT4 | 146 (246 TRELLIS_COMB after packing, with the carry cells) |
| CCU2C | 33 |
| FF | 182 |
| EBR, DSP | 0 |

The worst path of seed 1 runs from the step counter through the arbiter's choice to the synchronous reset of the step counter, five LUT levels:

    Info:   clk-to-q  0.40  0.40 Source step_TRELLIS_FF_Q_1.Q
    Info:      setup  0.29  5.11 Source step_TRELLIS_FF_Q_1.LSR
    Info: 1.58 ns logic, 3.53 ns routing
    Info: Max frequency for clock 'clk_sys': 195.54 MHz (PASS at 165.02 MHz)

Nothing missed, so nothing was changed. Out of context the client requests enter at unregistered ports; in the top level they come from registers in the segment unit, which adds a route to the same path. The SDRAM pins leave the controller's own registers and are registered again in the I/O cells, so no pin path is in this figure.

## Slot pick and command steps a clock ahead

Whole-device placements of the seventh round (`runs/pnr-full.md`) put the
reset of `step` and `wait_count` 7 to 9 LUTs behind the slot, refresh and
read-pick decode (7.65 and 7.70 ns estimated at 8 ns). Whether the slot is
free and whether a refresh takes it are now registered a clock ahead, and
the write windows and command steps are decoded a clock ahead, so each pick
is one LUT from flags and requests. `wait_count` clears on the read grant,
and `step` is cleared by power-up, which always follows a reset, instead of
by `rst_sys`. Every output is the same clock for clock: an old-against-new
lockstep bench over 36 million random cycles with resets, the 46
top-level cases and the full-rate run showed no difference.

| `make ooc-sdram`, clk_sys (MHz) | Seed 1 | Seed 2 |
|---|---|---|
| Before (commit 4a62485) | 195.54 | 203.58 |
| After | 267.59 | 271.74 |

The placement estimate of seed 1 fell to 5.60 ns for `step` and 4.30 ns for
`wait_count`, one LUT each. `refresh_pulse` and `read_status` keep paths of
6 LUTs, which were not the failing ones.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-sdram` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| sdram_ctrl | seed 1 | seed 2 |
|---|---|---|
| `clk_sys` Fmax (MHz, target 165.0) | 267.6 / 251.4 | 271.7 / 256.6 |
| Logic cells (TRELLIS_COMB) | 238 / 218 | |
| Flip-flops | 194 / 194 | |

The eight chains lost 20 logic cells. The Fmax fell by 15 MHz on both seeds and keeps more than 85 MHz of margin.
