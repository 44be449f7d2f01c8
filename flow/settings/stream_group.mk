# synthesis
export RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/group/*.sv)
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_EFFORT = 2

# floorplan
export DIE_AREA = 0 0 205 114
export CORE_AREA = 1 1 204 113
export SRAM_ROW_BOTTOM = 21
export SRAM_PIN_CHANNEL = 6
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export NORTH_PINS = 50-155
export PIN_MIN_DISTANCE = 0.192
export TAP_DISTANCE = 25

# power grid
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 4.32

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_PORT_OFFSET = 0

# picture
export PICTURE_RESOLUTION = 0.1
