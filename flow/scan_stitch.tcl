set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first stages of synchronizers
# A flop named stage1, or whose data comes through buffers alone from an
# input port or from a register on another clock, is the first stage of a
# synchronizer and never ends a chain.
set clock_domain {}
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  if {[dict exists $clock_domain $clock]} continue
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
proc first_stage {inst} {
  global clock_domain
  if {[regexp {(^|[./])stage1(\[|\$|$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      set name [$driver getName]
      return [expr {[dict exists $clock_domain $name]
        && [dict get $clock_domain $name] ne [dict get $clock_domain [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# flops by clock domain
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $clock_domain [$inst getName]]} {
    error "scan: [$inst getName] is on no scan clock"
  }
  dict lappend flops_of [dict get $clock_domain [$inst getName]] $inst
}

# chains by location
# Each domain is cut into columns by x, one per chain, and every column is
# walked in rows of about 10 um, alternating direction.
set chain_of_clock {}
set index $::env(SCAN_PORT_OFFSET)
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  dict lappend chain_of_clock $clock $index
  incr index
}
set stitched 0
dict for {clock chains} $chain_of_clock {
  set flops {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set per_chain [expr {int(ceil($count / double([llength $chains])))}]
  set band [expr {10 * $dbu}]
  foreach chain $chains {
    set column [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set rows {}
    foreach flop $column {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    set direction -increasing
    foreach row [lsort -integer [dict keys $rows]] {
      foreach flop [lsort -integer $direction -index 0 [dict get $rows $row]] {
        lappend order [lindex $flop 2]
      }
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    set i [expr {[llength $order] - 1}]
    while {$i > 0 && [first_stage [lindex $order $i]]} {
      incr i -1
    }
    set last [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $last

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && $old ne [$scan_in getNet]} {
      foreach iterm [$old getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr stitched [llength $order]
  }
}
puts "scan: $stitched flops stitched"
