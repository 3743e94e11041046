# Out-of-context timing: seg_unit

`seg_unit` is the SDRAM register slave, the segment manager, the segment
drain and the readout engine. It was placed and routed alone against the
system clock at 165 MHz and the control clock at 66.7 MHz, a third above
their 125 and 50 MHz. The SDRAM controller, the trigger core and the
Ethernet transmitter are outside it, so their ports are unconstrained.

Command, from the tree of this change:

    make ooc-seg      # flow/ooc/seg.sh 1 2

which runs, per seed,

    yosys -p "read_slang <packages and rtl/seg/*.sv> --top seg_unit; synth_ecp5 -nowidelut -top seg_unit -json seg_unit.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-pack clocks.py \
      --json seg_unit.json --placer static --seed <seed> --timing-allow-fail

with `ctx.addClock("clk_sys", 165)` and `ctx.addClock("clk_ctrl", 66.7)` in
`clocks.py`.

## Result

| Seed | clk_sys (MHz) | clk_ctrl (MHz) | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 171.06 | 215.42 | 7,338 | 5,898 | 34 | 8 | 0 |
| 2 | 177.56 | 249.44 | 7,338 | 5,898 | 34 | 8 | 0 |

Synthesis gives 4,940 LUT4, 872 CCU2C and 34 TRELLIS_DPR16X4. Both seeds
clear the 165 MHz aim, by 4 % and 8 %. The worst paths left are short in
logic and long in routing:

    seed 1  Info: setup 0.00 5.85 Source u_drain.fifo_count_TRELLIS_FF_Q_3.DI
            Info: 1.98 ns logic, 3.87 ns routing
    seed 2  Info: setup 0.00 5.63 Source u_readout.fifo_words_TRELLIS_FF_Q_10.DI
            Info: 1.84 ns logic, 3.79 ns routing

The first runs from the drain's byte accumulator level through the take
decision into the item queue's count, the second from the readout FIFO's
non-empty flag through the read request into the word count. They have five
and four levels of logic.

## Area

The figures below are from `make ooc-seg` (packed, seed 1) and from
synthesis of the unit, on the tree before and after the changes of the
table that follows. A logic site is a TRELLIS_COMB, and each TRELLIS_RAMW
takes two more.

| Figure | Before | After | Change |
|---|---|---|---|
| TRELLIS_COMB after packing | 7,862 | 7,338 | -524 |
| TRELLIS_RAMW (LUT-RAM write ports) | 70 | 34 | -36 |
| Logic sites (COMB + 2 x RAMW) | 8,002 | 7,406 | -596 |
| LUT4 (synthesis) | 5,118 | 4,940 | -178 |
| CCU2C (synthesis) | 931 | 872 | -59 |
| TRELLIS_DPR16X4 | 70 | 34 | -36 |
| TRELLIS_FF | 5,934 | 5,898 | -36 |
| DP16KD | 7 | 8 | +1 |

Each submodule synthesized alone (`synth_ecp5 -nowidelut`, then `stat`),
counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4:

| Submodule | Before | After | Main change |
|---|---|---|---|
| seg_drain | 4,165 | 3,726 | event table in an EBR, invalid counts 17 bits |
| seg_manager | 1,577 | 1,595 | one millisecond counter for the four lease timers (about -35), outweighed by the registered idle choice, the table address registers and the extra compare clock |
| readout_engine | 1,070 | 957 | positions 19 bits, descriptor offset 19 bits |
| seg_regs | 623 | 623 | none |
| Total | 7,435 | 6,901 | |

The event table of the drain (256 x 8) was a forced LUT RAM read in the
clock it is addressed. Its read now goes into the EBR's own register, and
`evt_rd_addr` takes either that register or the scan address register, so
the port sees the same address in the same clock. The invalid-sample count
of a channel never exceeds the record length (17 bits), and a read that the
manager accepts ends inside a segment of at most 524,280 bytes, so the
readout's positions need 19 bits.

Two LUT RAMs remain. The drain's item queue (8 x 100) and the readout's
frame descriptors (8 x 36) are read in the clock they are addressed, and a
registered read would need a look-ahead stage that costs about what the RAM
does. The fixed part of the header is the largest block left in the drain.
Taking it out of the netlist as a test removed about 980 LUT4 and 1,000
flip-flops, but its 19 sources need the same selection whether they are
written to a memory or read from registers, so it stays as it is.

## How it got there

