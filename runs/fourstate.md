# Four-state run of the whole image

`make fourstate` runs the whole top level in Icarus Verilog 13 with four-state
values (`tb/netsim/tb_fourstate.sv`, `scripts/netsim/fourstate.sh`). A short
case passes through every domain reset and asserts that no control pin and no
handshake between the units of `dso_top` is unknown or floating once its
domain has left reset. It follows the method of `check-four-state-front` and
`check-four-state-eth`, on the whole image instead of one unit.

## What Icarus cannot read, and how it is handled

Icarus 13 stops on four constructs of the RTL and its models:

| Construct | Where | Handling |
|---|---|---|
| named assignment patterns (`'{index: ..., kind: ...}`) | `trig_apply.sv` (5), `readout_engine.sv` (2), `pattern_qualifier.sv` (2), `seg_regs.sv`, `seg_manager.sv` | RTL elaborated by `read_slang` |
| packed-array constant (`DECODE_TABLE`, "packed array parameters are not supported yet") | `decoder_8b10b.sv` | RTL elaborated by `read_slang` |
| automatic variables inside a begin-end block | `sim/ecp5/DELAYF.v`, `sim/ecp5/IDDRX2F.v`, `tb/models/adc_model.sv` | rewritten copies |
| enum state assigned from a condition without a cast | `sim/ecp5/JTAGG.sv` | rewritten copy |

The RTL is therefore elaborated by `read_slang`, the front end of
`flow/synth.sh`, and written back with `write_verilog` as one flat module,
with nothing run between them but `opt_clean` (unused wires), a split of the
bitwise multiplexers into gates and the removal of the `GSR` parameter of the
DDR cells. Every internal name survives with its instance path, for example
`dut.\u_jtag.request_toggle`. `read_slang` turns each `if` and `case` into
multiplexers, so an unknown condition gives an unknown result wherever the
two branches differ. The RTL in a four-state simulator would take the `else`
branch instead, so this run is more pessimistic than one on the source: it
can report an unknown that the source would hide, and it should not hide one
that the source shows.

