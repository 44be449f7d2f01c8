set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Views are timed on the routed wires, because the top balances its tree
# against the insertion delay that they give, and estimates put it some
# 20 to 40 ps away from the extracted value.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner [string toupper $::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
