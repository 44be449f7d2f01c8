# final layout of one level at one corner, timed on its extracted wires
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

set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)
