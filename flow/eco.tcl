set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set spef $::env(INPUT_SPEF)

# repair on the routed wires
# Estimates and extraction part most on the clock nets and on short port
# paths, so ends that still miss after routing are mended here and only the
# changed nets are routed again.
# Hold is mended at every end under its margin, and only there, because
# sign-off extracts the wires again and reads them a few ps apart.
# Nets that switch only in test are constant under both modes' case
# analysis, so slew and capacitance are judged with the analysis lifted.
# The slew repair reaches only the nets that miss: a repair of every net
# would rebuffer long wires that meet their limits, and did so on the video
# outputs at the cost of 270 ps of setup.
set test_ports [get_ports {scan_en test_mode}]

proc setup_misses {} {
  expr {[sta::worst_slack -max] < 0}
}
proc hold_misses {} {
  expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}
}

# nets with a slew or capacitance miss, by the pins that the timer names
# With a margin, slew is judged and repaired against the limit less the
# margin, since the repair estimates the wires that it changes.
proc electrical_miss_nets {{margin 0}} {
  unset_case_analysis $::test_ports
  if {$margin > 0} {
    set_max_transition [expr {$::slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  if {$margin > 0} {
    set_max_transition $::no_slew_limit [current_design]
  }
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
    set net [sta::sta_to_db_net [$pin net]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc repair_electrical {nets margin} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $nets} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis $::test_ports
  if {$margin > 0} {
    set_max_transition [expr {$::slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  }
  repair_design
  if {$margin > 0} {
    set_max_transition $::no_slew_limit [current_design]
  }
  set_case_analysis 0 $::test_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The limit is the libraries' (the constraints set none), and a design
# limit far above it lets theirs rule again after a margined judgement.
set slew_limit [sta::max_slew_check_limit]
set no_slew_limit [expr {100.0 * $slew_limit}]
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0}]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set electrical [electrical_miss_nets $slew_margin]
puts "eco: setup [setup_misses], hold [hold_misses], slew or capacitance on [llength $electrical] nets"

if {[setup_misses] || [hold_misses] || [llength $electrical]} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  # Hold cells can drive long wires and miss slew, and slew buffers take
  # delay from hold paths, so the repairs take turns until none is needed.
  for {set round 1} {$round <= 3} {incr round} {
    if {[setup_misses]} {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
    if {[hold_misses]} {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
    set electrical [electrical_miss_nets $slew_margin]
    if {[llength $electrical]} {
      repair_electrical $electrical $slew_margin
    }
    set left [llength [electrical_miss_nets $slew_margin]]
    puts "eco: round $round: setup [setup_misses], hold [hold_misses], slew or capacitance on $left nets"
    if {![setup_misses] && ![hold_misses] && !$left} break
  }
  detailed_placement

  # nets of new, moved or resized cells lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/stage_checks.tcl
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(OUTPUT_SPEF)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco: extracted: slew or capacitance on [llength [electrical_miss_nets]] nets at the limit, [llength [electrical_miss_nets $slew_margin]] within the margin"
}
if {$spef ne $::env(OUTPUT_SPEF)} {
  file copy -force $spef $::env(OUTPUT_SPEF)
}

source $::env(FLOW_DIR)/route_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
