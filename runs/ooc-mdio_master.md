# Out-of-context timing: mdio_master

The MDIO master runs on the 50 MHz control clock, so we time it at 66.7 MHz,
a third above. MDC is not a clock in the device: it is a flop output that
toggles every 12 control clocks (2.08 MHz at 50 MHz), and MDIO is launched
and sampled by the control clock, so the control clock is the only clock to
time. The I/O registers of `mdio_io` are not part of this run.

Command: `make ooc-mdio` (`flow/ooc/mdio.sh`) on commit 0ace1a2, which maps
the unit with `synth_ecp5 -nowidelut`, rewrites its carry chains with
`flow/carry_chains.py` as `flow/synth.sh` does for the whole device, and runs
for seeds 1 to 3

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json mdio_master_carry.json --pre-pack clocks.py --placer static --seed <seed>

## Result

| Seed | Fmax `clk_ctrl` (MHz, target 66.7) | Hold |
|---|---|---|
| 1 | 236.8 | met |
| 2 | 235.8 | met |
| 3 | 242.7 | met |

| Resource | Count |
|---|---|
| LUT4 after synthesis | 233 |
| CCU2C after synthesis | 20 (22 after the rewrite, 4 chains) |
| Logic cells after packing (TRELLIS_COMB) | 279 |
| Flip-flops | 142 |
| EBR, multipliers | 0 |

The worst path on seed 1 runs from the frame phase counter through five LUTs
into the enable of `read_data` (4.22 ns, 2.93 ns of it routing). The unit has
more than three times the margin it needs.

The same netlist without the carry rewrite, placed by hand with the same
options, gave 229.8, 240.7 and 217.8 MHz and 291 logic cells, so the rewrite
takes 12 feed cells out of the count. Not run: the unit with `mdio_io` and its
I/O registers, which only the whole-device placement covers.
