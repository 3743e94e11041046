# Second draw of the planted faults

We drew one row in each unit of the system domain, eight rows in all, and
committed the table (commit a4f848e) before `check-mutants` ran on them:

```
python3 scripts/mutants/draw.py --file rtl/sdram/sdram_ctrl.sv --file rtl/seg/seg_manager.sv \
    --file rtl/seg/seg_drain.sv --file rtl/seg/readout_engine.sv --file rtl/eth/eth_parser.sv \
    --file rtl/eth/eth_tx.sv --file rtl/bridge/bridge_exec.sv --file rtl/flash/flash_writer.sv
```

Every top-level case reads every RTL file, so each new row lists its unit's
checks first and then all 49 top-level checks. Both runs below used
`MUTANTS_JOBS=3` on the 15-core machine while whole-device routes and other
test runs kept its load average at about 30.

## Run m1: first run of M7 to M14

Run m1 went on commit b91b910, where the controls run only for the checks that
caught a row. It found two rows that needed a closer look.

* **M11** (`eth_parser.sv`, `l4_add <= 1'b0` becomes `1'b1`). The parser then
  adds its last checksum word again in every clock in which the receive FIFO
  has no byte for it. The unit bench never lets the FIFO run dry during a
  frame, because its receive clock runs 250 ppm fast, so `check-unit-eth`
  passed, as did the first seven top-level cases. The eighth,
  `tb-net_ppm_minus100`, where the system clock runs faster than the receive
  clock, caught it after 530 s of the row:
  `FAIL 315.073 us: 1 of 2 back-to-back pings of 1400 bytes answered`. That
  is a real catch, but it depends on where the pointer slips fall, and the row
  alone took longer than the rest of the run.
* **M14** (`flash_writer.sv`, `$clog2(ERASE_LIMIT_CYCLES + 1)` becomes
  `- 1`). It passed the four flash checks and had started on the top-level
  cases when we stopped its `tb-flash_regions` by hand, so the "caught by
  check-tb-flash_regions" of m1 (`make: *** wait: No child processes`) is not
  a catch. Every instance keeps `ERASE_LIMIT_CYCLES` at 200,000,000, and
  `$clog2` gives 28 for both 200,000,001 and 199,999,999, so the limit
  register keeps its width and the netlist does not change. The row is marked
  equivalent with that argument (commit 126abd9), and M15 was drawn in the
  same file.

The six rows of the first draw and M7 to M10, M12 and M13 were caught by the
checks of their own units. M2, which survived the first run (`runs/mutants-first.md`), is now
caught by `check-unit-edge_detect`.

## Fix for M11

The Ethernet bench now sends one more large ping and, while the parser reads
that frame, holds `rd_avail` of the receive FIFO low in every seventh system
clock, which is what the FIFO does when the system clock catches up with the
published write pointer. Streams out of the FIFO to the transmitter or the
bridge are not held, because the parser sends them from a complete frame.
The frame counters that the bench checks at the end went up by one each.

| Parser | `check-unit-eth` before | `check-unit-eth` with the held bytes |
|---|---|---|
| unmutated | pass | pass |
| M11 | pass | fail, `FAIL no frame sent` and `FAIL echo reply to a ping read with gaps, checksum` |

`check-unit-eth-fault` and `check-four-state-eth` still pass on the new bench.

## Run m2: every live row

Run m2 went on commit 8c6dd9e with 14 live rows. Every row was caught and every
control passed, in 207 s of wall time.

```
  M7   rtl/sdram/sdram_ctrl.sv:202 const-plus-one
       caught by check-unit-sdram-bringup after 3 check(s), 35.7 s
       FAIL tb_sdram_bringup: timeout
  M8   rtl/seg/seg_manager.sv:611 invert-condition
       caught by check-unit-seg after 3 check(s), 77.7 s
       ERROR 49271000: SEG_STATUS idle reads 0x00000005, expected 0x00000011
  M9   rtl/seg/seg_drain.sv:680 flip-compare
       caught by check-unit-seg after 3 check(s), 61.3 s
       ERROR 1761725000: full-depth segment: slot byte 189 is 0x2b, expected 0xf2
  M10  rtl/seg/readout_engine.sv:258 const-plus-one
       caught by check-unit-seg after 3 check(s), 70.3 s
       ERROR 16156541000: queue A: READ status ST_BUSY, expected ST_OK
  M11  rtl/eth/eth_parser.sv:217 const-plus-one
       caught by check-unit-eth after 3 check(s), 30.1 s
       FAIL no frame sent
  M12  rtl/eth/eth_tx.sv:187 const-plus-one
       caught by check-unit-eth after 3 check(s), 31.2 s
       FAIL echo reply: IPv4 header checksum
  M13  rtl/bridge/bridge_exec.sv:314 invert-condition
       caught by check-unit-bridge after 2 check(s), 23.8 s
       FAIL LIST reply 20 bytes (at 14972000 ns)
  M15  rtl/flash/flash_writer.sv:125 const-plus-one
       caught by check-unit-flash after 1 check(s), 23.2 s
       FAIL 2972940000 programmed byte 0 is 02, expected 9a
check-mutants: 14 caught, 0 survived, 0 need attention, control passed, 206 s
```

| Row | m1 | m2 |
|---|---|---|
| M1 to M10, M12, M13 | caught by a check of the unit that holds the fault | the same |
| M11 | caught by `tb-net_ppm_minus100`, 12 checks, 530 s | caught by `check-unit-eth`, 3 checks, 30 s |
| M14 | stopped by hand, no catch | equivalent, not run |
| M15 | not drawn yet | caught by `check-unit-flash`, 23 s |
| whole run | 775 s | 207 s |

M7 is the one row whose catch is a time-out, and it is the bench's own
watchdog, not the runner's. With `slot_open` set at reset the controller
leaves power-up for idle in its first clock and never initializes the SDRAM.
We ran `check-unit-sdram-ctrl` on the M7 copy by hand to see the cause:

```
FAIL 208156000 ps: power-up: init_done not set after 26000 clocks
sdram_model: ERROR not initialized at 208264000 ps: ACTIVATE before the mode register was loaded
```

No copy failed to build. Every catch in m2 is a bench, lint or pin check
finding in the unit or file that holds the fault.

## Time-outs

Up to m2 a check stopped by `MUTANTS_TIMEOUT` counted as a catch. Since commit
d2eac88 the row is reported as timed out and fails the run. With a 4 s limit
on M5 and M8:

```
  M5   constraints/dso.lpf:97 change-io-type
       TIMED OUT in check-pins after 1 check(s), 4.0 s
  M8   rtl/seg/seg_manager.sv:611 invert-condition
       TIMED OUT in check-synth-seg after 2 check(s), 4.4 s
check-mutants: 0 caught, 0 survived, 2 timed out, 0 need attention, control passed, 5 s
```

## Not checked

* The rows list every top-level case after the unit checks, so a row that
  survives its unit checks runs up to 49 top-level cases one after another,
  about 1 to 3 minutes each on a loaded machine, before it is reported.
* M11 shows that no unit bench had let the receive FIFO run dry inside a
  frame. The transmitter's and the bridge's streams out of the FIFO are still
  only seen without gaps.
* M15 (`header_bytes` 4 becomes 5 for a page program) was caught by its
  first check, so the other flash checks were not run on it.
