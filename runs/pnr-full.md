# Whole-device place and route with the real units

This is the first place and route of the complete top level: four real
capture units, the four trigger chains, the combiner, the rings, the register
bus with the JTAG debug master, and the placeholders of the SDRAM, Ethernet,
flash and MDIO units behind their I/O cells. It misses. The record says what
was run, what came out, and what we take from it into the next step.

The netlist was synthesized from the tree of commit 5807b9a with
`flow/synth.sh` (`read_slang`, `synth_ecp5 -nowidelut`), before the SYNC step
fix and the shared lane datapath of the capture unit, which change the
capture unit by a few hundred LUTs. Every run used nextpnr-ecp5 0.11 with
`--85k --package CABGA756 --speed 8 --lpf constraints/dso.lpf
--pre-pack flow/regions.py`.

## Utilization

After packing (`placed3.log`):

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, RAM LUTs) | 77,041 | 83,640 | 92 % |
| TRELLIS_FF | 48,867 | 83,640 | 58 % |
| DP16KD | 153 | 208 | 73 % |
| MULT18X18D | 65 | 156 | 41 % |
| EHXPLLL | 3 | 4 | |
| CLKDIVF | 4 | 4 | |
| ECLKSYNCB | 4 | 10 | |
| JTAGG | 1 | 1 | |
| TRELLIS_IO | 136 | 365 | |

Before packing nextpnr counted 71,400 LUT4 (44,004 logic, 25,086 carry, 1,540
RAM, 770 RAMW). The requirements estimate 51,800 LUTs for the finished
product, so the design is already 38 % above it without the SDRAM controller
and Ethernet. The edge clocks packed as planned: `Promoted 'u_adc0.u_io.eclk'
to bank 6 ECLK0`, `'u_adc1.u_io.eclk' to bank 6 ECLK1`, and the same for
ADCs 2 and 3 in bank 3.

## Runs

| Run | Placer | Regions | Result |
|---|---|---|---|
| `make pnr`, seeds 1 and 2 | static | yes | stopped after 30 minutes in `Strict legalising 71369 cells`, no progress in the log |
| `make pnr`, seeds 3 and 4 | static | yes | stopped after 23 minutes in the same step to make room for the runs below |
| seed 4 | HeAP | yes | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2307$CCU2_COMB0' ... after 10001 attempts` |
| seed 3, `--no-route` | static | no | placed in 28.5 minutes, timing estimated after placement |
| seeds 1, 2, 3 | static | no | placed in about 35 minutes; routing still running after 75 minutes (seed 3 stopped, its router no longer progressing) |

