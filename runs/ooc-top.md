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
