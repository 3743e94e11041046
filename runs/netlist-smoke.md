# Netlist smoke run

`make netlist-smoke` simulates the netlist that `make pnr` places: the
whole-design synthesis of `flow/synth.sh`, with the carry-chain rewrite of
`flow/carry_chains.py`, read back from `$(BUILD)/top/dso_top.json` and written
out with `write_verilog`. It takes the place of `dso_top` at every pin of the
top-level bench (`tb_top.sv` with `TB_NETLIST` defined), with the ECP5 cell
models, in Verilator. The netlist run below was synthesized from the RTL of
commit 8c0889e (build id `8c0889e4`) and run with the bench of commit 7e018bf.

## How the bench drives a netlist

The netlist is flat, so none of the internal names that the bench reads (the
chain taps, accepted triggers, domain resets, the ring read port) exist in it.
We therefore run an RTL copy of `dso_top` beside it on the same input pins.
The netlist drives every board model (ADCs, SDRAM, flash, MDIO PHY, RGMII
partner), so the SDRAM traffic, the frames and the segment read over UDP all
come from the netlist. The RTL copy gives the bench its view inside: the
chain inputs that the segment is compared with, the accepted trigger that the
header is compared with, and the reset and clock names the command loop
waits on. The bench's own ring check ("record of trigger") therefore reads
the RTL copy's ring port, and the netlist's rings are checked through its
drain, in the SDRAM copy and over UDP. The RTL copy's outputs go to wires of
their own. Once every domain is out of
reset, 21 control pins of the two copies are compared on every system clock
(ADC chip selects and SYNC, the SDRAM command, CKE and chip select, RGMII
TX_CTL, flash chip select, MDC, PHY reset and the LEDs). Data pins are not
compared, because synthesis may fill don't-care values differently.

Synthesis keeps the JTAG debug master, since `DSO_DEBUG_BUS` is a bench
define. The bench therefore reaches the register bus through the JTAGG port of
both copies, forcing TCK, TMS and TDI at 24.4 MHz as the JTAG unit bench does,
and compares the two TDO lines bit by bit. A register access takes about
4.5 us instead of a few control clocks, which stretches every case that uses
the bus. The netlist is synthesized with the default parameters, so the RTL
copy takes them too, with the lease millisecond at 125,000 clocks instead of
the bench's 12,500.

A case fails on any failure of the bench, on a control pin or TDO bit that
differs between the copies, or when no pin was compared at all
(`scripts/netsim/run_case.sh`). The ops that poke inside the DUT
(`index_start`, ring reads by the bench, `phy_reset_skip`) reach only the
RTL copy, so cases that use them cannot run on the netlist. The flash model
takes its clock from the RTL copy's `USRMCLK`, which is only right while the
two agree.

## Cell models

Yosys 0.69 has behavioural models only for the logic cells. Every other cell
that the netlist holds is a black box in `cells_bb.v`, so the models come from
elsewhere.

