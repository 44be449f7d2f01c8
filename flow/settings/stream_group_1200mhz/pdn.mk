export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 4.32