The first netlist reached 93.41 MHz on seed 1. Its worst path ran from the
latched bridge command through the lease lookup, the timeout pick and the
table write enable of the manager, 14 levels in 10.71 ns. The changes below
were each timed on seed 1 (routed figure), and the bench passed after each.
Most of them move a compare or a selection one clock earlier into a
register. The figures scatter by about 10 MHz from placement alone, so a row
that is lower than the one before did not make the path slower.

| Change | clk_sys, seed 1 (MHz) | Worst path after it |
|---|---|---|
| first netlist | 93.41 | manager command decision |
| manager checks, lease expiry and slot base registered a clock ahead | 103.35 | readout bytes owed to burst end |
| burst end from registered counts, drain record geometry precomputed | 118.54 | drain item credit to event table address |
| credit registered, event table in LUT RAM | 118.99 | byte accumulator pop and shift |
| both pop outcomes built from registers, buffer ready registered, fixed header part a stage earlier, sample counts a clock later | 126.87 | readout generation compare |
| generation compare in a clock of its own | 138.60 | readout burst size |
| burst size a clock ahead | 136.50 | manager lease lookup |
| lookup by the operation's own slot, fixed part as one flat case | 143.20 | accumulator level compares |
| level compares written as gates | 131.10 | drain symbol count compare |
| event and symbol counts down to zero | 131.87 | drain record fit test |
| fit test and LIST next slot a clock ahead, items turned by stream position so the accumulator shifts by words, readout FIFO count kept and its word registered, fixed part in two halves, claim through a setup clock, one-hot state machines, table write word from registers | 142.69 | manager LIST issue |
| issue flag | 144.45 | manager slot range compares |
| slot range compares a clock ahead | 145.16 | drain end of pass |
| end of pass registered | 137.42 | drain buffer ready |
| buffer ready without the pop | 152.98 | readout frame start level |
| start level registered | 162.36 | manager READ decision |
| READ acts a clock after its decision | 158.10 | drain fixed header part |
| fixed part from four groups of five | 162.31 | same, index compare |
| groups chosen by a one-hot index | 161.19 | manager timeout generation compare |
| timeout generation taken at grant | 154.32 | drain last fixed chunk |
| last fixed chunk flagged | 162.52 | drain first invalid index add |
| first invalid index from a registered operand, shifted in | 158.65 | drain padding count |
| overwrite victim taken at the freeze, a new queue entry clears its fetch flag first (both found by the top-level cases) | 165.04 | manager LIST issue; seed 2 157.08, slot base multiplier |
| slot base by shift and add, the READ waiting for it in its last clock | 139.10 | manager READ enables |
| the waits in states of their own (final) | 153.19 | readout FIFO count (above) |

### Second round, from 153 and 155 MHz to 165 MHz on both seeds

The netlist above (last row) reached 153.19 and 155.23 MHz. In this round
both seeds were placed after each step. Every path that limited a seed was
a register-to-register path of five to seven LUTs with about 4 to 5 ns of
routing, so each fix takes levels out rather than moving logic between
units. The unit bench passed after every step. The ten top-level cases of
the segment path (`net_readout`, `full_depth`, `sdram_refresh`, the five
`proto_` cases on releases, leases and overwrite, `forced` and the planted
sample of `check-tb-seg-bad`) passed on the netlist of the row with
173.61 MHz and on the final one.

| Change | clk_sys, seed 1 / seed 2 (MHz) | Worst path after it (seed 1 / seed 2) |
|---|---|---|
| start of the round | 153.19 / 155.23 | readout FIFO count / manager idle grant |
| readout FIFO kept a non-empty flag, manager idle choice registered a clock ahead | 168.78 / 155.52 | drain accumulator level / readout FIFO write |
| read client's skip and take ends kept as flags | 143.93 / 155.28 | manager generation compare / drain accumulator level |
| generation compare in 16-bit halves, accumulator sum formed beside the take, event table in an EBR, invalid counts 17 bits | 171.70 / 153.37 | drain symbols left / same |
| symbols-left zero flag, readout positions 19 bits | 168.27 / 169.03 | manager table address / drain symbol address enable |
| one millisecond counter for the leases, table address from fewer sources, first symbol address loaded off the item enable | 163.27 / 157.16 | manager decision after the generation halves / drain next-channel symbol address |
| generation halves combined in a clock of their own | 173.61 / 163.48 | manager timeout expiry pick / same |
| expiry of the operation's lease registered | 163.59 / 161.71 | drain padding count / drain event window compare |
| symbol pointer one above the address, padding counted in words and a tail, event window equality in halves | 181.82 / 158.10 | readout generation word from the manager's EBR / manager allocation grant |
| a clear arriving in the choosing clock holds the allocation off at the choice | 156.86 / 168.29 | drain generator enable / same |
| generator enable registered from the state transitions | 173.97 / 165.73 | readout byte count / drain first-word byte count |
| record span registered before the first-word byte count | 163.77 / not run | drain accumulator level / - |
| all four accumulator levels formed beside the pop and take (final) | 171.06 / 177.56 | drain item queue count / readout FIFO count |

