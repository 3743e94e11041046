# Out-of-context timing: capture_ring

Command: `flow/ooc/symbol.sh capture_ring SEED` for seeds 1 and 2, with `clk` at 83.4 MHz and `sys_clk` at 166.7 MHz.

| Seed | Fmax clk (MHz) | Target (MHz) |
|---|---|---|
| 1 | 191.8 | 83.4 |
| 2 | 181.4 | 83.4 |

| Resource | Used | Estimate (ring and segment drain) |
|---|---|---|
| LUT4 | 203 (+13 CCU2C) | 700 |
| Distributed RAM | 68 TRELLIS_DPR16X4 | |
| FF | 94 | |
| EBR | 34 | 32 |

The 32 sample EBRs are 8K x 2 each, four per sample, so every sample has its own write enable. Two more EBRs hold the channel's valid state of each word: one is written with the enable of sample 0 and one with that of sample 7, which keeps both halves of a word shared by the first and last blocks of a full-depth record. That is two EBRs above the estimate.

The 35-block delay line is a 64 x 65 distributed RAM (samples and valid flag) rather than an EBR. It needs only 68 DPR16X4 cells, and the device's EBRs are already 72 % committed by the estimate. The worst path runs from the delay-line address through the RAM read into the write-data register, 5.2 ns.

The `sys_clk` side is only the EBR read port between the unit's ports, so nextpnr reports no interior path for it ("Clock 'sys_clk' has no interior paths"). Its timing is checked when the segment drain is placed with it.
