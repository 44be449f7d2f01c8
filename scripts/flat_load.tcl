# flat design of one mode and corner, linked from the level netlists

foreach name {CHECK_LEFS CHECK_LIBS TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(TOP_NETLIST) $::env(GROUP_NETLIST) \
    $::env(TOP_SPEF) $::env(GROUP_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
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
link_design -hier iquitos_cri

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
  set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {$net ne ""} {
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
