source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# sram clock pins leave the tree build
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They are joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW)

# srams onto the nearest register leaf
# A leaf behind a clock gate would gate the SRAM, so only leaves that reach
# the clock port through buffers alone are taken.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne {} && [ungated $net]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
foreach entry $sram_clocks {
  lassign $entry inst root
  lassign [[$inst findITerm clk] getAvgXY] - x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "cts: [$inst getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# constraints again, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# timing repair, with the delay cells free for hold
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/cts_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
