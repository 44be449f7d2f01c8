set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $::env(FLOW_DIR)/scan_domains.tcl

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

# the load of a net that leads to a port, itself or through buffers
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq [$port getName]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]
        && [port_load [[$inst findITerm Y] getNet] $port] ne {}} {
      return $iterm
    }
  }
  return {}
}

# chains as placement stitched them
# A chain keeps its head, the net that feeds its first scan input behind the
# port buffer, and its tail, the load that leads to its scan output.
set chains {}
set index $::env(SCAN_PORT_OFFSET)
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set si [next_scan_input [$scan_in getNet]]
  if {$si eq {}} {
    error "scan: chain $index reaches no scan input"
  }
  set head [$si getNet]
  set flops {}
  while {$si ne {}} {
    set inst [$si getInst]
    lappend flops $inst
    set output [[$inst findITerm QN] getNet]
    set si [next_scan_input $output]
  }
  set tail [port_load $output $scan_out]
  if {$tail eq {}} {
    error "scan: chain $index does not reach scan_out\[$index\]"
  }
  dict set chains $index [list $clock $head $tail $flops]
  incr index
}

# take the chains apart
foreach {index chain} $chains {
  lassign $chain - - tail flops
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
}

# order by clock leaf
# The flops of a domain are grouped by the net at their clock pin, so that a
# link within one leaf has no skew to cover. Leaves are cut into columns by
# x, one per chain, and every column is walked in rows of about 10 um,
# alternating direction. Within a leaf each flop is followed by its nearest.
proc leaf_order {flops count} {
  global dbu
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set entries {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set size [llength $members]
    lappend entries [list [expr {$x / $size}] [expr {$y / $size}] $members]
  }
  set entries [lsort -integer -index 0 $entries]
  set per_column [expr {[llength $flops] / double($count)}]
  set band [expr {10 * $dbu}]
  set columns {}
  set column {}
  set taken 0
  foreach entry $entries {
    lappend column $entry
    incr taken [llength [lindex $entry 2]]
    if {$taken >= $per_column * ([llength $columns] + 1) - [llength [lindex $entry 2]] / 2.0} {
      lappend columns $column
      set column {}
    }
  }
  if {[llength $column]} {
    lappend columns $column
  }
  set order {}
  set position {}
  foreach column $columns {
    set rows {}
    foreach entry $column {
      dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
    }
    set direction -increasing
    foreach row [lsort -integer [dict keys $rows]] {
      foreach entry [lsort -integer $direction -index 0 [dict get $rows $row]] {
        set left [lindex $entry 2]
        if {$position eq {}} {
          set position [[lindex $left 0] getLocation]
        }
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
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
  }
  return $order
}

# stitch again, each chain keeping its length
set domains {}
foreach {index chain} $chains {
  dict lappend domains [lindex $chain 0] $index
}
set links 0
set leaf_links 0
dict for {clock indices} $domains {
  set flops {}
  foreach index $indices {
    lappend flops {*}[lindex [dict get $chains $index] 3]
  }
  set order [leaf_order $flops [llength $indices]]
  foreach index $indices {
    lassign [dict get $chains $index] - head tail flops
    set length [llength $flops]
    set chain_order [end_on_safe_flop [lrange $order 0 [expr {$length - 1}]]]
    set order [lrange $order $length end]
    set previous $head
    set previous_leaf {}
    foreach inst $chain_order {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne {}} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr leaf_links
        }
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    $tail connect $previous
    puts "scan: chain $index on $clock, $length flops by clock leaf"
  }
}
puts "scan: $leaf_links of $links links within one clock leaf"

# buffers left without loads
set removed 0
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
