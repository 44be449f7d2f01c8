source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set report $::env(REPORTS_DIR)/4_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

# overflow by region
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
source $::env(FLOW_DIR)/regions_$::env(DESIGN).tcl
set overflow [dict map {name region} $regions {expr 0}]
set outside 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> excess]} continue
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} continue
  set found 0
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr overflow $name $excess
      set found 1
      break
    }
  }
  if {!$found} {
    incr outside $excess
  }
}
close $file
set summary [open $::env(REPORTS_DIR)/4_place_congestion_summary.rpt w]
dict for {name tracks} $overflow {
  puts $summary [format "%-18s %6d tracks over capacity" $name $tracks]
}
puts $summary [format "%-18s %6d tracks over capacity" elsewhere $outside]
close $summary
