# Out-of-context timing: trig_apply

`trig_apply` is the trigger-side end of the register path: the four channels'
settings, the apply tag, the chain input registers and the event list. It had
not been timed alone before the first whole-device run, and that run's
trigger clock stopped at 36 to 38 MHz on every seed, with and without the
channel floorplan. Timed alone, the unit gave the same figure.

Command, from the tree of the change (trigger clock a third above 62.5 MHz):

    yosys -p "read_slang rtl/pkg/dso_pkg.sv rtl/trig/trig_apply.sv; synth_ecp5 -nowidelut -top trig_apply -json trig_apply.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83.4 \
      --json trig_apply.json --placer static --seed <seed> --timing-allow-fail

| Version | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| before | 36.35 | not run | 2,789 | 136 | | 3,435 |
| lost events counted once | 110.69 | 114.29 | 2,539 | 62 | 2,933 | 3,435 |

Before the change, the worst path ran from `pending_valid` through the
priority pick of the eleven event sources into eleven 16-bit increments of
the lost-event count in a row, one per source (27.5 ns, 10.0 ns of it logic):

    Info:   clk-to-q  0.40  0.40 Source pending_valid_TRELLIS_FF_Q_8.Q
    ...
    Info:      setup  0.00  27.51 Source lost_TRELLIS_FF_Q_15.DI
    Info: 10.04 ns logic, 17.47 ns routing

The grant is now a one-hot vector (the lowest pending source), the granted
entry an AND-OR of the pending entries, and the lost events of a clock are
counted first and added to the count once. The worst path still ends in
`lost` (seed 2: 9.44 ns, 3.83 ns of it logic). The 25 top-level cases pass
unchanged. A formal equivalence of the two versions (Yosys `equiv_induct`)
did not finish: the pending entries come out of `memory` with generated
names, so they could not be paired without `-inames`, and with `-inames` the
proof ran past 30 minutes and was stopped. Hold time was not analysed.

## Arm gated by the drain, settings written per channel

Two changes to `trig_apply`, timed alone with the same commands on seeds 1
and 2 (routed figures). The first adds the drain's hooks: an arm from the
host or from the drain's re-arm is taken only while `drain_ready` is high.
The first version of it wrote the ARM entry of a re-arm in a branch of its
own, which gave the 112-bit command entry a second write path and cost 335
LUT4 for a handful of gates. The re-arm now goes through the command case as
if it were an ARM command, and the unit is 17 LUT4 larger than before.

The second change is the settings write. A SET command wrote
`settings[cmd_chan] <= write_field(settings[cmd_chan], ...)`, so every
channel's register took its next value from a 4:1 selection of all four
channels' settings (466 bits each), although only the channel's own value
can reach it. Each channel now writes its own copy under `cmd_chan == c`,
and the settings registers become plain enables. The function is unchanged.

| Version | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| lost events counted once (above) | 110.69 | 114.29 | 2,539 | 62 | 2,933 | 3,435 |
| arm gate, ARM entry written apart | 109.55 | 104.42 | 2,888 | 62 | 3,282 | 3,449 |
| arm gate through the command case | not placed | not placed | 2,556 | 62 | | 3,436 |
| settings written per channel | 99.92 | 97.20 | 1,319 | 62 | 1,713 | 3,436 |

Two checks show that the outputs did not change. A Verilator testbench
drove the new unit and a copy of the previous one with the same random
commands (SET of every field and channel, apply, table, system settings,
arm, force), valid flags, retrain pulses, acceptances, a full event list
and occasional resets for 400,000 clocks and compared every output in every
clock: identical. The same bench against the unit of the commit before these
changes, with the drain always ready, was identical too, and with one field
decoded differently in the reference it failed in 361,909 clocks. The 25
top-level cases pass with the new unit (top level built with the drain ports
tied, `drain_ready` high). No formal equivalence was tried this time, and
hold time was not analysed.

