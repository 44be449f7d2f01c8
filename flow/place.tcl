source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, for the scan order
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental \
  -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/place_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
