`verilator_config
// The JTAG pins of JTAGG are dedicated pads and stay open in the fabric
lint_off -rule PINCONNECTEMPTY -file "*rtl/bus/jtag_bus_master.sv"
// Package constants are shared by the whole bus, and one unit uses only a few
lint_off -rule UNUSEDPARAM -file "*rtl/bus/bus_pkg.sv"
