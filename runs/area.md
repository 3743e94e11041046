# Area of every unit in the whole netlist

`make area` runs `flow/area.py`, which counts the cells of the synthesized netlist (`flow/synth.sh`,
`synth_ecp5 -nowidelut`, then the carry-chain rewrite of `flow/carry_chains.py`) by the instance
path in each cell's name, beside the requirements' estimate per instance and beside release 1.0.
LUT4 is every LUT4 cell, plus two for each CCU2C and four for each 16 x 4 distributed RAM. Yosys
names a LUT after its output net, so a cell whose output net belongs to a parent instance is
counted there; the split between neighbouring units is good to a few per cent.

Since release 1.0, `make area` also fails when a channel's compare and qualifier unit holds more
than 110 % of its release 1.0 count of LUT4, flip-flops, EBR or multipliers, which is the
requirements' allowance for the sequence trigger option. The release 1.0 figures of every unit
and instance are in `flow/area_release-1.0.tsv`, written by `flow/area.py --write-baseline` from
the netlist below. `check-area-gate` runs the gate on a made-up netlist with one channel at exactly
110 %, and `check-area-gate-bad` on a copy padded with one carry cell, which must fail.

## Release 1.0, commit 6b3447d

`make area` on a detached worktree of commit 6b3447d, with its own build folder, Yosys 0.69 with
`read_slang`. This is the netlist of the release run (`runs/release-1.0.md`): the area step there
gave the same totals, 61,638 LUT4 and 55,713 flip-flops. Before the carry-chain rewrite Yosys
counts 9,848 CCU2C; after it the netlist holds 10,545, and the table counts those.

| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) | FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|---|---|---|
| LVDS capture and lane training | 4 | 5,183 | 2,140 | 128 | 4,022 | 12 | 0 | 1,862 | 900, 0, 0 |
| Correction and trigger filter | 4 | 2,540 | 1,664 | 0 | 4,112 | 0 | 64 | 1,051 | 1,500, 0, 16 |
| Interpolated edge detector | 4 | 4,146 | 4,656 | 0 | 5,258 | 12 | 0 | 2,200 | 2,000, 1, 8 |
| Recovery loop and bit slicer | 4 | 7,255 | 4,232 | 0 | 5,112 | 0 | 0 | 2,871 | 2,200, 0, 0 |
| Comma alignment, decoder, symbol record | 4 | 2,794 | 184 | 0 | 4,256 | 8 | 0 | 744 | 1,800, 2, 0 |
| Masked pattern compare and qualifier | 4 | 3,979 | 3,672 | 0 | 6,516 | 0 | 0 | 1,912 | 2,600, 0, 0 |
| Chain input, pads and taps | 4 | 6 | 0 | 0 | 6,698 | 0 | 0 | 1 | - |
| Capture ring | 4 | 9 | 14 | 0 | 668 | 144 | 0 | 5 | 700, 32, 0 |
| Trigger core: settings, events, combiner | 1 | 3,935 | 1,398 | 208 | 5,666 | 15 | 1 | 5,541 | - |
| Segment drain | 1 | 2,776 | 840 | 100 | 3,148 | 2 | 0 | 3,716 | - |
| SDRAM controller and segment manager | 1 | 2,287 | 1,190 | 36 | 3,899 | 6 | 0 | 3,513 | 2,000, 4, 0 |
| Ethernet MAC, framing, register bridge | 1 | 3,310 | 766 | 248 | 4,903 | 4 | 0 | 4,324 | 3,000, 6, 0 |
| Flash writer | 1 | 487 | 138 | 0 | 329 | 1 | 0 | 625 | - |
| MDIO master | 1 | 224 | 44 | 0 | 149 | 0 | 0 | 268 | - |
| Register bus, JTAG master, global registers | 1 | 804 | 90 | 0 | 778 | 0 | 0 | 894 | - |
| Clocks, resets, I/O cells and top level | 1 | 93 | 62 | 0 | 199 | 0 | 0 | 155 | - |
| Total | | 39,828 | 21,090 | 720 | 55,713 | 204 | 65 | 61,638 | 51,800, 150, 96 |

