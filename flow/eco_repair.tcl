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
# Repair may size, add and remove data cells only: cell moves, register
# copies and the repair's own changes to the clock tree are switched off.
# Hold within half its margin is mended, as in the base's repair stage,
# because sign-off extracts the wires again.
set test_ports [get_ports {scan_en test_mode}]
proc setup_misses {} {
  expr {[sta::worst_slack -max] < 0}
}
proc hold_misses {} {
  expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN) / 2.0}
}

# nets with a slew or capacitance miss, judged with the test controls free
proc electrical_miss_nets {} {
  unset_case_analysis $::test_ports
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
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

proc repair_electrical {block nets} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $nets} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis $::test_ports
  repair_design
  set_case_analysis 0 $::test_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set electrical [electrical_miss_nets]
puts "eco: setup [setup_misses], hold [hold_misses], slew or capacitance on [llength $electrical] nets"

if {[setup_misses] || [hold_misses] || [llength $electrical]} {
  set before [snapshot $block]
  remove_fillers
  global_route -start_incremental
  for {set round 1} {$round <= 3} {incr round} {
    if {[setup_misses]} {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -skip_last_gasp -skip_cell_moves -copy_registers off
    }
    if {[hold_misses]} {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -skip_last_gasp -skip_cell_moves -copy_registers off
    }
    set electrical [electrical_miss_nets]
    if {[llength $electrical]} {
      repair_electrical $block $electrical
    }
    set left [llength [electrical_miss_nets]]
    puts "eco: round $round: setup [setup_misses], hold [hold_misses], slew or capacitance on $left nets"
    if {![setup_misses] && ![hold_misses] && !$left} break
  }
  legalize_changes $block $before
  route_changes $block $before {}
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/stage_checks.tcl
  check_placement -verbose
  set spef $::env(OUTPUT_SPEF)
  extract_and_read $spef
  puts "eco: extracted: slew or capacitance on [llength [electrical_miss_nets]] nets"
}
if {$spef ne $::env(OUTPUT_SPEF)} {
  file copy -force $spef $::env(OUTPUT_SPEF)
}

source $::env(FLOW_DIR)/route_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
