`verilator_config
// device resets are asserted asynchronously and also gate synchronous logic on purpose
lint_off -rule SYNCASYNCNET
// status and level outputs that a port does not need are left open
lint_off -rule PINCONNECTEMPTY
// power-up values that the configuration loads
lint_off -rule PROCASSINIT -file "*rtl/common/sync_bit.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/clock_reset.sv"
// the chain tail owner and fifo levels at the top are not used
lint_off -rule UNUSEDSIGNAL -file "*rtl/saltation_top.sv" -match "*chain_owner*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/saltation_top.sv" -match "*usb_command_full*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/saltation_top.sv" -match "*response_level*"
// behavioural models of the vendor cells are not part of the design
lint_off -file "*tb/sim/ecp5_primitives.sv"
lint_off -rule ZERODLY -file "*tb/sim/ecp5_primitives.sv"
// a lane built without LIN leaves the sampler's LIN events and the table answer unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/serial_lane.sv" -match "*'lin_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/serial_lane.sv" -match "*'lookup_*"
