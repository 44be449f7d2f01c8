source $::env(FLOW_DIR)/load.tcl

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
# blocks go on the common grid of sites (0.054 um) and M5 tracks (0.048 um)
proc on_grid {value} {
  return [expr {round($value / 0.432) * 0.432}]
}
proc below_on_grid {value} {
  return [expr {floor($value / 0.432 + 1e-6) * 0.432}]
}
proc on_sites {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

# groups west and east of the top region
set groups [instances_of $block stream_group]
set rob_banks [instances_of $block fakeram7_256x256]
if {[llength $groups] != 4 || [llength $rob_banks] != 2} {
  error "expected 4 groups and 2 reorder banks, found [llength $groups] and [llength $rob_banks]"
}
set group_width [expr {[[[lindex $groups 0] getMaster] getWidth] / double($dbu)}]
set group_height [expr {[[[lindex $groups 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(GROUP_CHANNEL)
set region_width $::env(TOP_REGION_WIDTH)
set strip [expr {4 * $group_width + 2 * $channel + $region_width}]
set x0 [expr {$core_left + ($core_right - $core_left - $strip) / 2.0}]
# The groups are no whole number of grid steps wide, so the second of each
# pair is snapped down, to keep its channel within the limit.
set west [on_grid $x0]
set east [on_grid [expr {$x0 + 2 * $group_width + $channel + $region_width}]]
set group_x [list $west [below_on_grid [expr {$west + $group_width + $channel}]] \
  $east [below_on_grid [expr {$east + $group_width + $channel}]]]
set group_y $::env(GROUP_BOTTOM)
foreach group $groups x $group_x {
  place_macro -macro_name [$group getName] -location [list $x $group_y] -orientation R0
}
set region_left [expr {[lindex $group_x 1] + $group_width}]
set region_right [lindex $group_x 2]

# reorder buffer pair, pins facing a shared channel
set bank_width [expr {[[[lindex $rob_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $rob_banks 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $::env(SRAM_PIN_CHANNEL)}]
set pair_left [expr {($region_left + $region_right - $pair_width) / 2.0}]
set bank_y [expr {$group_y + $group_height - $::env(SRAM_TOP_MARGIN) - $bank_height}]
place_macro -macro_name [[lindex $rob_banks 0] getName] \
  -location [list [on_sites $pair_left] $bank_y] -orientation MY
place_macro -macro_name [[lindex $rob_banks 1] getName] \
  -location [list [on_sites [expr {$pair_left + $bank_width + $::env(SRAM_PIN_CHANNEL)}]] $bank_y] -orientation R0

foreach inst [concat $groups $rob_banks] {
  $inst setPlacementStatus FIRM
}

# pins
set_io_pin_constraint -pin_names [get_ports axi_*] -region top:$::env(AXI_PINS)
set_io_pin_constraint -pin_names [get_ports {reg_* ecu_fsync*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n test_mode scan_*}] \
  -region bottom:[expr {$region_left + 4}]-[expr {$region_right - 4}]
set quarter [expr {$group_width / 4.0}]
foreach x $group_x group [list 0 1 2 3] {
  for {set lane 0} {$lane < 4} {incr lane} {
    set stream [expr {4 * $group + $lane}]
    set ports {}
    foreach name {vid_valid vid_sol vid_eol vid_sof} {
      lappend ports [get_ports $name\[$stream\]]
    }
    for {set bit [expr {16 * $stream}]} {$bit < 16 * ($stream + 1)} {incr bit} {
      lappend ports [get_ports vid_data\[$bit\]]
    }
    set from [expr {$x + $lane * $quarter + 8}]
    set_io_pin_constraint -pin_names $ports -region bottom:$from-[expr {$from + $quarter - 16}]
  }
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_MIN_DISTANCE)

source $::env(FLOW_DIR)/scan_swap.tcl

# AXI registers under the centered pins
# The registers that take and drive the AXI port are held in the band over
# the top region, under the pin span that the ECO revision moves to, so that
# the ECO shortens their nets and needs no register to move.
lassign [split $::env(AXI_PINS) -] pins_from pins_to
set middle [expr {($core_left + $core_right) / 2.0}]
set half_span [expr {($pins_to - $pins_from) / 2.0 + $::env(AXI_REGISTER_MARGIN)}]
set band_bottom [expr {$group_y + $group_height}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc port_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] || [[$inst getMaster] getName] eq ""} {
      continue
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[port_registers [$input getNet]]
        }
      }
    }
  }
  return $found
}
set axi_registers {}
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend axi_registers {*}[port_registers [$bterm getNet]]
  }
}
set axi_registers [lsort -unique $axi_registers]
set region [odb::dbRegion_create $block axi_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($middle - $half_span) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($middle + $half_span) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region axi_registers]
foreach inst $axi_registers {
  $group addInst $inst
}
puts "floorplan: [llength $axi_registers] AXI registers held at x [format %.1f [expr {$middle - $half_span}]] to [format %.1f [expr {$middle + $half_span}]] um"

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

report_design_area
write_db $::env(OUTPUT_DB)
