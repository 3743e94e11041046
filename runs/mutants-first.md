# First run of the planted faults

We drew six rows into `tests/mutants.tsv` and fixed the table before the
applier existed, so nothing about the outcome could shape the draw. The order
was: operator list and drawing script, one draw, the table set aside for
commit, then the applier and the first run. The draw was

```
python3 scripts/mutants/draw.py --check pins --rtl 4 --constraints 1 --flow 1
```

and the run was `make check-mutants` (6 jobs). It was repeated twice on the
committed table, which is byte-identical to the drawn one (SHA-256
`d34620b4...3aa2d1`), once through `scripts/run_checks mutants` and once
directly, with the same result every time. The figures below are from the
`run_checks` run.

## Results

| Row | Line | Operator | Fault | Result |
|---|---|---|---|---|
| M1 | `loop_slicer.sv`, `end_last <= end_last - BLOCK;` | swap-add-sub | `-` becomes `+` | caught by check-unit-recovery_loop |
| M2 | `edge_detect.sv`, clearing loop of `picked` | const-plus-one | loop starts at 1, so `picked[0]` is not cleared | **survived** all four front checks |
| M3 | `dso_pkg.sv`, `FRAC_BITS = 8` | const-plus-one | 8 becomes 9 | caught by check-lint-loop (sixth of its checks) |
| M4 | `edge_detect.sv`, `step_now[n] = ... - difference_t'(prior);` | swap-add-sub | `-` becomes `+` | caught by check-unit-edge_detect |
| M5 | `dso.lpf`, `IOBUF PORT "adc2_d[1]" IO_TYPE=LVDS` | change-io-type | LVDS becomes LVCMOS33 | caught by check-pins |
| M6 | `flow/lint/front.vlt`, settings waiver of `corr_filter` | drop-waiver | waiver removed | caught by check-lint-front |

```
M1 ERROR block 2109176: bit 0 {0 0177c835 0177bf75}, expected {0 01778835 0177adb5} (block 2109171)
M3 %Warning-WIDTHTRUNC: rtl/chain/loop_slicer.sv:276:5: Operator ASSIGN expects 32 bits on the Assign RHS ...
M4 %Fatal: tb_edge_detect.sv:465: Assertion failed in tb_edge_detect: FAIL tb_edge_detect, 4977 errors ...
M5 pin check: adc2_d[1]: IO_TYPE LVCMOS33, must be LVDS
M6 %Warning-UNUSEDSIGNAL: rtl/chain/corr_filter.sv:13:33: Bits of signal are not used: 'settings'[421:0]
check-mutants: 5 caught, 1 survived, 0 need attention, control passed, 70 s
```

Every one of the ten control checks passed on the unmutated copy. The whole
run took 70 s of wall time and about 9 minutes of CPU, with the longest row
(M3, six checks in a row) at 69 s.

## M2 survives

The fault leaves `picked[0]` unassigned in the `always_comb` of stage 3 of
`edge_detect` whenever no edge lands in slot 0. In simulation the slot keeps
its old value, but every output of a slot is forced to zero while its valid
bit is low, so neither testbench can see it. In the netlist it is not harmless.
Yosys builds the held value as a loop through the multiplexers, and the stage
grows by 207 LUT4:

```
Warning: found logic loop in module edge_detect:
    cell $procmux$562 ($mux) source: rtl/chain/edge_detect.sv:210.39-226.10|...
```

The fault is therefore not equivalent, and the row stays live. The synthesis
check of the front units only rejects `Latch inferred`, which Yosys does not
print for this case, and Verilator's lint raises no `LATCH` warning for the
unpacked array. We propose one more line in `check-synth-front`, after the
latch test:

```
! grep -E '^Warning: found logic loop' $(FRONT_OUT)/corr_filter.synth.log $(FRONT_OUT)/edge_detect.synth.log
```

We tried it in scratch copies only (the fragment belongs to the front units).
The clean synthesis logs of both units hold no warning at all.

| Copy | check-synth-front now | with the logic-loop test |
|---|---|---|
| unmutated | pass | pass |
| M2 | pass | fail (90 logic-loop lines in `edge_detect.synth.log`) |

Until that line is in, `check-mutants` fails on M2.

## Check of the check

We ran the applier on a copy of the table in which rows were spoiled on
purpose. Every case made it fail:

| Change to the copy | Report |
|---|---|
| M4 replacement made harmless (`difference_t'((prior))`) | `M4 ... SURVIVED after 4 check(s)` |
| M5 replacement equal to its anchor | `needs attention: M5 constraints/dso.lpf: the replacement does not change the line` |
| M1 pointed at `recovery_loop.sv` | `needs attention: M1 rtl/chain/recovery_loop.sv: anchor not found (the anchor is in rtl/chain/loop_slicer.sv)` |
| extra row naming a check that does not exist | `FAIL check-no-such-check ... No rule to make target` in the control |

```
check-mutants: 3 caught, 2 survived, 2 need attention, control failed on no-such-check, 59 s
```

## Not checked

* `check-pins` is not in `tests/checks.txt` yet. M5 relies on it, and the
  control shows that it passes.
* M3 was caught by the loop's lint (a width warning), the sixth of its
  checks. The five front checks before it pass because the front units do not
  use `FRAC_BITS`. The runner stops at the first failing check, so we ran the
  loop's unit test on the M3 copy separately, and it fails as well
  (`ERROR block 2097119: directed bit 0 of block 2097114 ...`).
* M6 is caught because the lint becomes stricter, not because a design fault
  is seen. A fault that weakens a check (a dropped `-Wall`, say) cannot be
  caught by that check on a correct design, and no such row was drawn.
* The runner cannot tell a copy that no longer builds from a caught fault by
  itself. The first error line is printed so that it can be judged. None of
  the six copies failed to build.
* No row lands in `mk/`, because a dry run of make never names a fragment.