The model copies are made in the build folder by
`scripts/netsim/icarus_models.py`, which stops if the text it rewrites is not
found exactly once. A block forked per input change to delay it (DELAYF, the
ADC's SYNC input) becomes a transport delay of the same length, a block run
once per loop pass gets static variables assigned in the same order, the
sampled bit of IDDRX2F becomes a module variable, and the JTAGG state
registers become plain vectors.

## The case

The bench holds the board of `tb_top.sv` without its C++ side: the four ADC
models (each sending a hash of its sample number), the SDRAM, flash and MDIO
PHY models, the clocks, and an RGMII receive side that sends one ARP
request. The register bus is reached through the JTAG port, as in the netlist
run. The case runs these steps, about 160 us of simulated time:

1. Power-up. One microsecond into the control reset the bench sets the JTAG
   master's six handshake flops to zero and resets the TAP (see below).
2. A read of the global identity register, then `STEADY_TIME` and
   `LOCK_HOLD` of 250 clocks on every ADC, and a wait until all four capture
   resets have been released.
3. An ARP request at the RGMII pins, which the image answers.
4. A soft reset of the trigger domain, then of the system domain
   (`SOFT_RESET` bits 1 and 0, 2 us each).
5. All four ADC data clocks stopped for 4 us and the PHY receive clock for
   3 us, which resets each capture unit and the Ethernet receive and transmit
   domains through the lost lock.
6. The oscillator stopped for 3 us, which resets the control domain and with
   it every other.
7. A TAP reset (JRSTN) and one more register read.

The channels are not trained in this case: training takes about 200 us of
simulated time and Icarus runs this design at about 0.5 us per second.

The JTAG master leaves its toggle handshake between the JTCK and control
sides without a reset on purpose (`request_toggle`, `request_sync`,
`done_toggle`, `done_sync`, `done_new`, `done_seen`), because on the device
those flops hold their configuration value, zero, and both sides must stay
paired. Without a value they stay unknown for ever, and the first transfer
makes the debug master's request unknown. The bench therefore gives these
six flops their configuration value once every flop with a reset holds its
reset value, and the JTCK side, which only the TAP resets, gets its TAP reset
before the control reset ends. No other flop is set by the bench.

## Checks

| Group | Clock | Released by | Signals |
|---|---|---|---|
| control handshakes | `clk_ctrl` | `rst_ctrl` | `en` of the bridge, debug and interconnect requests and of all ten slave requests, `ack` and `err` of every response, `slave_ready`, `soft_reset`, `lost_clear`, the ADC SDIO and MDIO output enables |
| control pins | `clk_ctrl` | `rst_ctrl` | ADC chip selects, SPI clocks and SYNC, flash chip select, MDC, PHY reset, LEDs |
| system handshakes | `clk_sys` | `rst_sys` | SDRAM write and read request, grant, data enable, done and valid, init done, refresh, read wait valid, ring, symbol and event read enables, drain ready, re-arm, segment command, list and response valid and ready |
| SDRAM pins | `clk_sys` | `rst_sys` | CKE, CS#, RAS#, CAS#, WE#, DQM |
| Ethernet transmit handshakes | `clk_sys` | `rst_eth_tx` | command, reply and readout valid, ready and take, `tx_ctl_rise` and `tx_ctl_fall` |
| RGMII pins | every edge | `rst_eth_tx` | TX_CTL and TXC |
| trigger handshakes | `clk_trig` | `rst_trig` | `chan_valid`, `retrain_pulse`, `ring_frozen`, `armed` |
| JTAG status frames | TCK | first transfer answered | every bit of each frame read through ER1 and TDO, start and poll; before the first answer only busy, lost and bits 17 to 4 |

Each group is sampled on the falling edge of its clock from the second clock
after its reset is released. The run also counts the releases of every
reset (control, system, trigger, Ethernet transmit and receive, the capture
reset of each ADC, and the JTAG port's JRSTN) and fails unless each was
released again after its first release.

## Result

RTL of commit 8c0889e with the bench of commit 0c41fae, on a 15-core machine
shared with place-and-route runs:

    summary: 14 JTAG transfers, 14 with an unknown status frame
    summary: 160314217 ps simulated, 39293 samples checked, resets released 2 (ctrl) 3 (sys) 3 (trig) 4 (eth tx) 4 (eth rx) 2 2 2 2 (capture 0 to 3) 2 (JTAG)
    PASS tb_fourstate

No control pin and no handshake of the table was unknown in any of the
39,293 samples, and every reset was released at least twice. The image
answered the ARP request with one frame.

| Step | Time |
|---|---|
| elaboration by `read_slang` and `write_verilog` (11.3 MB) | 8 s |
| Icarus compile | 6.6 min (4.4 to 8.8 min over seven runs, with the machine's load) |
| simulation, 160 us | 4.8 min |

At about 11 minutes the run is far over the two minutes that CI could give
it, so `fourstate` and `fourstate-bad` are steps of `make release`.

The earlier runs of this case failed on the JTAG master. With no value on its
handshake flops, the debug master's request was unknown from the first clock
after the control reset, and every register write then spread unknowns into
the control, system and trigger domains (up to 3,974, 2,718 and 3,734 unknown
samples in one run). Setting the flops at time zero was not enough, because the
first clock edges of the control reset ran the master's transfer logic on
unknown inputs and, in the elaborated form, that made the done toggle and
done flag unknown again. Setting them 1 us into the reset, with all six in
the list, passed.

## Status frames, cause and fix

Every status frame read back used to be unknown above its busy bit. The
cause was in the bench, not in the master. `scan` passed each TDO bit to
`tap_clock` as an output argument bound to `data_out[i]`, and Icarus 13 does
not copy a task's output back to a bit select whose index is an automatic
loop variable. Every bit landed in bit 0, so bit 0 held the last bit shifted
(bit 31 of the data, zero for every value read here), bits 49 to 1 were never
written, and the poll loop took that zero for a clear busy bit. The master's
own registers were right all along: a bench of the elaborated master alone,
with a display of `status_data`, `status_ack` and TDO on every TCK edge,
showed `0x4B44534F` with ack leaving TDO bit by bit while the frame read
back was unknown. Each bit now goes through a variable of its own.

The bench now checks every frame it reads, the one that starts a transfer
and every poll, and fails on an unknown bit. The status registers have no
reset and rely on their configuration value (zero), so until the first
transfer after power-up is answered, only the busy, lost and zero bits are
checked. Each answer must carry ack with zero error and lost bits, bits 17 to
4 zero and zero data after a write, and the global identity must read
`0x4B44534F` after power-up and after the TAP reset. Because the bench now
sees busy, a transfer takes one to three polls.

RTL of commit 560ae89 with the bench of commit 6902cb2:

    summary: 14 JTAG transfers, 42 status frames read, 0 unknown
    summary: 191889217 ps simulated, 50030 samples checked, resets released 2 (ctrl) 3 (sys) 3 (trig) 4 (eth tx) 4 (eth rx) 2 2 2 2 (capture 0 to 3) 2 (JTAG)
    PASS tb_fourstate

| Step | Time |
|---|---|
| elaboration by `read_slang` and `write_verilog`, model copies | 17 s |
| Icarus compile | 8.2 min |
| simulation, 192 us | 6.4 min |
| whole `make fourstate` | 14 min 50 s |

The first two runs with the fixed bench failed on one frame each, a poll of
the first read that still showed busy with the unknown status from before
any answer. The bench had counted the first transfer as answered at its
start frame, which reads not busy because no transfer was open yet. It now
counts a transfer as answered only at the poll that ends it.

`make fourstate-status-bad` builds the run with the line `status_data <=
result_data;` removed from a copy of `rtl/bus/jtag_bus_master.sv`. It must
fail on an unknown status frame and on no pin or handshake, and did, in
15 min 20 s:

    FAIL 31883217 ps: unknown status frame xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx000000000000000010 starting the write of 2004
    FAIL global id read as xxxxxxxx after the TAP reset
    summary: 14 JTAG transfers, 42 status frames read, 39 unknown
    FAIL tb_fourstate: 53 failures

It takes as long as the run, so it is not a step of `make release` and not
a CI check.

## Planted fault

`make fourstate-bad` removes the reset of the SDRAM controller's `phase`
register (the line `phase <= PH_POWER_UP;` of `rtl/sdram/sdram_ctrl.sv`, in a
copy in the build folder) and runs the same case, which must fail on an
unknown SDRAM command pin or system handshake. It did, as soon as the system
reset ended, with the write-data enable, the
initialization flag and then the four command pins unknown:

    FAIL 21023217 ps: unknown system-domain handshake ...x00000000000000100
    FAIL 21039217 ps: unknown SDRAM command pin ...010111xxxx
    FAIL 13581 unknown samples of system-domain handshake
    FAIL 13575 unknown samples of SDRAM command pin
    FAIL tb_fourstate: 27156 failures

With the bench of commit 6902cb2, `make fourstate-bad` failed the same way
in 14 min 31 s, with every status frame known:

    summary: 14 JTAG transfers, 42 status frames read, 0 unknown
    FAIL 17242 unknown samples of system-domain handshake
    FAIL 17236 unknown samples of SDRAM command pin

## Release 1.1

The release run on commit c6d08ff failed this step in 1,458 s with 215 unknown
samples of the control-domain handshake, from 20.9 us on:

    FAIL 20893217 ps: unknown control-domain handshake ...xxxxxxxxx000000000000000000000101111001100000000000000000
    FAIL 215 unknown samples of control-domain handshake

The nine unknown bits are the enables of slaves 1 to 9. The bus request gained
the master bit on that tree, so the elaborated request array has a stride of 51
bits, and the bench still read each enable with a stride of 50, from the
slave's data field, which holds unknowns until the first transfer. Commit
660f444 reads them with the new width and changes nothing else. On it
`make fourstate` passed in 15 min 41 s (526 s compile, 411 s simulation) and
`make fourstate-bad` failed as planted, both run side by side:

    summary: 14 JTAG transfers, 42 status frames read, 0 unknown
    summary: 191889217 ps simulated, 50030 samples checked, resets released 2 (ctrl) 3 (sys) 3 (trig) 4 (eth tx) 4 (eth rx) 2 2 2 2 (capture 0 to 3) 2 (JTAG)
    PASS tb_fourstate
    PASS: the four-state run fails without the phase reset

## Open points

The run is more pessimistic than the source, as said above, so a failure must
be read against the source before it is taken as an RTL fault. It does not
check data buses, only the enables, valids, requests and acknowledges of the
table, and it does not train the channels, so the chains only see invalid
blocks.