Estimated Fmax after placement, without regions (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_trig` | 62.5 | 38.80 | 37.50 | 38.31 |
| `clk_sys` | 125 | 67.13 | 62.63 | 73.22 |
| `adc_clk[0]` | 125 | 136.82 | 162.79 | 145.45 |
| `adc_clk[1]` | 125 | 145.84 | 141.62 | 145.45 |
| `adc_clk[2]` | 125 | 139.18 | 169.98 | 140.86 |
| `adc_clk[3]` | 125 | 175.53 | 120.73 | 169.98 |
| `clk_eth_rx` | 125 | 336.25 | 375.38 | 283.13 |
| control (`osc_clk`) | 50 | 57.28 | 59.39 | 54.20 |
| `u_jtag.jtck` | 12 | 203.96 | 236.91 | 255.69 |

The crossings miss their bound too. Seed 3 reports, among others, `Max delay
posedge osc_clk -> posedge clk_sys: 13.19 ns`, `osc_clk -> clk_eth_rx: 15.67
ns` and `osc_clk -> adc_clk[2]: 12.36 ns`, against 7 ns (the shorter period
less setup and uncertainty).

The placement picture of seed 3 (`flow/placement_png.py` on its placed
netlist) showed the four channels interleaved. Only one picture is kept in
`runs/`, now that of the second round below.

## Cause

The second round below showed that this analysis was only part of it: the
trigger clock was limited by one unit, `trig_apply`, on every placement.

Without regions the placer interleaves the four channels over the whole die.
Channel 1 (orange) spreads from the top-left corner to the centre, channel 3
(purple) sits partly top left and partly right, and each chain's pipeline
crosses the other channels' logic, so the trigger clock loses more than half
of the out-of-context Fmax of its slowest unit (87 MHz). With regions the
legalizer cannot fit the carry chains into the region shapes at 92 % of the
logic cells in use, because each region is a list of single sites cut along
the EBR and multiplier rows, with the middle row split in x.

## Next step

1. Bring the logic down, so the regions have room. The largest units against
   their estimates are the recovery loop (about 4,900 LUTs against 2,200), the
   edge detector (3,400 against 2,000) and the capture (2,400 against 900 per
   ADC), and about a third of all LUTs are carry halves of wide compares and
   adders. The figures per unit are in `runs/ooc-*.md`.
2. Draw the regions as rectangles of whole slice columns, so that a carry
   chain always has a legal column, and constrain only the chains and rings,
   not the glue.
3. Register the settings and the decisions once more on the way between the
   trigger core and the chains, so that a long route costs a clock of
   latency inside the padded 30 clocks instead of cycle time.
4. Rerun with the router's progress bounded by a time limit in the flow.

Not checked in this run: hold time (no routed netlist), the routed delay of
each gray bus on its own, and the pin timing budgets.

# Second round: floorplan by fixed blocks, smaller units, first finished route

## What changed before the runs

The first round left three open causes: the regions did not legalize, the
logic filled 92 % of the cells, and the trigger clock stopped near 38 MHz on
every seed. Four runs on the netlist of the first round (synthesized again
from commit 5208064) sorted them out:

| Run | Floorplan | Placer, router | After placement (`clk_trig`, `clk_sys`, MHz) | Result |
|---|---|---|---|---|
| seed 1 | none | static, router2 | 36.22, 59.04 | overuse fell to 8,916 at iteration 10, then rose to 25,550 at iteration 35; stopped |
| seed 1 | quadrant regions, also on the packer's carry cells | HeAP | | `Unable to find legal placement for cell '$nextpnr_CCU2C_957$CCU2_COMB0'` |
| seeds 1, 2 | quadrant regions | static | | stalled in `Strict legalising` |
| seeds 1, 2 | EBRs and multipliers fixed per quadrant | static, router2 | 36.44 and 36.52, 59.92 and 57.77 | router2 overuse rose after iteration 15; stopped |
| seed 1 | EBRs and multipliers fixed per quadrant | HeAP, router2 | 36.68, 63.46 | same |

The trigger clock did not move with the floorplan, so the limit was not in
the placement. `trig_apply` had never been timed alone, and alone it placed
at 36.35 MHz (`runs/ooc-trig_apply.md`): eleven 16-bit increments of the
lost-event count in a row. The system clock was limited by the SDRAM
placeholder, which folded 553 bits of ring read data from all over the die
into one flip-flop.

nextpnr's strict legaliser searches for a site around a cell's current
position and rejects every site outside the cell's region, so a cell that the
spreader has moved out of its region is never placed. That is why regions
fail at this fill, whatever their shape. The floorplan now fixes each
channel's block RAMs and multipliers on sites of its quadrant and leaves the
logic free (`doc/spec/clocks.rst`, Floorplan).

Changes for the second round, each in its own commit:

| Change | Effect |
|---|---|
| lost events counted once in `trig_apply` | unit 36.4 to 110.7 MHz out of context |
| every chain input registered inside the chain, pad one clock shorter | long routes from the core end in a register next to the channel |
| SDRAM placeholder fold pipelined, one address register per ring | no die-wide path in the system domain that the drain will not have |
| edge detector reworked, same outputs | 3,400 to 2,407 logic cells per channel |
| recovery loop and slicer reworked, same outputs | 4,922 to 4,061 logic cells per channel |
| block RAMs and multipliers fixed per quadrant, router2 | |

The netlist of the second round was synthesized from the tree of commit
c22d212 (63,919 LUT4, 82 % of the logic cells after packing, against 85 % and
92 % before).

## Second round: runs

| Seed | Placer | After placement (`clk_trig`, `clk_sys`, MHz) | Routing |
|---|---|---|---|
| 1 | HeAP, 2 threads | 68.47, 106.69 | finished: overuse 1 at iteration 121, done after 138 iterations |
| 1, 2, 3 | static | 57.34, 56.89, 60.66 and 103.79, 108.19, 103.79 | overuse rose again after iteration 17 (6,896 to 8,377 at iterations 25 to 29); stopped |
| 1 | static, router1 | 57.34, 103.79 | 234,882 of 281,548 arcs left after 1,144 s of routing; stopped |

Seed 1 with HeAP is the first finished route of the whole device: 1,961 s in
all (HeAP 347 s, router2 842 s), 3.5 GB. It was run with
`--timing-allow-fail` so that nextpnr writes its reports on a timing miss;
`make pnr` runs without it.

    Info: Max frequency for clock               '$glbnet$clk_sys': 74.93 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$clk_trig': 57.95 MHz (FAIL at 62.50 MHz)

Every capture clock (163.0 to 184.8 MHz), the control clock (65.2), the
Ethernet receive clock (297.3) and JTCK (206.3) met their targets. No hold
violation was reported.

The picture of this run (`flow/placement_png.py` on its routed netlist)
showed the four channels in their quadrants, with the trigger core in the
centre. It is in the history of commit 119f3e9; `pnr-full-placement.png` now
shows the fourth round.

The worst system-clock path was the read enable of the rings: the inverted
system reset drove the clock enable of every ring EBR across the die (13.35
ns, 12.51 ns of it routing). The worst trigger-clock path lay inside the
filter of channel 0, a few tiles across, with 15.10 ns of its 17.25 ns in
routing (a 4.03 ns hop from (26,37) to the carry chain at (21,37)), so the
router detoured around congestion next to the filter's multipliers.

Three crossings were over their 7 ns bound: control to `adc_clk[3]` 7.06 ns,
to `clk_eth_rx` 7.75 ns and to `clk_sys` 7.53 ns. The worst path of each pair
is a reset request into the first flop of a synchronizer, not a gray or
handshake bus, but nextpnr reports only the worst path of a pair, so the
summary cannot tell a bus path behind it and counts the pair as missed.

# Third round: system reset gate removed, ring valid state kept

Two causes from the second round were fixed in commit a1824ce: the ring and
symbol record reads no longer take the system reset as a clock enable, and
the rings' valid-state banks, which synthesis had removed because nothing in
the netlist read them, now feed the drain placeholder (161 EBRs, 63,972
LUT4, 82 % of the logic cells). Every run used HeAP with two threads and
router2 with `--timing-allow-fail`. Seeds 1 to 4 also had `--tmg-ripup`,
because the worst trigger-clock path of the second round was a routing
detour; seed 1 ran once more without it as the control.

| Seed | `--tmg-ripup` | After placement (`clk_trig`, `clk_sys`, MHz) | Routing |
|---|---|---|---|
| 1 | yes | 65.94, 113.44 | overuse 838 at iteration 32, 3,344 at 57; stopped |
| 1 | no | 65.94, 113.44 | overuse 764 at iteration 48, 3,727 at 69; stopped |
| 2 | yes | 61.00, 99.45 | no overuse from iteration 290; still in timing-driven rip-up at iteration 323 (see below) |
| 3 | yes | 58.35, 100.69 | overuse 239 at iteration 34, 1,230 at 108; stopped |
| 4 | yes | 67.65, 96.48 | overuse 174 at iteration 69, 1,922 at 99; stopped |

The system clock now reaches about 96 to 113 MHz after placement instead of
about 104 to 108 before routing and 74.9 after it in the second round, and
the trigger clock passes 62.5 MHz on two of four placements before routing.
Router2 converges on some placements of this netlist and diverges on others,
with the same pattern as at 92 % fill: the overuse falls for 15 to 50
iterations and then grows. We did not find which resources are overused,
because no run wrote router2's congestion maps (`--router2-heatmap`); that
is the first thing to add to the next run.

## Congestion maps

Seeds 5, 6 and 7 of the same netlist ran without `--tmg-ripup` and with
`--router2-heatmap`. After placement they gave 67.32, 61.94 and 60.07 MHz on
the trigger clock and 121.11, 117.58 and 121.11 MHz on the system clock, the
best system-clock figures so far. Router2 diverged on all three (overuse 1,333
at iteration 41, 1,056 at 50 and 2,409 at 22, rising), and they were stopped.

The maps of the last iteration put most of the overuse in the upper-left
quadrant, channel 0's, between its fixed blocks and the centre column. Summed
over 16 x 16 tiles, the worst blocks start at (32,16), (16,16) and (16,32) on
seeds 5 and 7 and at (16,32), (64,32) and (32,32) on seed 6; the block at
(32,16) alone holds 27 % and 29 % of the overuse on seeds 5 and 7. Channel 0
is the only channel whose quadrant also takes a share of the trigger core and
of channel 1 (see the picture), and its 39 EBRs are packed into the row-22
sites nearest the quadrant's centre. The next run should spread the fixed
blocks of channel 0 over both of its EBR rows and keep the core out of its
quadrant, and it should keep writing the congestion maps.

Seed 2 with `--tmg-ripup` reached zero overuse at iteration 290 and was still
in timing-driven rip-up at iteration 744, with about 150 arcs failing timing,
when the runs were stopped, so it wrote no routed result. We found no option
that bounds those iterations, so `--tmg-ripup` is not in `make pnr`.

# Fourth round: every unit in

## Floorplan change and its run (r4)

Channel 0's fixed blocks had filled the row-22 sites nearest its quadrant's
centre. `flow/regions.py` now takes the sites of a quadrant from its rows in
turn, each from its middle outwards. Run r4 placed the netlist of the third
round (commit a1824ce, before the system units) with this change on seeds 1
and 2 (HeAP, router2, `--timing-allow-fail` to see the figures). After
placement the trigger clock reached 65.62 and 62.32 MHz and the system clock
107.4 MHz on seed 1. Router2 diverged on both: overuse 1,831 at iteration 20
and 4,501 at 41 on seed 1, 761 at 35 and 4,154 at 55 on seed 2. The
congestion moved out of channel 0's quadrant to the centre of the die, right
of the centre column: on both seeds the blocks of tiles from x 64 to 95 and
y 32 to 63 held 83 and 84 % of the overuse. That is where the trigger core
gathers the four channels, and its combiner took 16 decisions with 64-bit
indices from the four quadrants, about 1,400 wires. The combiner now takes
the 12-bit offsets only and rebuilds the index (commit 9bb32ca).

## Every unit in (r5, r6)

A snapshot of the working tree with the SDRAM controller, segment unit,
Ethernet unit, bridge, flash writer and MDIO master wired in (r5) packed to
79,698 of 83,640 logic cells (95 %). HeAP's legalised wire length stayed
near 1.0 million against 0.47 million solved at iteration 15 (0.57 against
0.45 in r4), and the run was stopped during placement. The area work of this
round (`runs/area.md`) brought the design to 72,753 logic cells (86 %) at
commit fd2b917.

Run r6 is `make pnr` on commit fd2b917 without `--timing-allow-fail`, on
seeds 1 to 4, with the router watch of `flow/router_watch.py`, which stops a
run whose overuse has doubled from its lowest value at least 15 iterations
later.

| Seed | After placement: `clk_trig`, `clk_sys` (MHz) | Router2 |
|---|---|---|
| 1 | 47.55, 79.89 | diverged: overuse 16,611 at iteration 9, 46,724 at 24, stopped by the watch |
| 2 | 56.35, 71.37 | diverged: overuse 16,589 at iteration 10, 49,707 at 25, stopped by the watch |
| 3 | 52.65, 78.72 | diverged: overuse 15,461 at iteration 10, 42,633 at 25, stopped by the watch |
| 4 | 55.96, 76.88 | diverged: overuse 14,705 at iteration 11, 49,668 at 26, stopped by the watch |

Router2 diverged on every seed. No seed wrote a routed netlist,
so there is no routed timing, hold or crossing figure of this netlist. After
placement every capture clock passed (181 to 243 MHz), the control clock
reached 71.3 to 74.7 MHz and JTCK 97 to 122 MHz, and the Ethernet receive
clock 131.0, 133.3 and 137.8 MHz on seeds 1, 2 and 4 but 107.5 MHz on seed
3, against 125 (`flow/pnr_summary.py`, which lists each seed's last clock
figures and hotspots).

![placement](pnr-full-placement.png)

The picture is seed 1's placement before routing (`flow/placement_dump.py`
and `flow/placement_png.py`): red channel 0, orange 1, blue 2, purple 3,
green the SDRAM controller and segment unit, magenta the Ethernet unit and
bridge, grey the rest, mostly the trigger core. The system units, which have
no fixed blocks, sit in the centre of the die between the channels and push
the channels' logic outwards. `flow/hotspots.py` on the last congestion maps:

```
seed 1: overuse 43,160 in the map of iteration 16
  tiles (64,32) to (79,47): 9 %; logic cells: u_bridge.u_exec 412, u_seg.u_manager 381, u_bridge 152, u_bridge.u_reply 93
  tiles (48,32) to (63,47): 9 %; logic cells: u_trig.u_apply 497, u_trig.u_apply.replay_mem.0 373, u_seg.u_drain 293
  tiles (80,48) to (95,63): 8 %; logic cells: u_eth.u_parser 552, u_trig.g_chan[3].u_chain.u_filter 401, u_trig.g_chan[3].u_chain.u_edges 319
  tiles (48,16) to (63,31): 7 %; logic cells: u_seg.u_drain 1139, u_seg.u_drain.event_match.0 312
seed 3: overuse 39,002 in the map of iteration 16
  tiles (80,32) to (95,47): 10 %; logic cells: u_trig.g_chan[2].u_chain.u_loop 349, u_bridge 323, u_eth.u_parser 321
  tiles (80,48) to (95,63): 10 %; logic cells: u_trig.g_chan[3].u_chain.u_filter 472, u_eth.u_parser 456
  tiles (48,32) to (63,47): 9 %; logic cells: u_trig.u_apply 488, u_trig.u_apply.replay_mem.0 432, u_trig.u_combiner 222
  tiles (64,32) to (79,47): 8 %; logic cells: u_bridge.u_exec 480, u_seg.u_manager 369, u_jtag 96
```

The overuse no longer gathers in one quadrant: it lies in the centre of the
die, where the system units meet the trigger core and the inner edges of all
four channels. Both clocks fall well below the third round after placement
(trigger 47.6 to 56.4 MHz against 58.4 to 67.7, system 71.4 to 79.9 against
96 to 121), with the fill up from 82 to 86 % and the system units in the
middle of the channels' paths to the trigger core. nextpnr prints path
reports only after routing, so the worst paths of this round are not known.

## Before and after

| | Third round (a1824ce) | Fourth round (fd2b917) |
|---|---|---|
| Units | trigger path, placeholders for the system units | every unit |
| Logic cells after packing | 82 % (63,972 LUT4) | 72,753 (86 %) |
| EBR | 161 | 177 |
| Trigger clock after placement | 58.4 to 67.7 MHz | 47.6 to 56.4 MHz |
| System clock after placement | 96 to 121 MHz | 71.4 to 79.9 MHz |
| Router2 | diverged on 6 of 7 seeds | diverged on 4 of 4 |
| Overuse | channel 0's quadrant | centre of the die |

## Next run

The causes named for the next run, each with its fix:

* Fill. 86 % with every unit in; the aim is 75 %. The largest excesses over
  the estimate are listed in `runs/area.md` (capture, loop, drain and
  manager, Ethernet and bridge, trigger core).
* Placement of the system units. Their block RAMs (segment manager and drain
  7, Ethernet unit and bridge 4, flash writer 1) are free, so the placer puts
  the units in the centre. Fixing them near their pins as the channels'
  blocks are fixed (SDRAM on the top edge in the spare sites of the upper
  EBR rows, Ethernet near the bottom edge) should keep the centre for the
  trigger core.
* The worst paths of both clocks, which need a finished route or a path
  report before routing.

# Fifth round: static placer, wider router margin, smaller units

## What changed

The area work of this round (`runs/area.md`, fifth round) brought the design
to 65,163 of 83,640 logic cells after packing (77.9 %), 204 of 208 EBR,
51,689 flip-flops and 65 multipliers, against 86 % in the fourth round. The
aim of 75 % is missed by about 2,400 cells. The flow changed in three ways
(`flow/pnr.sh`):

* The static placer replaces HeAP. On the netlist of commit 98799d2 it gave
  505k of wire against 565k, and HeAP with router1 stalled with 138.9k of
  299,120 arcs left after 3,068 s.
* Router2 keeps each net in its bounding box plus 9 tiles instead of 3, and
  raises the congestion weight by 1.5 instead of 2 per iteration (settings
  written into the netlist by `flow/pnr_settings.py`). On one placement of
  commit 3648d73 the default margin diverged from overuse 911 at iteration
  31, a margin of 9 stalled at 117, and both settings together reached
  overuse 0 at iteration 215.
* Fixing the system units' block RAMs near their pins (`DSO_SYSTEM_ANCHORS`)
  split channel 1 and raised the wire by 5 %, with a minimum overuse of
  6,443 to 7,604. It is off by default.

The router watch now also needs the overuse to grow by 1,000 before it stops
a run, because a doubling from 117 was noise.

## Runs r15 to r17

Run r15 is `make pnr BUILD=build/r15 PNR_DIAGNOSE=1` on commit 8258696, seeds 1
to 4. `PNR_DIAGNOSE=1` passes `--timing-allow-fail` so that a route with a
timing miss writes its reports; the summary still fails the run on every
miss. Runs r16 (seeds 1, 3, 4) and r17 (seeds 3, 4, congestion weight 1.3)
took the same netlist with the router watch off to see whether the growth
turns back.

| Seed | After placement: `clk_trig`, `clk_sys`, `clk_eth_rx` (MHz) | Router2 |
|---|---|---|
| 1 | 59.61, 94.93, 115.97 | overuse 66 at iteration 76, 1,159 at 152 (stopped); watch off 58,253 at 182 |
| 2 | 55.12, 96.23, 137.76 | converged, overuse 0 at iteration 254, 1,126 s, 3.4 GB |
| 3 | 62.37, 87.84, 119.40 | 591 at 35, 1,951 at 54 (stopped); watch off 56,433 at 111; weight 1.3: 756 at 35, 59,102 at 110 |
| 4 | 54.20, 93.98, 153.92 | 457 at 35, 1,670 at 62 (stopped); watch off 49,629 at 99; weight 1.3: 234 at 54, 46,617 at 134 |

One seed of four converged, against the two that this round aimed for. With
the watch off, no growth turned back: every run went on to 46,000 to 59,000.

Routed figures of seed 2 (nextpnr's report):

| Clock | Target (MHz) | Routed (MHz) | |
|---|---|---|---|
| `clk_trig` | 62.5 | 60.88 | miss |
| `clk_sys` | 125 | 78.72 | miss |
| `clk_eth_rx` | 125 | 120.98 | miss |
| `adc_clk[0..3]` | 125 | 174.13, 143.55, 133.00, 152.04 | met |
| `osc_clk` | 50 | 60.99 | met |
| `jtck` | 12 | 108.86 | met |

nextpnr reported no hold violation on seed 2.

## Worst paths and their causes

The trigger clock's worst path (16.43 ns, 14.59 ns of it routing) starts at
the trigger domain's reset synchronizer and ends at the clock enable of the
channel settings in `trig_apply`:

```
clk-to-q  0.40  0.40 Source u_reset.trig_sync.rst_TRELLIS_FF_Q.Q
routing   4.22  4.62 Net rst_trig (81,85) -> (53,76)
routing   2.69 10.79 Net u_trig.u_apply.filter_change_TRELLIS_FF_Q_CE_LUT4_Z_B[2] (53,54) -> (75,53)
routing   3.28 14.25 Net u_trig.u_apply.settings_TRELLIS_FF_Q_116_CE_LUT4_Z_D_LUT4_Z_C[1] (75,53) -> (75,4)
setup     0.00 16.43 Source u_trig.u_apply.settings_TRELLIS_FF_Q_357.CE
```

The command pop (FIFO empty, replay, hold, event slot and re-arm) decides the
enable of about 1,800 settings flops that sit beside the four chains. The fix
for the next run is to register the decoded write with one strobe per channel,
so the enable of every settings flop is one flop output near its chain.

The system clock's worst path (12.70 ns, 11.59 ns routing, 4 LUTs) runs
inside the drain from `stage1` through the `invalid_item` decision to
`stage2_chunk`, across 31 tiles and back (65,48) to (89,48) to (58,48). The
drain's logic is spread through the centre of the die, where the trigger
core and the drain share the congested tiles. The fix is to register the
`invalid_item` decision in `stage1` and to keep the drain together by fixing
its block RAMs in one region. The Ethernet receive clock misses by 0.27 ns.

## Congestion maps

`flow/hotspots.py` on the last map of each diverged seed:

```
seed 1: overuse 2315 in map 152
  tiles (48,48) to (63,63): 36 %; u_trig.u_apply 428, u_seg.u_drain 267, u_trig.u_regs 198, u_trig.u_combiner 192
  tiles (48,32) to (63,47): 21 %; u_seg.u_drain 1016, u_trig.u_record 150, u_trig.u_counters 67
seed 3: overuse 3889 in map 54
  tiles (112,64) to (127,79): 36 %; u_adc2.u_ctrl 430, u_adc2.u_lanes 416, u_adc3.u_lanes 99
  tiles (112,48) to (127,63): 32 %; u_adc2.u_align 414, u_eth.u_rx 188, u_adc2.u_fifo 114
seed 4: overuse 3329 in map 62
  tiles (48,48) to (63,63): 43 %; u_seg.u_drain 331, u_trig.u_apply 262, u_trig.u_regs 219, u_trig.u_combiner 219
```

On seeds 1 and 4 the overuse sits in the centre of the die with the trigger
core's event arbitration, register slave and combiner and the drain. On seed
3 it sits at the right edge, where the second ADC's control and lane logic
meet the Ethernet receiver.

## Routed crossing check

`flow/crossings.py` on seed 2 read 1,696 register paths between clocks in
202 groups, 132 of them bounded paths. It fails. 103 groups have no rule
that names their structure (status and handshake words such as
`u_bridge.u_master.bridge_req`, `u_eth.u_regs.mirror_sys`,
`u_seg.u_drain.trigger_index`, `u_trig.u_regs.trig_rec`, the capture
FIFO's `write_pointer_meta_gray`), so the check fails them until they are
classified and bounded. Three bounded synchronizer inputs miss the 7 ns
bound:

```
| osc_clk | adc_clk[2] | synchronizer | u_adc2.u_capture_resets.meta | 3 | 9.25 | 7.00 | -2.25 MISS |
| osc_clk | adc_clk[3] | synchronizer | u_adc3.u_capture_resets.meta | 3 | 8.58 | 7.00 | -1.58 MISS |
| osc_clk | clk_sys    | synchronizer | u_eth.u_regs.u_clear_sync.meta | 1 | 7.47 | 7.00 | -0.47 MISS |
```

Each is a single-bit level, so the miss adds latency and no false value, but
the rule bounds every synchronizer input. The fix is a launch register
beside each synchronizer. The tightest passing bounded groups are the
capture resets of channels 1 and 0 (1.62 and 1.81 ns of margin).

![placement](pnr-full-placement.png)

The picture is seed 2's routed placement (`flow/placement_png.py`): red
channel 0, orange 1, blue 2, purple 3, green the SDRAM controller and
segment unit, magenta the Ethernet unit and bridge, grey the rest.

## Before and after

| | Fourth round (fd2b917) | Fifth round (8258696) |
|---|---|---|
| Logic cells after packing | 72,753 (86 %) | 65,163 (77.9 %) |
| EBR | 177 | 204 |
| Placer, router | HeAP, router2 defaults | static, router2 margin 9, weight 1.5 |
| Router2 | diverged on 4 of 4 | converged on 1 of 4 |
| Trigger clock | 47.6 to 56.4 MHz after placement | 60.88 MHz routed (seed 2) |
| System clock | 71.4 to 79.9 MHz after placement | 78.72 MHz routed (seed 2) |
| Routed crossing check | not run | run on seed 2, fails (103 unlisted groups, 3 misses) |

## Next run

* Register the settings write of `trig_apply` per channel (trigger clock).
* Register the drain's `invalid_item` decision and keep the drain in one
  region (system clock and the centre congestion).
* Bring the fill below 75 %, which is also what the centre congestion asks.
* Classify the 103 unlisted crossings, bound the handshake words, and put a
  launch register beside the three synchronizers that miss.

# Sixth round: named paths fixed, divergence examined

## What changed

The fixes named at the end of the fifth round went in, each in its own
commit, with the unit benches, their planted faults and the 46 top-level
cases passing:

* `trig_apply` registers the settings write with one strobe and one value
  per channel (commit d8795f0).
* Launch registers beside the three synchronizers that missed their bound,
  and a system-clock copy of the SDRAM snapshot address (commit ce94fa3).
* The drain decodes each item a stage earlier, so its chunk select and
  invalid flag sit one or two LUTs from flops (commit e1cdcee).
* Each ring keeps its own write address register (commit f67cd30). The four
  rings compute the same address, and synthesis had merged them into one
  register whose 13 bits each drove 136 EBRs from (10,22) to (114,82).

The routed crossing check now names every group with a launch and a
capture pattern and bounds every handshake bus (commit 55d910e).

Every run below is `make pnr PNR_DIAGNOSE=1` on seeds 1 to 4 with the
static placer and router2 at margin 9 and weight 1.5, unless the table says
otherwise. The lowest overuse and the iteration where the router watch or a
stop by hand ended the run are router2's own log lines.

| Run | Tree | Change tried | Lowest overuse (iteration), seeds 1 to 4 | Placed wire (static placer) |
|---|---|---|---|---|
| r18 | commit 19d1f90 with `trig_apply` of d8795f0 | settings write per channel | 1,118 (28), 2,617 (20), 680 (32), 2,187 (24) | 536k to 550k |
| x1 | netlist of r18 | `--no-tmdriv` | 2,246 (19), 1,455 (22), 1,654 (22), 1,685 (20) | |
| x2 | netlist of r18 | HeAP placer, `--placer-heap-beta 0.75` | 7,532 (15), 5,312 (18), 8,197 (15), 8,984 (15) | 588k to 609k (HeAP) |
| r19 | commit f67cd30 | all four fixes | 3,220 (21), 4,681 (20), 2,610 (23), 2,592 (21) | 563k to 572k |
| r20 | commit f67cd30 with `seg_drain.sv` of ce94fa3 | as r19 without the drain change | 338 (41), 2,225 (26), 3,587 (20), 2,882 (22) | 543k to 554k |

Two more trials took router2's alternative weights (`--router2-alt-weights`:
a constant present-congestion weight of 5, history 0.5 per iteration,
margin 9), which do not escalate the cost of shared wires:

| Run | Netlist | Lowest overuse (iteration), seeds 1 to 4 | Last iteration, overuse |
|---|---|---|---|
| x3 | r19 | 2,194 (345), 3,882 (244), 1,661 (357), 1,423 (510) | 349, 2,454; 246, 4,099; 427, 2,400; 516, 1,621 |
| x4 | r20 | 966 (443), 2,207 (191), 2,655 (209), 2,220 (201) | 526, 1,335; 330, 2,570; 241, 2,842; 289, 2,667 |

With these weights the overuse did not grow back but fell by only tens
per iteration and stalled between 1,000 and 4,000, at 6 to 20 s per iteration;
router2 gives up at iteration 1,000. The trials were stopped by hand after
80 and 55 minutes.

No seed of this round converged. In r18 to r20, x1 and x2, every run grew
again after its lowest point until it was stopped (seed 1 of r20 from 338 at iteration 41 to
1,373 at 72). The packed design is 64,788 of 83,640 logic cells (77.5 %) in
r19 and 65,057 in r18.

Clock figures after placement (MHz, nextpnr's estimate before routing):

| Run | `clk_trig` | `clk_sys` | `clk_eth_rx` |
|---|---|---|---|
| r18 | 53.02, 54.63, 66.56, 60.51 | 94.89, 90.42, 88.68, 87.19 | 118.53, 136.59, 123.21, 145.43 |
| r19 | 60.32, 63.27, 69.43, 61.12 | 87.77, 84.85, 69.30, 62.57 | 143.78, 135.45, 136.80, 141.38 |
| r20 | 57.44, 63.42, 58.17, 69.35 | 84.90, 77.04, 86.30, 85.39 | 145.20, 127.10, 116.12, 126.79 |

No route finished, so this round has no routed timing, hold or crossing
figure. The routed figures of the fifth round (run r15 seed 2) stand.

## What the runs show

Timing-driven routing is not the cause. Router2 lowers the congestion cost
of an arc by up to 95 % as its criticality rises, so a failing clock could
let critical arcs hold overused wires. With `--no-tmdriv` (x1) every seed
still reached a lowest overuse of 1,455 to 2,246 near iteration 20 and grew
again.

Spreading the placement does not help either. HeAP with a maximum density
of 0.75 (x2) placed 10 % more wire than the static placer and bottomed out
at 5,312 to 8,984.

The growth is a detour effect. On seed 3 the routed wire count rose by
about 650 wires per iteration in r18 and 1,300 in x1 from iteration 20 on,
while the overuse first fell and then rose, so the nets that leave the congested tiles take
longer paths that congest the tiles around them. Between the lowest map
and the last one of r18, the overuse grew most in the 16 by 16 blocks of
tiles at (48,48), (64,48), (48,32) and (48,64), which is the centre of the
die:

```
r18 seed 1: overuse 5,378 in map 50
  tiles (48,48) to (63,63): 31 %; u_trig.u_regs 443, u_trig.u_apply 307, u_seg.u_drain 256, u_trig.u_combiner 236
  tiles (48,32) to (63,47): 15 %; u_seg.u_drain 628, u_trig.u_counters 249, u_trig.u_record 143
r20 seed 1: overuse 2,742 in map 72
  tiles (48,48) to (63,63): 40 %; u_seg.u_drain 374, u_trig.u_regs.field_ram.0 253, u_trig.u_combiner 213, u_trig.u_regs 201
  tiles (48,32) to (63,47): 18 %; u_seg.u_drain 709, u_trig.u_counters 233, u_trig.u_record 130
```

The trigger core (about 5,000 LUT4), the drain (about 3,550) and the
segment manager and register slave sit there, between the four channels
and the SDRAM pins on the top edge. In the placement of r18 seed 3, counting
nets of up to 200 loads, 16,704 arcs had an end inside the block at
(48,48) and 6,050 only crossed it.
Nets whose bounding box spans 90 tiles or more carry 19,840 arcs; the
largest are the trigger domain reset (7,203 loads, 7,084 of them flip-flop
resets, 1,832 of those the channel settings in `trig_apply`), the control
and system resets (1,691 and 719) and the constant nets (1,466 and 966
loads, mostly carry inputs tied to 0 or 1).

The drain change of r19 cut the drain's logic depth and 268 LUT4, but its
read-data registers now sit apart from the OR that combines them: on seed
1 the half-perimeter wire of the drain's nets rose from 40.6k to 54.4k
(ring words 4.5k to 11.0k, symbol words 1.8k to 9.6k), and the placed wire
of all four seeds rose by about 25k. r20 without that change placed 543k to
554k of wire, as in r18, and still diverged on every seed, so placement
noise between seeds is larger than the effect of either drain.

## Tried and not kept

* A global clock buffer (DCCA) in front of a reset. nextpnr-ecp5 gives the
  eight global networks that can reach logic inputs to the clocks first,
  and with the design's 11 clocks none was left: on a small test with 11
  clocks and one buffered reset, the reset was not routed on a global
  network.

## Before and after

| | Fifth round (8258696) | Sixth round (f67cd30) |
|---|---|---|
| Logic cells after packing | 65,163 (77.9 %) | 64,788 (77.5 %) |
| Router2 | converged on 1 of 4 (r15) | converged on 0 of 4 in each of r18, r19, r20 |
| Trigger clock worst path | settings enable from the command pop | registered per channel, not yet routed |
| System clock worst path | drain `invalid_item`, 4 LUT levels | 1 to 2 LUT levels, not yet routed |
| Synchronizers over their bound | 3 | launch registers added, not yet routed |
| Ring write address | one register for 136 EBRs | one register per ring |

## Next run

* Demand in the centre. The trigger core and the drain need fewer wires
  into the centre: the ring and symbol words reach the drain as four
  separate 64-bit and 53-bit buses, and the trigger reset reaches 1,832
  settings flops there. A reset copy per channel and a drain that selects
  the channel next to the rings would both cut the wire through the centre.
* Fill. 77.5 % against the aim of 75 %; the causes per unit are in
  `runs/area.md`.
* A route of the current netlist that finishes, to measure the named path
  fixes and the crossing bounds.


# Seventh round: router1, carry chains without feed cells, registered reads

## What changed

* Router1 replaces router2. On the placements of the r19 netlist (commit
  f67cd30), where router2 had diverged on all four seeds, router1 routed all
  four (run y1, 31 to 39 minutes each).
* `flow/carry_chains.py` rebuilds every carry chain after synthesis with its
  carry start and carry out inside (commit 4a62485). nextpnr had added a
  feed-in CCU2C to each of the 1,231 chains and a feed-out to each chain
  whose last carry out had a net: 4,976 logic cells and 1,226 loads on the
  constant nets. The packed design fell from 64,788 to 61,403 logic cells
  (73.4 %, `runs/area.md`, seventh round).
* Nine copies of the trigger reset, one per channel's chain and ring, one
  per channel's settings and one for the rest of the core (commit 8d82dba).
  Synthesis merged them back into one flop in runs r21 and r22; since commit
  a09dc66 `flow/synth.sh` keeps them, and run r23 has all nine.
* Registered reads from the trigger core's block RAMs to the drain and an
  event address from a flip-flop (commit c6bacb6), the Ethernet receive
  pointers in two steps and the bridge stores without collision logic
  (commit 702d871), and the transmitter's body handshake from flops (commit
  bf5a72f).

Every run below is `make pnr PNR_DIAGNOSE=1` with the static placer.

| Run | Tree | Router | Converged | Run time of the routed seeds |
|---|---|---|---|---|
| y1 | netlist of r19 (commit f67cd30) | router1 | 4 of 4 | 1,881 to 2,336 s |
| y2 | netlist of r19, `--parallel-refine` | router2 | 0 of 2 (overuse 6,164 at iteration 36 and growing, stopped) | |
| r21 | commit 4a62485 | router1 | 3 of 4 | 2,180 to 3,257 s |
| r21, router2 | same netlist | router2 | 0 of 2 (1,273 at iteration 31 to 2,749 at 46; 3,781 at 21 to 10,107 at 36) | |
| r22 | commit b92f71d | router1 | 1 of 4 | 1,519 s |
| r23 | commit a09dc66 | router1 | 3 of 4 | 1,407 to 1,884 s |

Router1 does not diverge, but on some placements it slows to 100 to 340 s
per thousand arcs with 18,000 to 250,000 arcs left: seed 4 of r21 (85,000
left after 100 minutes), seeds 1, 3 and 4 of r22 (253,000, 92,000 and
24,000 left after 33 minutes of routing) and seed 3 of r23 (16,000 left).
These runs were stopped by hand.

Clock figures of the finished routes (MHz; targets 62.5 and 125):

| Run, seed | `clk_trig` | `clk_sys` | `clk_eth_rx` | Crossing check |
|---|---|---|---|---|
| y1, 1 | 72.31 | 106.70 | 140.92 | 0 failures |
| y1, 2 | 73.32 | 106.04 | 166.14 | 0 failures |
| y1, 3 | 76.33 | 94.50 | 141.50 | 0 failures |
| y1, 4 | 69.66 | 86.48 | 148.37 | 0 failures |
| r21, 1 | 72.62 | 113.96 | 146.97 | 0 failures |
| r21, 2 | 75.22 | 93.08 | 123.50 | 0 failures |
| r21, 3 | 64.83 | 103.32 | 154.85 | 0 failures |
| r22, 2 | 62.46 | 117.74 | 156.01 | 0 failures |
| r23, 1 | 70.46 | 115.35 | 166.89 | 0 failures |
| r23, 2 | 63.86 | 107.27 | 160.62 | 0 failures |
| r23, 4 | 72.95 | 112.17 | 164.10 | 0 failures |

The crossing check ran on every routed netlist: 1,637 paths in 199 groups
(1,648 in 198 on r23), 1,593 to 1,596 of them bounded, the smallest margin
1.63 ns (y1 seed 2, the capture training state into the control clock). It first
listed three unnamed paths on r21, the trigger reset into the control-side
FIFO resets, because synthesis now names that flop after the top-level net,
and on seed 1 of r23 sixteen paths from the trigger soft reset flop into the
synchronizer's set. The asynchronous-reset rule takes both names since
commits b92f71d and the one of this record. With the setup time raised so
that every bound is 5 ns shorter, the same check fails on 39 groups of r21
seed 1 and 38 of r23 seed 1. The capture, control and JTAG
clocks met their targets on every routed seed, and no hold violation was
reported.

![placement](pnr-full-placement.png)

The picture is the routed placement of r23 seed 1 (`flow/placement_png.py`;
the earlier rounds' pictures are in the history of this file): red channel
0, orange 1, blue 2, purple 3, green the SDRAM controller and segment unit,
magenta the Ethernet unit and bridge, grey the trigger core and the rest.
The channels keep their quadrants, and the trigger core and the segment
unit fill the centre between them.

## Worst paths and their causes

Trigger clock. Every routed seed met 62.5 MHz except seed 2 of r22, which
reached 62.46 MHz. The worst paths run
from the combiner's trigger index and the apply's arm request into the
combiner's slot and pending registers (13 to 14 ns, two thirds of it
routing, 21 cells), because the combiner's compare of the trigger index
reaches across the trigger core. Fix for the next run: register the arm
request and the trigger index compare in the combiner a clock ahead.

System clock, in the order they were found:

| Path | Runs | Cause | Fix |
|---|---|---|---|
| event table output through two LUTs into the event copy's address | y1, r21 (9.4 to 10.7 ns) | an unregistered block RAM output through logic into a far block RAM | registered reads and a flip-flop address, commit c6bacb6 |
| ring valid bank to the drain | y1 seed 4, r21 seed 3 (9.7 to 11.6 ns) | unregistered block RAM output across the die | commit c6bacb6 |
| SDRAM write-data request to the drain's fill logic | r22 seed 2 (8.49 ns) | three LUTs of the drain spread over 50 tiles between the controller and the drain | the drain keeps the next word selected so that the request picks a register |
| manager's oldest-ready search into `ready_slot` | r23 seed 2 (9.32 ns) | a 32-bit compare and two LUTs into an enable | search in registered steps, commit dca7afe (not in r23) |
| Ethernet transmit reset into the parser's flags | r23 seed 1 (8.67 ns) | `rst_eth_tx` from the reset block across the die, then five LUTs into a reset | a copy of the Ethernet reset next to the unit, as for the trigger reset, and the reset kept off logic |
| drain's `record_fits` | r23 seed 4 (8.91 ns) | the record length from a register 30 tiles away into an adder and compare | the record size computed once per record into a register |

The Ethernet receive clock missed once (r21 seed 2, 123.50 MHz): a flop
of the receive unit, `u_eth.u_rx.overflow`, was placed 84 tiles from the
rest of the unit. It met on every other seed.

## Congestion maps

Router1 writes no congestion maps. Router2 on the r21 netlist (seeds 1 and
3) wrote them until it was stopped; at iteration 46 of seed 1 the overuse
was 5,492, in the same blocks as in the sixth round:

```
tiles (48,48) to (63,63): 20 %; u_seg.u_drain 474, u_trig.u_apply 223, u_trig.u_combiner 217, u_trig.u_regs 181
tiles (48,32) to (63,47): 18 %; u_seg.u_drain 937, u_trig.u_counters 83, u_seg.u_manager 82
tiles (48,64) to (63,79): 13 %; u_trig.u_apply 539, u_trig.u_regs 198, u_trig.u_record 146
tiles (64,32) to (79,47):  7 %; u_seg.u_manager 579, u_seg.u_drain 564, u_seg.u_readout 65
```

We read the difference as one of method, not measured here: router1 rips
up and reroutes only the arcs on overused wires, with costs that rise
slowly, where router2 reroutes whole nets and its detours congest the
blocks around the centre.

## Before and after

| | Sixth round (f67cd30) | Seventh round |
|---|---|---|
| Logic cells after packing | 64,788 (77.5 %) | 61,403 (73.4 %, r21) |
| Seeds converged of four | 0 (router2) | 4 (y1), 3 (r21), 3 (r23) |
| `clk_trig` on routed seeds | no route | 62.46 to 76.33 MHz, met on all but one |
| `clk_sys` on routed seeds | no route | 86.48 to 117.74 MHz, missed on every seed |
| Routed crossing check | no route | 0 failures on every routed seed |

## Next run

* The three system-clock fixes named above (the drain's fill word, the
  Ethernet reset copy, the record size register) on top of commit dca7afe.
* The combiner's trigger-index compare a clock ahead.
* A router1 watch that stops a seed whose arc count stops falling, so that
  a stalled seed does not hold a run for an hour.


# Eighth round: named system paths fixed, router1 watched, seeds 4 of 4

## What changed

Run r25 is the seventh round's tree with the manager search in registered
steps (commit 8c0889e, RTL of dca7afe). Run r26 (commit cad5b3f) adds:

* The drain sends its SDRAM write words from a four-register queue, so the
  controller's data enable only loads `wr_data` and steps the queue; the
  record size and the slot room are registered once per record beside the
  drain, so `record_fits` compares two local registers.
* One copy of the Ethernet reset each for the Ethernet unit, the segment
  unit and the bridge, and the reset gates taken out of the receive FIFO's
  fetch and the readout FIFO.
* The segment unit's block RAMs fixed around the centre and the Ethernet
  unit's and bridge's at the PHY side (`flow/regions.py`).
* The combiner takes ARM, FORCE, PRE, LENGTH and SOURCES into registers of
  its own a clock before they act, with the record end as a down-counter
  (`runs/ooc-trig_combiner.md`); the decision latency stays 30 clocks.
* The Ethernet receive overflow flag set and cleared through its data input,
  so that it packs with its logic (it was a lone flop with its data tied
  high, placed 26 to 76 tiles from the receiver on r25).
* A watch that stops a router1 seed gaining fewer than 6,000 arcs in 10
  minutes of routing (`flow/router_watch.py`, `check-router-watch`). On the
  four r25 seeds the smallest gain in any 10 minutes was 19,202 arcs, and
  the stalled seeds of the seventh round gained at most 6,000.
* The bridge fix for a stale reply after a system reset, the capture
  settings refused during training, one synchronizer module and the
  trigger register slave's error codes, which change little logic.

Both runs are `make pnr PNR_DIAGNOSE=1`, static placer, router1.

| Run | Tree | Converged | Router1 time | Wall time |
|---|---|---|---|---|
| r25 | commit 8c0889e | 4 of 4 | 1,860 to 2,362 s | about 3,540 s after synthesis |
| r26 | commit cad5b3f | 4 of 4 | 2,399 to 3,637 s | 5,379 s after 779 s of synthesis |

No seed stalled. Seed 2 of r26 slowed to 84 to 110 s per thousand arcs with
115,000 arcs left, gained more than 6,000 arcs in every 10 minutes and
finished after 3,637 s of routing. The machine ran eight other jobs beside
both runs, so the times are long.

Clock figures (MHz; targets 62.5 and 125):

| Run, seed | `clk_trig` | `clk_sys` | `clk_eth_rx` | Crossing check |
|---|---|---|---|---|
| r25, 1 | 68.90 | 110.40 | 170.33 | 0 failures |
| r25, 2 | 66.28 | 116.04 | 133.13 | 0 failures |
| r25, 3 | 69.89 | 118.72 | 161.76 | 0 failures |
| r25, 4 | 64.01 | 122.61 | 157.92 | 0 failures |
| r26, 1 | 76.30 | 126.94 | 152.49 | 0 failures |
| r26, 2 | 73.42 | 117.93 | 141.03 | 0 failures |
| r26, 3 | 67.88 | 121.57 | 141.30 | 0 failures |
| r26, 4 | 74.79 | 114.29 | 143.51 | 0 failures |

Seed 1 of r26 meets every clock, the first whole-device route to do so.
The capture, control and JTAG clocks met on every seed, and no hold
violation was reported. The crossing check found 1,648 paths in 198 groups
on r25 and 1,652 in 200 on r26, with no failure.

## Worst paths and their causes

The worst `clk_sys` path of each routed seed, from nextpnr's report
(distance in tiles between the two flops, cells in the path):

| Run, seed | ns | From | To | Tiles | Cells | Cause | Fix |
|---|---|---|---|---|---|---|---|
| r25, 1 | 9.06 | `u_sdram.wr_data_en` | `u_drain.sink_ready` | 10 | 5 | 7.8 ns of routing through the drain's fill logic, placed 60 tiles away | write words from a queue (r26) |
| r25, 3 | 8.42 | same | same | 10 | 5 | same | same |
| r25, 2 | 8.62 | `u_reset.eth_tx_sync.rst` | `u_eth.u_rx_fifo.rd_avail` | 62 | 6 | the Ethernet reset across the die into logic | reset copies, reset off the fetch (r26) |
| r25, 4 | 8.15 | same | `u_eth.u_parser` sender MAC | 77 | 5 | same | same |
| r26, 1 | 7.88 | `u_readout.held_count` | `u_readout.owing` | 61 | 15 | the owed-byte adder between the readout's two ends | owing flag without the adder (commit 81fc778) |
| r26, 2 | 8.48 | `u_eth.u_tx.ro_frame_take` | `u_readout.owing` | 38 | 16 | same | same |
| r26, 3 | 8.23 | `u_readout.held_count` | `u_readout.owing` | 64 | 11 | same | same |
| r26, 4 | 8.75 | `u_readout.skid_valid` | `u_readout.owing` | 39 | 14 | same | same |

The placement estimates of `flow/place_paths.py` on r26 name the next
group: the bridge's copy of the Ethernet reset into the bridge's accept and
the parser's read enable, 8.3 to 8.8 ns estimated, with the copy placed 35
to 40 tiles from the bridge. Fixing the copies beside their units' block
RAMs made nextpnr fail, so they are placed freely. Commit 4bb4ad7 also
registers the segment unit's SDRAM requests and addresses at its boundary.
Both are in the release run.

Trigger clock. On r25 the worst path of every seed ran from bit 61 of
`trigger_index` through the record-end adder into `pending`, 14.31 to
15.62 ns. On r26 no trigger-core path is worst. The limit is now inside the
chains: the comma aligner's `out_lock_late` (13.1 to 14.7 ns, one channel,
13 cells within 5 tiles, the logic itself) and the qualifier's
`previous_time` (13.6 ns on seed 2). Every r26 seed is above 65 MHz.

## Before and after

| | Seventh round | r25 | r26 |
|---|---|---|---|
| Seeds converged of four | 4 (y1), 3 (r21), 3 (r23) | 4 | 4 |
| `clk_sys` on routed seeds | 86.48 to 117.74 MHz | 110.40 to 122.61 | 114.29 to 126.94 |
| `clk_trig` on routed seeds | 62.46 to 76.33 MHz | 64.01 to 69.89 | 67.88 to 76.30 |
| `clk_eth_rx` on routed seeds | 123.50 to 166.89 MHz | 133.13 to 170.33 | 141.03 to 152.49 |
| Routed crossing check | 0 failures | 0 failures | 0 failures |

![placement](pnr-full-placement.png)

The picture is the routed placement of r26 seed 1, in the colours of the
seventh round: the segment and SDRAM units (green) now sit in the centre
towards the top, and the Ethernet unit and bridge (magenta) at the lower
right by the PHY pins.

## Release run (r27)

`make release` on a clean checkout of commit e22a249 ran `make pnr` without
`--timing-allow-fail` (`runs/release-1.0.md`). The commit holds the r26
tree and the later system fixes: the owing flag without the adder (commit
81fc778), the segment unit's SDRAM requests and read data registered at its
boundary (commits 91ef8f0 and 4bb4ad7), the combiner's margin picked by the
arm request and the apply's drop on the full flag of the clock before, and
the SDRAM clock at 4.0 ns. nextpnr still wrote its reports before it failed
the run.

| Seed | `clk_trig` | `clk_sys` | `clk_eth_rx` | Router1 time | Crossing check |
|---|---|---|---|---|---|
| 1 | 83.18 | 123.93 | 148.17 | 807 s | 0 failures |
| 2 | 81.61 | 122.52 | 156.96 | 1,217 s | 0 failures |
| 3 | 73.24 | 120.34 | 167.20 | 1,141 s | 0 failures |
| 4 | 82.60 | 117.10 | 183.32 | 886 s | 0 failures |

Every seed routed in 1,851 s side by side, and every clock met except the
system clock, which missed by 0.1 to 0.5 ns. The trigger clock gained 6 to
7 MHz on r26. The worst system path of every seed now starts at a copy of
the Ethernet reset, placed by the reset synchronizer 46 to 53 tiles from
its loads:

```
Info:   clk-to-q  0.40  0.40 Source u_reset.eth_tx_sync.g_copy.g_bit[2].copy_TRELLIS_FF_Q.Q
Info:    routing  2.99  3.38 Net rst_eth_tx (49,74) -> (102,86)
Info:                          Sink u_bridge.reading_LUT4_C.D
...
Info:                          Sink u_eth.u_parser.rd_seek_ptr_TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 6.41 ns routing
```

On seeds 1, 2 and 4 it is the bridge's copy, through the bridge's command
ready and accept into the receive FIFO's pop and the parser's read enables
(8.07 to 8.54 ns); on seed 3 the Ethernet unit's copy into the parser's
synchronous resets (8.31 ns). Fixing the copies beside their units had
crashed nextpnr, so commit 380b494 gives the bridge's command ready and
commit 073d4eb the parser a flop of their own, which the placer puts among
their loads. Both take the reset one clock later than the rest of the
unit; the bridge and Ethernet unit benches, the four-state Ethernet run and
the network and reset cases pass with them.

# Ninth round: reset flops of the units, the bridge's executor, routed path lists

## Runs r28 and r29

After the release run, commit 380b494 gave the bridge's command ready a
flop of its own for the Ethernet reset, and commit 073d4eb did the same for
the parser. Both runs used `PNR_DIAGNOSE=1`, so nextpnr wrote its reports on
a miss.

| Run, seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Worst `clk_sys` path |
|---|---|---|---|---|
| r28, 1 | 120.80 | 82.16 | 160.2 | Ethernet copy to the parser's sender MAC, 5 cells, 8.28 ns |
| r28, 2 | 96.45 | 80.70 | 155.9 | same, sink placed at (98,28), 10.37 ns |
| r28, 3 | 126.41 | 78.80 | 154.4 | bridge copy to the executor's `finished_length`, 7.91 ns |
| r28, 4 | 115.71 | 77.98 | 157.9 | Ethernet copy to the parser's sender MAC, 8.64 ns |
| r29, 1 | 120.73 | 81.24 | 168.7 | executor `body` byte to `body_length`, 11 cells, 8.28 ns |
| r29, 2 | 118.43 | 80.75 | 158.0 | same, 8.44 ns |

In r29 the parser's paths were gone. The worst path started at a byte of
the executor's body shift register, placed 30 tiles from the executor
because it also feeds the segment command register at the segment
manager, and ran through the flash length adder and the last-word compare
into the enable of `body_length`.

## A list of routed paths

nextpnr's report names one path per clock, so each run had shown one
cause. `flow/path_dump.py` now runs after routing in every seed. It walks
the routed netlist from every register and block RAM output, adds the
routed delay of every net (`getNetinfoRouteDelay`) and the cell delays of
speed grade 8 typed in from the Project Trellis timing database, and keeps
the worst 40 endpoints of each clock. `flow/paths_report.py` writes the ten
worst of the system, trigger and receive clocks into `routed_paths.md` of
each seed and fails when the worst of the list differs from nextpnr's own
figure by more than 0.25 ns. On r30 the three clocks agree within 0.10 ns
(7.73 against 7.73 ns for `clk_sys` on seed 1, 12.20 against 12.30 ns for
`clk_trig`). The check `paths-report` runs the same on a small adder design
(2.84 against 2.84 ns), and `paths-report-bad` shows that a dump made 1 ns
faster, or one without the clock, fails.

## Run r30

Commit eec7bac holds the bridge fixes of this round (flash length and last
word in registers from the dispatch, the Ethernet reset through the
bridge's flop everywhere in the bridge, the header test split into a flag
per field) and the drain's ring-valid registers without reset. Three seeds
with `PNR_DIAGNOSE=1`:

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| 1 | 129.33 | 81.29 | 142.65 | 1,922 s | 0 failures of 1,652 paths |
| 2 | 120.88 | 82.01 | 168.75 | 3,045 s | same |
| 3 | 118.33 | 84.74 | 171.70 | 2,140 s | same |

Seed 1 meets every clock. The ten worst `clk_sys` paths of each seed
(tiles between launch and capture, cells on the path):

| Seed | ns | Launch | Capture | Tiles | Cells |
|---|---|---|---|---|---|
| 1 | 7.73 | `u_bridge.u_reply.word_index` | `u_bridge.u_reply.word_6.DI` | 32 | 7 |
| 1 | 7.67 | `u_bridge.rst_eth_tx_near` | `u_eth.u_rx_fifo.rd_avail.DI` | 73 | 7 |
| 1 | 7.67 | `u_bridge.u_reply.word_index` | `u_bridge.u_reply.word_5.DI` | 33 | 7 |
| 1 | 7.62 | `u_bridge.rst_eth_tx_near` | `u_eth.u_parser.rd_seek.DI` | 71 | 6 |
| 1 | 7.43 | `u_bridge.u_reply.word_index` | `u_bridge.u_reply.word_1.DI` | 33 | 7 |
| 1 | 7.42 | `u_bridge.rst_eth_tx_near` | `u_eth.u_rx_fifo.rd_ptr_8.CE` | 82 | 5 |
| 1 | 7.42 | `u_bridge.rst_eth_tx_near` | `u_eth.u_rx_fifo.rd_ptr_4.CE` | 82 | 5 |
| 1 | 7.42 | `u_bridge.rst_eth_tx_near` | `u_bridge.entry_length.0.1_RAD.DI` | 41 | 4 |
| 1 | 7.35 | `u_bridge.rst_eth_tx_near` | `u_eth.u_parser.rd_seek_ptr_10.CE` | 70 | 6 |
| 1 | 7.35 | `u_bridge.u_reply.word_index` | `u_bridge.u_reply.word_24.DI` | 29 | 7 |
| 2 | 8.27 | `u_seg.u_drain.wr_req` | `u_seg.u_drain.wr_req.CE` | 0 | 2 |
| 2 | 8.25 | `u_seg.u_drain.gen_chan_1` | `u_seg.u_drain.gen_first.LSR` | 85 | 3 |
| 2 | 8.17 | `u_bridge.u_reply.word_index_2` | `u_bridge.u_reply.word_18.DI` | 29 | 8 |
| 2 | 7.98 | `u_eth.u_tx.generation_9` | `u_eth.u_tx.header_next_1.DI` | 35 | 6 |
| 2 | 7.98 | `u_seg.u_drain.gen_first` | `u_seg.u_drain.gen_pos_2.DI` | 96 | 15 |
| 2 | 7.88 | `u_eth.u_tx.icmp` | `u_eth.u_tx.sum_16.DI` | 101 | 15 |
| 2 | 7.85 | `u_seg.u_drain.gen_first` | `u_seg.u_drain.gen_pos_6.DI` | 94 | 11 |
| 2 | 7.82 | `u_eth.u_tx.icmp` | `u_eth.u_tx.sum_15.DI` | 101 | 14 |
| 2 | 7.82 | `u_eth.u_tx.icmp` | `u_eth.u_tx.sum_14.DI` | 100 | 13 |
| 2 | 7.82 | `u_seg.u_drain.gen_first` | `u_seg.u_drain.gen_pos.DI` | 94 | 17 |
| 3 | 8.42 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_13.DI` | 65 | 15 |
| 3 | 8.36 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_11.DI` | 65 | 13 |
| 3 | 8.36 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_10.DI` | 65 | 12 |
| 3 | 8.33 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_12.DI` | 65 | 14 |
| 3 | 8.30 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_9.DI` | 65 | 11 |
| 3 | 8.30 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_8.DI` | 65 | 10 |
| 3 | 8.25 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_7.DI` | 65 | 9 |
| 3 | 8.25 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_6.DI` | 66 | 8 |
| 3 | 8.19 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_5.DI` | 66 | 7 |
| 3 | 8.14 | `u_seg.u_readout.client_busy` | `u_seg.u_readout.buffered_3.DI` | 66 | 5 |

Four groups, each with its cause:

- The reply sender's word register took the answer's header words through a
  case on `word_index`, and the index sits by the reply store, about 30
  tiles away (seeds 1 and 2, 7 and 8 cells). Commit 752877f selects the
  words with a one-hot copy of the index.
- The bridge's reset flop was placed by the reset copy, 73 tiles from the
  receiver, and fed command ready, which enables the receive FIFO's pop and
  the parser's read pointers (seed 1). The placer sees one net on each side
  of such a flop, so it gains nothing by moving it. Commit 752877f gates
  ready with a receiver flop that also reads the receiver's state, and so is
  placed among the receiver. Ready now falls two clocks into an Ethernet
  reset and rises a clock after the receiver returns to data.
- The drain's write request, whose flop the controller pulls to the pins, and
  the generator's `gen_first`, a flop with a set and clear of its own placed
  at (114,4) (seed 2). Commits 38f78d9 and 7293622 form the request a clock
  ahead with a copy for the drain, and write the generator's flags through
  their data inputs. The Ethernet transmitter's `icmp` (seed 2, at (91,7))
  is written the same way in commit ae4d0d9.
- The readout's buffered-byte count took the read client's busy flag, placed
  by the SDRAM controller, through its adder (seed 3, 65 tiles, up to 15
  cells). Commit 0360227 counts written words a clock late. The segment
  bench checks in every clock that the count stays within the FIFO, and a
  planted count of five bytes a word fails it.

## Run r31

Commit fe6af2e adds the fixes above and the Ethernet unit's of this round:
the transmitter's header table read in two registered steps, its next frame
picked a clock ahead into flops of its own (so a frame offered to an idle
transmitter starts a clock later, as the Ethernet chapter of the
specification now says), and the parser's and transmitter's single flops
written through their data inputs. It also holds the SDRAM sequencer's own
reset flop (one clock behind the domain, the pins still idle in the first
clock) and the drain's request and generator flags. Four seeds with
`PNR_DIAGNOSE=1`, 3,168 s side by side after 385 s of synthesis:

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| 1 | 136.50 | 76.02 | 175.41 | 2,157 s | 0 failures of 1,652 paths |
| 2 | 116.09 | 77.73 | 148.99 | 2,216 s | same |
| 3 | 120.48 | 76.67 | 145.90 | 3,042 s | same |
| 4 | 124.29 | 78.46 | 175.75 | 3,167 s | same |

The committed seed meets every clock with 0.67 ns to spare on the system
clock, and no other seed does. The capture clocks were 168 MHz or more and
no hold violation was reported. The worst system paths:

| Seed | ns | Launch | Capture | Tiles | Cells |
|---|---|---|---|---|---|
| 1 | 7.33 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 25 | 9 |
| 1 | 7.12 | `u_bridge.distance_23` | `u_bridge.action_6.DI` | 11 | 6 |
| 1 | 7.12 | `u_bridge.distance_23` | `u_bridge.action_4.DI` | 11 | 6 |
| 1 | 6.98 | `u_seg.u_readout.owing` | `u_seg.u_readout.owed_14.DI` | 16 | 16 |
| 1 | 6.93 | `u_seg.u_readout.owing` | `u_seg.u_readout.owed_13.DI` | 16 | 15 |
| 2 | 8.61 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 32 | 9 |
| 2 | 7.85 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 2 | 10 |
| 2 | 7.62 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 1 | 10 |
| 2 | 7.49 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_7.LSR` | 17 | 5 |
| 2 | 7.49 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_6.LSR` | 17 | 5 |
| 3 | 8.30 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 29 | 9 |
| 3 | 7.71 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 2 | 10 |
| 3 | 7.63 | `u_seg.u_readout.frame_words_9` | `u_seg.u_readout.fstate_1.DI` | 13 | 5 |
| 3 | 7.52 | `u_eth.u_parser.offset` | `u_eth.u_parser.(copy of offset, see below).LSR` | 1 | 10 |
| 3 | 7.49 | `u_seg.u_readout.frame_words_9` | `u_seg.u_readout.burst_take.CE` | 5 | 4 |
| 4 | 8.05 | `u_bridge.u_master.done` | `u_bridge.u_exec.status_2.LSR` | 84 | 5 |
| 4 | 7.95 | `u_eth.u_parser.state_5` | `u_eth.u_parser.(copy of offset, see below).LSR` | 4 | 8 |
| 4 | 7.95 | `u_eth.u_parser.state_5` | `u_eth.u_parser.(copy of offset, see below).LSR` | 4 | 8 |
| 4 | 7.82 | `u_seg.u_readout.ro_data_valid` | `u_eth.u_tx.position_4.LSR` | 65 | 5 |
| 4 | 7.82 | `u_seg.u_readout.ro_data_valid` | `u_eth.u_tx.position_3.LSR` | 65 | 5 |

The parser's worst capture flops carry no name of the source. The synthesis
log of the parser alone shows how they came about: Yosys made each byte-range
mask indexed by the offset (`MAC_NEXT[offset[5:0]]` and seven more) a ROM
(`memory_bmux2rom`), merged the offset register into each ROM's read port
("merged address FF to cell") and mapped the ROMs to flops. That left four
copies of offset bits whose reset is the offset's clear and count logic,
each flop with a reset of its own, placed 25 to 32 tiles from the parser on
three seeds. Commit 8e22415 writes each range as an OR of equalities, so no
ROM is made; the parser alone then has 631 flops and no such copy (639
before), and the whole design's log names no other ROM that took in an
address register. The same commit passes the bridge executor's bus requests
and results through flops at both ends, with the done flop reading the
executor's wait state so that it is placed by the executor, because the bus
master sits by the register bus, 84 tiles away on seed 4. A register access
takes two clocks longer. The readout-to-transmitter path of seed 4 (7.82 ns,
65 tiles) is not changed.

![placement](pnr-full-placement.png)

The picture is now the routed placement of seed 2 of the release run r32,
which met every clock, in the colours of the seventh round.

## Before and after

| | Release run r27 | r28 | r30 | r31 | Release run r32 |
|---|---|---|---|---|---|
| Commit | e22a249 | 380b494 | eec7bac | fe6af2e | 8e22415 |
| Seeds routed | 4 of 4 | 4 of 4 | 3 of 3 | 4 of 4 | 4 of 4 |
| `clk_sys` (MHz) | 117.10 to 123.93 | 96.45 to 126.41 | 118.33 to 129.33 | 116.09 to 136.50 | 122.71 to 136.46 |
| Seeds meeting every clock | 0 | 1 | 1 | 1 (the committed seed) | 3 (not the committed seed) |
| `clk_trig` (MHz) | 73.24 to 83.18 | 77.98 to 82.16 | 81.29 to 84.74 | 76.02 to 78.46 | 74.65 to 81.44 |
| Routed crossing check | 0 failures | 0 failures | 0 failures | 0 failures | 0 failures |

## Release run (r32)

`make release` on a clean checkout of commit 8e22415 (the parser ranges as
equalities and the executor's bus flops) ran `make pnr` without
`--timing-allow-fail` (`runs/release-1.0.md`). Seven of the nine steps
passed: test (165 checks, one listed miss), coverage (94.6 %, 5,840 of
6,173 lines), the rate run (457.9 records/s, `READ_WAIT_MAX` 81), netlist
smoke, four-state run, area and tools.

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| 1 (committed) | 122.71 | 74.65 | 168.83 | 2,601 s | 0 failures of 1,652 paths |
| 2 | 136.46 | 76.88 | 168.44 | 2,445 s | same |
| 3 | 128.37 | 77.55 | 171.14 | 2,178 s | same |
| 4 | 134.55 | 81.44 | 180.02 | 2,337 s | same |

Seeds 2, 3 and 4 meet every clock, the first run in which more than one
seed does, but the committed seed misses the system clock by 0.15 ns, so the
release criterion is not met and the full-size flash image, whose shipped
build uses the committed seed, failed with it. Its golden build met every
clock on the same seed (`clk_sys` 140.7 MHz, `clk_trig` 70.8 MHz, crossing
check clean). The crossing check of seed 1 was run by hand on its dump,
because the flow skips it on a failed seed. The worst paths of seed 1:

```
| 8.15 | -0.15 | 4 | 77 | u_bridge.byte_count_TRELLIS_FF_Q_3 (115, 84) | u_bridge.header_TRELLIS_FF_Q_60.LSR (116, 8) |
| 7.98 |  0.02 | 3 | 83 | u_seg.u_readout.client_busy_TRELLIS_FF_Q (117, 16) | u_seg.u_readout.burst_take_TRELLIS_FF_Q_4.CE (91, 73) |
| 7.90 |  0.10 | 2 | 58 | u_seg.u_readout.client_busy_TRELLIS_FF_Q (117, 16) | u_seg.u_readout.fifo_wr_TRELLIS_FF_Q.CE (71, 28) |
```

A bit of the bridge's header shift register (the sequence field) was placed
at the top edge, 77 tiles from the receiver, and takes the clear of a short
datagram through its reset; the readout's read-client busy flag sits by the
SDRAM controller and enables the readout's FIFO and frame logic 58 to 87
tiles away. On seeds 2 to 4 the worst paths are again the read-client busy
flag (7.33 ns on seed 2), the drain's request flag into its own reset
(7.79 ns on seed 3, placed by the controller) and the bridge's length
check (7.43 ns on seed 4).

## Release run on commit cfd5dc1 (r33)

`make release` ran again on commit cfd5dc1, which holds the RTL of commit
8e22415 and adds only records, the release report's fix and the ROM check, so
the netlists differ in the build id alone (`runs/release-1.0.md` is now this
run's report). Seven of nine steps passed again (167 checks, coverage 94.6 %,
the rate run at 457.9 records/s).

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| 1 (committed) | 139.72 | 80.43 | 165.98 | 1,682 s | 0 failures of 1,652 paths |
| 2 | 122.64 | 78.29 | 153.99 | 1,835 s | same |
| 3 | 118.29 | 79.72 | 157.43 | 1,710 s | same |
| 4 | 124.84 | 84.87 | 156.62 | 1,669 s | same |

Now the committed seed meets every clock and no other seed does, the
reverse of r32, so the criterion is missed again. The shipped build met
every clock (`clk_sys` 139.7 MHz) and the golden build missed it (121.34
MHz), so the flash image failed once more. The crossing checks of the
failed seeds were run by hand. The worst system paths of the failed seeds
are the readout's read-client busy flag (8.45 ns on seed 3, 43 to 63 tiles
into the frame logic), the drain's `gen_first` placed at (118,9), 105 tiles
from `gen_pos` (7.98 ns on seed 4), and on seed 2 a path of one cell from
the drain's `event_count` back to itself that the router took around a
congested area (8.15 ns). Both release runs together show that the design
meets the system clock on some seeds of every build and misses on others
by 0.02 to 0.55 ns, with the same few paths named in each.

## Next run

- The bridge's header shift register without the short-datagram clear
  through its reset (zero fields chosen at the answer instead), so no bit is
  pulled to the bus master.
- The readout's read client split from its frame logic by a register stage
  on `fifo_write`, so the busy flag's loads are all by the controller.
- A register stage on the readout-to-transmitter stream (README known
  issue 3), and a copy of each ring's read enable per row of block RAMs.
- Then `make release` again from a clean checkout.


# Tenth round: the readout's own flags, the stream slice, build straps

## Run r34

Commit c228970 gives the readout's fetcher a busy flag of its own, set by the
issue and cleared a clock after `rd_done`, and a registered room flag. The
FIFO count and filled flag follow the late `written` strobe, and the burst
address and length are formed every clock, so the fetch decision steers no
enable of the address. The drain's `gen_first` is written through its data
input (in the netlist it now has neither a reset nor an enable). Four seeds
with `PNR_DIAGNOSE=1`, 2,423 s side by side after 497 s of synthesis:

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Worst `clk_sys` path |
|---|---|---|---|---|---|
| 1 | 116.88 | 77.85 | 140.92 | 1,863 s | drain `requesting` into its own LSR, 0 tiles, 8.56 ns |
| 2 | 124.15 | 81.13 | 142.80 | 2,046 s | readout `skid_valid` at (119,12) into `held`, 64 tiles, 8.05 ns |
| 3 | 146.78 | 85.32 | 158.78 | 1,848 s | transmitter `position` to `table_index`, 4 tiles, 6.81 ns |
| 4 | 134.63 | 81.90 | 151.84 | 2,423 s | manager `cmd_pending` to `cmd_skid_valid.LSR`, 7 tiles, 7.43 ns |

The read-client paths of r33 are gone from every seed. Two groups remained:

- The drain's request copy `requesting`, placed by the controller with a set
  and a clear of its own, reached its LSR through two LUTs over an 8 ns
  detour inside its tile (seed 1). Commit 3e3fb35 writes it and `wr_req`
  through their data inputs. The segment bench's request rule checks
  `wr_req` in every clock.
- The readout's output slice, whose enables the transmitter's state steered
  from 80 to 91 tiles, and whose `skid_valid` was pulled away (seeds 1 and
  2). Commit 74678cf passes the stream through a two-byte slice in the
  Ethernet unit, so the readout's ready is the slice's spare flag and the
  transmitter's valid and byte come from flops beside it.

## Build straps

The release runs on commits 8e22415 and cfd5dc1 had the same RTL and
swapped which seeds met, because the build id went into the register read
logic as constants and so changed the netlist. The flash image's golden
build differed from the shipped one in the same way. Commit 4d7e209 loads
the build id and the image kind into strap flip-flops at reset
(`STRAP_CELLS` in synthesis), so their values are only the flops' set or
reset kind. `flow/netlist_same.py` compares two netlists cell by cell and
net by net: on commit 3e3fb35 the shipped and golden netlists differ only in
the kind of one of the 33 straps. It runs in `make flash-image`, and
`check-netlist-same-bad` fails it on a LUT whose INIT differs. nextpnr gave
the same figures for the same netlist and seed before (the committed seed of
the release run on cfd5dc1 and its shipped flash build both routed at
139.72 MHz), so a seed's result on one commit now holds for every commit of
the same RTL and flow.

## Run r35

Commit 3e3fb35 holds all of the above. Five seeds with `PNR_DIAGNOSE=1`,
1,797 s side by side after 419 s of synthesis:

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| 1 | 144.43 | 84.90 | 150.38 | 1,677 s | 0 failures of 1,652 paths |
| 2 | 114.32 | 79.18 | 150.53 | 1,657 s | same |
| 3 | 143.39 | 83.70 | 153.96 | 1,751 s | same |
| 4 | 131.73 | 82.64 | 167.98 | 1,668 s | same |
| 5 | 128.82 | 77.23 | 159.18 | 1,796 s | same |

Four of five seeds meet every clock, the committed seed with 1.08 ns to
spare on the system clock. The capture clocks were 171 MHz or more. The
worst system paths:

| Seed | ns | Launch | Capture | Tiles | Cells |
|---|---|---|---|---|---|
| 1 | 6.92 | `u_bridge.session_open` | `u_bridge.nonce_match.DI` | 62 | 6 |
| 1 | 6.89 | `u_seg.u_readout.held_count_1` | `u_seg.u_readout.owed_14.DI` | 66 | 17 |
| 2 | 8.75 | `u_seg.u_manager.cmd_pending` | `u_seg.cmd_skid_valid.LSR` | 66 | 2 |
| 2 | 8.49 | `u_seg.cmd_skid_valid` | `u_seg.cmd_skid_121.CE` | 152 | 2 |
| 3 | 6.97 | `u_seg.u_regs.snap_addr_sys` | `u_seg.u_regs.snap_data_31.DI` | 42 | 6 |
| 4 | 7.59 | `u_reset.eth_tx_sync` copy 1 | `u_seg.u_readout.skid_valid.LSR` | 121 | 2 |
| 5 | 7.76 | `u_eth.u_rx_fifo.rd_avail` | `u_eth.u_rx_fifo.rd_avail.DI` | 0 | 7 |

Seed 2 misses on the segment unit's command skid flag, a single flop with a
reset of its own placed at (121,9), which enables the 122 command flops
spread from (52,92) to (94,90). The readout's `skid_valid` (seed 4) and the
command skid are the next flops to write through their data inputs; they
were left for after the release, because any RTL change gives a new netlist
and a new draw of seeds.

## Release run

`make release` from a clean clone of commit 6b3447d passed all nine steps
(`runs/release-1.0.md`). Its four seeds gave the figures of r35 to the
hundredth of a MHz (144.43, 114.32, 143.39 and 131.73 MHz on the system
clock), and the shipped and golden flash builds both 144.43 MHz on the
committed seed, with `flow/netlist_same.py` finding only the image-kind
strap different. A run before it on commit 03feeaf gave the same seed
figures, and its place-and-route step failed because `make pnr` fails on any
missed seed; that run was stopped before its last steps ended. Since commit
6b3447d the pnr summary writes the release
criterion's verdict, and the release report takes the step from it.

![placement](pnr-full-placement.png)

The picture is now the routed placement of the committed seed of the
release run on commit 6b3447d (`flow/placement_png.py`).

## Next run

- The segment unit's command skid flag `cmd_skid_valid` and the readout's
  `skid_valid` written through their data inputs, so that neither is a
  single flop with a reset and an enable of its own (r35 seeds 2 and 4).
- A copy of each ring's read enable per row of block RAMs (README known
  issue 4).