Other cells: $_TBUF_ 37, $scopeinfo 2, CLKDIVF 4, DELAYF 36, ECLKSYNCB 4, EHXPLLL 3, IDDRX1F 5, IDDRX2F 32, JTAGG 1, ODDRX1F 7, USRMCLK 1

The compare and qualifier unit is 7,651 LUT4 and 6,516 flip-flops over the four channels, so
1,912 LUT4 (rounded down from 1,912.75) and 1,629 flip-flops per instance. Per channel, which is
what the gate compares:

| Channel | LUT4 cells | CCU2C | LUT4 with carry | FF | Limit at 110 %, LUT4 and FF |
|---|---|---|---|---|---|
| 0 | 1,001 | 459 | 1,919 | 1,629 | 2,110 and 1,791 |
| 1 | 984 | 459 | 1,902 | 1,629 | 2,092 and 1,791 |
| 2 | 1,007 | 458 | 1,923 | 1,629 | 2,115 and 1,791 |
| 3 | 987 | 460 | 1,907 | 1,629 | 2,097 and 1,791 |

The four channels are the same RTL, yet their LUT4 counts differ by up to 21, because LUTs that
Yosys names after a neighbour's nets land in that unit. Channel 1 shows this most: its recovery
loop counts 2,438 LUT4 against about 3,020 on the others and its comma alignment, decoder and
symbol record 1,173 against about 600. A change that moves such naming can shift a few tens of
LUT4 into or out of a channel's compare unit without any logic change, which is below the
allowance of about 190 LUT4 but not below its last few per cent.

## Before the sequence trigger option, beside release 1.0

`make area` on commit da7f911, whose RTL is that of release 1.0, gives the same count in every
unit and instance, and the gate passes on every channel. The table is the one that `flow/area.py`
prints beside the release 1.0 figures, per instance:

| Unit | LUT4 per instance | Release 1.0 | Change | FF per instance | Release 1.0 | Change |
|---|---|---|---|---|---|---|
| LVDS capture and lane training | 1,862 | 1,862 | +0.0 % | 1,005 | 1,005 | +0.0 % |
| Correction and trigger filter | 1,051 | 1,051 | +0.0 % | 1,028 | 1,028 | +0.0 % |
| Interpolated edge detector | 2,200 | 2,200 | +0.0 % | 1,314 | 1,314 | +0.0 % |
| Recovery loop and bit slicer | 2,871 | 2,871 | +0.0 % | 1,278 | 1,278 | +0.0 % |
| Comma alignment, decoder, symbol record | 744 | 744 | +0.0 % | 1,064 | 1,064 | +0.0 % |
| Masked pattern compare and qualifier | 1,912 | 1,912 | +0.0 % | 1,629 | 1,629 | +0.0 % |
| Chain input, pads and taps | 1 | 1 | +0.0 % | 1,674 | 1,674 | +0.0 % |
| Capture ring | 5 | 5 | +0.0 % | 167 | 167 | +0.0 % |
| Trigger core: settings, events, combiner | 5,541 | 5,541 | +0.0 % | 5,666 | 5,666 | +0.0 % |
| Segment drain | 3,716 | 3,716 | +0.0 % | 3,148 | 3,148 | +0.0 % |
| SDRAM controller and segment manager | 3,513 | 3,513 | +0.0 % | 3,899 | 3,899 | +0.0 % |
| Ethernet MAC, framing, register bridge | 4,324 | 4,324 | +0.0 % | 4,903 | 4,903 | +0.0 % |
| Flash writer | 625 | 625 | +0.0 % | 329 | 329 | +0.0 % |
| MDIO master | 268 | 268 | +0.0 % | 149 | 149 | +0.0 % |
| Register bus, JTAG master, global registers | 894 | 894 | +0.0 % | 778 | 778 | +0.0 % |
| Clocks, resets, I/O cells and top level | 155 | 155 | +0.0 % | 199 | 199 | +0.0 % |

