source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pin channels
# The tree, the clock gates and the hold cells of the SRAM inputs come into
# the channels after placement, so the placer fills them only to a lower
# density. The blockages hold for global placement only, since the
# legalizer takes the fixed end and tap cells under them for faults.
set channel_blockages {}
if {[info exists ::env(CHANNEL_DENSITY)]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  source $::env(FLOW_DIR)/regions_$::env(DESIGN).tcl
  dict for {name region} $regions {
    if {[string match channel_* $name]} {
      set blockage [odb::dbBlockage_create $block {*}[lmap value $region {expr {round($value * $dbu)}}]]
      $blockage setMaxDensity $::env(CHANNEL_DENSITY)
      lappend channel_blockages $blockage
    }
  }
}

# first placement, for the scan order
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental \
  -density $::env(PLACE_DENSITY)
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# port buffers
# A group's output registers drive through the scan flops' inverters, which
# are too weak for the top's wire and load beyond the edge, and the group's
# reset input fans out into logic, so every port that switches gets a buffer.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# The clock gates' test enable is constant under the case analysis of both
# modes, which hides its slew from repair, so the analysis is lifted while
# the nets are repaired. The margin covers what routing adds to the estimate.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_checks.tcl
source $::env(FLOW_DIR)/place_reports.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
