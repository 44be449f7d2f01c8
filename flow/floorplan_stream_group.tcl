source $::env(FLOW_DIR)/load.tcl

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 0.27

# macros by master, in bank order
proc banks_of {block master} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      lappend banks [list $number [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}
set line_banks [banks_of $block fakeram_256x128]
set start_banks [banks_of $block fakeram_256x64]
if {[llength $line_banks] != 8 || [llength $start_banks] != 2} {
  error "expected 8 line banks and 2 start banks, found [llength $line_banks] and [llength $start_banks]"
}

# sram row
# Each pair puts its west bank mirrored and its east bank upright, so both
# pin edges face the pair's own channel. The start-time pair sits in the
# middle at the top of the row, with the buffer manager under it.
proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of $block [lindex $line_banks 0]] macro_width line_height
set start_height [lindex [size_of $block [lindex $start_banks 0]] 1]
set channel $::env(SRAM_PIN_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set row_bottom [expr {$core_bottom + round(($::env(SRAM_ROW_BOTTOM) - $core_bottom) / $row_height) * $row_height}]
set row_top [expr {$row_bottom + $line_height}]
set gap [expr {($core_right - $core_left - 5 * $pair_width) / 4.0}]

set pairs [list \
  [lrange $line_banks 0 1] [lrange $line_banks 2 3] \
  $start_banks \
  [lrange $line_banks 4 5] [lrange $line_banks 6 7]]
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  set x_west [expr {round($x / 0.054) * 0.054}]
  set x_east [expr {round(($x + $macro_width + $channel) / 0.054) * 0.054}]
  set y $row_bottom
  if {$pair eq $start_banks} {
    set y [expr {$row_top - $start_height}]
  }
  place_macro -macro_name $west -location [list $x_west $y] -orientation MY
  place_macro -macro_name $east -location [list $x_east $y] -orientation R0
  set x [expr {$x + $pair_width + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
set north [list clk rst_n test_mode scan_en scan_in* scan_out* dist_* cred_* cfg_* servo_frame]
set_io_pin_constraint -pin_names [get_ports $north] -region top:$::env(NORTH_PINS)
set quarter [expr {($core_right - $core_left) / 4.0}]
for {set stream 0} {$stream < 4} {incr stream} {
  set ports {}
  foreach name {vid_valid vid_sol vid_eol vid_sof} {
    lappend ports [get_ports $name\[$stream\]]
  }
  for {set bit [expr {16 * $stream}]} {$bit < 16 * ($stream + 1)} {incr bit} {
    lappend ports [get_ports vid_data\[$bit\]]
  }
  set from [expr {$core_left + $stream * $quarter + 8}]
  set to [expr {$from + $quarter - 16}]
  set_io_pin_constraint -pin_names $ports -region bottom:$from-$to
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_MIN_DISTANCE)

source $::env(FLOW_DIR)/scan_swap.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(OUTPUT_DB)
