set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Views are timed on the extracted wires of the final layout, because the
# top balances its tree against the insertion delay that they give.
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set corner [string toupper $::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
