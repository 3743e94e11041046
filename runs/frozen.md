# Pins, I/O cells and clocks frozen at release 1.0

Release 1.0 froze the pins, the I/O standards and the clocks, so any later
release must place the same I/O cells on the same sites with the same
settings and drive them from the same clocks. `flow/frozen.py` lists what the
board and the clock plan depend on, from a packed or routed netlist of
nextpnr-ecp5, and compares it with `flow/frozen_list.txt`:

| Cells | Count | Items listed |
|---|---|---|
| `TRELLIS_IO` | 136 | site, pin (`LOC`), `IO_TYPE`, drive, slew, pull, termination, direction, pad net |
| `IOLOGIC`, `SIOLOGIC` | 36, 78 | site, register, DDR and delay modes with `DEL_VALUE`, set or reset kind, clock nets |
| `EHXPLLL` | 3 | site, every divider and phase, loop filter attributes, input, feedback and output nets |
| `CLKDIVF`, `ECLKSYNCB`, `TRELLIS_ECLKBUF` | 4 each | site, division, clock nets |
| `DCCA` | 11 | site and the clock net it buffers |
| `JTAGG`, `USRMCLK` | 1 each | site and settings |
| clock constraints | 9 | frequency of each constrained clock in nextpnr's report |

A cell or item that is added, lost or changed fails the check. Names come
from the netlist, so renaming an I/O instance or a clock net fails it too,
which we accept because it would also change the constraints file.

## Recording run

`make pnr PNR_SEEDS=1` on a detached worktree of commit 6b3447d, with its own
build folder, and `flow/pack.sh` on the same synthesis. Seed 1 routed in
3,024 s after 603 s of synthesis on a machine shared with other long runs,
and gave the figures of seed 1 in run r35, which the release run reproduced
(`runs/pnr-full.md`):

| Clock | Constraint (MHz) | This run (MHz) | Run r35, seed 1 (MHz) |
|---|---|---|---|
| `clk_sys` | 125.0 | 144.43 | 144.43 |
| `clk_trig` | 62.5 | 84.90 | 84.90 |
| `clk_eth_rx` | 125.0 | 150.38 | 150.38 |
| `osc_clk` (control clock) | 50.0 | 70.73 | - |
| `adc_clk[0]` to `[3]` | 125.0 | 186.57 to 206.83 | - |
| `u_jtag.jtck` | 12.0 | 129.87 | - |

nextpnr reported no hold violation, and the crossing check passed (1,652
paths in 200 groups, 0 failures). `flow/frozen.py record` wrote the list from
the routed design and its report, 287 cells and clocks in 3,919 items, after
checking that the packed design shows the same 3,908 items. The packed design
differs only where packing cannot know: the clocks, which come from the
report, and the sites of `JTAGG` and `USRMCLK`, which have one site each on
the device and are bound only at placement. The packed check leaves those
out.

## Checks

| Where | What | Result on commit fce4e8e |
|---|---|---|
| `check-synth` (CI) | the packed design of this tree | 278 cells and clocks, 3,908 items unchanged |
| `check-frozen-bad` (CI) | the three PLLs alone, packed with the frozen pins, against the PLL entries of the list | unchanged in site, parameters and attributes; with `CLKOS2_FPHASE` moved from 4 to 5 (0.2 ns later SDRAM clock) it fails with that one difference |
| `make frozen` (release step) | the packed design and the committed seed's routed design with its report | run on the recording run itself: both pass |
| `flow/frozen.py check --stage routed` | `make pnr PNR_SEEDS=1` of commit fce4e8e (the release 1.0 RTL under another build id), 3,114 s | 287 cells and clocks, 3,919 items unchanged; `clk_sys` 144.43 MHz, no hold violation, crossing check 0 failures, budgets as below |

The PLL check of `check-frozen-bad` compares sites, parameters and attributes
only, because the PLLs alone drive no global buffers and their nets carry
other names. The whole-design check was seen failing once, by hand, on a
copy of the packed design of commit 6b3447d with `CLKOS2_FPHASE` set to 5 and
`sdram_dq[3]` set to LVCMOS25; it named exactly these two differences. That
run is not in CI, because the only packed design there is the one that
`check-synth` builds for itself.

## Interface budgets of the recording run

`flow/budgets.py` on the same seed (`doc/spec/clocks.rst`, interface timing).
`make pnr` of commit fce4e8e wrote the same margins into its `budgets.md`:

| Interface | Margin of | Margin (ns) |
|---|---|---|
| SYNC, out | either side of the ADC's sample edge, less one tap | 0.78 |
| SDRAM, out | setup over tIS | 1.15 |
| SDRAM, out | hold over tIH | 2.40 |
| SDRAM, in | read setup at the input register | 1.28 |
| SDRAM, in | read hold at the input register | 1.62 |
| SDRAM, out | data output enable within one clock (routed 4.89 ns) | 0.57 |
| RGMII transmit | setup and hold at the PHY over 1.0 ns | 0.60 |
| RGMII receive | about the window centre, less the clock tree's offset | 1.15 |
| ADC serial port | read, after the ADC's 10 ns | 20.71 |
| ADC serial port | write, over 5 ns setup and hold | 30.15 |
| SPI flash | read, after the flash's 8 ns | 22.86 |
| SPI flash | write hold over 3 ns | 31.99 |
| JTAG | half TCK period at 25 MHz less the routed port path (5.77 ns) | 14.23 |

The SDRAM data enable is the smallest margin. Run r25 routed the same path in
4.14 ns (1.3 ns of margin), so it varies with the placement, and each seed's
`budgets.md` must be read rather than this table.
