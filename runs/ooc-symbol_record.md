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
