source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, for the scan order
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental \
  -density $::env(PLACE_DENSITY)

# port buffers
# A group's output registers drive through the scan flops' inverters, which
# are too weak for the top's wire and load beyond the edge, and the group's
# reset input fans out into logic, so every port that switches gets a buffer.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# The clock gates' test enable is constant under the case analysis of both
# modes, which hides its slew from repair, so the analysis is lifted while
# the nets are repaired. The margin covers what routing adds to the estimate.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/place_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
