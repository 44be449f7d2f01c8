# clock of every register on a scan clock
set clock_domain {}
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  if {[dict exists $clock_domain $clock]} continue
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# first stages of synchronizers
# A flop named stage1, or whose data comes through buffers alone from an
# input port or from a register on another clock, is the first stage of a
# synchronizer and never ends a chain.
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

# move the last flop that is no first stage to the end of a chain
proc end_on_safe_flop {order} {
  set i [expr {[llength $order] - 1}]
  while {$i > 0 && [first_stage [lindex $order $i]]} {
    incr i -1
  }
  set last [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $last]]
}