The option's own figures are for the release 1.1 run (`runs/release-1.1.md`), whose area step
runs the gate.

## Sequence option, commits ad058ba and 9382d6b

The sequence trigger option of release 1.1 may grow the masked pattern compare
and qualifier by at most a tenth of its release 1.0 count. We synthesized the
release tree (commit da3266f, whose RTL is that of release 1.0), the first
version of the option (commit ad058ba) and the version with the window end
compare written as a difference (commit 9382d6b) with `flow/synth.sh`, and
counted them with `flow/area.py`, on the same machine and tools.

| Unit, LUT4 per instance | Release 1.0 (da3266f) | ad058ba | 9382d6b |
|---|---|---|---|
| Masked pattern compare and qualifier | 1,912 | 2,089 (+9.3 %) | 2,067 (+8.1 %) |
| Trigger core: settings, events, combiner (one instance) | 5,541 | 5,954 | 6,022 |
| Recovery loop and bit slicer | 2,871 | 3,015 | 2,727 |
| Comma alignment, decoder, symbol record | 744 | 601 | 887 |
| Whole design | 61,638 | 62,827 | 62,765 |

The limit for the qualifier is 2,103 LUT4. The loop and the aligner did not
change, and together they stay within one LUT4 per channel of release 1.0, so
the swing between them is only how cells at their boundary are named. In the
qualifier of commit 9382d6b the logic LUT4 went from 3,979 to 4,349 and the
carry halves from 3,672 to 3,922 for the four channels. The new carry chains are the
window end (A's block-relative time plus the limit), the window counter's
decrement and the end compare in B's block. The trigger core gained the A
position of each channel, its copy for the held event and the distance
subtract, the four sequence fields of the settings, the SEQUENCE entry source
and the A match counters.

The qualifier alone, without the index adders that the whole design removes,
takes 1,897 LUT4 on release 1.0, 2,064 on commit ad058ba and 2,022 on commit
9382d6b, with 1,714, 1,797 and 1,797 flip-flops. The relational operator of the
end compare had cost about 40 LUT4 more than the sign of the difference. Other
rewrites of the same kind (the PB gate as a difference, the count limit's clamp
as an OR) came out 12 and 17 LUT4 larger alone and were not kept. The margin of
36 LUT4 in the whole design is still small, and a change elsewhere that moves
the naming at the unit's boundary can take a part of it.

The image without the option, `SEQUENCE_OPTION=0 flow/synth.sh` on the same
RTL, has the same netlist apart from the strap kinds. `flow/netlist_same.py`
found 38 strap flip-flops, of which the five option straps (`u_global.u_option`
and the `u_option` of each channel's qualifier) and 19 build id bits differ,
because the two builds were started on different commits of the branch with
the same RTL.

```
netlist_same: same netlist, 38 strap flip-flops, 24 of them of another kind
```

## Commit 4a62485, seventh round

Synthesis of run r21 (`make pnr` on commit 4a62485, seventh round of
`runs/pnr-full.md`). After packing nextpnr counts 61,403 of 83,640 logic
cells (TRELLIS_COMB, 73.4 %), 204 of 208 EBRs and 52,075 flip-flops. The
aim of 75 % is met, with about 1,330 cells to spare.

The cut came from the carry chains, not from the units. nextpnr-ecp5 put a
feed-in CCU2C ahead of every one of the 1,231 chains, because the constant
carry in reached it as a net, and a feed-out CCU2C behind every chain whose
last carry out had a net, read or not: 2,488 CCU2C, 4,976 logic cells, that
the table below never showed. `flow/carry_chains.py` now rebuilds each chain
after synthesis with its carry start and carry out inside (commit 4a62485);
on the netlist of r19 the packed count fell from 64,788 to 61,352. In the
table the carry column now holds these start and carry out halves (about
1,400 LUT4 more than before), while the feed cells that packing no longer adds
were never in it. The trigger reset copies add nine flip-flops.

| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) | FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|---|---|---|
| LVDS capture and lane training | 4 | 5,159 | 2,202 | 128 | 4,022 | 12 | 0 | 1,872 | 900, 0, 0 |
| Correction and trigger filter | 4 | 2,540 | 1,664 | 0 | 3,797 | 0 | 64 | 1,051 | 1,500, 0, 16 |
| Interpolated edge detector | 4 | 4,143 | 4,656 | 0 | 4,691 | 12 | 0 | 2,199 | 2,000, 1, 8 |
| Recovery loop and bit slicer | 4 | 7,279 | 4,222 | 0 | 4,803 | 0 | 0 | 2,875 | 2,200, 0, 0 |
| Comma alignment, decoder, symbol record | 4 | 2,762 | 184 | 0 | 3,756 | 8 | 0 | 736 | 1,800, 2, 0 |
| Masked pattern compare and qualifier | 4 | 3,955 | 3,664 | 0 | 6,516 | 0 | 0 | 1,904 | 2,600, 0, 0 |
| Chain input, pads and taps | 4 | 8 | 0 | 0 | 6,569 | 0 | 0 | 2 | - |
| Capture ring | 4 | 9 | 14 | 0 | 374 | 144 | 0 | 5 | 700, 32, 0 |
| Trigger core: settings, events, combiner | 1 | 3,774 | 1,234 | 208 | 5,443 | 15 | 1 | 5,216 | - |
| Segment drain | 1 | 2,632 | 832 | 100 | 2,956 | 2 | 0 | 3,564 | - |
| SDRAM controller and segment manager | 1 | 2,032 | 1,180 | 36 | 3,104 | 6 | 0 | 3,248 | 2,000, 4, 0 |
| Ethernet MAC, framing, register bridge | 1 | 3,296 | 746 | 248 | 4,735 | 4 | 0 | 4,290 | 3,000, 6, 0 |
| Flash writer | 1 | 501 | 138 | 0 | 328 | 1 | 0 | 639 | - |
| MDIO master | 1 | 220 | 44 | 0 | 149 | 0 | 0 | 264 | - |
| Register bus, JTAG master, global registers | 1 | 786 | 100 | 0 | 746 | 0 | 0 | 886 | - |
| Clocks, resets, I/O cells and top level | 1 | 102 | 62 | 0 | 189 | 0 | 0 | 164 | - |
| Total | | 39,198 | 20,942 | 720 | 52,178 | 204 | 65 | 60,860 | 51,800, 150, 96 |

Other cells: $_TBUF_ 37, $scopeinfo 2, CLKDIVF 4, DELAYF 36, ECLKSYNCB 4, EHXPLLL 3, IDDRX1F 5, IDDRX2F 32, JTAGG 1, ODDRX1F 7, USRMCLK 1

## Commit f67cd30, sixth round

Synthesis of run r19 (`make pnr` on commit f67cd30, sixth round of
`runs/pnr-full.md`). After packing nextpnr counts 64,788 of 83,640 logic
cells (TRELLIS_COMB, 77.5 %), 180 LUT-RAM write cells and 204 of 208 EBRs.
The drain's earlier item decode saved about 120 LUT4 in the whole netlist;
the registered settings write of `trig_apply`, the launch registers of
three crossings and one write address per ring added 70 flip-flops. The aim
of 75 % is missed by about 2,050 logic cells, for the reasons of the fifth
round below.

| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) | FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|---|---|---|
| LVDS capture and lane training | 4 | 5,143 | 1,962 | 128 | 4,022 | 12 | 0 | 1,808 | 900, 0, 0 |
| Correction and trigger filter | 4 | 2,541 | 1,600 | 0 | 3,797 | 0 | 64 | 1,035 | 1,500, 0, 16 |
| Interpolated edge detector | 4 | 4,150 | 4,440 | 0 | 4,691 | 12 | 0 | 2,147 | 2,000, 1, 8 |
| Recovery loop and bit slicer | 4 | 7,250 | 4,016 | 0 | 4,803 | 0 | 0 | 2,816 | 2,200, 0, 0 |
| Comma alignment, decoder, symbol record | 4 | 2,780 | 162 | 0 | 3,756 | 8 | 0 | 735 | 1,800, 2, 0 |
| Masked pattern compare and qualifier | 4 | 3,979 | 3,406 | 0 | 6,516 | 0 | 0 | 1,846 | 2,600, 0, 0 |
| Chain input, pads and taps | 4 | 8 | 0 | 0 | 6,569 | 0 | 0 | 2 | - |
| Capture ring | 4 | 9 | 14 | 0 | 374 | 144 | 0 | 5 | 700, 32, 0 |
| Trigger core: settings, events, combiner | 1 | 3,692 | 1,098 | 208 | 5,443 | 15 | 1 | 4,998 | - |
| Segment drain | 1 | 2,663 | 790 | 100 | 2,956 | 2 | 0 | 3,553 | - |
| SDRAM controller and segment manager | 1 | 2,014 | 1,070 | 36 | 3,104 | 6 | 0 | 3,120 | 2,000, 4, 0 |
| Ethernet MAC, framing, register bridge | 1 | 3,283 | 706 | 248 | 4,735 | 4 | 0 | 4,237 | 3,000, 6, 0 |
| Flash writer | 1 | 512 | 128 | 0 | 328 | 1 | 0 | 640 | - |
| MDIO master | 1 | 221 | 40 | 0 | 149 | 0 | 0 | 261 | - |
| Register bus, JTAG master, global registers | 1 | 392 | 40 | 0 | 746 | 0 | 0 | 432 | - |
| Clocks, resets, I/O cells and top level | 1 | 500 | 84 | 0 | 189 | 0 | 0 | 584 | - |
| Total | | 39,137 | 19,556 | 720 | 52,178 | 204 | 65 | 59,413 | 51,800, 150, 96 |

