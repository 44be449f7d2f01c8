# AXI registers beside the base pins
# The grade has no I/O ECO, so the region in which the level's floorplan
# holds the AXI port registers, under the ECO's centered pins, goes. With
# AXI_REGISTER_SPAN they are held over that span instead; with none, the
# timed placement puts each register where its port path and its path into
# the core both fit, which for the base pins is beside them.
set region [$block findRegion axi_registers]
set axi_group [$block findGroup axi_registers]
if {$region eq "NULL" || $axi_group eq "NULL"} {
  error "floorplan: no axi_registers region"
}
set box [lindex [$region getBoundaries] 0]
set box_y [list [$box yMin] [$box yMax]]
set axi_registers [$axi_group getInsts]
odb::dbGroup_destroy $axi_group
odb::dbRegion_destroy $region
if {[info exists ::env(AXI_REGISTER_SPAN)] && $::env(AXI_REGISTER_SPAN) ne ""} {
  lassign [split $::env(AXI_REGISTER_SPAN) -] span_from span_to
  set region [odb::dbRegion_create $block axi_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($span_from * $dbu)}] [lindex $box_y 0] \
    [expr {round($span_to * $dbu)}] [lindex $box_y 1]
  set axi_group [odb::dbGroup_create $region axi_registers]
  foreach inst $axi_registers {
    $axi_group addInst $inst
  }
  puts "floorplan: [llength $axi_registers] AXI registers held at x $span_from to $span_to um instead"
} else {
  puts "floorplan: [llength $axi_registers] AXI registers left to the timed placement"
}

# group reset registers beside each group's reset pin
# Each group's synchronous reset leaves the top from its own register, held
# in the band right over the group's rst_n pin, so that the partition's
# reset budget spends only that register's launch and a short wire.
set reach $::env(GROUP_RESET_REACH)
foreach group $groups {
  regexp {(\d+)$} [$group getName] -> index
  set pin [$group findITerm rst_n]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMax]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "group_rst_n\[$index\]" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "floorplan: [llength $registers] reset registers for [$group getName]"
  }
  set reset_region [odb::dbRegion_create $block group_reset_$index]
  $reset_region setRegionType INCLUSIVE
  odb::dbBox_create $reset_region [expr {$pin_x - round($reach * $dbu)}] $pin_y \
    [expr {$pin_x + round($reach * $dbu)}] [expr {$pin_y + round($reach * $dbu)}]
  set reset_group [odb::dbGroup_create $reset_region group_reset_$index]
  $reset_group addInst [lindex $registers 0]

  # The register also drives its scan neighbour's wire, and the placed
  # repair does not size scan flops, so it gets the strongest one.
  [lindex $registers 0] swapMaster [[ord::get_db] findMaster $::env(GROUP_RESET_CELL)]
  puts "floorplan: [[lindex $registers 0] getName] held within $reach um of [$group getName]/rst_n"
}

# settings bus registers in the band's middle
# The write bus is shared by all four groups, so its registers sit halfway
# between group 0's and group 3's pins, where both ends are equally far.
set middle [expr {($core_left + $core_right) / 2.0}]
set half_width [expr {$::env(SETTINGS_REGISTER_SPAN) / 2.0}]
set settings_registers {}
foreach inst [$block getInsts] {
  if {[string match "u_csr.cfg_*" [string map {\\ ""} [$inst getName]]]} {
    lappend settings_registers $inst
  }
}
if {[llength $settings_registers] == 0} {
  error "floorplan: no settings bus registers"
}
set settings_region [odb::dbRegion_create $block settings_registers]
$settings_region setRegionType INCLUSIVE
odb::dbBox_create $settings_region [expr {round(($middle - $half_width) * $dbu)}] [lindex $box_y 0] \
  [expr {round(($middle + $half_width) * $dbu)}] [lindex $box_y 1]
set settings_group [odb::dbGroup_create $settings_region settings_registers]
foreach inst $settings_registers {
  $settings_group addInst $inst
}
puts "floorplan: [llength $settings_registers] settings bus registers held at x [expr {$middle - $half_width}] to [expr {$middle + $half_width}] um"

