# Out-of-context timing: capture_ring

Command: `flow/ooc/symbol.sh capture_ring SEED` for seeds 1 and 2, with `clk` at 83.4 MHz and `sys_clk` at 166.7 MHz.

| Seed | Fmax clk (MHz) | Target (MHz) |
|---|---|---|
| 1 | 191.8 | 83.4 |
| 2 | 181.4 | 83.4 |

| Resource | Used | Estimate (ring and segment drain) |
|---|---|---|
| LUT4 | 203 (+13 CCU2C) | 700 |
| Distributed RAM | 68 TRELLIS_DPR16X4 | |
| FF | 94 | |
| EBR | 34 | 32 |

The 32 sample EBRs are 8K x 2 each, four per sample, so every sample has its own write enable. Two more EBRs hold the channel's valid state of each word: one is written with the enable of sample 0 and one with that of sample 7, which keeps both halves of a word shared by the first and last blocks of a full-depth record. That is two EBRs above the estimate.

The 35-block delay line is a 64 x 65 distributed RAM (samples and valid flag) rather than an EBR. It needs only 68 DPR16X4 cells, and the device's EBRs are already 72 % committed by the estimate. The worst path runs from the delay-line address through the RAM read into the write-data register, 5.2 ns.

The `sys_clk` side is only the EBR read port between the unit's ports, so nextpnr reports no interior path for it ("Clock 'sys_clk' has no interior paths"). Its timing is checked when the segment drain is placed with it.

## Delay line in block RAM

With every unit in, the device packed to 86 % of its logic cells, and each
ring's delay line, two 16-word distributed RAMs of 65 bits, took 34 LUT-RAM
cells. The line is now a 64 x 65 block RAM in two EBRs. The read runs 34
writes behind the write and is registered, which gives the 35 clocks. Both
addresses are 6-bit LFSRs of period 63 rather than counters, so the line has
no carry chain, and the read LFSR starts 29 steps ahead of the write LFSR.
Nothing else in the ring changed.

Command: `flow/ooc/symbol.sh capture_ring SEED` for seeds 1 and 2, on the
sources before and after the change (routed figures; packed cells from the
nextpnr utilisation table, the rest from the synthesis `stat`).

| Version | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | TRELLIS_RAMW | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| two 16-word LUT RAMs and three flop stages | 300.03 | 319.18 | 229 | 34 | 7 | 287 | 34 |
| 64 x 65 block RAM, LFSR addresses | 194.63 | 197.01 | 23 | 0 | 7 | 100 | 36 |

The worst path is now the clock-to-output of the line's EBR into the write
data register, 5.1 ns (4.3 ns of it the EBR). The four rings save about 820
logic cells of the device and use eight more EBRs, so a channel now has 36
ring EBRs and 41 in all, which the floorplan's count of hard blocks per
channel must follow.

The ring contents did not change. A Verilator testbench drove the new ring
and a copy of the previous one with the same random blocks, valid flags,
write enables, freezes and resets, and compared every read of random
addresses from the system clock and the frozen flag: two seeds of 200,000
clocks and 533,340 reads each, no difference. With the read LFSR started one
step late the same bench failed at its first read of a written word, and so
did `check-unit-capture_ring`. Within 35 clocks after a reset the line puts
out what it held before the reset, in either version but in a different
order, so the bench writes nothing in those clocks. The combiner keeps the
rings idle after a reset until the first arm, and words written from the
line in that window lie before the arm index, outside every record. All 46
top-level cases pass with the new ring (`make tb-all TB_PARALLEL=2` on
commit 98799d2 with the changes of this section and of the trig_apply
record's section on the replay buffer). Hold time was not analysed.

## Carry chains rewritten (commit 24d0d9b)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-symbol` ran on commit 24d0d9b with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 24d0d9b, both on the same RTL.

| capture_ring | seed 1 | seed 2 |
|---|---|---|
| `sys_clk` Fmax (MHz, target 166.7) | 202.2 / 202.9 | 203.4 / 203.4 |
| `clk` Fmax (MHz, target 83.4) | 197.0 / 195.7 | 195.1 / 195.7 |
| Logic cells (TRELLIS_COMB) | 23 / 19 | |
| Flip-flops | 166 / 166 | |

The one chain lost 4 logic cells. Both clocks meet their targets on both seeds.
