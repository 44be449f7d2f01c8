# The flow writes abstract and timing views of the partition only, so the
# top's are made here from its final DEF, in the same way as views.tcl.
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_[string toupper $::env(CORNERS)]) {
  read_liberty $lib
}
read_def $::env(INPUT_DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# extracted wires of the final layout
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set corner [string toupper $::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
