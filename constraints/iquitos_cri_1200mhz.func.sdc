# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en is low in functional operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the resets pass their synchronizers and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] iquitos_cri_1200mhz.common.sdc]

# scan data
# The chains carry nothing while scan_en is low. Their ports keep a tenth of the cycle outside, as
# in the base revision, so that they stay timed without pulling the chain ends toward the pins.
# Chain 19 is on reg_clk.
for {set chain 0} {$chain < 19} {incr chain} {
  set_input_delay {*}$core -max 83 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$core -max 83 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$register_port -max 1000 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]
