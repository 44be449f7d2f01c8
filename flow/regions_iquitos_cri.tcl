set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]
lassign $core_box core_left core_bottom core_right core_top

set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stream_group"} continue
  set box [$inst getBBox]
  lappend groups [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}
set groups [lsort -real -index 0 $groups]
set band_bottom [lindex $groups 0 3]

set regions [dict create band [list $core_left $band_bottom $core_right $core_top]]
dict set regions channel_west [list [lindex $groups 0 2] $core_bottom [lindex $groups 1 0] $band_bottom]
dict set regions top_region [list [lindex $groups 1 2] $core_bottom [lindex $groups 2 0] $band_bottom]
dict set regions channel_east [list [lindex $groups 2 2] $core_bottom [lindex $groups 3 0] $band_bottom]
