`verilator_config
// The shared packages serve every unit, so each unit uses only part of them
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "*rtl/bus/bus_pkg.sv"
// The master bit of a request matters only to the slaves that keep register sequences
lint_off -rule UNUSEDSIGNAL -file "*rtl/seg/seg_regs.sv" -match "*Bits of signal are not used: 'bus_req'?50?*"
