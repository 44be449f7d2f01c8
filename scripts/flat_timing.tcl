source [file join [file dirname [info script]] flat_load.tcl]

set label "$::env(MODE)/$::env(CORNER)"
set result [open $::env(RESULT) w]
puts $result [format "%s  %-34s %s" [expr {[llength $unannotated] == 0 ? "PASS" : "FAIL"}] "flat_timing/$label/parasitics" \
  "[llength $unannotated] loaded nets without parasitics[expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 2] {, }])" : ""}], $unloaded drivers without loads, [llength $group_instances] groups read with -path"]

# slack of the flat design
# The library times are in ps, as the constraints are.
foreach {kind check} {max setup min hold} {
  set worst [sta::worst_slack -$kind]
  set total [sta::total_negative_slack -$kind]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "flat timing: no $check slack for $label"
  }
  puts $result [format "%s  %-34s wns %.1f ps, tns %.1f ps" [expr {$worst >= 0 ? "PASS" : "FAIL"}] \
    "flat_timing/$label/$check" $worst $total]
  report_checks -path_delay $kind -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file rootname $::env(RESULT)]_$check.rpt
}
close $result
