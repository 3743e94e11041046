`verilator_config
// The chain taps are read by hierarchical name in the testbench, not wired on
lint_off -rule PINCONNECTEMPTY -file "*rtl/trig/trig_core.sv"
// The ready flag of the event list's write side is not needed, the writer checks full
lint_off -rule UNUSEDSIGNAL -file "*rtl/trig/trig_core.sv" -match "*'event_wr_ready'*"
// The fetch address carries the wrap bit of the pointer, which the memory does not use
lint_off -rule UNUSEDSIGNAL -file "*rtl/lib/async_fifo.sv" -match "*'rd_fetch'*"
// A crossing's reset bridge takes the other domain's reset asynchronously on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/top/dso_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/trig/trig_core.sv"