# distribution bus and frame strobe registers halfway to each group
# The bus crosses the band in two stages, from the source registers beside
# the reorder buffer to the port registers and from them to the group's
# pins. Each group's port registers are held halfway between the top region
# and the middle of the group's pin span, so both stages get the same wire.
set pin_middle [expr {($::env(GROUP_PINS_FROM) + $::env(GROUP_PINS_TO)) / 2.0}]
set half_width [expr {$::env(DIST_REGISTER_SPAN) / 2.0}]
set dist_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_distributor\.dist_(data|valid|kind|error|stream)\[(\d+)\]} $name -> field bit]} {
    set index [expr {$field eq "data" ? $bit / 64 : ($field eq "stream" ? $bit / 2 : $bit)}]
  } elseif {![regexp {^u_drift_servo\.servo_frame\[(\d+)\]} $name -> index]} {
    continue
  }
  dict lappend dist_registers $index $inst
}
foreach group $groups x $group_x {
  regexp {(\d+)$} [$group getName] -> index
  if {![dict exists $dist_registers $index]} {
    error "floorplan: no distribution bus registers for [$group getName]"
  }
  set pins_x [expr {$x + $pin_middle}]
  set edge [expr {$pins_x < $region_left ? $region_left : $region_right}]
  set center [expr {($pins_x + $edge) / 2.0}]
  set dist_region [odb::dbRegion_create $block dist_registers_$index]
  $dist_region setRegionType INCLUSIVE
  odb::dbBox_create $dist_region [expr {round(($center - $half_width) * $dbu)}] [lindex $box_y 0] \
    [expr {round(($center + $half_width) * $dbu)}] [lindex $box_y 1]
  set dist_group [odb::dbGroup_create $dist_region dist_registers_$index]
  foreach inst [dict get $dist_registers $index] {
    $dist_group addInst $inst
  }
  puts "floorplan: [llength [dict get $dist_registers $index]] bus registers of [$group getName] held at x [format %.1f [expr {$center - $half_width}]] to [format %.1f [expr {$center + $half_width}]] um"
}

# channels between the groups kept free of cells
# With the AXI registers beside the base pins, the port buffers and repair
# buffers crowding over the west channel spill into it, and its 12 um mouth
# then has fewer tracks than the nets that leave it. The end and tap cells
# at the rows' ends stay outside the blockages.
set channel_blockages 0
foreach {left right} [list [expr {[lindex $group_x 0] + $group_width}] [lindex $group_x 1] \
                           [expr {[lindex $group_x 2] + $group_width}] [lindex $group_x 3]] {
  odb::dbBlockage_create $block [expr {round(($left + $::env(CHANNEL_CAP_WIDTH)) * $dbu)}] [$core yMin] \
    [expr {round(($right - $::env(CHANNEL_CAP_WIDTH)) * $dbu)}] [expr {round($band_bottom * $dbu)}]
  incr channel_blockages
}
puts "floorplan: $channel_blockages channels between groups blocked for placement"

# rows under the groups for the video port buffers
# The groups stand high enough above the core's lower edge to leave rows,
# outside their halo, that the cutting of rows around macros takes away. They
# are put back under each group, with an end cell at each end and a tap cell
# every TAP_DISTANCE, so that the buffers of the top's video ports lie between
# the group's pins and the top's.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set group_floor [expr {round(($::env(GROUP_BOTTOM) - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set templates {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set top [expr {[lindex $origin 1] + [[$row getSite] getHeight]}]
  if {[lindex $origin 0] == [$core xMin] && $top <= $group_floor} {
    lappend templates $row
  }
}
if {[llength $templates] == 0} {
  error "floorplan: no row fits under the groups"
}
set added_rows 0
set added_taps 0
foreach group $groups x $group_x {
  set site [[lindex $templates 0] getSite]
  set site_width [$site getWidth]
  set left [expr {int(ceil(($x * $dbu - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
  set sites [expr {int(floor(($x + $group_width) * $dbu - $left) / $site_width)}]
  foreach template $templates {
    set y [lindex [$template getOrigin] 1]
    set name "ROW_[$group getName]_$y"
    odb::dbRow_create $block $name $site $left $y [$template getOrient] HORIZONTAL $sites $site_width
    incr added_rows
    set last [expr {$left + ($sites * $site_width) - $tap_width}]
    set positions [list $left $last]
    for {set tap [expr {$left + round($::env(TAP_DISTANCE) * $dbu)}]} {$tap < $last - $tap_width} \
        {set tap [expr {$tap + round($::env(TAP_DISTANCE) * $dbu)}]} {
      lappend positions [expr {(($tap - $left) / $site_width) * $site_width + $left}]
    }
    foreach position $positions {
      set inst [odb::dbInst_create $block $tap_master "TAP_UNDER_[$group getName]_${y}_$position"]
      $inst setOrient [$template getOrient]
      $inst setLocation $position $y
      $inst setPlacementStatus FIRM
      incr added_taps
    }
  }
}
puts "floorplan: $added_rows rows under the groups, with $added_taps end and tap cells"
