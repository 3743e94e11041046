# Line coverage of the top-level testbench

The release asks that the top-level cases reach at least 90 % of the lines of
the RTL. `make coverage` builds the top-level bench a second time with
Verilator's `--coverage-line`, runs every case of `tests/cases/tb` from it
(three at a time by default), merges the data with `verilator_coverage` and
writes the report with `scripts/coverage_report.py`. It is part of `make
release` and not of CI.

The figures below come from one run on commit 67a8e23, with 61 cases:

```
make coverage BUILD=... TB_JOBS=3
```

It took 14 min 53 s on the shared 15-core machine, with other benches
running beside it. That includes building the bench (about
a minute) and the build of the product's top that lists its points (about
three minutes), which are rebuilt only when the RTL or the bench changes.
The rate run (`tests/cases/rate/full_rate.tb`, `COV_RATE=1`) was left out,
because the total passes without it and it adds about 40 minutes.

## What counts as a line

Verilator puts a counter on every block (the body of an `always` or
`initial` process, of a function, or a `begin`-`end` group), on every arm of
an `if` and on every `case` item, and notes the source lines that each one
spans. A ternary gets a counter on each arm too, but we count those only as
points, not as lines. A source line is counted when a statement counter spans
it, and it is covered when every statement counter that spans it was reached
at least once, in any instance and any case. So a line of a chain counts as
covered when one of the four channels reached it. The "Points" column counts
every counter of a file, ternary arms and empty `else` arms included.

The points come from a build of `dso_top` as the product has it, without
`DSO_DEBUG_BUS` and with its own parameters, which writes every point with a
count of zero. The cases only supply the counts. A point that the bench
configuration has and the product does not is left out (there were none), and
a file of the product whose points are missing from the case data fails the
report. The one exception is `rtl/bus/jtag_bus_master.sv`: the bench drives
the register bus through its own master in its place, so the file is counted
with none of its 65 lines covered.

Continuous assignments, instance connections, declarations and packages of
types and constants have no counters. Nine files of the design hold nothing
else (`bus_pkg`, `dso_pkg`, `sys_pkg`, `eth_unit`, `rgmii_io`, `reset_ctrl`
and the three PLL wrappers), so they have no lines. Every file of `rtl` is in
the design now. A file that is not, as the placeholders of `rtl/place` were
before their removal, is listed as such and not counted.

Verilator 5.046 increments the counter of an `if` arm or a `case` item after
its statements, so an arm that holds a `return` is never counted, even when it
runs. We checked this on a small design, where the three items of a function
of returns stayed at zero while the function ran 21 times, and the same items
written as assignments counted correctly. The report lists such lines apart
and leaves them out of the figure (107 lines, for example the saturation arms
of `corr_filter` and the field widths of `trig_regs`). Counted as missed they
would give 92.9 % (5,819 of 6,264).

Lines of functions that only run during elaboration, to build a table or a
constant, have counters but never run in simulation. We count them as
missed: 82 lines of `decoder_8b10b`, `eth_tx`, `eth_parser` and
`capture_ring`.

## Result

