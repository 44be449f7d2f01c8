# M5 straps at half the base's pitch: at 1.2 GHz a clock buffer at the end of a 6 um channel
# between line banks dropped 0.57% on its M1 and M2 rails, 2 um from the nearest strap (S43)
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 4.32
