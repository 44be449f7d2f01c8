set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_frozen.tcl
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set db [ord::get_db]

# netlist change from the matching step
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc eco_net {name} {
  touch [odb::dbNet_create $::block $name]
}
proc eco_cell {name master x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: $name/$pin or net $net_name not found"
  }
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  # A held net (the I/O ECO revision holds its clock nets) takes the new pin and
  # is held again; the clock tree's cells stay as they are.
  set old [$iterm getNet]
  set held [list]
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch 1
  }
  touch $net
}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

set before [snapshot $block]
remove_fillers
global_route -start_incremental
source $::env(ECO_CHANGES)
global_connect
puts "eco: [hold_clock_tree $block] clock cells and registers held"

# nets left without pins go
set routed {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend routed $net
  }
}
puts "eco: [llength [changed_insts $block $before]] cells added, [llength $routed] nets changed"

# new cells beside their fan-in and fan-out, the base's cells locked
legalize_changes $block $before
route_changes $block $before $routed
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/stage_checks.tcl
check_placement -verbose

extract_and_read $::env(OUTPUT_SPEF)
source $::env(FLOW_DIR)/route_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
