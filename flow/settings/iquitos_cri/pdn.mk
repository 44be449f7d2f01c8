export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 4.32
export PDN_M7_PITCH = 10.24
export PDN_M8_PITCH = 7.0
export PDN_M9_PITCH = 40.0
