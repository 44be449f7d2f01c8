# span of the AXI pins in the ECO revision, in um from the west edge
export AXI_ECO_PINS = 430-580
