# Out-of-context timing: symbol_record

Command: `flow/ooc/symbol.sh symbol_record SEED` for seeds 1 and 2, with `clk` at 83.4 MHz and `sys_clk` at 166.7 MHz.

| Seed | Fmax clk (MHz) | Target (MHz) |
|---|---|---|
| 1 | 437.6 | 83.4 |
| 2 | 442.1 | 83.4 |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 7 (+5 CCU2C) | shared 1,800 with the aligner and decoder |
| FF | 11 | |
| EBR | 2 | 2 |

The system-clock side is only the EBR read port, from input ports to output ports, so nextpnr reports no register-to-register path for `sys_clk`. Its timing is checked when the segment drain is placed with it.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| symbol_record | seed 1 | seed 2 |
|---|---|---|
| `sys_clk` Fmax (MHz, target 166.7) | 195.7 / 197.1 | 197.1 / 194.9 |
| `clk` Fmax (MHz, target 83.4) | 301.8 / 286.4 | 325.6 / 277.0 |
| Logic cells (TRELLIS_COMB) | 20 / 18 | |
| Flip-flops | 64 / 64 | |

The one chain lost 2 logic cells. Both seeds meet both clocks. The static placer no longer legalises this unit's 64 flip-flops when it is placed alone (overlap stayed at 45.3 % for more than 30,000 iterations, with and without the rewrite), so since commit 24d0d9b `flow/ooc/symbol.sh` places it with HeAP, and both columns here are HeAP runs.