| File | Lines | Covered | % | Points | Reached | Behind a return |
|---|---:|---:|---:|---:|---:|---:|
| `bridge/bridge_exec.sv` | 221 | 221 | 100.0 | 103 | 102 | 0 |
| `bridge/bridge_master.sv` | 62 | 62 | 100.0 | 29 | 29 | 0 |
| `bridge/bridge_reply.sv` | 82 | 82 | 100.0 | 45 | 45 | 0 |
| `bridge/host_bridge.sv` | 199 | 197 | 99.0 | 99 | 97 | 0 |
| `bus/bus_interconnect.sv` | 60 | 50 | 83.3 | 20 | 18 | 0 |
| `bus/bus_master_mux.sv` | 31 | 29 | 93.5 | 18 | 17 | 0 |
| `bus/global_regs.sv` | 52 | 52 | 100.0 | 32 | 32 | 0 |
| `bus/jtag_bus_master.sv` | 65 | 0 | 0.0 | 30 | 0 | 0 |
| `capture/adc_capture.sv` | 7 | 7 | 100.0 | 7 | 7 | 0 |
| `capture/capture_align.sv` | 236 | 213 | 90.3 | 110 | 93 | 0 |
| `capture/capture_ctrl.sv` | 321 | 292 | 91.0 | 169 | 148 | 0 |
| `capture/capture_fifo.sv` | 65 | 65 | 100.0 | 31 | 31 | 0 |
| `capture/capture_io.sv` | 1 | 1 | 100.0 | 1 | 1 | 0 |
| `capture/capture_lanes.sv` | 289 | 282 | 97.6 | 125 | 118 | 0 |
| `capture/capture_spi.sv` | 43 | 43 | 100.0 | 16 | 16 | 0 |
| `chain/comma_align.sv` | 112 | 112 | 100.0 | 58 | 58 | 0 |
| `chain/corr_filter.sv` | 48 | 48 | 100.0 | 39 | 36 | 5 |
| `chain/decoder_8b10b.sv` | 126 | 82 | 65.1 | 110 | 34 | 50 |
| `chain/edge_detect.sv` | 190 | 190 | 100.0 | 87 | 86 | 0 |
| `chain/loop_slicer.sv` | 128 | 128 | 100.0 | 58 | 58 | 0 |
| `chain/pattern_qualifier.sv` | 209 | 206 | 98.6 | 80 | 77 | 0 |
| `chain/recovery_loop.sv` | 134 | 134 | 100.0 | 63 | 63 | 0 |
| `chain/symbol_record.sv` | 16 | 16 | 100.0 | 16 | 16 | 0 |
| `chain/trig_chain.sv` | 37 | 37 | 100.0 | 12 | 12 | 0 |
| `eth/eth_crc32.sv` | 4 | 4 | 100.0 | 2 | 2 | 0 |
| `eth/eth_parser.sv` | 171 | 167 | 97.7 | 75 | 70 | 0 |
| `eth/eth_regs.sv` | 140 | 137 | 97.9 | 85 | 80 | 5 |
| `eth/eth_rx.sv` | 83 | 77 | 92.8 | 43 | 37 | 0 |
| `eth/eth_rx_fifo.sv` | 102 | 102 | 100.0 | 45 | 45 | 0 |
| `eth/eth_tx.sv` | 260 | 214 | 82.3 | 116 | 89 | 3 |
| `flash/flash_writer.sv` | 189 | 188 | 99.5 | 121 | 114 | 4 |
| `io/flash_io.sv` | 7 | 7 | 100.0 | 1 | 1 | 0 |
| `io/led_io.sv` | 2 | 2 | 100.0 | 1 | 1 | 0 |
| `io/mdio_io.sv` | 6 | 6 | 100.0 | 3 | 3 | 0 |
| `io/sdram_io.sv` | 14 | 14 | 100.0 | 4 | 4 | 0 |
| `lib/async_fifo.sv` | 28 | 28 | 100.0 | 16 | 16 | 0 |
| `lib/reset_bridge.sv` | 3 | 3 | 100.0 | 3 | 3 | 0 |
| `lib/sync_bit.sv` | 7 | 7 | 100.0 | 3 | 3 | 0 |
| `mdio/mdio_master.sv` | 88 | 87 | 98.9 | 49 | 47 | 0 |
| `ring/capture_ring.sv` | 32 | 27 | 84.4 | 24 | 22 | 0 |
| `sdram/sdram_ctrl.sv` | 151 | 151 | 100.0 | 70 | 69 | 0 |
| `seg/readout_engine.sv` | 180 | 169 | 93.9 | 97 | 89 | 0 |
| `seg/seg_drain.sv` | 439 | 430 | 97.9 | 271 | 244 | 20 |
| `seg/seg_manager.sv` | 480 | 460 | 95.8 | 218 | 205 | 0 |
| `seg/seg_regs.sv` | 155 | 145 | 93.5 | 95 | 77 | 6 |
| `seg/seg_unit.sv` | 37 | 34 | 91.9 | 17 | 15 | 0 |
| `sys/clock_status.sv` | 7 | 7 | 100.0 | 3 | 3 | 0 |
| `sys/reset_sync.sv` | 15 | 15 | 100.0 | 9 | 9 | 0 |
| `top/dso_top.sv` | 4 | 4 | 100.0 | 11 | 11 | 0 |
| `trig/event_copy.sv` | 19 | 18 | 94.7 | 16 | 15 | 0 |
| `trig/trig_apply.sv` | 225 | 220 | 97.8 | 157 | 149 | 0 |
| `trig/trig_combiner.sv` | 152 | 148 | 97.4 | 85 | 81 | 0 |
| `trig/trig_core.sv` | 6 | 6 | 100.0 | 8 | 8 | 0 |
| `trig/trig_counters.sv` | 34 | 34 | 100.0 | 18 | 18 | 0 |
| `trig/trig_record.sv` | 72 | 69 | 95.8 | 53 | 51 | 0 |
| `trig/trig_regs.sv` | 311 | 290 | 93.2 | 186 | 155 | 14 |
| total | 6,157 | 5,819 | 94.5 | 3,263 | 2,930 | 107 |

