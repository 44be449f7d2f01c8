# The flow writes abstract and timing views of the partition only, so the
# top's are made here from its final DEF, in the same way as views.tcl.
source $::env(FLOW_DIR)/handoff_load.tcl

set corner [string toupper $::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
