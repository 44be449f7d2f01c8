source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(CORNER)
set skew_limit $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set result [open $::env(RESULT) w]
puts $result [format "%s  %-34s %s" [expr {[llength $unannotated] == 0 ? "PASS" : "FAIL"}] "clocks/$corner/parasitics" \
  "[llength $unannotated] loaded nets without parasitics, $unloaded drivers without loads"]

# arrival at every sink of each clock
# Sinks are the clock pins of flops and SRAMs in both levels. Arrivals are the
# timer's late rise arrivals, with the constraints' derates.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock check: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "clock check: $name reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  set sinks [llength $arrivals]
  set macros [llength [lsearch -all -glob [lmap entry $arrivals {lindex $entry 1}] *u_mem/clk]]
  puts $result [format "%s  %-34s %.1f ps over %d sinks (%d SRAMs), limit %s ps; earliest %s, latest %s" \
    [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "clocks/$name/$corner/skew" $skew $sinks $macros \
    $skew_limit $early_pin $late_pin]
  puts $result [format "%s  %-34s %.1f ps at the latest sink, %.1f ps at the earliest, limit %s ps" \
    [expr {$late <= $insertion_limit ? "PASS" : "FAIL"}] "clocks/$name/$corner/insertion" $late $early \
    $insertion_limit]
}
close $result
