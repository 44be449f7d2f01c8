source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_SS $::env(VIEWS_DIR)/$::env(DESIGN)_SS.lib
