# span of the AXI pins in the ECO revision, in um from the west edge
export AXI_ECO_PINS = 430-580

# hold floor of each AXI input end at FF in the top's own timing, and its delay cell
export AXI_HOLD_FLOOR = 25
export AXI_HOLD_CELL = HB1xp67_ASAP7_75t_R

# flow-only constraints of the repair stage (more margin on the AXI ports)
ECO_MARGIN_SDC = $(SETTINGS_DIR)/eco_margin.sdc