# Eleventh round: single flops through their data inputs, ring reads without enable, Ethernet reset stages, the sequence option

## What changed

The segment unit's command skid flag is written through its data input, with two
copies for the skid register's enable and the command's select, each reading its own
output so that synthesis keeps three flops (commit ee7df78). The readout's `skid_valid`
and `ro_data_valid` are written the same way (20ef29e), and so is the parser's
`send_offset`, which synthesis had given a set, a reset and an enable of its own
(25a1f82). The parser's state was already nine one-hot flops with neither. The ring's
banks read in every clock, so no read enable reaches the 34 block RAMs of a ring
(9cc3f74); the drain takes a word only two clocks after its own enable. Each Ethernet
reset copy now feeds a stage flop in its unit, and `flow/reset_stages.py` moves each
stage among its loads before routing (f18510a to e2b546b). The units enter and leave
the Ethernet reset one clock later. The crossing check names the stages as reset
sources (c7ab2b0).

The release 1.1 tree adds the sequence trigger option to every channel's qualifier
(2,053 to 2,074 LUT4 per channel against 1,902 to 1,923 on release 1.0, `runs/area.md`),
the distance and the SEQUENCE entry to the trigger core, an owner for the register
sequences of the flash writer, MDIO master and network slave, and the interconnect's
hold of an access to a slave still in reset.

