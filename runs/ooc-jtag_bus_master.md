# Out-of-context timing: jtag_bus_master

Command: `make ooc-jtag` (`flow/ooc/jtag.sh`), which maps the unit with `synth_ecp5 -nowidelut`, checks the edges of the JTCK flops in the mapped netlist, and runs, for each of seeds 1 to 5,

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json jtag_bus_master.json \
      --pre-pack clocks.py --placer static --seed <seed>

`clocks.py` sets 66.7 MHz on `clk` (a third above the 50 MHz control clock) and 25 MHz on `jtck`, the limit of the JTAG port.

## Result

Hold is met on all five seeds, and setup has at least 16 ns of slack in the JTCK domain.

| Seed | Fmax `clk` (MHz) | Fmax `jtck` (MHz) | Worst `jtck` path (ns, in 20 ns) | Hold |
|---|---|---|---|---|
| 1 | 402.6 | 167.0 | 3.09 | met |
| 2 | 413.9 | 149.5 | 3.70 | met |
| 3 | 330.0 | 148.8 | 3.70 | met |
| 4 | 396.7 | 181.6 | 3.16 | met |
| 5 | 357.3 | 158.7 | 3.04 | met |

Every JTCK path now runs from one edge to the other, so nextpnr reports its Fmax from a half period (500 / delay). The worst path is the same kind on every seed: from a rising-edge flop (the ER1 selection, the start bit of the frame copy or the held busy) through one or two LUTs into the enable of a falling-edge request flop. Seed 3:

    Info: Critical path report for clock 'jtck' (posedge -> negedge):
    Info:   clk-skew  0.34  0.34 Net jtck (28,85) -> (31,85)
    Info:   clk-to-q  0.40  0.74 Source selected_TRELLIS_FF_Q.Q
    ...
    Info:      setup  0.00  3.70 Source request_toggle_TRELLIS_FF_Q.CE
    Info: Max frequency for clock 'jtck': 148.81 MHz (PASS at 25.00 MHz)

| Resource | Before | After |
|---|---|---|
| LUT4 | 91 (93 TRELLIS_COMB after packing) | 140 (142) |
| FF | 228 | 286, of which 56 on the rising and 141 on the falling edge of JTCK |
| EBR, DSP | 0 | 0 |
| JTAGG | 1 | 1 |

## Cause

The earlier master ran the whole JTCK domain on the rising edge. nextpnr promotes `jtck` to a global (`promoting clock net jtck to global network`), and on that global two neighbouring tiles see up to 0.92 ns of skew. A path from one flop to the next with no logic, or with one LUT, takes less than that, so seeds 1 and 5 failed hold. Both were run again on this tree before the change and gave the same figures as the first record (jtck 309.41 and 266.31 MHz, two violations each):

    ERROR: Hold/min time violation for clock 'posedge jtck':
    Info:   clk-skew -0.92 -0.92 Net jtck (31,79) -> (30,78)
    Info:   clk-to-q  0.33 -0.59 Source frame_TRELLIS_FF_Q_19.Q
    Info:    routing  0.60  0.00 Net frame[38] (31,79) -> (30,78)
    Info:       hold -0.23 -0.23 Source request_wdata_TRELLIS_FF_Q_20.M

    ERROR: Hold/min time violation for clock 'posedge jtck':
    Info:   clk-skew -0.92 -0.92 Net jtck (29,80) -> (30,79)
    Info:   clk-to-q  0.33 -0.59 Source status_data_TRELLIS_FF_Q_23.Q
    Info:    routing  0.50 -0.09 Net status_data[23] (29,80) -> (30,79)
    Info:      logic  0.15  0.06 Source jtdi_LUT4_C_Z_LUT4_Z_27.F
    Info:    routing  0.12  0.18 Net jtdi_LUT4_C_Z[41] (30,79) -> (30,79)
    Info:       hold -0.23 -0.05 Source frame_TRELLIS_FF_Q_16.DI

The second path has a LUT in it and still fails, so adding logic to the short paths would not have been a reliable fix.

## Fix

Every path between two different JTCK flops now joins opposite edges, which gives it half a TCK period (20 ns) of hold margin against less than 1 ns of skew. The frame is a falling-edge shift register that shifts from its own rising-edge copy, the done toggle is synchronized on the falling edge and compared on the rising edge, and busy, the delayed shift enable, the ER1 selection and the TAP reset are each read through a flop of the other edge. A flop that feeds back on itself keeps one edge.

The edges also follow the JTAG port. `JTAGG` changes JTDI and its decoded outputs just after the rising edge of TCK (see the JTAG port section of the specification for the sources), so the master samples them on the falling edge, and TDO is driven from a rising-edge flop for the port's falling-edge register.

| | Before | After |
|---|---|---|
| Seeds with hold met | 3 of 5 | 5 of 5 |
| Worst `jtck` setup path | 3.2 to 3.8 ns in 40 ns | 3.0 to 3.7 ns in 20 ns |
| Same-edge paths between JTCK flops | 408 | 0 |

## Checks

The synthesis step of `flow/ooc/jtag.sh` (and so `check-synth-jtag`) traces every JTCK flop's inputs back through the LUTs of the mapped netlist and fails on a path from another JTCK flop of the same edge. It was seen to fail on the earlier master (408 such paths) and on a copy that shifts the frame from itself instead of its rising-edge copy (49 paths).

Whether nextpnr credits the half period on such paths was tried with a small design of 400 flop pairs clocked from the `JTCK` output of a `JTAGG`: with both flops of each pair on the rising edge, seeds 1 to 3 gave 7, 4 and 6 hold violations, and with the second flop on the falling edge they gave none.

Not checked: the paths between `JTAGG` and the fabric, which nextpnr treats as unclocked start and end points (the report lists them as `<async>`), the master inside the whole-device placement, which was not run again, and any of it on a board.

## Top level with the master

The top was synthesized with `flow/synth.sh` (`BUILD=build/jtag`), once with the master connected and once from the previous `dso_top.sv` with `debug_req` tied to zero. Both runs read the same work tree at nearly the same time, with the earlier master.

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

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-jtag` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| jtag_bus_master | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|
| `jtck` Fmax (MHz, target 25.0) | 167.0 / 167.0 | 149.5 / 149.5 | 148.8 / 148.8 | 181.6 / 181.6 | 158.7 / 158.7 |
| `clk` Fmax (MHz, target 66.7) | 402.6 / 402.6 | 413.9 / 413.9 | 330.0 / 330.0 | 396.7 / 396.7 | 357.3 / 357.3 |
| Logic cells (TRELLIS_COMB) | 142 / 142 | | | | |
| Flip-flops | 286 / 286 | | | | |

The master has no carry chain, so the rewrite leaves its netlist as it is, and both runs gave the same figures on every seed.
