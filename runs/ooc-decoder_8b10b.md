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
