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

## Idle after reset and the record window for the drain

The combiner now keeps the rings idle after a reset, neither written nor
frozen, until the first arm, and gives the drain the PRE, LENGTH and last
block of the record it accepted. Command: `flow/ooc/symbol.sh trig_combiner
SEED` on the new source, seeds 1 and 2, routed figures.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Target (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| release wait and due flag formed before the choice | 102.5 | 101.2 | 83.4 | 1,830 | 348 | 676 |
| idle after reset, record window out | 97.6 | 100.6 | 83.4 | 1,816 | 346 | 677 |

The unit testbench gives the same result as before (4 accepts, 2 drops,
3 freezes). Hold time was not analysed.

## Decisions without the sample index

The combiner took from every chain four decisions of `trig_event_t`, each
with its 64-bit sample index, and kept the index of each held event in its
slot. About 1,400 wires came in from the four quadrants, and the choice of
the held event and of the winner moved 64-bit words. It now takes only the
valid flag, mode, fraction and 12-bit offset of each decision and the valid
flag of the decided block, and rebuilds the index from its own block index.

The rebuild rests on a bound of the trigger time. A decision of data block
`b` reaches the combiner in the clock in which block `b + 30` enters the
chain, so `b` is the combiner's `block_index - 30`. Its trigger index is
`8b + offset`. The trigger chain specification (Release and combiner) puts
it at `8b - 1` or later. At the top, a symbol end lies at most one period
after the last bit centre, which lies in block `b`, and the period never
exceeds `Tmax = Tnom + Tnom / 64`, 520 samples for the longest nominal
period of 512 that PERIOD accepts. An edge and a level time lie in their
block. So the offset is -1 to 527 samples, which the chain's 12-bit
`decision_offset` (-2048 to 2047) carries exactly. The event is released in
the clock in which the block holding `index + 256` enters, 32 blocks after
the index's own block, so in that clock the index is
`{block_index - 32, offset[2:0]}`. A slot therefore keeps the sample within
the block and the fraction, 11 bits where it kept 72, and the accepted index
is formed once, from the block index, at the acceptance. The forced trigger
keeps its sample the same way. The release wait is `offset / 8` counted down
to zero, which needs no adder because `L / 8 = DECISION_LATENCY + 2`.

Because nothing reads the chains' index outputs any more, synthesis removes
the qualifiers' four 64-bit index adders per chain and their 61-bit data
block pipeline. The testbench still reads the index by hierarchical name.

Area from `synth_ecp5 -nowidelut` of `trig_core` alone (LUT4 plus 2 per
CCU2C plus 4 per DPR16X4), with the same chain sources on both sides. The
qualifiers are taken from a run with this change alone, because the counter
change (see the trig_apply record) moves adders that synthesis had named
after the qualifiers' increment nets:

| Cells | LUT4 equivalent before | after | FF before | after |
|---|---|---|---|---|
| `u_combiner` | 2,609 | 1,354 | 677 | 330 |
| the four qualifiers | 8,825 | 7,675 | 7,936 | 6,516 |

Timed alone with `flow/ooc/symbol.sh trig_combiner SEED` (routed figures):

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Target (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| idle after reset, record window out (above) | 97.6 | 100.6 | 83.4 | 1,816 | 346 | 677 |
| index rebuilt from the block index | 107.10 | 108.54 | 83.4 | 840 | 248 | 330 |

The worst path on seed 2 still runs from `since_arm_less` through the margin
and the late tests, now into `decision_held`, 9.2 ns (2.9 ns logic, 6.3 ns
routing).

The outputs did not change. A Verilator testbench drove the new unit and a
copy of the previous one with the same random decisions (offsets of -8 to
2047, and mostly of -1 to 527, indices formed as the chain forms them), block
valid flags, arms, forces, PRE, LENGTH and source changes, and resets that
also move the block index, and compared every output in every clock: six
seeds of 300,000 clocks each gave between 781 and 940 acceptances, a third
of them forced, and no difference. With the rebuilt index one block off
(`block_index - 31`) the same bench failed in clock 1,476. The trigger record
testbench (`check-unit-trig_record`), which runs a real chain into the
combiner, now also checks the full index of every accepted channel event
against the index the chain gave the held event, and it fails with the same
planted fault. The combiner and capture ring testbenches pass unchanged in
what they check. An offset below -8 would be released at another time than
before, and the chain never gives one. Hold time was not analysed.

## Count since the arm without its own counter

The combiner kept two registers for the samples since the arm: `since_arm`,
which only served to stop both at saturation, and `since_arm_less`, the same
count less 8 x DECISION_LATENCY, which the margin uses. Both start and step
together, so `since_arm_less` now stops alone, when it equals the saturation
value less 240. It steps by 8 from a multiple of 8 and meets that value
exactly, so an equality test replaces the 20-bit counter and its compare.

Command: `flow/ooc/symbol.sh trig_combiner SEED` for seeds 1 and 2 on the
sources before and after (routed figures, packed cells from the nextpnr
utilisation table, the rest from the synthesis `stat`).

| Version | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| index rebuilt from the block index | 107.10 | 108.54 | 1,478 | 840 | 248 | 330 |
| one count since the arm | 95.01 | 99.48 | 1,452 | 836 | 239 | 313 |

The worst path on seed 1 is the one of the previous section, from
`since_arm_less` through the margin and the late tests into a slot, now
10.5 ns with 7.6 ns of routing. It has the same logic as before, and the
loss of 12 MHz is placement.

The outputs did not change. A Verilator testbench drove the new unit and a
copy of the previous one with random decisions (offsets of -8 to 2047,
mostly -1 to 527), block valid flags, forces, PRE, LENGTH and source changes
and resets that move the block index, in stretches of 300,000 clocks with
frequent arms and then with one arm at most and the sources off, so that
the count saturates while the unit stays armed and holds and drops events.
Four seeds of 1,200,000 clocks, with 182,000 to 412,000 clocks at saturation
and about 960 acceptances each, gave no difference. A count that never
saturates (the test value moved off the grid of 8) failed in clock 431,148.
A count that saturates one step late passes, because no output can tell the
two apart. `check-unit-trig_combiner`, `check-unit-capture_ring` and
`check-unit-trig_record` pass, and so do the 46 top-level cases (`make
tb-all TB_PARALLEL=2` on commit 98799d2 with this change and those of the
capture ring and trig_apply records). Hold time was not analysed.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| trig_combiner | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 95.0 / 97.6 | 99.5 / 99.8 |
| Logic cells (TRELLIS_COMB) | 1,452 / 1,368 | |
| Flip-flops | 313 / 313 | |

The 34 chains lost 84 logic cells (5.8 %). Both seeds meet 83.4 MHz, now with 14 to 16 MHz of margin.

## System inputs a clock ahead, record end as a count

The whole-device run r25 (commit 8c0889e, `make pnr`, router1, seeds 1 to 4)
routed every seed with the trigger clock at 68.90, 66.28, 69.89 and
64.01 MHz. On every seed the worst path was the same: from bit 61 of
`trigger_index` through the record-end adder (`last_now`, which synthesis
shares with the drain's record start), the `accept` mux of the last block,
the 16-bit distance to the block being written and the freeze test into
the set and clear of `pending`, 14.31 to 15.62 ns with 3.5 to 3.9 ns of
logic in 17 to 29 cells. The placement estimate of `flow/place_paths.py`
on the same placements put it at 14.55 to 15.30 ns, and the next trigger
clock paths at 12.1 to 12.9 ns, in the apply unit (command event enable
from the core's reset copy, event record from the event list's full flag),
the trigger record's ring address and two chain units.

```
Info: Max frequency for clock              '$glbnet$clk_trig': 64.01 MHz (PASS at 62.50 MHz)
15.62 ns  u_trig.u_combiner.trigger_index_TRELLIS_FF_Q_61 -> u_trig.u_combiner.pending_TRELLIS_FF_Q (LSR), 27 cells
```

The combiner now takes ARM, FORCE, PRE, LENGTH and SOURCES into registers
of its own one clock before they act, and `trig_apply` lists those commands
with the index of the block at which they act, one block later than before.
Decisions and releases keep their clocks, so the decision latency of 30
clocks and every trigger index are unchanged, and the model, which takes
the listed indices, needed no change. With the system inputs known a clock
ahead, two things move into registers:

* The arming margin `since_arm - pre - 240` and its two range flags are
  formed from the next clock's count, arm and PRE, so the late tests start
  at a register and the arm no longer passes through the count's mux and
  the 21-bit subtract.
* The record end becomes a down-counter. For a trigger at sample `s` of
  its block, the last block of the record is written
  `(length - pre - 1 + s) / 8 + 1` clocks after the acceptance is
  registered, for every trigger index. The window `length - pre - 1` is
  registered with its low three bits apart, the carry of `s` into it picks
  one of two registered block counts, and the counter is loaded with the
  winner's value at the acceptance. The freeze test reads the counter and
  the last sample from flops, and `trigger_index` only feeds the 16-bit
  last block for the trigger record, which is valid from the clock after
  the acceptance, the first clock in which the record reads it.

`make ooc-trig` now includes the combiner. Before is the same command on
commit 8c0889e with the combiner added to its list, after is commit 7f04b19,
which also holds the register slave's error codes, the event copy that takes
every entry and the refused re-arm (routed figures, cells from the nextpnr
utilisation table of seed 1):

| Unit | Target (MHz) | Before seed 1 / 2 (MHz) | After seed 1 / 2 (MHz) | TRELLIS_COMB before / after | FF before / after |
|---|---|---|---|---|---|
| `trig_combiner` | 83.4 | 95.01 / 99.48 | 117.84 / 121.36 | 1,452 / 1,628 | 313 / 430 |
| `trig_apply` | 83.4 | 103.26 / 101.02 | 104.69 / 102.10 | 1,178 / 1,247 | 3,754 / 3,741 |
| `trig_record` | 83.4 | 141.92 / 140.86 | 141.92 / 140.86 | 599 / 599 | 415 / 415 |
| `trig_counters` | 83.4 | 146.20 / 140.13 | 146.20 / 140.13 | 907 / 907 | 234 / 234 |
| `trig_regs` | 67 | 81.63 / 77.17 | 78.44 / 80.20 | 1,473 / 1,508 | 602 / 607 |

The combiner's figures are those of commit 7778968 as well, where it last
changed. The whole design packs to 61,493 logic cells and 54,520 flip-flops
on commit 7f04b19 (`check-synth`), against 61,313 and 54,411 in r25.

The combiner's worst path is now from the margin register through the late
tests into `decision_held` (seed 1, 8.49 ns, 2.87 ns of logic) and from a
slot into the distance counter (seed 2, 8.24 ns). The apply unit's worst
path is still the pending entries into `lost`. The 117 new flip-flops are
the registered inputs, margin, window and counter.

A Verilator testbench drove the new combiner and a copy of the previous one,
the copy with its arm, force, PRE, LENGTH and SOURCES delayed by one clock,
with random decisions (offsets of -8 to 2047, mostly -1 to 527), block
valid flags, PRE of 0 to 65,536 and LENGTH of 1 to 65,536, source changes,
and resets that move the block index, with rates changed every 50,000 clocks
between frequent and rare arms. It compared every output in every clock and
the last block in every recording clock after the acceptance. Four seeds of
1,200,000 clocks gave 1,035 to 1,431 acceptances (83 to 117 forced) and
755 to 1,016 freezes each, and no difference. With the window's block
count one less it failed in clock 2,676, and with the margin formed from
the count of this clock instead of the next in clock 1,498. The bench needs
the previous source and is not kept. Hold time was not analysed, and the
new tree was not placed on the whole device here.

### Placement of r26

Run r26 placed the integrated tree of commit cad5b3f, which holds commit
7f04b19 of this work. `flow/place_paths.py` on its four placements no longer
lists the combiner's record end. The estimated worst trigger clock paths
are now the comma aligner of one channel (`u_align.out_lock_late`, 14.55 to
16.35 ns, 13 levels, on every seed) and the qualifier's `previous_time`
(12.6 to 13.0 ns), both in the chains. The trigger core's own paths follow at
11.8 to 12.8 ns: the combiner's distance counter and slot clear, the apply
unit's lost-entry count, the trigger record's ring address, and on seed 2
the arm request from the apply unit, placed 140 tiles away, through the
margin's subtract into `margin_low` (12.80 ns). Commit 5931b0f forms the
running and the armed margin in parallel, so the request only selects one
(out of context 115.69 / 119.10 MHz on seeds 1 / 2, 1,643 cells, 430 FF).
The equivalence bench above gave no difference on the same four seeds, and
it failed in clock 2,024 with the armed margin's range flags left out.

Three seeds of r26 had finished routing when this was written, and none
lists a path of the trigger core as the trigger clock's worst:

| Seed | r25 `clk_trig` (MHz) | r26 `clk_trig` (MHz) | r26 worst path |
|---|---|---|---|
| 1 | 68.90 | 76.30 | channel 2 aligner, `comma_start_1` to `out_lock_late`, 13.11 ns |
| 2 | 66.28 | still routing | |
| 3 | 69.89 | 67.88 | channel 2 aligner, `run_start_1` to `out_lock_late`, 14.73 ns |
| 4 | 64.01 | 74.79 | channel 1 slicer `out_tag` to aligner `comma_end_1`, 13.37 ns |

r26 also holds the other changes merged in cad5b3f, so the table shows where
the limit now lies rather than the gain of this change alone. The aligner's
path, about 2.7 ns of logic in 15 cells and the rest routing, is the next one
to take apart.
