# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en is high through the shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the resets bypass their synchronizers and every clock gate passes
# the clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] iquitos_cri_1200mhz.common.sdc]

# scan data
# chain 19 is the one on reg_clk
for {set chain 0} {$chain < 19} {incr chain} {
  set_input_delay {*}$core -max 3000 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$core -max 3000 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$register_port -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]
