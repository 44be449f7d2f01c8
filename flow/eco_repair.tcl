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
proc setup_misses {} {
  expr {[sta::worst_slack -max] < 0}
}
proc hold_misses {} {
  expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN) / 2.0}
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
set slew_margin $::env(REPAIR_SLEW_MARGIN)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set electrical [electrical_miss_nets $slew_margin]
puts "eco: setup [setup_misses], hold [hold_misses], slew or capacitance on [llength $electrical] nets"

if {[setup_misses] || [hold_misses] || [llength $electrical]} {
  set before [snapshot $block]
  remove_fillers
  global_route -start_incremental
  for {set round 1} {$round <= 3} {incr round} {
    if {[setup_misses]} {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::frozen_repair_options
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
  legalize_changes $block $before
  route_changes $block $before {}
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/stage_checks.tcl
  check_placement -verbose
  set spef $::env(OUTPUT_SPEF)
  extract_and_read $spef
  puts "eco: extracted: slew or capacitance on [llength [electrical_miss_nets]] nets at the limit, [llength [electrical_miss_nets $slew_margin]] within the margin"
}
# thin AXI input ends
# Sign-off's extraction and the flat check's earlier clock arrival read the
# AXI inputs about 11 ps lower at FF than this stage does. Each AXI input end
# under its own floor at FF gets one delay cell in front of its register, on
# the extracted wires, and the pass repeats until none is left.
proc thin_axi_ends {floor} {
  set ends {}
  foreach path [find_timing_paths -from [get_ports -filter "direction == input" axi_*] -path_delay min \
      -corner ff -group_path_count 1000 -endpoint_path_count 1] {
    if {1e12 * [$path slack] < $floor} {
      lappend ends [$path pin]
    }
  }
  return $ends
}

set hold_floor $::env(AXI_HOLD_FLOOR)
set delay_cell $::env(AXI_HOLD_CELL)
set dbu [$block getDefUnits]
set padded 0
set thin [thin_axi_ends $hold_floor]
for {set round 1} {[llength $thin]} {incr round} {
  if {$round > 3} {
    error "eco: [llength $thin] AXI input ends still under $hold_floor ps of hold at FF"
  }
  set before [snapshot $block]
  remove_fillers
  global_route -start_incremental
  foreach pin $thin {
    set register [sta::sta_to_db_inst [$pin instance]]
    lassign [$register getLocation] x y
    $register setDoNotTouch 0
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name axi_hold \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $register setDoNotTouch 1
  }
  incr padded [llength $thin]
  puts "eco: pass $round: [llength $thin] AXI input ends under $hold_floor ps at FF, one $delay_cell each"
  legalize_changes $block $before
  route_changes $block $before {}
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/stage_checks.tcl
  check_placement -verbose
  set spef $::env(OUTPUT_SPEF)
  extract_and_read $spef
  set thin [thin_axi_ends $hold_floor]
}
puts "eco: $padded delay cells on thin AXI input ends, floor $hold_floor ps at FF"

if {$spef ne $::env(OUTPUT_SPEF)} {
  file copy -force $spef $::env(OUTPUT_SPEF)
}

# reports against the revision's own constraints, where the repair ran on flow-only margins
if {[info exists ::env(FUNC_SDC)]} {
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
  }
}

source $::env(FLOW_DIR)/route_reports.tcl
report_port_slack $::env(REPORTS_DIR)/2_repair_ports.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
