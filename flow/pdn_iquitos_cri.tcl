source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells of the top, and the mesh over the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 \
  -pitch $::env(PDN_M7_PITCH) -offset 2.0
# M8 carries no signals at the top, so its straps are as wide as the deck
# allows and stand 1 um apart, VDD and VSS in turn.
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 1.0 \
  -pitch $::env(PDN_M8_PITCH) -offset 1.0

# M9 fingers under the bump columns
# Each bump column is of one rail, VDD and VSS in turn. Its M9 is a set of
# fingers over the die's height, which also form the bump pads. The deck bars
# M9 wider than 2 um, so a pad is slotted, never solid.
set bump_pitch $::env(BUMP_PITCH)
set pad_size $::env(BUMP_PAD_SIZE)
set finger_width $::env(PDN_PAD_FINGER_WIDTH)
set finger_count $::env(PDN_PAD_FINGERS)
set finger_pitch [expr {($pad_size - $finger_width) / ($finger_count - 1)}]
set pad_left [expr {$::env(BUMP_FIRST_X) - $pad_size / 2.0}]
for {set finger 0} {$finger < $finger_count} {incr finger} {
  set offset [expr {$pad_left + $finger * $finger_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $finger_width -nets VDD \
    -pitch [expr {2 * $bump_pitch}] -offset $offset
  add_pdn_stripe -grid core -layer M9 -width $finger_width -nets VSS \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$offset + $bump_pitch}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default cut pitch break the V6 spacing rule and the M8 to M9
# array breaks the wide-wire rules, so both are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# groups, whose supply pins are their M6 straps
define_pdn_grid -name group -macro -cells stream_group -halo {0 0 0 0}
# The M7 straps over a group are placed from its own origin, with a VDD and
# VSS pair on its centre line, where sign-off draws the group's current from
# its M6 pins. Placed from the die's origin, that line fell up to 3.7 um of
# M6 from the nearest join in one copy and 0.9 um in another.
add_pdn_stripe -grid group -layer M7 -width 0.544 -spacing 0.48 \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_GROUP_M7_OFFSET)
add_pdn_connect -grid group -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid group -layers {M7 M8}

# reorder srams, supply pins are M4 stripes
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# bump pads
# A pad is its column's fingers within the pad, joined by an M9 bar along its
# north and south edges, and is one pin of its rail. The router flags a pin
# shape with no metal under it, so the pin is the pad's metal, not its
# outline. Sign-off feeds each rail over these pins, so the current enters
# over the whole pad.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($pad_size * $dbu / 2.0)}]
set bar [expr {round($finger_width * $dbu)}]
foreach rail {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $rail]
  set fingers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend fingers [list [$box xMin] [$box xMax]]
      }
    }
  }
  set columns {}
  foreach finger [lsort -integer -index 0 -unique $fingers] {
    if {[llength $columns] && [lindex $finger 0] - [lindex $columns end end 1] < $half} {
      lset columns end [concat [lindex $columns end] [list $finger]]
    } else {
      lappend columns [list $finger]
    }
  }

  set term [odb::dbBTerm_create $net $rail]
  $term setSigType $use
  $term setIoType INOUT
  set bars [odb::dbSWire_create $net ROUTED]
  foreach column $columns {
    set left [lindex $column 0 0]
    set right [lindex $column end 1]
    foreach row $::env(BUMP_ROWS) {
      set bottom [expr {round($row * $dbu) - $half}]
      set top [expr {round($row * $dbu) + $half}]
      set pin [odb::dbBPin_create $term]
      foreach edge [list $bottom [expr {$top - $bar}]] {
        odb::dbSBox_create $bars $m9 $left $edge $right [expr {$edge + $bar}] STRIPE
        odb::dbBox_create $pin $m9 $left $edge $right [expr {$edge + $bar}]
      }
      foreach finger $column {
        odb::dbBox_create $pin $m9 [lindex $finger 0] $bottom [lindex $finger 1] $top
      }
      $pin setPlacementStatus FIRM
    }
  }
  puts "bump pads: $rail [llength $columns] columns x [llength $::env(BUMP_ROWS)] rows"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
