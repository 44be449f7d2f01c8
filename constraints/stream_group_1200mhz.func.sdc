# clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# scan_en is low in functional operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] stream_group_1200mhz.common.sdc]

# scan data
# The chains carry nothing while scan_en is low. Their ports keep a tenth of the cycle outside, so
# that they stay timed without pulling the chain ends toward the pins.
set_input_delay {*}$core -max 83 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 83 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