### Clocks that changed

The drain and the readout engine keep their clock-by-clock behaviour at
every port. Each new flag or register equals the compare or the decode it
replaces in every clock, and the generator enable was checked against its
old expression in the unit bench with a temporary assertion, which fired
when the enable was planted wrong. No clock was added to a burst or a
record of either unit.

The lease timers now share one millisecond counter. The unit bench gained
a check that runs a counter of its own per lease, as the timers were built
before, and compares the milliseconds in every clock. It saw 22 millisecond
ends agree, and it failed when the noted count was planted one clock off.

The manager is slower by a few clocks per operation. The idle state acts
one clock after it chooses and lets a clock pass after every grant, and the
release, read and timeout operations spend a clock on the combined
generation compare. A READ usually waits for its slot base (one stride bit
a clock, eight clocks for the default stride), which hides the extra clock.
A burst end now takes two clocks from the idle state instead of one.

The full-rate run (`make rate-run`) was started on the final netlist under
a 40-minute limit, which stopped it after 11 of its 20 records. Each of those records was read out 0.136 us (17 clocks)
later than in the full-rate rerun of commit 3aacf0b, and the time from one
record to the next was the same to the nanosecond (2,193.456 us from the
first to the second, 2,185.152 us from the seventh to the eighth). The
figure over all twenty records (457.9 per second before) was therefore not
measured on this netlist, but the records seen so far keep the same pace.

Not done: hold time was not analysed, and the paths between the two clocks
(the apply word, the snapshot address and data) were not checked by a tool.
They are quasi-static words behind four-phase handshakes. Only two seeds
were run on the final netlist. The event address `evt_rd_addr` left
the unit from a two-way selection between the event table's EBR register
and the scan address register instead of from a flip-flop, and its path
into the trigger core was not timed here, because the port is unconstrained
out of context. The whole-device routes of the seventh round found it the
worst system-clock path; it is now a flip-flop (fourth round below).

## Third round: the drain's item decode

In the whole-device route the system clock was limited inside the drain's
item pipeline. The worst path ran from `stage1` (its channel, kind, first-word
and valid fields) through `invalid_item`, four LUT levels with the kind and
state compares and the valid bit selected by channel and first word, and on
into `stage2_chunk`, whose `ring_word[stage1.chan]` shares the channel decode.
It took 12.70 ns, of which 11.59 ns was routing, and its cells were spread
over 30 tiles. The channel and kind fields of `stage1` fanned out to every bit
of the chunk selection.

We now decode the item a clock earlier and keep it out of `stage1`. A read
data register (ring, symbol or event word) is loaded only in the clock after
its read enable, that is, when the item entering `stage1` made the read, and
it is held at zero otherwise. A symbol register keeps only the half that the
item shows. The ring valid bits are held at one unless the item checks them,
and the first-word choice and the item's valid bit are applied when they are
loaded. The chunk is then an OR of registers, and a ring word is invalid when
one of its channel's two valid bits is low. `invalid_item` has one flag per
channel, qualified by `streaming`, which is registered from the state
transitions and equals `state == D_STREAM` in every clock. Each channel adds
into its own invalid count, so the selection by `stage2.chan` has gone as
well. The alignment shift into `stage3_chunk` uses a one-hot shift that is
registered with `stage2`.

ABC9 recovers area on every path that is shorter than the longest one in the
netlist, so it mapped a wide OR of registers as a chain of three LUTs. The
four partial ORs of the chunk and the four pairs of the shift are therefore
`(* keep *)` nets, which holds both at two levels.

LUT levels from flip-flops at each register input, counted in the synthesized
netlist (a carry chain counts as one level):

| Register input | Before | After |
|---|---|---|
| `stage2_chunk` | 3 to 5 | 2 |
| `invalid_item` | 4 | 1 |
| `stage3_chunk` | 3 | 2 |
| `invalid_pos` enable | 4 | 1 |
| `invalid_count` data | 3 (select and carry) | 1 (carry) |

