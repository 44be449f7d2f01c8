export DIE_AREA = 0 0 1010 146
export CORE_AREA = 1 1 1009 145
# The groups stand 0.98 um higher than in the base revision, which leaves three rows under them for
# the buffers of the video ports, right between the top's video pins and the group's. The band
# keeps its 28 um.
export GROUP_BOTTOM = 2.98
export GROUP_CHANNEL = 12
export TOP_REGION_WIDTH = 160
export SRAM_PIN_CHANNEL = 8
export SRAM_TOP_MARGIN = 3
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export AXI_PINS = 120-250
export AXI_REGISTER_MARGIN = 10
# span of the AXI registers, in um from the west edge; empty leaves them to the timed placement
export AXI_REGISTER_SPAN =
export PIN_MIN_DISTANCE = 0.192
export TAP_DISTANCE = 25
# pins of release 1.1's layout
export PIN_SOURCE_DEF = flow/pins/iquitos_cri.def
FLOORPLAN_GRADE_TCL = $(FLOW_DIR)/floorplan_iquitos_cri_grade.tcl
# the group reset registers' reach from their pins, in um
export GROUP_RESET_REACH = 8
# span of the settings bus registers in the band's middle, in um
export SETTINGS_REGISTER_SPAN = 60
# the groups' band pins along their north edge, and the span of each group's bus registers, in um
export GROUP_PINS_FROM = 50
export GROUP_PINS_TO = 155
export DIST_REGISTER_SPAN = 60
# width kept for the end cells at each side of a blocked channel, in um
export CHANNEL_CAP_WIDTH = 1.5
export GROUP_RESET_CELL = SDFHx4_ASAP7_75t_L
