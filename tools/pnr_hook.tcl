set_effort normal

# estimates taken from the extraction rules, so that the tree, placement and
# repair see the delays that extraction will give
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# hold repair at the ends under the margin alone
# Once one end misses the margin, the tool's hold repair also pads the ends
# that meet it narrowly, which the flow's margins do not ask for.
if {[info procs ::tool_repair_timing] eq {}} {
  rename ::repair_timing ::tool_repair_timing
  proc ::repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list ::tool_repair_timing {*}$args]
  }
}
