# The clock tree of the base stays as it is: its nets, the cells that drive
# them and every register and clock gate on them are held, so that neither
# repair nor legalisation touches a clock cell or a flop.
proc hold_clock_tree {block} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      dict set held [$iterm getInst] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set held $inst 1
    }
  }
  foreach inst [dict keys $held] {
    $inst setDoNotTouch 1
  }
  return [dict size $held]
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc changed_insts {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  return $changed
}

# Only new, resized and deliberately moved cells are legalised: every other
# cell is locked, so that the placer does not push the base's cells aside.
proc legalize_changes {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    if {[lindex [dict get $before $name] 0] ne [$inst getLocation]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets of new, moved or resized cells, and the given ones, are routed again
proc route_changes {block before nets} {
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst [changed_insts $block $before] {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUTPUT_DB)]]_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# worst slack of the ECO's port paths at each corner
proc report_port_slack {file} {
  set out [open $file w]
  foreach corner $::env(CORNERS) {
    foreach {name direction ports} [list \
        axi_inputs -from [get_ports -filter "direction == input" axi_*] \
        axi_outputs -to [get_ports -filter "direction == output" axi_*] \
        vid_outputs -to [get_ports vid_*]] {
      foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths $direction $ports -path_delay $delay -corner $corner \
            -group_path_count 1 -endpoint_path_count 1] {
          set slack [expr {1e12 * [$path slack]}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts $out [format "%-3s %-12s %-5s %8.1f ps" $corner $name [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
      }
    }
  }
  close $out
}