With the 46 cases that CI had before and the same counting, the figure was
91.7 % (90.1 % with the lines behind a return). The six cases below brought
it to 94.1 %, and the nine cases of headers, addresses, leases, the PHY
interrupt, flash limits and resets that came from main since then brought it
to 94.5 %:

| Cases | Lines covered | Behind a return counted as missed |
|---|---:|---:|
| 46 of CI, commit e815e79 | 91.7 % (5,541 of 6,041) | 90.1 % |
| 52, commit f554152 | 94.1 % (5,685 of 6,041) | 92.5 % |
| 61, commit 72197bd, after merging main | 94.4 % (5,801 of 6,147) | 92.8 % |
| 61, commit 67a8e23, after merging main again | 94.5 % (5,819 of 6,157) | 92.9 % |

| New case | Seconds in the coverage run of 67a8e23 | What it adds |
|---|---:|---|
| `cov_registers` | 7 | register map before training: reset values, field widths, written values read back, the refusal codes of every slave, the JEDEC ID, MDIO busy during the PHY reset sequence |
| `cov_trig_refusals` | 4 | PRE and LENGTH beyond 17 bits, an undefined trigger offset and a table write to the bank in use (fails, see below) |
| `cov_net_session` | 23 | a repeated OPEN keeps its session, a datagram shorter than the header, frames of 1,518 bytes kept and of 1,519 and 1,600 dropped |
| `cov_saturation` | 53 | filter output saturated both ways, offset, inverted bits and lock count on a channel, the ADC chip id over the serial port |
| `cov_seg_refusals` | 57 | `RANGE`, `NO_LEASE`, a stale name and a stale release part of a READ |
| `cov_replay` | 67 | replay after a trigger reset of a folded gain and tap and of trigger sources |

In the CI build the three cases with training took 27 to 76 s on the same
loaded machine. The refusal, repeated OPEN, short datagram and frame length checks are new bench
commands. `check-tb-cov-bad` runs the first and third cases with each
check expecting the other answer and passes only if every one of them fails.

## Lines not covered

Line numbers are those of commit 67a8e23.

