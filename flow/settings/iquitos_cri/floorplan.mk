export DIE_AREA = 0 0 1010 146
export CORE_AREA = 1 1 1009 145
export GROUP_BOTTOM = 2
export GROUP_CHANNEL = 12
export TOP_REGION_WIDTH = 160
export SRAM_PIN_CHANNEL = 8
export SRAM_TOP_MARGIN = 3
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export AXI_PINS = 120-250
export AXI_REGISTER_MARGIN = 10
export PIN_MIN_DISTANCE = 0.192
export TAP_DISTANCE = 25
# pins of release 1.1's layout
export PIN_SOURCE_DEF = flow/pins/iquitos_cri.def
