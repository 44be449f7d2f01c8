export DIE_AREA = 0 0 205 114
export CORE_AREA = 1 1 204 113
export SRAM_ROW_BOTTOM = 21
export SRAM_PIN_CHANNEL = 6
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export NORTH_PINS = 50-155
export PIN_MIN_DISTANCE = 0.192
export TAP_DISTANCE = 25
# pins of release 1.1's layout
export PIN_SOURCE_DEF = flow/pins/stream_group.def
