# Whole-device place and route of dso_top with stand-in units

This run checks the frozen pins, the PLLs, the I/O cells, the edge clock
sites and the region script on the real device. The trigger core and the
capture units were not complete when it ran, so both are the stand-ins that
`flow/standins.py` writes into the build tree, and the SDRAM, Ethernet,
flash and MDIO units are placeholders. Utilization and timing therefore say
nothing yet about the trigger chains.

Commands (`make pnr TOP_UNITS=standin PNR_TIMEOUT=10m`, the committed seed
and three others side by side):

    flow/synth.sh      # read_slang, synth_ecp5 -nowidelut
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/top/dso_top.json \
      --lpf constraints/dso.lpf --pre-pack flow/regions.py --placer static --seed <seed> \
      --textcfg ... --report ... --write ...
    ecppack --compress dso_top.config dso_top.bit

## Edge clocks of the lower ADCs

The first pack, with all four stand-in captures built like the real one
(`ECLKSYNCB`, `CLKDIVF`, `IDDRX2F` on every ADC), failed:

    Info: Promoted 'u_adc2.eclk' to bank 2 ECLK0.
    Info: Promoted 'u_adc3.eclk' to bank 3 ECLK0.
    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

The device has two `CLKDIVF` per side, and the routing graph shows that
`CLKDIV0` takes only edge clock 0 of either bank of its side and `CLKDIV1`
only edge clock 1. Two ADCs on one side therefore need edge clock 0 in one
bank and edge clock 1 in the other. nextpnr 0.11 promotes the first edge
clock of every bank to index 0 and ignores a `BEL` attribute on the
`ECLKSYNCB`, so the second ADC of each side cannot be packed. The region
script still sets the intended sites (edge clock 0 and `CLKDIV0` for ADCs 0
and 2, edge clock 1 and `CLKDIV1` for ADCs 1 and 3). To get on with the rest
of the device, the stand-in of the lower ADCs (1 and 3) takes `IDDRX1F` on
its data clock instead. The real capture unit, synthesized with the
stand-in trigger core, stops at the same point:

    Info: Promoted 'u_adc1.u_io.eclk' to bank 6 ECLK0.
    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

so this stays open until nextpnr can be told the edge clock index.

| Pack | Lower ADCs | Result |
|---|---|---|
| before | `ECLKSYNCB`, `CLKDIVF`, `IDDRX2F` | error, bank 2 edge clock 0 cannot reach `CLKDIV0` |
| after | `IDDRX1F` on the data clock (stand-in only) | passes |

We also tried the one layout that nextpnr can pack as it is: both ADCs of a
side in the side's 64-pin bank (ADCs 0 and 1 in bank 6 on `PCLKT6_0` and
`PCLKT6_1`, ADCs 2 and 3 in bank 3), where the second ADC of the bank gets
edge clock 1. With all four stand-ins on `IDDRX2F` this packs
(`Promoted 'u_adc1.g_x2.eclk' to bank 6 ECLK1`, the same for bank 3) and
routes on seed 2 without regions, every clock passing (`adc_clk[0..3]` 292 to
556 MHz against 125 MHz). It departs from the bank plan of the architecture
(one ADC per bank, banks 7 and 2 for ADCs 0 and 2), so it was not adopted and
the committed pins keep that plan.

The first full runs also warned `Trellis limitation: DRIVE can only be set on
3V3 IO pins` for the RGMII outputs. The pin script no longer sets `DRIVE` on
2.5 V pins, the pin check now rejects it, and the pack check fails on any
nextpnr warning.

## Annealer stall

With the region script, one seed in four stops making progress in the
annealing refinement that follows the static placer, and is ended by the
time limit:

    Info: Running simulated annealing placer for refinement.
    Info:   at iteration #5: temp = 0.000000, timing cost = 339, wirelen = 12389
    Command exited with non-zero status 124
    600.08 s

On the first netlist of the day it was seed 1; after the SDRAM data enable
moved into the fabric it was seed 2, and seed 1 finished in 36 s. Seed 1
also finished on the first netlist without the region script, with the
channel regions alone, and with only one of the two centre regions. So the
stall follows the exact netlist and seed, not one region. The committed seed
stays 1; the flow runs four seeds side by side under a time limit and reports
a stalled seed as failed.

