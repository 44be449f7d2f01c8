export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# Slew margin of the repair stage, in percent of the limit. Hold cells that
# drive the long wires to the AXI read-data registers read up to 11% slower
# in sign-off's extraction than in the flow's.
export REPAIR_SLEW_MARGIN = 15
# flow-only constraints of the last repair stage (more hold margin on the scan inputs)
PORT_MARGIN_SDC = $(SETTINGS_DIR)/port_margin.sdc
