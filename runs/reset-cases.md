# Resets alone, the bridge after a system reset, capture settings, memory monitor

These runs were made on commits aad65e2 to 405d9a2, and on the serial port
fix after them, with `make check-unit-bridge`, `make check-unit-capture`,
`make tb-all TB_PARALLEL=3`, `make check-tb-rw-bad` and
`make check-tb-reset-bad`, on a 15-core machine shared with other jobs.

## Bridge reply after a system reset

A system reset drops the bridge's request, and its system side used to wait
only for the acknowledge to fall before it started the next request. A
transfer that the control side had already put on the bus still completed
there, and its late answer was taken as the answer of the next request. We
showed it in the bridge bench with a slave that answers 400 control clocks
late: the read is cut by a system reset and the host opens a new session at
once.

    FAIL stale reply after a system reset: OPEN epoch bad05555, expected 00000004

The control side now reports a serving flag from taking a request until its
acknowledge falls, and the system side starts nothing new while that flag is
seen. The flag is sampled only after the reset has lasted at least 18 system
clocks, which is longer than a request cut short by the reset takes to reach
the control side.

| Commit | `check-unit-bridge` | `check-unit-bridge-fault` |
|---|---|---|
| aad65e2 | fail, OPEN epoch 0xBAD05555 (listed miss) | pass |
| 989fb3f | pass, 180 replies | pass |

## Capture settings during a training

`SYNC_NOMINAL`, `TARGET` and `HALF_BIT` are read by the capture and trigger
domains as words held still between a training toggle and its answer. A write
from the edge clock start-up to the release is now refused with
`0xE0000007`. The capture bench writes all three during the lane and SYNC
steps of a host-requested training. With the previous `capture_ctrl` (2
power-ups) the writes were taken and the channel came back one sample off:

    FAIL 1944820000 ps: TARGET 00020081 after refused writes
    FAIL 2020040000 ps: block 126252 sample 0 is 81, expected fb
    FAIL tb_capture: 1470 errors

With commit 4e85836 `check-unit-capture` passes on 24 power-ups. The serial
port register already refused a write during a training, but with error code
0. It now gives `0xE0000007` too; the bench checks the code, and on the
capture unit of commit 405d9a2 it fails with `err 1 data 00000000`.

## Memory monitor

The top-level bench checks every memory built with `no_rw_check` in every
clock (Verification, Memories without collision logic). Over all 48 cases the
meetings that a rule allowed were 80 drain fetches of entry 0 before the
generator started, 153 replay buffer writes, 4,672 symbol ring pushes and 37
bridge store writes. No lookup of a correction table met a table write in any
case, so that rule was never exercised. On the planted drain,
`check-tb-rw-bad` fails `net_readout` as intended:

    FAIL 275.025 us: read and write of one address in one clock: drain event table,
      a fetch that met a scan write used without a repeat 0, address 0

## Resets alone

| Case | During the reset | First control clock after it |
|---|---|---|
| `sys_reset` | SDRAM ID read, err 0xE0000002 | ok, 0x5344524D |
| `trig_reset` | PRE read, err 0xE0000002 | ok, 0x00000200 |
| `eth_reset` | network status ok, reset bit set (0x00000003) | ok, 0x00000002 |
| `reset_ctrl` | SCRATCH read, no answer within 100 clocks | ok, 0 (reset value) |
| `reset_capture` (ADC 2) | serial port and `HALF_BIT` writes, err 0xE0000007 | serial port write ok, id 0x5A read back |

`reset_ctrl` simulated 594.5 us in 53.2 s, with every channel trained again
and two records. `reset_capture` simulated 458.3 us in 35.7 s, with one
retrain on ADC 2 and none on the others. On the planted SDRAM slave that
stays ready through a system reset, `check-tb-reset-bad` fails `sys_reset`:

    FAIL 246.833 us: SDRAM slave took a transfer at 3000 while the logic behind it was in reset

`make tb-all`: 48 of 48 cases pass, 11 min 7 s with three in parallel.

## Out of context after the changes

Both runs were made on commit 405d9a2. `SEEDS="1 2" flow/ooc/bridge.sh`, the
bridge with its serving flag, gave `clk_sys` 184.09 and 172.38 MHz after
routing on seeds 1 and 2 and `clk_ctrl` 272.11 and 242.72 MHz, all passing.
`SEEDS=1 flow/ooc/capture.sh`, with the refused settings, gave 157.78 MHz for
`capture_ctrl` alone against 66 MHz, and for `adc_capture` in context 147.78
MHz on `clk_ctrl`, 191.20 MHz on the capture clock and 105.54 MHz on
`clk_trig`.

Not run: the JTAG TAP reset during an open transfer (the top-level bench has
no JTAG master, and its unit bench resets the TAP only between scans), seeds
3 to 5 out of context, and a planted fault for the control-reset assertion.