## Runs r36 and r37

r36 is commit 25a1f82 (the RTL fixes without the reset stages) with
`PNR_DIAGNOSE=1`, four seeds side by side. r37 is the netlist of commit f18510a with
the reset stages. Its seeds 2 to 4 stopped at the pre-route step, because the stage
search took the clock status's synchronizer for a stage, and were run again after the
fix (r38). The machine carried a load of about 30 on 15 cores from other runs, so
routing took about three times as long as on r35, and r36 seeds 1 and 3 and all of r38
were stopped unfinished to free the machine for the release run.

| Run, seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Time | Crossing check |
|---|---|---|---|---|---|
| r36, 2 | 132.56 | 82.01 | 167.28 | 7,709 s | 0 failures of 1,652 paths |
| r36, 4 | 146.82 | 82.35 | 148.68 | 7,570 s | 0 failures of 1,652 paths |
| r37, 1 | 129.13 | 86.73 | 161.71 | 5,433 s | 0 failures of 1,652 paths with the stage rule (3 unlisted before it) |
| r36 1 and 3, r38 2 to 4 | stopped while routing | | | | |

Seed 2, which missed at 114.32 MHz on r35, met at 132.56 MHz. The ten worst `clk_sys`
paths of each routed seed (`flow/paths_report.py`, each agreeing with nextpnr's worst):

| Seed | ns | Levels | Tiles | Launch | Capture |
|---|---|---|---|---|---|
| r36, 2 | 7.54 | 5 | 44 | `u_seg.u_manager.q_valid` (80,61) | `u_seg.u_readout.payload_5.LSR` (119,66) |
| r36, 2 | 7.38 | 6 | 43 | `u_bridge.header_124` (117,56) | `u_bridge.length_ok.DI` (101,83) |
| r36, 2 | 7.31 | 5 | 16 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_6.LSR` |
| r36, 2 | 7.11 | 5 | 12 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_4.LSR` |
| r36, 2 | 7.06 | 5 | 15 | `u_eth.u_tx.table_index_1` | `u_eth.u_tx.header_row[3]_2.DI` |
| r36, 2 | 7.06 | 5 | 16 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_5.LSR` |
| r36, 2 | 7.06 | 5 | 16 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_2.LSR` |
| r36, 2 | 7.02 | 5 | 18 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr.LSR` |
| r36, 2 | 6.91 | 5 | 17 | `u_eth.u_tx.table_index_1` | `u_eth.u_tx.header_row[3]_5.DI` |
| r36, 2 | 6.91 | 5 | 17 | `u_bridge.exec_host_read` | `u_bridge.u_exec.body_addr_8.LSR` |
| r36, 4 | 6.81 | 7 | 5 | `u_bridge.length_match_1` | `u_bridge.action_1.DI` |
| r36, 4 | 6.72 | 6 | 2 | `u_eth.u_rx_fifo.fetch_ptr_3` | `u_eth.u_rx_fifo.fetch_ptr_9.CE` |
| r36, 4 | 6.72 | 6 | 2 | `u_eth.u_rx_fifo.fetch_ptr_3` | `u_eth.u_rx_fifo.fetch_ptr_4.CE` |
| r36, 4 | 6.72 | 6 | 2 | `u_eth.u_rx_fifo.fetch_ptr_3` | `u_eth.u_rx_fifo.fetch_ptr_12.CE` |
| r36, 4 | 6.66 | 5 | 41 | `u_seg.u_readout.fetched_1` (82,65) | `u_seg.u_readout.payload.LSR` (118,60) |
| r36, 4 | 6.65 | 7 | 5 | `u_bridge.length_match_1` | `u_bridge.action_8.DI` |
| r36, 4 | 6.58 | 7 | 20 | `u_seg.u_regs.snap_addr_sys_2` | `u_seg.u_regs.snap_data_30.DI` |
| r36, 4 | 6.53 | 7 | 14 | `u_eth.u_tx.body_left_10` | `u_eth.u_tx.state_6.DI` |
| r36, 4 | 6.53 | 5 | 19 | `u_eth.u_tx.table_index_1` | `u_eth.u_tx.header_row[4]_5.DI` |
| r36, 4 | 6.46 | 6 | 0 | `u_eth.u_rx_fifo.fetch_ptr_3` | `u_eth.u_rx_fifo.fetch_ptr_6.CE` |
| r37, 1 | 7.74 | 5 | 43 | `u_seg.u_manager.q_valid` (85,60) | `u_seg.u_readout.payload_9.LSR` (75,27) |
| r37, 1 | 7.68 | 7 | 87 | `u_bridge.header_125` (97,7) | `u_bridge.length_ok.DI` (106,85) |
| r37, 1 | 7.33 | 4 | 92 | `u_bridge.byte_count_2` (110,86) | `u_bridge.header_125.LSR` (97,7) |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_6.LSR` |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_5.LSR` |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_4.LSR` |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_3.LSR` |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_2.LSR` |
| r37, 1 | 7.29 | 8 | 9 | `u_bridge.u_exec.list_write_2` | `u_bridge.u_exec.word_count_1.LSR` |
| r37, 1 | 7.24 | 21 | 4 | `u_eth.u_tx.sum_step_1` | `u_eth.u_tx.sum_16.DI` (carry chain) |

None of the paths of r35 is in these lists: the command skid, the readout's
`skid_valid`, the ring read enables and the Ethernet reset copies are gone from them.
Five groups remain:

- The readout's `payload` takes a clear through its LSR that is decoded from the
  manager's queue flag `q_valid`, 41 to 44 tiles away. The fix is to write `payload`
  through its data input, or to register `q_valid` at the readout.
- A bit of the bridge's header shift register is placed at the top edge (97,7). It
  takes the short-datagram clear of `byte_count` through its LSR (92 tiles) and feeds
  `length_ok` (87 tiles). The fix is the header without that clear through its reset.
- The executor's `body_addr` and `word_count` are cleared through their LSR from
  `exec_host_read` and `list_write`, 9 to 18 tiles away and 5 to 8 levels. The fix is
  to write them through their data inputs.
- Local logic depth with no far flop: the bridge's `length_match` to `action` (7
  levels), the receive FIFO's `fetch_ptr` enable (6 levels), the transmitter's
  `table_index` to `header_row` and its checksum carry chain.
