# Out-of-context timing: jtag_bus_master

Command: `flow/ooc/jtag.sh`, which maps the unit with `synth_ecp5 -nowidelut` and runs, for every seed,

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json jtag_bus_master.json \
      --pre-pack clocks.py --placer static --seed <seed>

`clocks.py` sets 66.7 MHz on `clk` (a third above the 50 MHz control clock) and 25 MHz on `jtck`, the limit of the JTAG port.

## Result

| Seed | Fmax `clk` (MHz) | Fmax `jtck` (MHz) | Hold |
|---|---|---|---|
| 1 | 336.5 | 309.4 | 2 violations in `jtck`, worst -0.05 ns |
| 2 | 341.8 | 286.5 | met |
| 3 | 381.1 | 311.5 | met |
| 4 | 399.8 | 282.3 | met |
| 5 | 391.4 | 266.3 | 2 violations in `jtck`, worst -0.23 ns |

Setup has more than an order of magnitude of margin in both domains on every seed. nextpnr fails a run on a hold violation, so seeds 1 and 5 end in an error.

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 91 (93 TRELLIS_COMB after packing) | none given |
| FF | 228 | |
| EBR, DSP | 0 | |
| JTAGG | 1 | |

## Hold in the JTCK domain

Both failing seeds show the same kind of path. It runs from one stage of the ER1 shift register (or its status load) to the next flop with no logic between them, and nextpnr reports a large skew on the `jtck` global between neighbouring tiles:

    ERROR: Hold/min time violation for clock 'posedge jtck':
    Info:   clk-skew -0.92 -0.92 Net jtck (31,79) -> (30,78)
    Info:   clk-to-q  0.33 -0.59 Source frame_TRELLIS_FF_Q_19.Q
    Info:    routing  0.60  0.00 Net frame[38] (31,79) -> (30,78)
    Info:       hold -0.23 -0.23 Source request_wdata_TRELLIS_FF_Q_20.M

`jtck` is promoted to a global (`promoting clock net jtck to global network`), so the skew comes from where the global enters the two tiles. No fix was tried. Because the shift chain itself is among the failing paths, moving the request and status registers to the other edge of JTCK would not be enough on its own. Whether the full placement shows the same violation was not checked, because place and route of the top was not run.

## Top level with the master

The top was synthesized with `flow/synth.sh` (`BUILD=build/jtag`), once with the master connected and once from the previous `dso_top.sv` with `debug_req` tied to zero. Both runs read the same work tree at nearly the same time.

| Cell | Tied off | JTAG master |
|---|---|---|
| LUT4 | 36,687 | 44,035 |
| TRELLIS_FF | 41,239 | 48,892 |
| CCU2C | 11,744 | 12,549 |
| DP16KD | 149 | 153 |
| TRELLIS_DPR16X4 | 332 | 385 |
| MULT18X18D | 65 | 65 |
| JTAGG | 0 | 1 |

The master itself accounts for about 90 LUTs and 230 flops, so nearly all of the 7,348 extra LUTs are registers and logic behind them that synthesis now keeps.
