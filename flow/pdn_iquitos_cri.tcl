source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells of the top, and the mesh over the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 \
  -pitch $::env(PDN_M7_PITCH) -offset 2.0
# M8 carries no signals at the top, so its straps stand 3.5 um apart, VSS
# and VDD in turn, with VSS straps under both bump rows (38 and 108 um, which
# are ten pitches apart) and VDD straps 3.5 um to either side of them. At a
# 20 um pitch a bump sat up to 10 um along its thin M9 strap from the first
# M8 strap of its rail, and the VSS drop reached 2.84% beside the reorder
# SRAMs.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.9 \
  -pitch $::env(PDN_M8_PITCH) -offset 1.92
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 \
  -pitch $::env(PDN_M9_PITCH) -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default cut pitch break the V6 spacing rule and the M8 to M9
# array breaks the wide-wire rules, so both are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# groups, whose supply pins are their M6 straps
define_pdn_grid -name group -macro -cells stream_group -halo {0 0 0 0}
add_pdn_connect -grid group -layers {M6 M7} -cut_pitch 0.078

# reorder srams, supply pins are M4 stripes
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The top is fed at its bumps, which sign-off takes as the sources, so its
# grid has no pins of its own.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(OUTPUT_DB)
