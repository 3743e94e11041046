# Out-of-context timing: decoder_8b10b

Command: `flow/ooc/symbol.sh decoder_8b10b SEED` for seeds 1 and 2 (see runs/ooc-comma_align.md for the flow).

| Seed | Fmax (MHz) | Target (MHz) |
|---|---|---|
| 1 | 289.5 | 83.4 |
| 2 | 287.6 | 83.4 |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 225 (+5 CCU2C) | shared 1,800 with the aligner and symbol record |
| FF | 340 | |
| EBR | 0 | |

The first synthesis indexed a 1024 x 11 constant array, and Yosys mapped it to a DP16KD as a ROM. The table is now held as eleven 1024-bit constants, each indexed by the code, so it maps to LUTs as the specification of the unit asks. The worst path runs from `rd_known` through the running disparity update, 3.5 ns.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| decoder_8b10b | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 289.5 / 342.8 | 287.6 / 286.9 |
| Logic cells (TRELLIS_COMB) | 245 / 239 | |
| Flip-flops | 340 / 340 | |

The two chains lost 6 logic cells. Both seeds meet 83.4 MHz with more than three times the margin.
