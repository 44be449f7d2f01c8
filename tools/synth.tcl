set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set rtl_options {}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top -arrays words {*}$rtl_options {*}$::env(RTL_FILES)

set_clock_gating -cells $::env(CLOCK_GATE_CELL)
# placement keeps the buffers that synthesis builds, so none are left to it
set_layout_estimate -figures {hand_over 0}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv

write_netlist -noattr $::env(SYNTH_NETLIST)
