set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# global route and repair on its wires
global_route -congestion_report_file $::env(REPORTS_DIR)/6_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/stage_checks.tcl
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# The timer takes extracted wires only through a SPEF, so the extraction is
# written and read back at every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUTPUT_SPEF)
}

source $::env(FLOW_DIR)/route_reports.tcl
