`verilator_config
// PLL outputs that the design does not use are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/sys/*_pll.sv"
// Primitive models are behavioural simulation code and are never synthesized, so only their errors count
lint_off -file "*sim/ecp5/*"
// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/dso_pkg.sv"
// The PLL model's delays follow the measured reference period, and its output enables are parameters
lint_off -rule ZERODLY -file "*sim/ecp5/EHXPLLL.sv"
lint_off -rule WAITCONST -file "*sim/ecp5/EHXPLLL.sv"
// The Ethernet unit's reset copy also sets the receive FIFO's reset bridge on the receive side
lint_off -rule SYNCASYNCNET -file "*rtl/sys/reset_sync.sv" -match "*eth_tx_sync.g_copy*"