The remaining logic is mostly the event sources: eleven pending entries and
the AND-OR of the granted one take about 590 LUT4, and the four settings
registers about 1,900 flip-flops. Both are the function as specified.

## Event copy and trigger record

The drain's new trigger-domain units, timed alone the same way (`event_copy`
with its read port on `sys_clk` at 166.7 MHz):

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF | RAM |
|---|---|---|---|---|---|---|---|
| `event_copy` | 458.30 | 458.93 | 7 | 4 | 21 | 10 | 4 DP16KD |
| `trig_record` | 150.35 | 156.32 | 412 | 112 | 1,014 | 421 | 48 TRELLIS_DPR16X4 |

`trig_record` holds four 64-entry symbol rings in distributed RAM, their
4:1 read selection (about 160 LUT4), the matched-symbol copy and the retrain
flags. A first version with 14-bit retrain counters that were both reset and
restarted took 466 LUT4; the counters now have no reset. The trigger core as
a whole was not placed alone.

## Area of the trigger core

With every unit in, the device did not route, and the congestion sat where
the trigger core gathers the four channels. Besides the combiner (see the
combiner's record), three parts of the core cost more through their
implementation than through their function. Area is from
`synth_ecp5 -nowidelut` of `trig_core` alone, counted as LUT4 plus 2 per
CCU2C plus 4 per DPR16X4, with the same chain sources before and after:

| Cells | LUT4 equivalent before | after | FF before | after |
|---|---|---|---|---|
| `u_combiner` | 2,609 | 1,354 | 677 | 330 |
| `u_regs` | 2,204 | 1,237 | 849 | 602 |
| `u_counters` (was part of the core) | | 769 | | 265 |
| `u_apply` | 1,547 | 1,573 | 3,427 | 3,427 |
| `u_record` | 750 | 751 | 421 | 421 |
| the four rings | 1,955 | 575 | 307 | 1,079 |
| the four chains | 39,808 | 38,284 | 33,539 | 32,044 |
| rest of the core | 374 | 318 | 1,578 | 174 |
| `trig_core` | 49,247 | 44,861 | 40,798 | 38,342 |

The rest of the core includes the event copy. The chains lose the index
outputs that the combiner no longer reads, and also the old counters' adders,
which synthesis had named after the qualifiers' increment nets and which now
count in `u_counters`. The apply and record units did not change, and their
figures differ only by how synthesis packs the whole.

**Written flags.** The register file kept 256 written flags as flops, set
one at a time by field and cleared a channel at a time, with a 4:1 selection
of 64 bits for the apply scan and a 64-bit OR for STATUS. They now sit in a
4 x 64 distributed RAM, one word per channel, behind a live flag per channel.
A clear drops the live flag, and the next set writes the word afresh, so a
channel still clears in one clock. The live flag alone is STATUS bit 0. The
set, the scan and the bus reads never fall in one clock, so one read port
serves them.

**Counters.** The twenty 32-bit counters were flops with their own adders,
the whole set was copied into 768 snapshot flops on every counter read, and
the register file chose the read counter through a 24:1 selection of 32
bits. Each counter now keeps its low byte in a register and the carry out
of it in a flag, and the upper 24 bits of all counters sit in a distributed
RAM (`trig_counters`). One counter a clock adds its flag into its RAM word,
so each is visited every 20 clocks, in which it can gain at most 140. The
register file sends the counter's number with its snapshot request, and the
trigger side takes that counter alone, from a second copy of the RAM, in
the clock in which the request arrives, as before.

**Ring delay line.** Each ring delayed its samples by 35 blocks through a
64 x 65 distributed RAM, which synthesis built from four 16-word banks and a
4:1 selection of 65 bits (about 195 LUT4 per ring). Two 16-word RAMs that are
each read at their own write address delay by 16 clocks with no selection,
and three flop stages make up the rest. Two EBRs per ring would hold the
line with no LUTs at all, but the RAM use is already above the
requirements' estimate, so the line stays in distributed RAM.

For the whole device, `flow/synth.sh` and `flow/pack.sh` ran on one copy of
the working tree with and without these changes (every other unit the same,
the SDRAM controller, segment manager and Ethernet units included). After
packing, TRELLIS_COMB fell from 76,085 to 71,258 of 83,640 (90 % to 85 %),
TRELLIS_FF from 56,187 to 53,755, and DP16KD stayed at 177 of 208. The
LUT4 total of `flow/area.py` fell from 69,076 to 64,593. Neither netlist
was placed or routed.

Timed alone (routed figures; `make ooc-trig` for the core's units,
`flow/ooc/symbol.sh capture_ring SEED` for the ring, the same commands on the
previous sources for the figures before):

| Unit | Clock target (MHz) | Before seed 1 / 2 (MHz) | After seed 1 / 2 (MHz) | Before LUT4, CCU2C, DPR16X4, FF | After LUT4, CCU2C, DPR16X4, FF |
|---|---|---|---|---|---|
| `trig_regs` | 67 | 79.78 / 77.73 | 81.63 / 77.17 | 2,271, 74, 0, 849 | 1,177, 69, 16, 602 |
| `trig_counters` | 83.4 | not a unit | 127.47 / 127.76 | | 527, 127, 24, 265 |
| `capture_ring` | 83.4 | 190.88 / 183.08 | 300.03 / 319.18 | 202, 13, 68, 94 | 5, 7, 34, 287 |
| `trig_apply` | 83.4 | unchanged | 99.92 / 97.20 | | 1,319, 62, 40, 3,436 |
| `trig_record` | 83.4 | unchanged | 150.35 / 156.32 | | 412, 112, 48, 421 |

Random co-simulation showed the outputs unchanged. The written flags were
checked with the register file alone against the previous one, before the
counter change, with random transfers (field writes, applies, status,
counters with a random acknowledge, system registers, event reads), a
random command FIFO fill and resets of both domains: three seeds of 300,000
clocks with no difference, while flags sampled one bit short for the fold
(fields 2 and 3 only) failed in clock 6,658. The ring alone ran
two seeds of 200,000 clocks with random enables, valid flags and reads, and
a delay line one clock too long failed at once. The whole `trig_core`
against the previous one, with an 8b/10b line with code errors on every
channel, a bus master that keeps to the bus protocol, drain reads, re-arms,
ready changes and resets of the trigger domain, ran four seeds of 300,000
trigger clocks (31,000 acknowledged transfers, about 200 counter reads and
1,783 to 6,871 held events each) and compared every output of the three domains: no
difference, except ring words written from the delay line within the first
35 clocks after a trigger reset. Those hold what the line held before the
reset, in both versions, and lie before the arm index, outside every
record, so the bench leaves them out. A planted fault that drops a counter's
carry before its visit failed the bench. The unit testbenches of the combiner, ring,
record, register file and apply pass. Hold time was not analysed.

The apply unit's remaining logic is the event sources: eleven pending
entries with their own 64-bit index and the selection of the granted one
take about 590 LUT4. Every entry may wait as long as the event list stays
full, so the indices cannot be narrowed, and changing the grant order would
change the event list. The record's cost is its four symbol rings and the
retrain distances, both the function as specified.

## Replay buffer and symbol rings in block RAM

The device still packed to 86 % of its logic cells with every unit in. Two
memories of the core were distributed RAM with an asynchronous read, and
both can take a registered read without a change at the unit's ports.

**Replay buffer.** The 64 x 40 buffer of the fields of an apply is now a
block RAM (two EBRs) with a registered read at the current replay position.
A replayed entry holds the command event slot in the next clock, so no entry
is taken in the clock after another, and the read has caught up by then.
Outside a replay the position now rests at zero instead of at the last
count, so an apply finds its first entry already read. A set writes the
buffer only while no replay runs.

**Symbol rings.** The four 64 x 11 rings of `trig_record` are four EBRs,
read one clock ahead at the next copy address. The registered read misses a
push to the same address in the clock of the read, and such a push could
only land on a copied symbol if the ring had wrapped since the trigger
symbol was held. A held event waits at most about 70 clocks and a symbol
comes at most every third clock, so the ring cannot wrap before the copy
ends.

Command: `make ooc-trig` on the sources before and after (routed figures;
packed cells from the nextpnr utilisation table, LUT4 and CCU2C from the
synthesis `stat`).

| Unit | Version | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | TRELLIS_RAMW | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| `trig_apply` | before | 99.92 | 97.20 | 1,713 | 40 | 1,319 | 62 | 3,436 | 0 |
| `trig_apply` | replay buffer in block RAM | 107.42 | 106.33 | 1,344 | 0 | 1,190 | 62 | 3,430 | 2 |
| `trig_record` | before | 150.35 | 156.32 | 1,014 | 48 | 412 | 112 | 421 | 0 |
| `trig_record` | symbol rings in block RAM | 141.92 | 140.86 | 599 | 0 | 285 | 112 | 415 | 4 |
| `trig_counters` | unchanged | 127.47 | 127.76 | 1,019 | 24 | 527 | 127 | 265 | 0 |
| `trig_regs` (67 MHz target) | unchanged | 81.63 | 77.17 | 1,473 | 16 | 1,177 | 69 | 602 | 1 |

The record's worst path on seed 2 is now the clock-to-output of a ring EBR
through the source selection into `matched`, 7.1 ns (4.3 ns of it the EBR).
The apply unit's worst path is still the grant of the event sources.

The outputs did not change. A Verilator testbench drove the new apply unit
and a copy of the previous one with the same random commands (SET of every
field and of random fields, apply, table, system settings, arm, force, and
unknown kinds), valid flags, retrain pulses, acceptances, a full event list
in random stretches and resets, and compared every output in every clock:
four seeds of 400,000 clocks with about 54,000 event entries each, about
36,000 of them replayed SET entries, and no difference. With the position
left at the last count after a replay the bench failed in clock 84. A second
bench did the same for the record with random symbols at most every third
clock, held events on pushed symbols, acceptances within 70 clocks of the
source's hold in every mode, arms, freezes and resets: four seeds of 300,000
clocks with about 4,800 acceptances each, no difference, and with the ring
read at the current instead of the next address it failed in clock 145.
The same two faults fail `check-unit-trig_apply`, which now also checks the
field and value of every replayed entry and a second apply, and
`check-unit-trig_record`. All 46 top-level cases pass (`make tb-all
TB_PARALLEL=2`, with the ring change of the capture ring record). Hold time
was not analysed.

## Written flags of the counters

`trig_counters` kept a written flag for each of its 32 RAM words, so that a
word not yet visited since the reset reads as zero. The visits after a reset
go through the words in rising address order, so until the first round is
complete the written words are those below the visit address, and after it
all 20 counters' words. One flag for the completed round and a compare with
the visit address replace the 32 flags, their decoder and the two 32:1
selections of them. Words 6 and 7 of each channel are never written and
still read as zero (word 5 is the period).

Command: `make ooc-trig` on the sources before and after (routed figures).

| Version | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | TRELLIS_RAMW | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| a written flag per word | 127.47 | 127.76 | 1,019 | 24 | 527 | 127 | 265 |
| one flag for the first round | 146.20 | 140.13 | 907 | 24 | 407 | 129 | 234 |

The outputs did not change. A Verilator testbench drove the new unit and a
copy of the previous one with random increments on every counter, random
period values, snapshot requests with random selects (many within 25
clocks of a reset) and resets every 3,000 clocks on average, and compared
the acknowledge and the value in every clock: three seeds of 1,000,000
clocks with about 130,000 requests each, about 4,200 of them within 25 clocks
of a reset, and no difference. A compare that also counts the word at the
visit address as written failed in clock 7,030, and a round that completes
at word 20 instead of 28 failed in clock 6,284. No unit testbench covers the
counters alone. The 46 top-level cases pass with this change (`make tb-all
TB_PARALLEL=2`, see the combiner's record). Hold time was not analysed.

## Whole device after the block RAM moves and the two small cuts

`flow/synth.sh` and `flow/pack.sh` ran on commit 98799d2, on the same tree
with the three block RAM moves (the replay buffer and the symbol rings
above, the ring delay lines of the capture ring record), and on the same
tree with also the counters' flag and the combiner's single count since the
arm (see the combiner's record). Every other unit was the same. The
pre-pack floorplan script was given 41 EBRs per channel for the second and
third runs, and all three packs passed.

| Packed cells | Commit 98799d2 | Block RAM moves | Block RAM moves and the two cuts |
|---|---|---|---|
| TRELLIS_COMB | 71,281 (85 %) | 69,745 (83 %) | 69,521 (83 %) |
| TRELLIS_RAMW | 536 | 312 | 312 |
| TRELLIS_FF | 53,799 | 53,039 | 52,991 |
| DP16KD | 177 of 208 | 191 of 208 | 191 of 208 |

The round saves 1,760 logic cells and 224 LUT-RAM write cells for 14 EBRs,
which leaves 17 EBRs free. No netlist was placed or routed.

## Settings write registered per channel

In the whole-device route of run r15 (seed 2) the trigger clock's worst
path ended at the clock enable of the channel settings: the command pop
(FIFO empty, replay, hold, event slot and re-arm) decided the enable of
about 1,800 settings flops beside the four chains, 16.43 ns with 14.59 ns of
routing. The pop now registers one write strobe and one value per channel,
and the settings are written a clock later, so each settings enable is a
single flop output. A SET popped on the clock before its APPLY is still
written before the apply tag enters the chain; the unit bench checks this
with SETs and an APPLY popped on consecutive clocks, and fails on a copy
that writes three clocks after the pop.

`make ooc-trig` on commit d8795f0 (the trigger core's files are unchanged up
to commit f67cd30):

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | Target |
|---|---|---|---|
| `trig_apply` | 98.71 | 102.22 | 83.4 |
| `trig_record` | 141.92 | 140.86 | 83.4 |
| `trig_counters` | 146.20 | 140.13 | 83.4 |
| `trig_regs` | 81.63 | 77.17 | 67 |

Before the change `trig_apply` reached 107.42 and 106.33 MHz. The unit
stays above the 83.4 MHz out-of-context aim on both seeds.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-trig` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| trig_apply | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 103.3 / 101.4 | 101.0 / 99.3 |
| Logic cells (TRELLIS_COMB) | 1,178 / 1,162 | |
| Flip-flops | 3,754 / 3,754 | |

| trig_record | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 141.9 / 142.1 | 140.9 / 143.0 |
| Logic cells (TRELLIS_COMB) | 599 / 553 | |
| Flip-flops | 415 / 415 | |

| trig_counters | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 83.4) | 146.2 / 140.0 | 140.1 / 141.1 |
| Logic cells (TRELLIS_COMB) | 907 / 819 | |
| Flip-flops | 234 / 234 | |

| trig_regs | seed 1 | seed 2 |
|---|---|---|
| `clk` Fmax (MHz, target 67.0) | 81.6 / 83.0 | 77.2 / 85.6 |
| Logic cells (TRELLIS_COMB) | 1,473 / 1,437 | |
| Flip-flops | 602 / 602 | |

`make ooc-trig` times four units of the trigger core. They lost 16 to 88 logic cells each. Every unit meets its target on both seeds, `trig_regs` with the least margin (81.6 to 85.6 MHz at 67 MHz). Changes to the trigger RTL after commit 8c0889e are not in these figures.
