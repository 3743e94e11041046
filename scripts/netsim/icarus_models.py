#!/usr/bin/env python3
"""Copies of simulation models that Icarus 13 can read, written to OUTDIR.

Icarus does not take automatic variables inside a begin-end block. Where such a
block is entered once per process or loop pass, its variables become static
ones of the block, declared first and assigned in the same order. Where a block
is forked per input change to delay it (DELAYF, the SYNC input of the ADC model),
it becomes a transport delay of the same length, a nonblocking assignment with an
intra-assignment delay. The sampled bit of IDDRX2F becomes a module variable.
Icarus also wants a cast where the JTAGG state diagram assigns an enum state from
a condition, so the state registers of that copy are plain vectors. A rewrite
that does not match exactly once stops the script.

Usage: icarus_models.py OUTDIR FILE...
"""
import pathlib
import re
import sys

REWRITES = {
    "DELAYF.v": [(
        """      fork
        begin : launch
          automatic reg value = A;
          automatic integer delay = tap * STEP_PS;
          #(delay) z_out = value;
        end
      join_none
""",
        "      z_out <= #(tap * STEP_PS) A;\n")],
    "IDDRX2F.v": [
        ("      automatic reg bit_in = sample_d(D, last_change);\n",
         "      bit_in = sample_d(D, last_change);\n"),
        ("  realtime   last_change;\n",
         "  realtime   last_change;\n  reg        bit_in;\n")],
    "JTAGG.sv": [(
        "  tap_state_e  state = RESET;\n  tap_state_e  next;\n",
        "  logic [3:0]  state = RESET;\n  logic [3:0]  next;\n")],
    "adc_model.sv": [(
        """      fork
        begin
          automatic logic level = sync;
          automatic int   delay = sync_skew_ps;
          #(delay) sync_pin_delayed = level;
        end
      join_none
""",
        "      sync_pin_delayed <= #(sync_skew_ps) sync;\n")],
}

# Files whose remaining automatic block variables become static ones
HOIST = {"adc_model.sv"}

DECLARATION = re.compile(r"^(\s*)automatic\s+(\w+)\s+(\w+)\s*=\s*(.*);\s*$")


def hoist(text):
    lines = text.split("\n")
    result = []
    i = 0
    while i < len(lines):
        run = []
        while i < len(lines) and DECLARATION.match(lines[i]):
            run.append(DECLARATION.match(lines[i]).groups())
            i += 1
        if run:
            result += [f"{indent}{kind} {name};" for indent, kind, name, _ in run]
            result += [f"{indent}{name} = {value};" for indent, _, name, value in run]
        else:
            result.append(lines[i])
            i += 1
    return "\n".join(result)


def main():
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        text = path.read_text()
        for old, new in REWRITES.get(path.name, []):
            if text.count(old) != 1:
                sys.exit(f"icarus_models: {path.name} does not hold the expected text once:\n{old}")
            text = text.replace(old, new)
        if path.name in HOIST:
            text = hoist(text)
        if re.search(r"^\s*automatic\s", text, re.M):
            sys.exit(f"icarus_models: {path.name} still has an automatic block variable")
        (target / path.name).write_text(text)


if __name__ == "__main__":
    main()
