set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_frozen.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "eco: [hold_clock_tree $block] clock cells and registers held"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_slack $::env(REPORTS_DIR)/0_base_ports.rpt
set before [snapshot $block]

# AXI pins, west to east
set pins {}
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $box]
}
set pins [lsort -integer -index 0 $pins]
set count [llength $pins]
if {$count == 0} {
  error "eco: no axi_* pins"
}

# same order, evenly spread over the reserved span on M5 tracks
set layer [[[lindex $pins 0 2] getTechLayer] getName]
set grid [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridX]
set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
lassign [split $::env(AXI_ECO_PINS) -] span_from span_to
set step [expr {int(($span_to - $span_from) * $dbu / $count / $pitch) * $pitch}]
set first [expr {round(($span_from + $span_to) / 2.0 * $dbu - ($count - 1) * $step / 2.0)}]
set first [expr {$first - ($first - [lindex $grid 0]) % $pitch}]
set index 0
foreach entry $pins {
  lassign $entry x bterm box
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set center_x [expr {($first + $index * $step) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $center_x $center_y] -pin_size [list $width $height]
  incr index
}
puts "eco: $count AXI pins placed from [format %.3f [expr {$first / double($dbu)}]] um, [format %.3f [expr {$step / double($dbu)}]] um apart"

# repeaters between the pins and their logic
# The buffers that carried the port nets to the old pins are taken out. Each
# port keeps the buffer next to its pin, which moves under the new pin with
# the inverters and tie cells left on those paths. Repair on the extracted
# wires adds what the short nets still need.
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc path_cells {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set terms [lmap term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {$direction eq "in" ? [$term isOutputSignal] : [$term isInputSignal]} { set term } else continue
    }]
    set single [expr {[llength [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]] <= 1}]
    if {!$single} continue
    lappend found $inst
    foreach term $terms {
      if {[$term getNet] ne "NULL"} {
        lappend found {*}[path_cells [$term getNet] $direction]
      }
    }
  }
  return $found
}
set repeaters [dict create]
set movers {}
foreach entry $pins {
  set bterm [lindex $entry 1]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set port_cells [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst [path_cells $net $direction] {
    if {[is_repeater $inst] && $inst ni $port_cells} {
      dict set repeaters [$inst getName] $bterm
    } else {
      lappend movers [list $inst $bterm]
    }
  }
}
remove_fillers
global_route -start_incremental
# remove_buffers with no names strips every buffer, so it runs only on a list
if {[dict size $repeaters]} {
  remove_buffers {*}[dict keys $repeaters]
}

# The repair may keep a buffer that it needs, which then moves with its pin.
set kept 0
dict for {name bterm} $repeaters {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend movers [list $inst $bterm]
    incr kept
  }
}
puts "eco: [expr {[dict size $repeaters] - $kept}] repeaters on AXI port paths taken out, $kept kept"

set core [$block getCoreArea]
set moved 0
foreach entry $movers {
  lassign $entry inst bterm
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) < 20 * $dbu} continue
  $inst setLocation $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  incr moved
}
puts "eco: $moved cells moved under their pins"

legalize_changes $block $before
set port_nets {}
foreach entry $pins {
  set net [[lindex $entry 1] getNet]
  if {$net ne "NULL"} {
    lappend port_nets $net
  }
}
route_changes $block $before $port_nets
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/stage_checks.tcl
check_placement -verbose

extract_and_read $::env(OUTPUT_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_slack $::env(REPORTS_DIR)/1_pins_ports.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
