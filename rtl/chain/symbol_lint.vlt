`verilator_config
// The shared package serves every unit, so each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/dso_pkg.sv"
// Settings and record ports carry the fields of every stage, and each stage reads its own
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "*'settings'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "*'in_symbol'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "*'edge_record'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "*'in_tag'*"
// A forced trigger's margin is below pre when positive, so its bits above 16 are never needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/trig/trig_combiner.sv" -match "*'forced_margin'*"
// Only the sign of the sequence window's end compare is used
lint_off -rule UNUSEDSIGNAL -file "*rtl/chain/pattern_qualifier.sv" -match "*'end_gap'*"