| Cell | Count | Model | Behaviour |
|---|---|---|---|
| `TRELLIS_FF` | 54,514 | Yosys `common_sim.vh` | clock, enable and set/reset muxes, synchronous or asynchronous set/reset; starts at its set/reset value, as after configuration |
| `LUT4` | 39,070 | Yosys `common_sim.vh` | `INIT` looked up by the four inputs |
| `CCU2C` | 10,490 | Yosys `ccu2c_sim.vh` | two LUT4 halves and the carry, with `INJECT1` |
| `DP16KD` | 204 | `tb/netsim/DP16KD.v` | see below |
| `TRELLIS_DPR16X4` | 180 | Yosys `common_sim.vh` | 16 x 4 distributed RAM, clocked write, asynchronous read, `INITVAL` |
| `MULT18X18D` | 65 | `tb/netsim/MULT18X18D.v` | 36-bit product of two 18-bit operands, each signed by `SIGNEDA` or `SIGNEDB` |
| `$_TBUF_` | 37 | Yosys `simcells.v` | tristate driver of the SDRAM data, ADC SDIO and MDIO pins |
| `DELAYF` | 36 | `sim/ecp5/DELAYF.v` | 25 ps per tap transport delay; MOVE edge and DIRECTION polarity as recalled |
| `IDDRX2F` | 32 | `sim/ecp5/IDDRX2F.v` | 4:1 gearing on both ECLK edges, random bit inside a 40 ps window, ALIGNWD slip |
| `ODDRX1F` | 7 | `sim/ecp5/ODDRX1F.sv` | D0 in the high phase, D1 in the low phase |
| `IDDRX1F` | 5 | `sim/ecp5/IDDRX1F.sv` | rising-edge and falling-edge bits, both presented on the rising edge |
| `CLKDIVF` | 4 | `sim/ecp5/CLKDIVF.v` | divide by 2, ALIGNWD drops one input cycle |
| `ECLKSYNCB` | 4 | `sim/ecp5/ECLKSYNCB.v` | edge clock gate, STOP retimed on two falling edges |
| `EHXPLLL` | 3 | `sim/ecp5/EHXPLLL.sv` | output periods from the measured input period and the dividers, static phases, lock after 16 reference edges |
| `USRMCLK` | 1 | `sim/ecp5/USRMCLK.sv` | passes the flash clock, read by name |
| `JTAGG` | 1 | `sim/ecp5/JTAGG.sv` | IEEE 1149.1 TAP with ER1 and ER2, pins forced by the bench |

