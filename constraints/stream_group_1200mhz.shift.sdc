# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# scan_en is high through the shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] stream_group_1200mhz.common.sdc]

# scan data
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
