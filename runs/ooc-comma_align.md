# Out-of-context timing: comma_align

Command, for seeds 1 and 2:

    flow/ooc/symbol.sh comma_align SEED

The script runs `synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` with the trigger clock `clk` constrained to 83.4 MHz. It passes `--timing-allow-fail` so that a miss still reports its Fmax.

## Result

| Run | Fmax (MHz) | Target (MHz) |
|---|---|---|
| first version, seed 1 | 73.6 placed, 67.2 routed | 83.4 |
| per-block lock state, seed 1 | 118.2 | 83.4 |
| per-block lock state, seed 2 | 129.1 | 83.4 |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 918 (+10 CCU2C) | 1,800 for aligner, decoder and symbol record together |
| FF | 684 | |
| EBR | 0 | 2 for the three units (both in symbol_record) |

Most of the LUTs are the nine-deep start-time history, which shifts by zero to three bits each clock (9 x 32 bits of 4:1 multiplexers).

## Miss and fix

The first version ran the lock state machine once per bit, three times in series in one clock. The routed worst path went from the stage-1 registers through the alignment and candidate compares of all three bits into `out_lock_late` (14.9 ns, 4.1 ns of it logic). Two commas are always at least three bits apart, so a block holds at most one comma. The second stage now finds the comma slot, its start position and its symbol end in stage 1, and runs the lock state once per block. The worst path is now from `comma_start_1` into the stage-2 outputs, 8.5 ns (2.2 ns logic, 6.3 ns routing).

Not checked: timing in the placed context of the full chain, which depends on the floorplan.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| comma_align | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 118.2 / 125.4 | 129.1 / 126.2 |
| Logic cells (TRELLIS_COMB) | 956 / 942 | |
| Flip-flops | 684 / 684 | |

The four chains lost 14 logic cells. Both seeds meet 83.4 MHz.
