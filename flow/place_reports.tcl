set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set reports $::env(REPORTS_DIR)

# timing at the slow corner
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# cells and threshold voltages
set cells 0
set flops 0
set cell_area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}

# utilization by region
# Rows are what remains of the core after macros and their halos, so the
# share of row area taken by cells is the utilization of each region.
source $::env(FLOW_DIR)/regions_$::env(DESIGN).tcl
proc overlap {box region} {
  lassign $region x0 y0 x1 y1
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set lines {}
set row_total 0.0
foreach row [$block getRows] {
  set row_total [expr {$row_total + [overlap [$row getBBox] {-1e12 -1e12 1e12 1e12}]}]
}
lappend lines [format "%-18s %8.1f %8.1f %6.1f%%" all $cell_area \
  [expr {$row_total / $dbu / $dbu}] [expr {100.0 * $cell_area * $dbu * $dbu / $row_total}]]
dict for {name region} $regions {
  set region [lmap value $region {expr {round($value * $dbu)}}]
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [$row getBBox] $region]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set used [expr {$used + [overlap [$inst getBBox] $region]}]
  }
  if {$rows > 0} {
    lappend lines [format "%-18s %8.1f %8.1f %6.1f%%" $name [expr {$used / $dbu / $dbu}] \
      [expr {$rows / $dbu / $dbu}] [expr {100.0 * $used / $rows}]]
  }
}

set summary [open $reports/4_place_summary.rpt w]
puts $summary "design $::env(DESIGN)"
puts $summary [format "setup wns %.1f ps, tns %.1f ps" $wns $tns]
puts $summary "cells $cells, of which $flops scan flops"
puts $summary [format "threshold voltage: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $by_vt(R) / $cells}] [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}]]
puts $summary [format "%-18s %8s %8s %7s" region "cells um2" "rows um2" util]
puts $summary [join $lines \n]
close $summary

if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}
