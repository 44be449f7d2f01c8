set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]
lassign $core_box core_left core_bottom core_right core_top

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient] [[$inst getMaster] getName]]
}
set macros [lsort -real -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]

set regions [dict create \
  north [list $core_left $row_top $core_right $core_top] \
  south [list $core_left $core_bottom $core_right $row_bottom]]
set pair 0
foreach {west east} $macros {
  lassign $west - west_bottom west_right west_top
  lassign $east east_left - east_right
  dict set regions channel_$pair [list $west_right $west_bottom $east_left $west_top]
  if {[lindex $east 5] eq "fakeram_256x64"} {
    dict set regions beside_start [list [lindex $west 0] $row_bottom $east_right $west_bottom]
  }
  incr pair
}
dict set regions sram_row [list $core_left $row_bottom $core_right $row_top]
