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

# distribution bus, settings bus and frame strobe
# The minimum is the top's fastest launch, a bus register's clock to output at FF with the
# early derate and no wire, so that the partition mends no hold that the top's own wire covers.
set band_inputs [get_ports {dist_* cfg_select cfg_write cfg_addr[*] cfg_wdata[*] servo_frame}]
set_input_delay {*}$core -max 550 $band_inputs
set_input_delay {*}$core -min 25 $band_inputs

# synchronous reset from a top register beside the pin
set_input_delay {*}$core -max 200 [get_ports rst_n]
set_input_delay {*}$core -min 25 [get_ports rst_n]

# credit return and settings answers
set band_outputs [get_ports {cred_* cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -max 450 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# video
# The top has no cell on these nets, its video pins lying 1 um below the group's, so the group
# holds each word for the 80 ps by which its registers were clocked ahead of the top's at FF.
set_output_delay {*}$core -max 400 [get_ports vid_*]
set_output_delay {*}$core -min -80 [get_ports vid_*]
