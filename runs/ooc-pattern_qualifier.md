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

## Area reduction

The unit takes 3,003 logic cells (TRELLIS_COMB, both halves of every carry
cell and the cells nextpnr adds at the chain ends), so we made it smaller for
the device budget, with the same events, counts and latency.
Five changes carry the gain.

* The index of each event is one 64-bit add of the data block and the
  candidate time. The old form added 24 bits and chose the upper 40 bits among
  three registered values, two LUT4 per bit for each of the four events.
* Candidate times take 30 bits. A level deadline reaches 2^28 in 1/256
  sample, and every other time lies within a few blocks. The holdoff values
  take 34 bits, and the previous event is forgotten after 2^24 samples
  instead of 2^25. That is still exact, because a holdoff below 2^24 samples
  cannot reach further back, and the specification now says so.
* The pattern is shifted into history order one entry per clock, last entry
  first, instead of being loaded whole and shifted into place. The copy is
  complete 16 clocks after the load, and the apply reaches Q1 25 clocks after
  it.
* The edges are no longer compacted. The edge detector fills the slots in
  order, which the specification now states, and only the valid flag is gated
  by the block's valid flag.
* The spacing test of two candidates of one block is the low 14 bits of one
  threshold less the other time, so the six spacing subtracts are gone.

Compares written as signs of differences, which helped in the recovery loop,
gained less here. The four holdoff compares and the pending deadline compare
are smaller as relational operators, and each of the other three kinds of
compare is 20 to 50 cells smaller as a sign.

| Step | LUT4 + CCU2C after synthesis | TRELLIS_COMB | FF | Seed 1 / 2 (MHz) |
|---|---|---|---|---|
| before | 1,595 + 586 | 3,003 | 2,234 | 87.26 / 93.21 |
| index as one 64-bit add | 1,271 + 631 | 2,769 | 2,154 | |
| 30-bit times, 34-bit holdoff values | 1,241 + 607 | 2,685 | 2,113 | |
| pattern shifted in one entry per clock | 1,191 + 611 | 2,647 | 2,120 | |
| no compaction, only the valid flag gated | 1,062 + 611 | 2,520 | 2,120 | |
| compares as signs where smaller | 1,032 + 620 | 2,506 | 2,120 | 91.64 / 92.57 |
| spacing from the thresholds (final) | 1,039 + 604 | 2,459 | 2,120 | 99.15 / 94.38 |

The steps without Fmax were synthesized and packed (`nextpnr-ecp5
--pack-only`) but not placed. The final version takes 2,459 cells, 544
(18 %) fewer than before, 2,176 fewer for the four channels.

```
Info: TRELLIS_FF: 2120/ 83640 2%
Info: TRELLIS_COMB: 2459/ 83640 2%
Info: Max frequency for clock 'clk': 94.38 MHz (PASS at 83.40 MHz)
```

The worst path on both seeds is still the holdoff recurrence from
`previous_time` back into itself (seed 2: 3.76 ns logic, 6.83 ns routing).

Besides the unit testbench and all 25 top-level cases, the new unit was
compared with the previous one clock by clock under random symbols, errors,
edges, locks, modes, pattern lengths from 0 to 31, level times and holdoffs up
to the largest, and block indices near carries. Twelve runs of 2 million clocks
gave 786,000 events with no difference on any port. A reset between a pattern
load and its apply does give different patterns, because the two versions
abandon the load at different points. The chain cannot apply such a load,
since a reset clears every apply still on its way, and the comparison bench
drops those applies as the chain does. The forgetting of the previous event
after 2^24 samples is exact by the argument above but was not reached, since
that needs events 2^24 samples apart. The bench needs the previous sources and
is not kept. Hold time was not analysed.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| pattern_qualifier | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 99.2 / 94.2 | 94.4 / 96.1 |
| Logic cells (TRELLIS_COMB) | 2,459 / 2,333 | |
| Flip-flops | 2,120 / 2,120 | |

The 48 rebuilt chains lost 126 logic cells (5.1 %); three chains with a carry out read in the middle were kept. Both seeds meet 83.4 MHz with 11 to 13 MHz of margin.

## Sequence option (commits ad058ba and 9382d6b)

`flow/ooc/symbol.sh pattern_qualifier SEED` on commit ad058ba, which adds the
sequence window, the second half of the history feed and the A and B compares,
and on commit 9382d6b, whose window end compare is the sign of a difference.
Every seed meets 83.4 MHz.

| pattern_qualifier | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4), release 1.0 (24d0d9b) | 94.2 | 96.1 |
| `clk` Fmax (MHz, target 83.4), ad058ba | 87.47 | 97.83 |
| `clk` Fmax (MHz, target 83.4), 9382d6b | 93.67 | 90.48 |
| Logic cells (TRELLIS_COMB), 24d0d9b / ad058ba / 9382d6b | 2,333 / 2,506 / 2,463 | |
| Flip-flops, 24d0d9b / ad058ba / 9382d6b | 2,120 / 2,203 / 2,203 | |

```
Info: Max frequency for clock 'clk': 90.48 MHz (PASS at 83.40 MHz)
Info: 4.28 ns logic, 6.78 ns routing
```

On every seed the worst path is still the holdoff recurrence from
`previous_time` back into itself, and the window logic is not among the
reported paths. The spread between seeds (87 to 98 MHz on the same path) is
placement, since the path's logic did not change. The release 1.0 figures are
those of commit 24d0d9b above and were not run again.
