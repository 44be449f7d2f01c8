set reports $::env(REPORTS_DIR)

report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

# clock arrival at registers and macros
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set macro_lines {}
foreach pin [get_pins -hierarchical */clk] {
  lappend macro_lines [format "  %-40s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

set summary [open $reports/5_cts_summary.rpt w]
puts $summary [format "register clock arrival at ss: %.1f to %.1f ps, median %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
puts $summary "macro clock arrival at ss:\n[join $macro_lines \n]"
foreach scene [sta::scenes] {
  set figures {}
  foreach kind {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $kind]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
  }
  puts $summary [format "%-3s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" \
    [$scene name] {*}$figures]
}
set buffers 0
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    incr delay_cells
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    incr buffers
  }
}
puts $summary "buffers and inverters $buffers, delay cells $delay_cells"
close $summary