- The segment register slave's `snap_addr_sys` to `snap_data` (20 tiles, 7 levels),
  as on r35 seed 3.

## Ethernet reset stages

Fixed on flop sites before packing, the copies stopped nextpnr on `slot == nullptr`.
A flop whose data come from a LUT could be moved after placement, but its data input
could not then be routed (shown on a small design). A stage fed only by its copy has
no LUT pair, so `flow/reset_stages.py` can move it before routing. The farthest load
of each stage, in tiles, before and after the move on r37 seed 1 (the first rule, the
middle of the loads' bounding box): Ethernet unit 71 to 33, segment unit 19 to 26,
bridge 60 to 12. The segment stage got worse, so the final rule bounds the farthest
load and keeps the placer's site when no move helps. The search takes only wholly
free slices, and near the PHY the nearest one is 20 to 40 tiles off.
`check-reset-stages` moves three stages put at the far edge back within 9 tiles and
routes them, and `check-reset-stages-bad` fails on a copy that also feeds a LUT.

## Out of context

The Ethernet unit reaches 175.65 and 173.52 MHz, against 173.52 and 168.07 MHz on
commit 74678cf. The segment unit reaches 157.31 MHz on seed 1, below the 165 MHz aim,
on the manager's allocation decision (`ready_take` to `alloc_deferred.CE`, 7 LUTs,
6.36 ns, logic not changed in this round), and 179.66 MHz on seed 2; commit 8f48302
gives 181.55 MHz on seed 1. The qualifier with the sequence option reaches 93.67 and
90.48 MHz against 83.4 MHz (`runs/ooc-pattern_qualifier.md`).