| File | Lines | Reason |
|---|---|---|
| `bus/jtag_bus_master.sv` | 80-179 | replaced by the testbench master; it has its own unit bench (`check-unit-jtag`), whose coverage was not measured |
| `chain/decoder_8b10b.sv`, `eth/eth_tx.sv`, `eth/eth_parser.sv`, `ring/capture_ring.sv` | 27-78, 97-150; 128-160; 89-91; 41-45 | functions evaluated during elaboration only |
| `capture/capture_align.sv`, `capture/capture_ctrl.sv`, `capture/capture_lanes.sv` | align 117-119, 263-264, 278-280, 334-370, 430-431; ctrl 380-499; lanes 208-211, 441, 503 | training faults (a lane that never locks, a wrong pattern, no SYNC step, a latency out of band, a missing data clock): the ADC model has no fault to inject, a case is missing |
| `eth/eth_tx.sv`, `eth/eth_regs.sv` | tx 377, 391-398, 422-435; regs 311-312 | transmit underrun and the discard after it, which the design never lets happen |
| `eth/eth_rx.sv` | 91-97 | a preamble byte other than 0x55: the link partner cannot send one, a case is missing |
| `bus/bus_interconnect.sv`, `bus/bus_master_mux.sv`, `trig/trig_regs.sv`, `seg/seg_regs.sv`, `capture/capture_ctrl.sv`, `bridge/host_bridge.sv`, `seg/seg_unit.sv` | ic 93-102; mux 26-27; regs 302-304, 314-316, 593-599; seg 139-140; ctrl 620-622; bridge 536-537; unit 222-224 | a slave that drops ready or misses its timeout during an open transfer, both masters in one clock, a request during a reset, a snapshot timeout, a second segment command while the first waits: races that the bench, one transfer at a time, does not produce |
| `trig/trig_regs.sv` | 428-432, 487, 574, 607-609 | a host apply while a replay is open, a replayed CORR_BANK, folded taps on channel 3, and a second trigger reset during a folded replay: a case is missing (`cov_replay` reaches the rest of the replay) |
| `trig/trig_regs.sv`, `trig/trig_apply.sv` | regs 194; apply 211, 456, 490-491 | a re-arm refused by a reset and the entry that reports lost events: a case is missing |
| all files with state machines | `default` arms, for example align 398, lanes 517, parser 361, rx 160, flash 253, mdio 165, drain 455, manager 846-851, seg regs 167 and 192-198, apply 297 | defaults of state machines and decoders whose values are all listed, unreachable by design |
| `seg/readout_engine.sv` | 153-154 | FRAME_PAYLOAD below 1,024, which its register never holds |
| `seg/seg_manager.sv`, `seg/seg_drain.sv`, `seg/readout_engine.sv` | manager 587, 671-699, 720-722, 739, 757-759; drain 365-369, 634-636; readout 183-185, 305-309 | a record that does not fit its slot, names out of range in LIST, READ and RELEASE, a LIST that fills its reply, a generation that changes under a lease, two readout words at once: a case is missing |
| `seg/seg_regs.sv` | 317, 320 | READ_BURSTS, which no case reads, and the snapshot of an offset that the decode never passes on |
| `chain/pattern_qualifier.sv`, `trig/trig_combiner.sv`, `trig/trig_record.sv`, `trig/event_copy.sv` | qualifier 291, 389-390; combiner 247, 336-338; record 97, 181-182; copy 46 | a match across the index wrap, a forced trigger against a competing one in its block, a pattern length above 16, a retrain during a record, the event copy wrapping after 256 entries: a case is missing |

## Failures and what was not checked

`make coverage` fails on commit 67a8e23, as it did on f554152 and 72197bd.
`trig_reset` and `trig_reset_settings` fail in the coverage build: the read of
the trigger system in the first control clock after the trigger reset ends is
refused with 0xE0000002, where CI sees it answered. They run to their end, so
their data is in the figure. The two builds simulate different boards. In
`tb/top/tb_top.sv` the SYNC skew that `power_up` draws for each ADC is
overwritten at time 0 by the process that applies `sync_skew`, which writes
the default of 0, and whether it runs before or after the draw depends on the
build. In the CI build it runs after, so the first power-up of every case that
does not set `sync_skew` itself has a SYNC skew of 0 on all four ADCs (SYNC
step 56 on every channel in `trig_reset`). In the coverage build and in a CI
build with that process guarded, the drawn skews apply (steps 19, 41, 73 and
44), and both cases fail in both builds. We showed this on the tree of commit
8c0889e, and the lines of `tb_top.sv` involved are the same on 67a8e23. So
their pass in CI depends on the race, and the first power-up of CI does not
draw the SYNC skews that the testbench description promises. A Verilator `-O0`
build of the bench gives yet another training result. This is not fixed here.

`cov_trig_refusals` is listed in `tests/known_misses.txt`, and the report
counts it as a known miss. `trig_regs` range-checks PRE and LENGTH on bits
16:0 only, so PRE takes 0x20000 as 0 and LENGTH takes 0x30000 as 65,536
instead of refusing them with 0xE0000009. The case also checks that an
undefined offset and a table write to the bank in use are refused with
0xE0000004. Both failed with the code 0 before the merge of main and pass
since.

The report script is checked in CI on a small design of its own
(`tests/cases/coverage`): `check-coverage-report` passes on a full stimulus
and finds the file without lines, the file outside the design and the
function of returns, and `check-coverage-report-bad` fails a partial stimulus
(70.4 % with the framer's later states missed), a data set without one file and
a failed case. On the real design, `make coverage` with a case list of
`cov_registers` and `forced` alone fails as it should:

```
| total | 6041 | 4254 | 70.4 | 3219 | 2093 | 107 | |
Cases: 2, of which 2 passed.
FAIL total line coverage 70.4 % is under 90 %
```

Every case's data holds every point of the bench, reached or not, so a file
goes missing from the data only when the bench does not build it, as with the
JTAG master. The whole `make coverage` was not run on a planted missing file
of the real design.