The Yosys library declares `DP16KD` with its parameters and no body, and has
no `MULT18X18D` at all, so both are modelled in `tb/netsim/`. The `DP16KD`
model covers the modes that the Yosys mapping produces, and stops the run on
any other. It keeps 1,024 rows of 18 bits in the order of `INITVAL_00` to
`INITVAL_3F`, as the Yosys mapping lays the initial contents out (16 rows per
value in 20-bit fields). A 9-bit word is half a row and an 18-bit word a row,
with the two low address bits as byte enables, and the 36-bit mode writes two
rows from port A and reads them onto DOA and DOB from port B, with four byte
enables. Reads are synchronous without an output register, `READBEFOREWRITE`
gives the old word on a write, and `RSTA` or `RSTB` clears the output
synchronously or asynchronously after `RESETMODE`. The 1-, 2- and 4-bit
modes (the rings' sample and valid banks) are kept apart from the rows, which
is right because both ports of every such RAM have one width and start at
zero. The 12 correction tables and the trigger field RAM start from their
`INITVAL` contents. The `MULT18X18D` model is combinational and stops the run
if any input, pipeline or output register is enabled, which Yosys does for
none of the 65 multipliers of this design.

The project's own primitive models in `sim/ecp5/` stand in for the I/O,
clock and PLL cells, the same models that the RTL bench uses. The netlist
therefore runs against exactly the primitive behaviour that the RTL was
written for, and an error in one of those models, or in the RTL's reading of
the primitive, is not found here. Two edits are made to the written netlist
before simulation, both in `mk/netsim.mk`: the `GSR` parameter that Yosys adds
to `IDDRX1F` and `ODDRX1F` is removed, because the project's models have none
(GSR is modelled nowhere), and a carry output that the rewrite leaves open is
written as an open port instead of `1'hx`. Simulation has no delays: the
specify blocks of the Yosys models are ignored, so this checks function and
not timing.

## Result

Netlist of commit 8c0889e, bench of commit 7e018bf, on a 15-core machine
shared with whole-device place-and-route runs (load average 22 to 27):

| Step | Time |
|---|---|
| synthesis (`flow/synth.sh`) | 7 min |
| `write_verilog` of the netlist (67.7 MB) | 6 s |
| Verilator, bench and netlist to C++ (256 MB in 245 files) | 15 min |
| C++ compile, three jobs | 14.5 min |
| `net_readout` (2,685 us simulated) | 26.8 min |
| `readout_smoke` (924 us simulated) | 9.4 min, 5.2 min for the planted netlist on a quieter machine |

`net_readout` passed on the netlist, segment and all:

    215.249 us  all channels trained
    345.601 us  ARP reply from 024b44534f00
    716.465 us  trigger accepted: source 0 mode 1 index 347398 frac 101, release block 43456
    785.800 us  SDRAM copy of segment A: 8192 samples compared, 0 differences, 1 events, 364 symbols
    916.713 us  segment A over UDP: 8192 samples compared, 0 differences, 1 events, 364 symbols
   2630.850 us  event list: 42 entries read through the bus, 0 differ from the trigger-domain writes
   2684.970 us  SDRAM: 315 refreshes, longest gap 1034 clocks, 456 write and 456 read commands, READ_WAIT_MAX 3
    netlist pins: 332979 system clocks compared, 0 differ
    netlist TDO: 0 bits differ
    summary: 2685.0 us simulated in 1608.9 s, 166489 trigger clocks, 1729116 records compared, 1 triggers
    PASS tests/cases/tb/net_readout.tb

Its event-list step reads 42 entries at five bus accesses each, which over
JTAG takes 1.7 ms of the 2.7 ms simulated. The smoke case
`tests/cases/netsim/readout_smoke.tb` is therefore `net_readout` without the
ping, the event list and the network counters: training, ARP, a session, one
pattern trigger on the clean 125 Mb/s links, the drain, and the segment read
over UDP and compared sample by sample and with its header.

Synthesis, the two Verilator builds and the two runs of `netlist-smoke` and
`netlist-smoke-bad` take about 80 minutes on a shared machine, four times the
twenty minutes that CI may take, so both are steps of `make release` and not
CI checks.

## Planted fault

`make netlist-smoke-bad` flips one `INIT` bit of a LUT on the readout data
path (`scripts/netsim/plant_lut.py`), in the JSON, before `write_verilog`,
builds a second bench from it and runs the same case. The target requires the
run to fail on a compared header field or sample, not on a time-out. The LUT
is the one that reads bit 1 of the readout engine's held word, one stage of
the byte multiplexer that feeds every readout frame, and the bit flipped is
the entry with every input low, which the zero bytes of a segment header
reach:

    plant_lut: u_eth.u_tx.body_data_LUT4_Z_6_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1 reads u_seg.u_readout.held[1], INIT 1100110011110000 -> 1100110011110001 (entry 0)

The planted netlist failed the case on the comparison of the segment read
over UDP, with the SDRAM copy intact, and the control pins and TDO still
matching the RTL copy (bench built from the same tree as the passing run,
313.9 s for 924 us):

    783.138 us  SDRAM copy of segment A: 8192 samples compared, 0 differences, 1 events, 368 symbols
    FAIL 914.561 us: segment A over UDP: version is 3, expected 1
    FAIL 914.561 us: segment A over UDP: reserved at 36 is 2, expected 0
    FAIL 914.561 us: segment A over UDP: ch0 sample 345450 (offset -488 from the trigger) is 1e, the ADC sent 1c
    FAIL 914.561 us: segment A over UDP differs from the SDRAM copy
    netlist pins: 112848 system clocks compared, 0 differ
    FAIL tests/cases/netsim/readout_smoke.tb: 24 failures

Two earlier plants on bit 1 of the SDRAM write data did not give a clean
failure. That LUT is the read-during-write bypass in front of the drain's
burst buffer (select from a flop set on a collision, one input from the
bypassed data, one from the block RAM). Flipping the entry with every input
high needs a collision, which the drain did not make in this case, and it passed on
that netlist with 0 differences in the SDRAM and over UDP. Flipping the entry
with every input low corrupted the header in the SDRAM, so the bench never
found the segment's slot: it waits 2 ms for the header and then polls
`SEG_STATUS`, each poll a JTAG access, and the run ended on its 5,000 us time
limit before it printed the failure. A fault on the readout path leaves the
SDRAM copy intact and fails the comparison of the segment read over UDP.

## Run with the symbol record fix

`make netlist-smoke` on commit 8f48302 with the symbol record's restart at
re-arm (committed as 560ae89) and the model of `DP16KD` that fills its rows
one `INITVAL` at a time, on the 15-core machine shared with other runs:

    755.848 us  SDRAM copy of segment A: 8192 samples compared, 0 differences, 1 events, 364 symbols
    887.185 us  segment A over UDP: 8192 samples compared, 0 differences, 1 events, 364 symbols
    netlist pins: 109429 system clocks compared, 0 differ
    netlist TDO: 0 bits differ
    PASS tests/cases/netsim/readout_smoke.tb

| Step | Time |
|---|---|
| synthesis (`flow/synth.sh`) | 17.4 min |
| `write_verilog` of the netlist | 13 s |
| Verilator, bench and netlist to C++ | 10.6 min |
| C++ compile, three jobs | 26.5 min |
| `readout_smoke` (897 us simulated) | 26.8 min |
| whole `make netlist-smoke` | 81 min 28 s |

`netlist-smoke-bad` was not run again. The coverage of the design's block
RAM configurations below was run by hand on the netlist of this run, because
the rule that now runs it came after the run had started.

## The block RAM model against Yosys

The Yosys share folder holds `DP16KD` in `ecp5/cells_sim.v` and in
`lattice/cells_sim_ecp5.v`, and in both it is a black box with its ports and
parameters, no behaviour. So the netlist cannot run on an installed block RAM
model, and no bench can compare ours with one. We checked ours against what
is installed instead, with `check-netsim-dp16kd`, which is a CI check:

    dp16kd_ports: installed DP16KD of ecp5/cells_sim.v has 116 ports and 193 parameters, a black box without behaviour
    dp16kd_ports: the model has 116 ports and 78 parameters
    PASS dp16kd_ports
    summary: 39249 comparisons of 160 output bits, 0 differ
    PASS tb_dp16kd

The ports, directions and the defaults of our 78 parameters match the
installed declaration. `tb_dp16kd` maps nine block RAMs with `synth_ecp5` and
runs the mapped cells on our model beside their source (Verification, Cell
models of the netlist run). The design's netlist of the run below holds 204
`DP16KD` in eight configurations, and `scripts/netsim/dp16kd_cover.py` found
each among the bench's nine:

| Cells | Widths | Writing port, mode | Output reset | Contents |
|---|---|---|---|---|
| 128 | 2 | A, read-before-write | none | zero |
| 40 | 36 | A | none | zero |
| 12 | 9 | A, read-before-write | none | set |
| 8 | 1 | A, read-before-write | none | zero |
| 7 | 18 | A, read-before-write | none | zero |
| 4 | 36 | A | synchronous | zero |
| 4 | 9 | A, read-before-write | none | zero |
| 1 | 36 | A | none | set |

The first version of the bench had seven RAMs and missed three of these (the
36-bit RAM with an output reset, the written 9-bit table with contents and
the 18-bit RAM written by port A alone), which the coverage script found.
Planted faults in a copy of the model each failed the bench on the first
read that reached them: the contents taken in 18-bit fields, the two byte
enables of an 18-bit write swapped, read-before-write read as a normal
write, the second 36-bit row written from the wrong data, the upper half of
a 9-bit read taken from the lower, and either output reset removed. The
first of these is kept as `check-netsim-dp16kd-bad`.

This shows that our model does what the Yosys mapping assumes of the cell. It
does not show what the device does, and `MULT18X18D` is still checked only
by the netlist run itself.

While writing the bench we found that Icarus took 80 s to fill the rows of
seven cells bit by bit from the 20,480-bit `INIT` constant, so the model now
takes one `INITVAL` at a time (0.35 s).

## Not checked

The data pins of the two copies are not compared. Timing is not simulated.
The primitive models are shared with the RTL copy, so they are checked
against nothing here. The flash, MDIO, lease timeout and reset cases were not
run on the netlist. A fault that corrupts a segment header in the SDRAM is
found only after the bench's wait for the header, which over JTAG outlasts
the case's time limit. After a time-out the bench process once kept running
for more than ten minutes before it was stopped, so `run_case.sh` limits a
run to an hour of wall time.