Other cells: $_TBUF_ 37, $scopeinfo 2, CLKDIVF 4, DELAYF 36, ECLKSYNCB 4, EHXPLLL 3, IDDRX1F 5, IDDRX2F 32, JTAGG 1, ODDRX1F 7, USRMCLK 1

## Commit ec34ff5, after the fifth round

Synthesis of run r13 (`make pnr` on commit ec34ff5, fifth round of
`runs/pnr-full.md`). After packing nextpnr counts 65,115 of 83,640 logic
cells (TRELLIS_COMB, 77.9 %), 180 LUT-RAM write cells and 204 of 208 EBRs.

| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) | FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|---|---|---|
| LVDS capture and lane training | 4 | 5,152 | 1,958 | 128 | 4,010 | 12 | 0 | 1,809 | 900, 0, 0 |
| Correction and trigger filter | 4 | 2,541 | 1,600 | 0 | 3,797 | 0 | 64 | 1,035 | 1,500, 0, 16 |
| Interpolated edge detector | 4 | 4,138 | 4,440 | 0 | 4,691 | 12 | 0 | 2,144 | 2,000, 1, 8 |
| Recovery loop and bit slicer | 4 | 7,230 | 4,020 | 0 | 4,803 | 0 | 0 | 2,812 | 2,200, 0, 0 |
| Comma alignment, decoder, symbol record | 4 | 2,806 | 162 | 0 | 3,756 | 8 | 0 | 742 | 1,800, 2, 0 |
| Masked pattern compare and qualifier | 4 | 3,990 | 3,414 | 0 | 6,516 | 0 | 0 | 1,851 | 2,600, 0, 0 |
| Chain input, pads and taps | 4 | 8 | 0 | 0 | 6,569 | 0 | 0 | 2 | - |
| Capture ring | 4 | 9 | 14 | 0 | 335 | 144 | 0 | 5 | 700, 32, 0 |
| Trigger core: settings, events, combiner | 1 | 3,859 | 1,086 | 208 | 5,127 | 15 | 1 | 5,153 | - |
| Segment drain | 1 | 2,894 | 736 | 100 | 2,944 | 2 | 0 | 3,730 | - |
| SDRAM controller and segment manager | 1 | 1,948 | 1,062 | 36 | 3,098 | 6 | 0 | 3,046 | 2,000, 4, 0 |
| Ethernet MAC, framing, register bridge | 1 | 3,319 | 714 | 248 | 4,734 | 4 | 0 | 4,281 | 3,000, 6, 0 |
| Flash writer | 1 | 504 | 128 | 0 | 328 | 1 | 0 | 632 | - |
| MDIO master | 1 | 227 | 40 | 0 | 149 | 0 | 0 | 267 | - |
| Register bus, JTAG master, global registers | 1 | 769 | 56 | 0 | 746 | 0 | 0 | 825 | - |
| Clocks, resets, I/O cells and top level | 1 | 116 | 90 | 0 | 189 | 0 | 0 | 206 | - |
| Total | | 39,510 | 19,520 | 720 | 51,792 | 204 | 65 | 59,750 | 51,800, 150, 96 |

