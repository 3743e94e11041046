# Out-of-context timing: flash_writer

The flash writer runs on the 50 MHz control clock and is timed at 66.7 MHz,
a third above. Command: `make ooc-flash` (`mk/flash.mk`) on commit 0ace1a2,
which maps the unit with `synth_ecp5 -nowidelut` (`check-synth-flash`),
rewrites its carry chains with `flow/carry_chains.py` as the whole-device
flow does, and places and routes it on seeds 1 to 3 with the default placer
(HeAP):

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json flash_writer_carry.json --pre-pack clocks.py --seed <seed>

## Result

The first figure of each pair is the Yosys netlist placed with the flow of
commit 8c0889e, without the rewrite, and the second the rewritten netlist.
Both runs used the same RTL.

| Seed | Fmax `clk_ctrl` (MHz, target 66.7) | Hold |
|---|---|---|
| 1 | 116.1 / 122.9 | met |
| 2 | 117.4 / 122.2 | met |
| 3 | 123.1 / 117.9 | met |

| Resource | Count |
|---|---|
| LUT4 after synthesis | 496 |
| CCU2C | 65 after synthesis, 69 after the rewrite (10 chains) |
| Logic cells after packing (TRELLIS_COMB) | 668 without the rewrite, 636 with it |
| Flip-flops | 325 |
| EBR | 1 |

The worst path on seed 1 starts at the page buffer's block RAM output
(`buffer.0.0.DOA17`, 4.10 ns clock to output) and ends in `tx_byte`, 8.14 ns
in all. The unit keeps about 7 ns of slack at 66.7 MHz.
