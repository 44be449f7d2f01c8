export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 4.32
export PDN_M7_PITCH = 10.24
export PDN_M8_WIDTH = 2.0
export PDN_M8_PITCH = 6.0

# bump array, in um from the die's origin
export BUMP_PITCH = 40
export BUMP_FIRST_X = 25
export BUMP_ROWS = 33 73 113
export BUMP_PAD_SIZE = 20
export PDN_PAD_FINGERS = 5
export PDN_PAD_FINGER_WIDTH = 2.0
export PDN_GROUP_M7_OFFSET = 9.82