Other cells: $_TBUF_ 37, $scopeinfo 2, CLKDIVF 4, DELAYF 36, ECLKSYNCB 4, EHXPLLL 3, IDDRX1F 5, IDDRX2F 32, JTAGG 1, ODDRX1F 7, USRMCLK 1

Against commit fd2b917 the table lost 6,148 LUT4 (65,898 to 59,750) and the
packed design 7,638 logic cells (86 % to 77.9 %), for 27 more EBRs. The
changes of this round, each measured on its own in the unit's record:

| Change | Logic cells saved | EBR added | Record |
|---|---|---|---|
| Capture: elastic buffer and training results in block RAM, sub-word shift on the write side, compares rewritten | about 1,580 over four ADCs | 12 | `runs/capture-area.md` |
| Trigger core and rings: ring delay line, replay buffer and symbol rings in block RAM, counters and combiner trimmed | about 1,760 | 14 | `runs/ooc-trig_apply.md`, `runs/ooc-capture_ring.md` |
| Recovery loop: next centres computed once and shared | 2,208 over four channels | 0 | `runs/ooc-recovery_loop.md` |
| Segment unit: event-match table in block RAM, narrower counters, shared lease timer | about 600 | 1 | `runs/ooc-seg_unit.md` |
| Ethernet and bridge: four adders fewer | about 75 | 0 | `runs/ooc-eth_unit.md` |

