# Out-of-context timing: trig_chain

The whole chain of one channel was timed once, with the filter, edge detector and recovery loop as they stood in the tree at the time of the run. Command: `flow/ooc/symbol.sh trig_chain 1`.

| Run | Fmax (MHz) | Target (MHz) |
|---|---|---|
| one event per block, seed 1 | 92.8 | 83.4 |
| up to four events per block (final), seed 1 | 90.4 | 83.4 |

| Resource | Used |
|---|---|
| LUT4 | 7,269 (+2,656 CCU2C) |
| FF | 9,435 |
| EBR | 5 |
| MULT18X18D | 16 |

The worst path is inside the qualifier, from `previous_time` back into `previous_time` through the holdoff (11.1 ns, 4.1 ns of it logic), the same path as in the unit's own run. The chain adds no logic of its own between the units apart from the edge delay line (12 stages of 3 x 34 bits) and the two pad stages of the symbol path. Seed 2 was not run for the whole chain.
