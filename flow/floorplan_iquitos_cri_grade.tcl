# AXI registers beside the base pins
# The grade has no I/O ECO, so the registers that the level's floorplan holds
# under the ECO's centered pins move to the band over the base pin span.
set region [$block findRegion axi_registers]
if {$region eq "NULL"} {
  error "floorplan: no axi_registers region"
}
set box [lindex [$region getBoundaries] 0]
lassign [split $::env(AXI_PINS) -] pins_from pins_to
set margin $::env(AXI_REGISTER_MARGIN)
set old_box [list [$box xMin] [$box xMax]]
$box setXMin [expr {round(($pins_from - $margin) * $dbu)}]
$box setXMax [expr {round(($pins_to + $margin) * $dbu)}]
puts "floorplan: AXI registers held at x [expr {$pins_from - $margin}] to [expr {$pins_to + $margin}] um, was [lmap value $old_box {expr {$value / double($dbu)}}] um"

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
    if {[string match "group_rst_n\\\[$index\\\]*" [$inst getName]]} {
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
  puts "floorplan: [[lindex $registers 0] getName] held within $reach um of [$group getName]/rst_n"
}
