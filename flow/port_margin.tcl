# The repair of the routed layout once more, with the flow-only constraints
# of PORT_MARGIN_SDC, then the reports again against the functional ones.
source $::env(FLOW_DIR)/eco.tcl

read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUTPUT_SPEF)
}
set ::env(REPORT_STAGE) $::env(FINAL_REPORT_STAGE)
source $::env(FLOW_DIR)/route_reports.tcl
