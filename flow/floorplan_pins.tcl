# The level's floorplan takes every signal pin of PIN_SOURCE_DEF exactly, so
# that its abstract can replace the earlier release's. The level's own
# floorplan script runs first.
set output_db $::env(OUTPUT_DB)
set ::env(OUTPUT_DB) $output_db.level
source $::env(FLOW_DIR)/floorplan_$::env(DESIGN).tcl
file delete $::env(OUTPUT_DB)
set ::env(OUTPUT_DB) $output_db

# pins of the earlier release
set def_pins {}
set file [open $::env(PIN_SOURCE_DEF)]
set text [read $file]
close $file
set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
regsub -all {\n\s*- } $pins_section "\x01" pins_section
foreach entry [lrange [split $pins_section "\x01"] 1 end] {
  if {![regexp {^\s*(\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL} $entry -> name]} continue
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry \
          -> layer x1 y1 x2 y2 x y]} {
    error "floorplan: pin $name of $::env(PIN_SOURCE_DEF) has no single placed shape"
  }
  dict set def_pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  set name [$bterm getName]
  if {![dict exists $def_pins $name]} {
    error "floorplan: pin $name is not in $::env(PIN_SOURCE_DEF)"
  }
  lassign [dict get $def_pins $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}
if {$signal_pins != [dict size $def_pins]} {
  error "floorplan: $signal_pins signal pins here, [dict size $def_pins] in $::env(PIN_SOURCE_DEF)"
}

# every shape must come out exactly as in the earlier layout
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    error "floorplan: pin $name has [llength $bpins] pins and [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed ne [dict get $def_pins $name]} {
    error "floorplan: pin $name placed at $placed, expected [dict get $def_pins $name]"
  }
  [lindex $bpins 0] setPlacementStatus FIRM
}
puts "floorplan: $signal_pins signal pins placed as in $::env(PIN_SOURCE_DEF)"

if {[info exists ::env(FLOORPLAN_GRADE_TCL)] && $::env(FLOORPLAN_GRADE_TCL) ne ""} {
  source $::env(FLOORPLAN_GRADE_TCL)
}

write_db $output_db
