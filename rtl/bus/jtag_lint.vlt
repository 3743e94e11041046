`verilator_config
// The JTAG pins of JTAGG are dedicated pads and stay open in the fabric
lint_off -rule PINCONNECTEMPTY -file "*rtl/bus/jtag_bus_master.sv"
// Package constants are shared by the whole bus, and one unit uses only a few
lint_off -rule UNUSEDPARAM -file "*rtl/bus/bus_pkg.sv"
// The master bit of a request matters only to the slaves that keep register sequences
lint_off -rule UNUSEDSIGNAL -file "*rtl/bus/global_regs.sv" -match "*Bits of signal are not used: 'bus_req'?50?*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trig/trig_regs.sv" -match "*Bits of signal are not used: 'request'?50?*"
