set reports $::env(REPORTS_DIR)
set stage $::env(REPORT_STAGE)

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_clock_skew > $reports/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set summary [open $reports/${stage}_summary.rpt w]
foreach scene [sta::scenes] {
  set figures {}
  foreach kind {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $kind]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
  }
  puts $summary [format "%-3s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" \
    [$scene name] {*}$figures]
}
close $summary