## Results (last run)

| Clock | Target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `osc_clk` (`clk_ctrl`) | 50 | 152.4 | stalled | 148.9 | 154.3 |
| `clk_sys` | 125 | 216.1 | stalled | 205.8 | 219.0 |
| `clk_trig` | 62.5 | 198.4 | stalled | 194.8 | 202.2 |
| `clk_eth_rx` | 125 | 251.1 | stalled | 256.1 | 242.9 |
| `adc_clk[0]` | 125 | 377.6 | stalled | 347.7 | 408.5 |
| `adc_clk[2]` | 125 | 307.6 | stalled | 301.6 | 354.7 |
| `adc1_dco` (stand-in X1 gearing) | 250 | 296.6 | stalled | 286.2 | 313.9 |
| `adc3_dco` (stand-in X1 gearing) | 250 | 320.1 | stalled | 302.5 | 310.7 |

`clk_sys_90` and `clk_sdram` only clock output registers with constant data,
so nextpnr lists no path for them.

Worst path of each main clock on seed 1, from the report:

    clk_sys     4.63 ns  u_trig.ring_rd_data -> u_sdram.fold
    clk_trig    5.04 ns  u_adc3.out_x -> u_trig.armed
    clk_eth_rx  3.98 ns  rgmii_rxd[2] input register -> u_eth.rx_fold
    osc_clk     6.56 ns  u_reset.ctrl_sync.rst -> phy_rst_n output register
    adc_clk[0]  2.65 ns  adc0_d[1] IDDRX2F -> u_adc0.word

Every clock crossing stays inside the bound of the clock plan (shorter
period less 1 ns). The worst is the stand-in 250 MHz capture to the trigger
domain at 2.77 ns against 3.0 ns, and the crossings to the trigger and
system domains are 1.9 to 2.7 ns against 7 ns.

| Resource (seed 1) | Used | Available |
|---|---|---|
| LUT4 | 402 | 83,640 |
| FF | 739 | 83,640 |
| PIO | 136 | 365 |
| IOLOGIC (left and right) | 32 | 224 |
| SIOLOGIC (top and bottom) | 37 | 141 |
| EHXPLLL | 3 | 4 |
| ECLKSYNCB / CLKDIVF | 2 / 2 | 10 / 4 |
| USRMCLK | 1 | 1 |

| Unit | LUT | FF | EBR | Estimate in the requirements |
|---|---|---|---|---|
| `u_adc0` to `u_adc3` (stand-ins) | 1 | 384 | 0 | 4 x 900 LUTs |
| `u_trig` (stand-in) | 145 | 257 | 0 | 4 x 10,800 LUTs, 140 EBR, 96 multipliers |
| `u_sdram` (placeholder) | 108 | 32 | 0 | 2,000 LUTs, 4 EBR |
| `u_eth` (placeholder) | 3 | 3 | 0 | 3,000 LUTs, 6 EBR |
| `u_reset` | 59 | 30 | 0 | - |

The register bus, the global registers and every placeholder's registers are
absent from the netlist: the debug master is tied off in synthesis and the
bridge placeholder issues no request, so nothing can read them and synthesis
removes them. The same will happen to every register-controlled part of the
trigger core until the Ethernet bridge exists.

Run time was 30 to 36 s per finished seed and 375 MB of memory. The
bitstreams packed with `ecppack` (296 KB). The placement picture of this
run is not kept; the one of the whole device with the real units is in
`pnr-full.md`.

## Not checked

* Hold time: nextpnr 0.11 reports setup only.
* Pin timing of RGMII, SDRAM and the ADC control pins: nextpnr does not time
  ports, so the budgets in the clock plan are derived by hand.
* The real capture and trigger units, and the whole-design run in CI mode
  (`TOP_UNITS=real`), which fails to elaborate while those units are being
  written.
* No bitstream was loaded on a board.

## Follow-up

The bank plan was then changed so that both ADCs of a side share the side's
64-pin bank (6 and 3) on its two PCLK pairs, and the real capture units pack
with edge clocks 0 and 1 of each bank. The whole-device run with the real
units is recorded in `pnr-full.md`.
