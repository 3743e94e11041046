# Out-of-context timing: trig_apply

`trig_apply` is the trigger-side end of the register path: the four channels'
settings, the apply tag, the chain input registers and the event list. It had
not been timed alone before the first whole-device run, and that run's
trigger clock stopped at 36 to 38 MHz on every seed, with and without the
channel floorplan. Timed alone, the unit gave the same figure.

Command, from the tree of the change (trigger clock a third above 62.5 MHz):

    yosys -p "read_slang rtl/pkg/dso_pkg.sv rtl/trig/trig_apply.sv; synth_ecp5 -nowidelut -top trig_apply -json trig_apply.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83.4 \
      --json trig_apply.json --placer static --seed <seed> --timing-allow-fail

| Version | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| before | 36.35 | not run | 2,789 | 136 | | 3,435 |
| lost events counted once | 110.69 | 114.29 | 2,539 | 62 | 2,933 | 3,435 |

Before the change, the worst path ran from `pending_valid` through the
priority pick of the eleven event sources into eleven 16-bit increments of
the lost-event count in a row, one per source (27.5 ns, 10.0 ns of it logic):

    Info:   clk-to-q  0.40  0.40 Source pending_valid_TRELLIS_FF_Q_8.Q
    ...
    Info:      setup  0.00  27.51 Source lost_TRELLIS_FF_Q_15.DI
    Info: 10.04 ns logic, 17.47 ns routing

The grant is now a one-hot vector (the lowest pending source), the granted
entry an AND-OR of the pending entries, and the lost events of a clock are
counted first and added to the count once. The worst path still ends in
`lost` (seed 2: 9.44 ns, 3.83 ns of it logic). The 25 top-level cases pass
unchanged. A formal equivalence of the two versions (Yosys `equiv_induct`)
did not finish: the pending entries come out of `memory` with generated
names, so they could not be paired without `-inames`, and with `-inames` the
proof ran past 30 minutes and was stopped. Hold time was not analysed.