## Release 1.1 run

`make release` from a clean clone of commit c6d08ff placed and routed the
netlist with the sequence option on four seeds side by side, while the rate
run, the netlist run, coverage and the test step shared the machine
(`runs/release-1.1.md`).

| Seed | `clk_sys` | `clk_trig` | `clk_eth_rx` | Outcome |
|---|---|---|---|---|
| 1 | 125.80 | 82.21 | 162.44 | every clock, hold and budget met; crossing check 32 unlisted paths, 0 failures with the rule of d0660af |
| 2 | - | - | - | stopped by the router watch, 5,924 arcs in ten minutes, 33,597 left after 2,170 s |
| 3 | 120.76 | 80.25 | 157.33 | routed, `clk_sys` missed |
| 4 | - | - | - | stopped by the router watch, 5,903 arcs in ten minutes, 22,389 left after 3,059 s |

The ten worst `clk_sys` paths of seed 1 (`flow/paths_report.py`, agreeing with
nextpnr's 7.95 ns):

| ns | Levels | Tiles | Launch | Capture |
|---|---|---|---|---|
| 7.95 | 1 | 0 | `u_seg.u_regs.apply_ack_sys` (119,14) | its own CE |
| 7.85 | 1 | 0 | `u_seg.u_manager.cmd_pending` (116,19) | its own CE |
| 7.76 | 4 | 49 | `u_seg.u_manager.q_valid` (83,56) | `u_seg.u_readout.payload_9.LSR` (92,16) |
| 7.69 | 4 | 86 | `u_bridge.u_exec.byte_count` (77,85) | `u_bridge.u_exec.request_addr_3.CE` (85,7) |
| 7.43 | 6 | 32 | `u_bridge.header_126` (88,64) | `u_bridge.length_ok.DI` (98,86) |
| 7.34 | 8 | 12 | `u_eth.u_tx.body_left_7` | `u_eth.u_tx.state_6.DI` |
| 7.22 | 6 | 17 | `u_bridge.body_first_28` | `u_bridge.nonce_match.DI` |
| 7.13 | 5 | 65 | `u_reset.sys_sync.rst` (54,79) | `u_seg.u_drain.burst_ready.DI` (70,30) |
| 7.10 | 17 | 67 | `u_seg.u_readout.held_count_1` | `u_seg.u_readout.owed_14.DI` |
| 7.07 | 7 | 0 | `u_eth.u_rx_fifo.rd_avail` | its own DI |

Seed 3's worst path is the same `apply_ack_sys` flop: placed at (111,13), it
reads its enable from a LUT at (83,64), 3.76 ns there and 3.94 ns back (8.28
ns). Like the command skid of the tenth round, it is a single flop with an
enable of its own, so the placer gains nothing by moving it to its logic. The
manager's `cmd_pending` is of the same kind. The paths of r36 and r37 are
still there (`payload`'s clear, the bridge header, the executor's counters).

The watch stopped two seeds at about 98 % of its threshold. Its threshold is
a rate in wall time, and the other steps of the release slowed the routers by
about a third against r35, so on a loaded machine it stops seeds that would
still finish. Seeds 2 and 4 were started again on the same netlist without the
watch (r40), after the release run; they had not finished when this record
was written.

![placement](pnr-full-placement.png)

The picture is the routed placement of seed 1 of the release 1.1 run
(`flow/placement_png.py`).

## Next run

- `apply_ack_sys` of the segment register slave and `cmd_pending` of the
  manager written through their data inputs (seeds 1 and 3 of the release 1.1
  run).
- The readout's `payload` written through its data input, or `q_valid`
  registered at the readout.
- The bridge header without the short-datagram clear through its reset, and
  the executor's `body_addr`, `word_count` and `request_addr` written through
  their data inputs.
- The router watch's threshold taken against the router's own progress
  rather than wall time, or the release steps run after place and route, so
  that a loaded machine does not stop a seed that is still gaining.

# Twelfth round: the last single flops with enables of their own, arms and re-arms mended (run r41)

## What changed

Commits c6d9f07 to dc6f18d. The segment register slave's `apply_ack_sys` and the
manager's `cmd_pending` are written through their data inputs, and the readout's
`payload` is enabled by the idle state alone instead of by the queue's valid flags.
These were the worst `clk_sys` paths of the release 1.1 run (7.95 and 8.28 ns on seeds
1 and 3, 7.85 ns and 7.76 ns). In the same tree the trigger apply gains an arm gate
(armed, a request in flight, an accepted record not yet taken by the drain), the
trigger record registers `ring_frozen`, and the drain stays in `D_WAIT_UNFREEZE` until
its re-arm toggle has gone. Run r41 is `make pnr PNR_DIAGNOSE=1` on commit 5236f43,
four seeds side by side on an otherwise idle machine (load 2 to 6), with the RGMII
receive phase and JTCK constraint of release 1.0.

## Result

Every seed routed and met every clock and hold, with 10 to 19 MHz more on `clk_sys`
than any seed of the release 1.1 run:

| Clock | Constraint (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125.0 | 141.7 | 144.2 | 138.4 | 148.8 |
| clk_trig | 62.5 | 77.5 | 76.0 | 83.8 | 84.2 |
| clk_eth_rx | 125.0 | 157.1 | 137.6 | 164.6 | 170.8 |
| osc_clk | 50.0 | 63.4 | 67.3 | 68.4 | 65.4 |
| adc_clk (worst of 4) | 125.0 | 179.6 | 189.9 | 183.6 | 186.4 |
| u_jtag.jtck | 12.0 (nextpnr's default) | 174.0 | 78.7 | 105.2 | 147.1 |

    Wall time: 2950 s for the seeds side by side, after 331 s of synthesis.
    seed 1: 2057 s, seed 2: 2950 s, seed 3: 2760 s, seed 4: 2205 s
    TRELLIS_COMB 63641 of 83640, TRELLIS_FF 56965, DP16KD 204 of 208

The summary still failed the criterion, because every seed's crossing check listed
19 to 35 paths into `u_trig.u_counters.snap_value` as unlisted:

    | osc_clk | clk_trig | unlisted | u_trig.u_counters.snap_value | 19 | 8.65 | - | - |

Their launch was `u_trig.u_counters.snap_word`, a control-domain flop that synthesis
formed from the held counter select's word decode. The rule of the snapshot's handshake
bus now names it as a source (commit 6bc4554); the crossing check of that commit, with
the new rule that fails a synchronizer fed through logic, gives 0 failures in 1,684
paths on each of the four routed seeds. The budgets of this run passed on every seed
(smallest 0.23 ns, SDRAM data output enable, on seed 2), but they were the old RGMII
receive budget, which left out the clock tree.

## Next run

The release run of the merged tree, which adds the RGMII receive phase of 0.8 ns after
RXC and the JTCK constraint at 25 MHz, so that both are timed and budgeted on routed
seeds.

# Thirteenth round: handshakes across one-sided resets, the receive clock's input path (run r43)

## What changed

Commits 7d9f7d6 to 7017336. The trigger record toggle, the counter snapshot request
and acknowledge and the drain's re-arm toggle no longer have a reset, and their
receiving ends follow them in reset, so a reset of one side alone is never taken for
an acceptance, an answer or a re-arm. A replayed CORR_BANK sets the trigger slave's
record of the written bank. The RGMII receive budget now carries the `RXC` input
buffer and the routed delays into the receive PLL's `CLKI` and `CLKFB`, which
`flow/clock_dump.py` writes after routing, and `CLKOS` moves from 0.8 to 0.4 ns after
`CLKOP`. Run r43 is `make pnr PNR_DIAGNOSE=1` on commit 7017336, four seeds side by
side, with two other testbench builds on the machine and, for its last 29 minutes,
the release 1.2 run (load about 22).

## Result

Seeds 1, 3 and 4 met every clock and hold, so the release criterion was met. Seed 2
missed `clk_sys` by 0.43 ns:

| Clock | Constraint (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125.0 | 135.7 | 118.6 | 135.8 | 127.6 |
| clk_trig | 62.5 | 72.0 | 72.9 | 76.6 | 74.7 |
| clk_eth_rx | 125.0 | 176.9 | 176.4 | 163.2 | 164.6 |
| osc_clk | 50.0 | 69.0 | 67.9 | 64.5 | 70.7 |
| adc_clk (worst of 4) | 125.0 | 187.3 | 171.2 | 177.4 | 183.1 |
| u_jtag.jtck | 25.0 | 143.3 | 153.4 | 170.9 | 176.7 |

    Wall time: 3541 s for the seeds side by side, after 310 s of synthesis.
    crossings: 1684 paths in 201 groups, 1630 bounded, 0 failures (every seed)
    budgets: PASS, 15 margins, smallest 0.57 ns (seed 1, SDRAM data output enable), 0.60 ns on the others

Seed 2's worst `clk_sys` path is the readout's `payload` clear again (8.43 ns): the
queue's state reaches the clear's LUT at (89,76) in 3.76 ns, and the clear then runs
4.38 ns to a `payload` flop placed at (119,8). The readout did not change in this
round, so this is the placement of one seed, of the kind that rounds ten to twelve
found (known issue 3 of the README).

The routes into the receive PLL are the same on all four seeds, 0.25 ns from the
`RXC` pad to `CLKI` through the dedicated input and 0.651 ns from `CLKOP` back to
`CLKFB` through general routing (`clocks.json` of each seed):

    | RGMII receive | earliest sampling after the window opens | 0.60 | CLKOS 0.4 ns after CLKOP (PLL), RXC to CLKI 0.83 to 0.88 ns buffer and 0.25 ns routed, feedback 0.65 ns routed, tree 1.5 to 2.5 ns (assumed), data input buffer 0.83 to 0.88 ns, sampling 1.45 to 2.55 ns after RXC |
    | RGMII receive | latest sampling before the window closes | 0.60 | ... |

With these routes the 0.8 ns phase of release 1.1 would have passed by 0.20 ns,
because the feedback route makes `CLKOP` lead `CLKI`. Without them it misses by
0.20 ns (`check-budgets-bad`), and 0.4 ns passes either way.

## Release 1.2 run

`make release` from a clean clone of commit 01a402f, the RTL of r43 with tests and
documents added, routed the four seeds to the figures of r43 to the hundredth of a
MHz and of a nanosecond (`runs/release-1.2.md`): seeds 1, 3 and 4 met, seed 2 missed
`clk_sys` at 118.57 MHz on the same `payload` clear. The release criterion is met.

## Next run

- The readout's `payload` clear taken from a register beside the `payload` flops,
  or the flops kept in one region with the queue, so that no seed places one of them
  across the die (seed 2 of r43 and of the release 1.2 run).

# Fourteenth round: the trigger reset's crossings (run r45), the bridge header and readout payload (run r46)

## What changed

Commit 508d620. A reset of the trigger domain keeps a frozen record until the next
arm: the combiner's trigger fields, the record window, the matched symbols, the flags
and the distance lost their reset, the symbol rings and the event copy keep their
pointers, and `ring_frozen`, once set on every ring, holds until the arm. The SYNC
command and its answer toggle lost their reset in the capture units, the sequencer
leaves steps 5 to 8 when the trigger side goes down, and a TABLE_DATA write is
answered once the trigger domain has taken it (a new `wr_empty` output of the command
FIFO). Run r45 is `make pnr PNR_DIAGNOSE=1` on that commit, four seeds side by side,
with three testbench builds and a planted-fault run on the machine (load 8 to 12).

## Result of r45

Seeds 3 and 4 met every clock; the committed seed 1 and seed 2 missed `clk_sys`, so
the release criterion was not met:

| Clock | Constraint (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125.0 | 120.0 | 107.0 | 126.3 | 128.0 |
| clk_trig | 62.5 | 81.6 | 77.6 | 82.9 | 80.0 |
| clk_eth_rx | 125.0 | 165.7 | 150.6 | 163.8 | 157.0 |
| osc_clk | 50.0 | 65.9 | 64.5 | 63.5 | 64.0 |
| u_jtag.jtck | 25.0 | 201.4 | 155.2 | 119.0 | 174.2 |

    Wall time: 3336 s for the seeds side by side, after 372 s of synthesis.
    crossings: 1684 paths in 201 groups, 1630 bounded, 0 failures (every seed)
    Release criterion: not met: seeds meeting every clock, hold, the crossing check and the budgets: 3, 4; committed seed 1.

The trigger domain gained margin (`clk_trig` 77.6 to 82.9 MHz against 72.0 to 76.6
on r43), because the record's fields no longer take a reset. Every `clk_sys` miss and
near miss is in the bridge receiver's header, the weak spot that known issue 3 of
the README names:

| Seed | Worst `clk_sys` path | Delay (ns) |
|---|---|---|
| 1 | `byte_count` through four LUTs to the clear of `header` at (74,16), the last route 3.89 ns | 8.33 |
| 2 | `header[100]` (opcode) routed 4.80 ns, then the expected length through five LUTs to `length_ok` | 9.34 |
| 3 | `header[102]` routed 2.26 ns, then the same five LUTs to `length_ok` | 7.92 |
| 4 | the receive FIFO's `rd_avail` through `accepted` to the enable of `header` at (99,33), the last route 3.19 ns | 7.81 |

The 128 header flops spread towards the executor and the answer fields at the other
end of the bridge, so any enable or clear formed in logic beside the receiver, and
any deep check of a header field, crosses a large part of the die.

## Fix for r46

- The header shifts from a registered byte under a registered shift flag, and a
  datagram shorter than the header is cleared by a registered flag (commit a26a205).
  Every route to the header flops now starts at a flop.
- The expected length of the opcode gains a register ahead of `length_ok`, and the
  receiver waits two more clocks after the last byte, and three instead of two before
  the first body byte, so every check still sees the whole header.
- The readout's `payload` takes its range-limited value from a register of its own
  (commit f65288b), so its flops have only the state as their enable: the clear
  formed by the range limits missed `clk_sys` on seed 2 of r43 and of the release 1.2
  run.

## Result of r46

Run r46 is `make pnr PNR_DIAGNOSE=1` on commit f65288b, with the machine otherwise
quiet. Seeds 3 and 4 met every clock, the committed seed 1 missed `clk_sys` by
0.04 ns and seed 2 by 0.51 ns, so the criterion was again not met:

| Clock | Constraint (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125.0 | 124.5 | 117.5 | 129.2 | 125.3 |
| clk_trig | 62.5 | 76.9 | 82.9 | 82.3 | 78.7 |
| clk_eth_rx | 125.0 | 158.9 | 161.6 | 153.4 | 146.7 |
| osc_clk | 50.0 | 70.4 | 69.4 | 68.7 | 71.7 |
| u_jtag.jtck | 25.0 | 182.3 | 153.0 | 166.8 | 175.9 |

    Wall time: 3031 s for the seeds side by side, after 369 s of synthesis.
    crossings: 1684 paths in 201 groups, 1630 bounded, 0 failures (every seed)
    budgets: PASS on every seed, smallest 0.53 ns (seed 1) and 0.52 ns (seed 2), RGMII receive

| Seed | Worst `clk_sys` path | Delay (ns) |
|---|---|---|
| 1 | `header[101]` (opcode) at (87,29) routed 3.28 ns to (96,81), then six LUTs to the new `expected_bytes_late` | 8.03 |
| 2 | the bus master's `done` at (4,51) routed 5.12 ns to the receiver, then to the write enable of the host table | 8.51 |
| 3 | the executor's `byte_count` through five LUTs to the enable of `request_addr` at (89,21) | 7.74 |
| 4 | `header[...]` (epoch) at (110,19) routed 4.48 ns to the epoch compare, five LUTs | 7.98 |

The registered shift and clear did what they were for: no path ends at a header
enable or clear any more, and the payload does not appear. But the header flops
still sit 3 to 4.5 ns from the checks that read them. The answer sender
(`answer_opcode`, `answer_epoch`, `answer_sequence`) and the executor's command table
read the header fields directly, at the far end of the bridge, and pull the flops
towards them. The feedback route of the receive PLL is 0.72 ns on seeds 1 and 2
(0.651 ns on the others and on r43), which leaves the RGMII receive budget 0.53 and
0.67 ns there.

## Fix for the release run

- The answer sender and the executor take copies of the opcode, epoch and sequence
  made in RX_PREPARE, so the header feeds only the checks and the copies.
- The opcode is decoded once into flags, and the length class, the expected bytes
  and the FLASH_READ test are formed from them in the next stage. The receiver waits
  four clocks in RX_CHECK, and four before the first body byte.
- The end of OPEN's epoch step is taken a clock late from a register beside the
  receiver, so the bus master's `done` no longer reaches the host table's write in
  the same clock.

These went straight into the release run (commit f73a4a4), without a run of their
own.

## Release 1.3 run

`make release` from a clean clone of commit f73a4a4 met the release criterion on all
four seeds (`runs/release-1.3.md`): `clk_sys` 125.83, 139.96, 138.79 and 139.72 MHz,
`clk_trig` 73.5 to 80.5 MHz, no header path among the worst, and 0.60 ns of RGMII
receive budget on every seed. Seed 1 keeps 0.05 ns of `clk_sys` on the Ethernet
transmitter's stream flags into the enable of the bridge reply's `answer_select`
(3.19 ns of route), the next weak spot of the same kind.

![placement](pnr-full-placement.png)

The picture is the routed placement of seed 1 of the release 1.3 run
(`flow/placement_png.py`).

## Next run

- The bridge reply's `answer_select` enable, and the executor's `request_addr`,
  `body_addr` and `word_count` enables, taken from registers beside their flops.

