# Out-of-context timing: pattern_qualifier

Command: `flow/ooc/symbol.sh pattern_qualifier SEED` for seeds 1 and 2 (see runs/ooc-comma_align.md for the flow). Fmax is the routed figure.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Target (MHz) |
|---|---|---|---|
| one event per block, index formed after the holdoff | 73.2 | | 83.4 |
| one event per block, index formed in parallel | 93.2 | 97.2 | 83.4 |
| up to four events per block, sequential holdoff | 70.3 | 65.7 | 83.4 |
| holdoff thresholds and spacings moved to Q3 (final) | 87.3 | 93.2 | 83.4 |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 1,595 (+586 CCU2C) | 2,600 |
| FF | 2,234 | |
| EBR | 0 | 0 |

About 860 of the flip-flops hold the pattern: the staging copy that is turned into history order while the apply travels down the chain, the active copy and the history itself. The carry chains are the block-relative times, the level deadlines and their compares, and the holdoff compares.

## Misses and fixes

In the first version the last stage compared each candidate with the holdoff window, picked the first one that qualified, and only then added its time to the block start to form the 64-bit index. The routed worst path ran from `run_start_3` through the holdoff compare, the selection and the 25-bit add into `out_event.index` (13.7 ns, 4.9 ns of it logic). All four candidates are now extended in parallel with the holdoff compare.

The specification then settled that a block can give several qualified events, each restarting the holdoff. Chaining four holdoff decisions behind a 35-bit subtract and a 35-bit compare brought the unit down to 65.7 MHz, with the worst path from `previous_time` into `previous_time`. Q3 now registers each candidate's time less the holdoff, its time less one block, and the spacing test between candidates of the same block, so Q4 keeps one 35-bit compare per candidate and a four-step priority chain. The worst path is now from `previous_time` back into `previous_time`, 10.7 ns (3.8 ns logic, 7.0 ns routing) on seed 2.