The new load controls add one LUT level, from the read enable registers to
the synchronous reset of each group of data registers (64 flip-flops for a
ring word).

The figures below are from `make ooc-seg`. The tree was on commit ce94fa3,
and the new `seg_drain.sv` was in the working tree. The same change was also
timed on commit 19d1f90, before the change to `seg_regs.sv` in ce94fa3.

| Figure | 19d1f90 | 19d1f90, new drain | ce94fa3 | ce94fa3, new drain (working tree) |
|---|---|---|---|---|
| clk_sys, seed 1 (MHz) | 171.06 | 180.28 | 151.68 | 173.01 |
| clk_sys, seed 2 (MHz) | 177.56 | 168.75 | 162.34 | 175.99 |
| clk_ctrl, seed 1 (MHz) | 215.42 | 220.26 | 218.34 | 219.64 |
| clk_ctrl, seed 2 (MHz) | 249.44 | 209.64 | 220.70 | 206.23 |
| TRELLIS_COMB after packing | 7,338 | 7,151 | 7,342 | 7,140 |
| LUT4 (synthesis) | 4,940 | 4,715 | 4,972 | 4,704 |
| CCU2C (synthesis) | 872 | 889 | 862 | 889 |
| TRELLIS_FF | 5,898 | 5,910 | 5,904 | 5,916 |

The rise in CCU2C comes from the per-channel invalid counts, and the OR and
the one-hot shift take fewer LUTs than the selections they replace, 225 LUT4
fewer on 19d1f90 and 268 on ce94fa3. With the new drain both seeds clear 165 MHz on both commits. The
item pipeline was not the worst path out of context before the change, so
these figures do not measure the fix itself. They show that nothing else got
slower, and how far placement alone moves the result. On ce94fa3 the worst
paths before the change were elsewhere in the drain and in the manager:

    seed 1  Info:   clk-to-q  0.40  0.40 Source u_drain.gen_left_TRELLIS_FF_Q_2.Q
            Info:      setup  0.00  6.59 Source u_drain.gen_left_TRELLIS_FF_Q_3.DI
            Info: 1.65 ns logic, 4.94 ns routing
    seed 2  Info:   clk-to-q  0.40  0.40 Source u_manager.cmd_end_TRELLIS_FF_Q_11.Q
            Info:      setup  0.00  6.16 Source u_manager.flag_range_bad_TRELLIS_FF_Q.DI
            Info: 1.48 ns logic, 4.68 ns routing

and after it

    seed 1  Info:   clk-to-q  0.40  0.40 Source u_drain.sink_ready_TRELLIS_FF_Q.Q
            Info:      setup  0.00  5.78 Source u_drain.fifo_count_TRELLIS_FF_Q_2.DI
            Info: 1.29 ns logic, 4.49 ns routing
    seed 2  Info:   clk-to-q  0.40  0.40 Source u_manager.sweep_TRELLIS_FF_Q_8.Q
            Info:      setup  0.00  5.68 Source u_manager.alloc_valid_TRELLIS_FF_Q.CE
            Info: 1.48 ns logic, 4.21 ns routing

The generator's `gen_left` logic is not changed by this work, so its move
comes from placement and mapping. The seed-1 path after it is the accumulator take into the
item queue count, the same as in the first result above. On 19d1f90, seed 2
lost 8.8 MHz with the new drain on a manager path (`lease_slot` to
`flag_lease_busy`, 1.48 ns logic, 4.45 ns routing), which is also placement.
The drain placed alone at 165 MHz reached 190.95 and 204.50 MHz before and
193.54 and 197.82 MHz after (19d1f90), and on both sides its worst path was
the byte accumulator.

The drain's outputs are unchanged clock for clock. Each new register equals
the selection or the flag it replaces in every clock. We checked this by
running the previous drain beside the new one in the unit bench, as a scratch
change that is not in the tree, and comparing every output, the invalid
counts, positions and seen flags, the first-invalid indices and every item
written into the queue in every clock. Over 492,008 clocks with 47,677 items,
9 of them invalid, there was no difference, and the check failed when the
first-word valid bit was planted on the other words. `stage2_chunk` itself
differs only during the event scan, where the scan's reads now pass their
index through it. No item is in the pipeline then, so nothing reaches the
queue.

Not done: the whole-device route was not rerun, so the gain on the path that
started this round is not measured. Hold time was not analysed.

## Fourth round: registered reads from the trigger core

