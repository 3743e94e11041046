# Out-of-context timing: trig_combiner

Command: `flow/ooc/symbol.sh trig_combiner SEED` for seeds 1 and 2 (see runs/ooc-comma_align.md for the flow). Fmax is the routed figure.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Target (MHz) |
|---|---|---|---|
| one event per channel, chained search for the earliest | 61.6 | | 83.4 |
| one event per channel, pairwise compares | 99.7 | 94.3 | 83.4 |
| four events per channel, 64-bit record-start test | 79.2 | 77.8 | 83.4 |
| record-start test on the offset within the block | 82.9 | 84.0 | 83.4 |
| forced trigger kept as block start and offset | 77.0 | 77.5 | 83.4 |
| margin register, held event chosen by priority and count | 71.6 | 76.9 | 83.4 |
| release wait and due flag formed before the choice (final) | 102.5 | 101.2 | 83.4 |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 | 1,830 (+348 CCU2C) | no row of its own in the requirements |
| FF | 676 | |
| EBR | 0 | |

The LUTs are mostly the selection of the held event out of four per channel (82 bits each) and the pairwise compares of the combiner.

## Misses and fixes

The first version searched for the earliest released event in a loop over the four channels, each step comparing against the best key so far. The routed worst path went through the four chained compares and the forced-trigger tie rule into `trigger_index` (16.2 ns). The winner now comes from six pairwise compares of the 11-bit key that run in parallel, and each slot carries a `due` flag registered one clock ahead of its release.

The specification then settled that a channel can decide up to four events in one clock and that `pre` is read in the clock of the decision, not at arming. A 64-bit test of `index - arm index >= pre` per event, followed by the choice of the held one, took the unit down to 77.8 MHz. The chain now also delivers each event's offset from its data block start (`decision_offset`, -1 to about 530 samples), and the test becomes `offset + margin >= 0` with one shared 21-bit margin, `since_arm - pre - 240`. The samples since arming less 240 are kept in their own saturating register. Events are in time order, so the held event is the first one that passes, and the others that pass are drops. Two of these steps alone did not help, because the worst path then ran through the 16-bit release wait, which was added after the held event had been chosen, and through the zero test of that wait for the `due` flag. The release wait of an event is `1 + offset / 8` clocks, so it and its `due` flag are now formed for every event before the choice, which took the last adder out of the path. The worst path is now from `since_arm_less` through the margin and the choice into the slot enables, 9.9 ns (2.6 ns logic, 7.2 ns routing) on seed 2.
