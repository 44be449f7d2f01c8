# Picture of the region that a functional ECO changed: the box around its new
# cells with a margin, or PICTURE_AREA (um) where given, the supply mesh left
# out. The same area of release 1.0's layout shows what was there before.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set unit [$block getDbUnitsPerMicron]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match "$::env(ECO_PREFIX)_*" [$inst getName]] && [lsearch -exact $::env(ECO_FLOPS) [$inst getName]] < 0} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    error "eco picture: no new cell found"
  }
  set die [$block getDieArea]
  set margin [expr {$::env(PICTURE_MARGIN) * $unit}]
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] - $margin)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] - $margin)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] + $margin)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] + $margin)}]
  set area [lmap v [list $x0 $y0 $x1 $y1] {expr {double($v) / $unit}}]
  puts "eco picture: [llength $boxes] new cells"
}
puts "eco picture: area $area um"
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area $::env(OUTPUT_PNG)
