`verilator_config
// DELAYF CFLAG is not used, because training counts its own taps
lint_off -rule PINCONNECTEMPTY -file "*/capture_io.sv" -match "*CFLAG*"
// Only the launch phase bits of the block index are needed
lint_off -rule UNUSEDSIGNAL -file "*/capture_align.sv" -match "*block_index*"
// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*/dso_pkg.sv"
// Primitive models are simulation code with delays and are checked by their own testbench
lint_off -file "*/DELAYF.v"
lint_off -file "*/IDDRX2F.v"
lint_off -file "*/CLKDIVF.v"
lint_off -file "*/ECLKSYNCB.v"
lint_off -rule ZERODLY -file "*/DELAYF.v"
// The master bit of a request matters only to the slaves that keep register sequences
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_ctrl.sv" -match "*Bits of signal are not used: 'bus_req'?50?*"
