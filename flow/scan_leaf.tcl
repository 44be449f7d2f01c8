set block [ord::get_db_block]
set dbu [$block getDefUnits]


proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the one scan input that a net reaches, through buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      return $iterm
    }
    if {$pin eq "A" && [is_buffer $inst]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# chains as placement stitched them
# Placement pulled each chain's first and last flop toward its ports and
# buffered their port nets, so these two keep their places in the chain and
# only the flops between them are ordered again.
set chains {}
set index $::env(SCAN_PORT_OFFSET)
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  set si [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {$si eq {}} {
    error "scan: chain $index reaches no scan input"
  }
  set flops {}
  while {$si ne {}} {
    set inst [$si getInst]
    lappend flops $inst
    set si [next_scan_input [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    error "scan: chain $index holds [llength $flops] flops"
  }
  dict set chains $index $flops
  incr index
}

# order by clock leaf
# The flops between the ends are grouped by the net at their clock pin, so
# that a link within one leaf has no skew to cover. Leaves are walked in rows
# of about 10 um from the first flop's row, alternating direction, and within
# a leaf each flop is followed by the nearest one.
proc leaf_order {first flops} {
  global dbu
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set band [expr {10 * $dbu}]
  set rows {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set size [llength $members]
    dict lappend rows [expr {$y / $size / $band}] [list [expr {$x / $size}] $members]
  }
  set rows_in_order [lsort -integer [dict keys $rows]]
  lassign [$first getLocation] first_x first_y
  if {abs($first_y / $band - [lindex $rows_in_order end]) < abs($first_y / $band - [lindex $rows_in_order 0])} {
    set rows_in_order [lreverse $rows_in_order]
  }
  set position [list $first_x $first_y]
  set order {}
  foreach row $rows_in_order {
    set entries [lsort -integer -index 0 [dict get $rows $row]]
    set west [lindex $entries 0 0]
    set east [lindex $entries end 0]
    if {abs([lindex $position 0] - $east) < abs([lindex $position 0] - $west)} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      set left [lindex $entry 1]
      while {[llength $left]} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i] getLocation] fx fy
          set distance [expr {abs($fx - [lindex $position 0]) + abs($fy - [lindex $position 1])}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set position [$inst getLocation]
        set left [lreplace $left $best $best]
      }
    }
  }
  return $order
}

# stitch the flops between the ends again
set links 0
set leaf_links 0
set removed 0
dict for {index flops} $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set order [concat [list $first] [leaf_order $first [lrange $flops 1 end-1]] [list $last]]
  foreach inst [lrange $flops 1 end] {
    [$inst findITerm SI] disconnect
  }
  set previous {}
  foreach inst $order {
    if {$previous ne {}} {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      incr links
      if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
        incr leaf_links
      }
    }
    set previous $inst
  }
  puts "scan: chain $index, [llength $order] flops by clock leaf"
}
puts "scan: $leaf_links of $links links within one clock leaf"

# buffers left without loads
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan: $removed buffers without loads removed"
