# Out-of-context timing of the top level's own units

The bus and reset units run in the 50 MHz control domain, so we time them at
67 MHz, a third above it. `reset_ctrl` also has one register chain in each of
the system, trigger and Ethernet domains, timed at the same target.

Command, from `flow/ooc/top.sh` (`make ooc-top`), seeds 1 and 2:

    yosys -p "read_slang <package> <unit>.sv --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 \
      --json <unit>.json --placer static --seed <seed>

| Unit | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | LUT4 | FF | CCU2C | EBR | DSP | Worst path (seed 1) |
|---|---|---|---|---|---|---|---|---|
| bus_interconnect | 195.7 | 198.4 | 405 | 154 | 20 | 0 | 0 | `target` to `master_rsp`, 5.04 ns |
| bus_master_mux | 376.8 | 401.0 | 124 | 152 | 0 | 0 | 0 | `waiting` to `bus_req`, 2.49 ns |
| global_regs | 399.5 | 353.2 | 136 | 157 | 16 | 0 | 0 | `error_count` carry chain, 2.83 ns |
| reset_ctrl | 309.0 (slowest domain) | 334.1 (slowest domain) | 53 | 46 | 18 | 0 | 0 | `request_sys` release counter, 2.85 ns |

The requirements' table has no line for these units. Their LUTs belong with
the register bridge under "Ethernet MAC, framing, register bridge"
(3,000 LUTs), and the bus takes about a sixth of that. Most of the
interconnect's LUTs are the 34-bit response multiplexer over ten slaves.

Every unit met its target on both seeds, so nothing was changed after these
runs.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-top` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| bus_interconnect | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 67.0) | 182.1 / 182.0 | 176.5 / 186.1 |
| Logic cells (TRELLIS_COMB) | 463 / 455 | |
| Flip-flops | 154 / 154 | |

| bus_master_mux | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 67.0) | 401.0 / 401.0 | 417.0 / 417.0 |
| Logic cells (TRELLIS_COMB) | 126 / 126 | |
| Flip-flops | 152 / 152 | |

| global_regs | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 67.0) | 366.0 / 350.6 | 356.8 / 343.3 |
| Logic cells (TRELLIS_COMB) | 174 / 172 | |
| Flip-flops | 157 / 157 | |

| reset_ctrl | seed 1 | seed 2 |
|---|---|---|
| `clk_sys` Fmax (MHz, target 67.0) | 352.5 / 357.6 | 362.1 / 359.1 |
| `clk_eth_rx` Fmax (MHz, target 67.0) | 360.0 / 371.5 | 389.1 / 360.1 |
| `clk_ctrl` Fmax (MHz, target 67.0) | 335.1 / 312.2 | 323.0 / 331.0 |
| `clk_trig` Fmax (MHz, target 67.0) | 353.2 / 329.7 | 333.9 / 353.4 |
| Logic cells (TRELLIS_COMB) | 111 / 91 | |
| Flip-flops | 46 / 46 | |

The bus master multiplexer has no carry chain and gave the same figures. The other three units lost 2 to 20 logic cells (`reset_ctrl` 20 of 111). Every unit meets 67 MHz on both seeds.
