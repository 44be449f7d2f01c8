# flat design of one mode and corner, linked from the level netlists

# The place and route tool builds its netlist on the LEF views and keeps the
# hierarchy only when told to, which read_spef -path needs. OpenSTA links from
# Liberty alone and keeps the hierarchy anyway.
set with_views [expr {[info commands read_lef] ne ""}]
set inputs {CHECK_LIBS TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF SDC}
if {$with_views} {
  lappend inputs CHECK_LEFS
}
set files {}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  lappend files {*}$::env($name)
}
foreach file $files {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  sta::set_thread_count $::env(CHECK_THREADS)
}

if {$with_views} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# group instances, as the top netlist names them
set netlist [open $::env(TOP_NETLIST)]
set text [read $netlist]
close $netlist
set group_instances [regexp -all -inline -line {^\s*stream_group\s+(\S+)\s*\(} $text]
set group_instances [lsort [lmap {match name} $group_instances {string trimleft $name \\}]]
unset text
if {[llength $group_instances] != 4} {
  error "flat timing: expected 4 stream_group instances in $::env(TOP_NETLIST), found [llength $group_instances]"
}

read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$with_views} {
  link_design -hier iquitos_cri
} else {
  link_design iquitos_cri
}

# parasitics are read again after the constraints, because a load that the
# constraints set is timed wrongly until the next read
proc read_parasitics {instances} {
  read_spef $::env(TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(GROUP_SPEF)
  }
}
read_parasitics $group_instances
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $group_instances

# every loaded net must carry parasitics
# Drivers whose nets have no load (unread adder outputs and unread input bits)
# have no wires to extract and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\n\s*Found} $annotation -> listed names]} {
  error "flat timing: cannot read the parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength [split [string trim $names] \n]] != $listed && $listed > 0} {
  error "flat timing: the annotation report lists a different number of drivers than it counts"
}
