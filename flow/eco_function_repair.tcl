set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_frozen.tcl
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set spef $::env(INPUT_SPEF)

set block [ord::get_db_block]
puts "eco: [hold_clock_tree $block] clock cells and registers held"

# repair with the tree frozen
# Repair may size, add and remove data cells only. The tool hook gives the
# repair options that keep it off the clock tree and the registers.
source $::env(ECO_REPAIR_HOOK)
# Hold within half its margin is mended, as in the base's repair stage,
# because sign-off extracts the wires again.
set test_ports [get_ports {scan_en test_mode}]
# setup margin of the ECO's repair, and options of its later rounds
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
set eco_round_options [expr {[info exists ::env(ECO_ROUND_OPTIONS)] ? $::env(ECO_ROUND_OPTIONS) : ""}]
proc setup_misses {} {
  expr {[sta::worst_slack -max] < 0}
}
proc hold_misses {} {
  expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN) / 2.0}
}

# A repair that closes a near miss resizes cells across the block. With
# ECO_RESTORE_FLOOR set, each base cell that the repair resized takes its
# release 1.0 size again, those with the most slack first, where setup stays
# at or above the floor and hold at or above half its margin.
proc restore_sizes {block before} {
  if {![info exists ::env(ECO_RESTORE_FLOOR)] || $::env(ECO_RESTORE_FLOOR) eq ""} {
    return
  }
  set floor [expr {min($::env(ECO_RESTORE_FLOOR), [sta::worst_slack -max])}]
  set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN) / 2.0, [sta::worst_slack -min])}]
  set resized {}
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match "$::env(ECO_PREFIX)_*" $name]} continue
    set old [lindex [dict get $before $name] 1]
    if {$old eq [[$inst getMaster] getName]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend resized [list $slack $name $old]
  }
  set restored 0
  foreach item [lsort -real -decreasing -index 0 $resized] {
    lassign $item slack name old
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    set location [$inst getLocation]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
    if {[sta::worst_slack -max] < $floor || [sta::worst_slack -min] < $hold_floor} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$now] 0]
    } else {
      incr restored
    }
  }
  # Sizing shifts neighbours to keep the rows legal. Each base cell of its
  # release 1.0 size goes back to its release 1.0 place, and legalisation
  # moves the cells that changed around it.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match "$::env(ECO_PREFIX)_*" $name]} continue
    lassign [dict get $before $name] location old
    if {$old ne [[$inst getMaster] getName] || $location eq [$inst getLocation]} continue
    $inst setOrient [dict get $::orients $name]
    $inst setLocation {*}$location
    incr shifted
  }
  puts "eco: $restored of [llength $resized] resized base cells take their release 1.0 size again (setup floor [format %.1f $floor] ps), $shifted more their place"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# nets with a slew or capacitance miss, judged with the test controls free
# With a margin, slew is judged against the limit less the margin, because
# sign-off's extraction reads hold cells on long wires a little slower.
proc electrical_miss_nets {{margin 0}} {
  unset_case_analysis $::test_ports
  set_max_transition [expr {$::slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_transition $::no_slew_limit [current_design]
  set_case_analysis 0 $::test_ports
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^\s*(\S+)\s} $line -> name]} {
      error "eco: unparsed violator line: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: violator $name is no pin"
    }
    if {[$pin is_top_level_port]} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
      set net [sta::sta_to_db_net [$pin net]]
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc repair_electrical {block nets margin} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $nets} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis $::test_ports
  set_max_transition [expr {$::slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  repair_design
  set_max_transition $::no_slew_limit [current_design]
  set_case_analysis 0 $::test_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The limit is the libraries', and a design limit far above it lets theirs
# rule again after a judgement with the margin.
set slew_limit [sta::max_slew_check_limit]
set no_slew_limit [expr {100.0 * $slew_limit}]
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0}]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set electrical [electrical_miss_nets $slew_margin]
puts "eco: setup [setup_misses], hold [hold_misses], slew or capacitance on [llength $electrical] nets"

if {[setup_misses] || [hold_misses] || [llength $electrical]} {
  set before [snapshot $block]
  set ::orients [dict create]
  foreach inst [$block getInsts] {
    dict set ::orients [$inst getName] [$inst getOrient]
  }
  remove_fillers
  global_route -start_incremental

  # The ECO's own cells come at their synthesis sizes and drive moved loads.
  # They are sized first, every other cell held (with ECO_SIZE_DRIVERS = 1 the
  # base cells that drive them too), so that the base's cells change only where
  # that cannot mend a path.
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![string match "$::env(ECO_PREFIX)_*" [$inst getName]]} continue
    dict set free [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {!$::env(ECO_SIZE_DRIVERS)} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set free [[$other getInst] getName] 1
        }
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_gate_cloning {*}$::frozen_repair_options
  repair_timing -setup -setup_margin $::eco_setup_margin {*}$::frozen_repair_options
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max -digits 1
  puts "eco: [llength [changed_insts $block $before]] cells changed after sizing the ECO's own cells"
  for {set round 1} {$round <= 3} {incr round} {
    if {[setup_misses]} {
      repair_timing -setup -setup_margin $::eco_setup_margin {*}$::eco_round_options {*}$::frozen_repair_options
    }
    if {[hold_misses]} {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::frozen_repair_options
    }
    set electrical [electrical_miss_nets $slew_margin]
    if {[llength $electrical]} {
      repair_electrical $block $electrical $slew_margin
    }
    set left [llength [electrical_miss_nets $slew_margin]]
    puts "eco: round $round: setup [setup_misses], hold [hold_misses], slew or capacitance on $left nets"
    if {![setup_misses] && ![hold_misses] && !$left} break
  }
  restore_sizes $block $before
  legalize_changes $block $before
  route_changes $block $before {}
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/stage_checks.tcl
  check_placement -verbose
  set spef $::env(OUTPUT_SPEF)
  extract_and_read $spef
  puts "eco: extracted: slew or capacitance on [llength [electrical_miss_nets]] nets at the limit, [llength [electrical_miss_nets $slew_margin]] within the margin"
}
if {$spef ne $::env(OUTPUT_SPEF)} {
  file copy -force $spef $::env(OUTPUT_SPEF)
}

source $::env(FLOW_DIR)/route_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