The aim of 75 % is still missed by about 2,400 logic cells. Above their
estimate are the capture (1,809 LUT4 per ADC against 900), the recovery loop
(2,812 against 2,200), the Ethernet unit with the bridge (4,281 against
3,000) and the drain with the manager (about 6,800 against 2,000 and the
drain's share of the ring line); the trigger core (5,153) and the register
bus (825) have no line. The block RAMs are nearly all in use (204 of 208),
so moving more LUT RAM into EBR is no longer open, and the 65 multipliers
of the filters are where the estimate put them.

## Commit fd2b917, every unit in

Synthesis of run r6 (`make pnr`, fourth round of `runs/pnr-full.md`). After
packing nextpnr counts 72,753 of 83,640 logic cells (TRELLIS_COMB, 86 %),
54,739 flip-flops and 177 of 208 EBRs: the carry chains add about 6,900
feed-in and feed-out cells to the 65,898 LUT4 of the table.

| Unit | Instances | LUT4 logic | LUT4 in carry (2 per CCU2C) | LUT4 as RAM (4 per DPR16X4) | FF | EBR | Multipliers | LUT4 total per instance | Estimate per instance (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|---|---|---|
| LVDS capture and lane training | 4 | 5,837 | 2,234 | 512 | 4,266 | 0 | 0 | 2,145 | 900, 0, 0 |
| Correction and trigger filter | 4 | 2,540 | 1,600 | 0 | 3,797 | 0 | 64 | 1,035 | 1,500, 0, 16 |
| Interpolated edge detector | 4 | 4,145 | 4,460 | 0 | 4,691 | 12 | 0 | 2,151 | 2,000, 1, 8 |
| Recovery loop and bit slicer | 4 | 6,752 | 5,800 | 0 | 5,791 | 0 | 0 | 3,138 | 2,200, 0, 0 |
| Comma alignment, decoder, symbol record | 4 | 3,436 | 162 | 0 | 3,756 | 8 | 0 | 899 | 1,800, 2, 0 |
| Masked pattern compare and qualifier | 4 | 3,951 | 3,428 | 0 | 6,516 | 0 | 0 | 1,844 | 2,600, 0, 0 |
| Chain input, pads and taps | 4 | 3 | 0 | 0 | 6,569 | 0 | 0 | 0 | - |
| Capture ring | 4 | 17 | 14 | 544 | 1,083 | 136 | 0 | 143 | 700, 32, 0 |
| Trigger core: settings, events, combiner | 1 | 4,123 | 1,062 | 560 | 5,187 | 9 | 1 | 5,745 | - |
| Segment drain | 1 | 3,141 | 772 | 228 | 2,951 | 1 | 0 | 4,141 | - |
| SDRAM controller and segment manager | 1 | 1,915 | 1,142 | 52 | 3,098 | 6 | 1 | 3,109 | 2,000, 4, 0 |
| Ethernet MAC, framing, register bridge | 1 | 3,861 | 1,466 | 280 | 5,725 | 4 | 0 | 5,607 | 3,000, 6, 0 |
| Flash writer | 1 | 504 | 128 | 0 | 328 | 1 | 0 | 632 | - |
| MDIO master | 1 | 221 | 40 | 0 | 149 | 0 | 0 | 261 | - |
| Register bus, JTAG master, global registers | 1 | 407 | 86 | 0 | 746 | 0 | 0 | 493 | - |
| Clocks, resets, I/O cells and top level | 1 | 415 | 60 | 0 | 189 | 0 | 0 | 475 | - |
| Total | | 41,268 | 22,454 | 2,176 | 54,842 | 177 | 66 | 65,898 | 51,800, 150, 96 |

Other cells: $_TBUF_ 37, $scopeinfo 2, CLKDIVF 4, DELAYF 36, ECLKSYNCB 4, EHXPLLL 3, IDDRX1F 5, IDDRX2F 32, JTAGG 1, ODDRX1F 7, USRMCLK 1

## What limits the fill

The aim was at most 75 % of the logic cells with every unit in; the best
figure is 86 %. The units above their estimate are the LVDS capture (about
2,150 LUT4 per ADC against 900, `runs/capture-area.md`, mostly the training
controller's counters, compares and register read-back), the recovery loop
and slicer (about 3,140 against 2,200 after the narrowing to 2^-14 sample,
`runs/ooc-recovery_loop.md`), the Ethernet unit with the bridge (about 5,600
against 3,000) and the segment drain with the manager (about 7,250 against
the 2,000 of the SDRAM line and the drain's share of the ring line). The
trigger core outside the chains (about 5,750: settings, event list, combiner,
record for the drain, counters) has no line in the estimate. The table of the
requirements totals 51,800 LUTs, and the units that it lists come to about
49,000 LUT4 here without the trigger core, the flash writer, the MDIO master
and the register bus.

## Changes in this round

| Change | Logic cells after packing, without and with the change | Tree measured |
|---|---|---|
| Recovery loop, slicer and qualifier narrowed to their range | 68,973 to 65,670 (-3,303) | commit 651e310 |
| Loop fine time 2^-20 to 2^-14 sample | 64,828 to 62,783 (-2,045) | commit cf1a6f4 |
| Trigger core: combiner fed offsets only, counters, register file, ring delay line | 76,085 to 71,258 (-4,827) | working tree with the system units |
| Capture: shared delay-load comparator, narrower lane record | about 2,300 to 2,150 LUT4 per ADC | `runs/capture-area.md` |

The first whole-device synthesis with every unit in (a snapshot of the
working tree before these changes, run r5) packed to 79,698 logic cells
(95 %); commit fd2b917 packs to 72,753 (86 %).