Whole-device routes (seventh round of `runs/pnr-full.md`) failed the system
clock on reads from block RAMs of the trigger core: the event table's output
through two LUTs into the event copy's address (9.4 to 10.7 ns) and the ring
valid banks straight into the drain across the die (9.7 to 11.6 ns). Each
ring, symbol record and event copy read now has a second register in its
source module, a fabric flop fed only by the block RAM, so the read latency
is two clocks. The drain waits one more item stage (`read_wait`), reads the
event table one entry ahead and sends `evt_rd_addr` from a flip-flop. The
table is marked `no_rw_check`; a fetch that meets a scan write is repeated
before the generator starts.

| `make ooc-seg`, clk_sys (MHz) | Seed 1 | Seed 2 |
|---|---|---|
| Before (commit e1cdcee) | 173.01 | 175.99 |
| After | 172.83 | 174.28 |

The worst paths after the change are in `seg_regs` (`snap_addr_sys` to
`snap_data`). The unit benches of the ring, the symbol record and the event
copy now check each word two clocks after its address, `tb_seg` models the
extra register, and the 46 top-level cases pass. The full-rate run gave
457.9 records/s, `READ_WAIT_MAX` 81 against 82 and no underrun. These
figures were taken on a working tree that also held uncommitted changes to
the segment manager, the SDRAM controller and the Ethernet unit.

## Fifth round: the manager's searches in registered steps

The same placements put the manager's oldest-ready search (34 levels into the
enables of `ready_slot`, 7.70 ns estimated) and the `list_next` enable (5
levels, 5.65 ns) on the critical list. The search now compares each row with
the best so far in one clock and takes the result a clock later with a flop
as the enable; the end of the scan takes in the last row, so the result
lands in the same clock as before. The list count compare, the end of scan
and sweep, the per-lease slot lookup, the command shape check and the
millisecond tick are flops too. The manager's outputs are the same clock
for clock in an old-against-new lockstep run of the 46 top-level cases, the
full-rate run, `tb_seg` and 12 million random cycles.

| `make ooc-seg`, clk_sys (MHz) | Seed 1 | Seed 2 |
|---|---|---|
| Before (commit 4a62485) | 173.01 | 175.99 |
| Manager change alone (on commit 702d871) | 174.92 | 179.24 |
| With the registered drain reads | 174.52 | 174.40 |

The worst paths are now in the drain and the readout. The registered lookups
rely on an operation's slot and leases staying stable from its first clock,
which only the lockstep runs check. Paths of 5 to 7 LUTs remain in the idle
choice, `write_kind`, `alloc_deferred` and `snap_data`.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-seg` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| seg_unit | seed 1 | seed 2 |
|---|---|---|
| `clk_sys` Fmax (MHz, target 165.0) | 174.5 / 171.4 | 174.4 / 160.0 |
| `clk_ctrl` Fmax (MHz, target 66.7) | 222.4 / 218.5 | 227.8 / 221.1 |
| Logic cells (TRELLIS_COMB) | 7,159 / 6,855 | |
| Flip-flops | 6,030 / 6,030 | |

The 114 chains lost 304 logic cells (4.2 %). Seed 2 missed the 165 MHz aim on the system clock after the rewrite (160.0 MHz) where it met it before, and seed 1 met it on both runs. Its worst path runs from the drain's `gen_chan` through a carry chain and seven LUTs into `gen_left` (6.25 ns, 4.59 ns of it routing). 160 MHz is still 28 % above the 125 MHz clock. Changes to the segment unit's RTL after commit 8c0889e are not in these figures.

## Commit 0c3ce49

`flow/ooc/seg.sh 1 2` on commit 0c3ce49, which holds the drain's request flag, generator
flags and the readout's late count of written words: `clk_sys` 176.12 MHz on seed 1 and
167.20 MHz on seed 2 after routing (134.21 and 122.96 MHz estimated after placement),
`clk_ctrl` 227.95 and 208.94 MHz, 7,305 logic cells. Both seeds meet the 165 MHz aim.

## Commit 74678cf

`flow/ooc/seg.sh 1 2` on commit 74678cf, which gives the readout's fetcher a busy
flag and a room flag of its own and forms the burst address every clock, and writes
the drain's `gen_first` through its data input: `clk_sys` 169.95 MHz on seed 1 and
173.07 MHz on seed 2 after routing (147.86 and 166.69 MHz estimated after placement),
`clk_ctrl` 185.80 and 208.03 MHz, 7,323 logic cells and 6,923 flip-flops. Both seeds
meet the 165 MHz aim. The drain's request flags of commit 3e3fb35 came after this run.
