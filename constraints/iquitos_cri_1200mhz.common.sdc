# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays and checks are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# AXI4 read port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# serializer video
set_output_delay {*}$core -max 380 [get_ports vid_*]
set_output_delay {*}$core -min 0 [get_ports vid_*]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -max 4500 $reg_inputs
set_input_delay {*}$register_port -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -max 4500 $reg_outputs
set_output_delay {*}$register_port -min 0 $reg_outputs

# frame-sync inputs
set fsync [get_ports {ecu_fsync[*]}]
set_input_delay -clock clk 0 $fsync
# ecu_fsync is asynchronous and enters through sync_2ff. The bound keeps the first stage beside the
# east-edge pins and under half a cycle from them.
set_max_delay -ignore_clock_latency -from $fsync 300
# a hold check has no meaning for an asynchronous input
set_false_path -hold -from $fsync

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# The resets are asserted asynchronously and released through reset_sync. The bound keeps each
# synchronizer, and the test bypass behind it, within one core cycle of its pin.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 833
# a hold check has no meaning for an asynchronous reset
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register bridge crossings
# The request level, address, write data and write flag are held from reg_clk while the request
# passes sync_2ff. Within one core cycle they settle before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 833
# the clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level, read data and core reset status are held from clk while the acknowledge
# passes sync_2ff. The same bound keeps the read data ahead of the synchronized acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 833
# the clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
