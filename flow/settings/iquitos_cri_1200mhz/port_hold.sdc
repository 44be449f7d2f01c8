# Flow-only constraints of the last repair stage: the functional constraints with the AXI inputs'
# minimum input delay 15 ps below the budget's, so that hold repair leaves those paths 15 ps more
# than the flow's hold margin.
# The AXI read registers sit at the end of a long branch of the top's tree. Sign-off, which loads
# one corner and extracts the wires again, clocks them up to 18 ps later against the reference
# register at FF than the flow does with both corners loaded, and the flat timing of both levels
# reads these paths another 6 ps worse (the mean clock of both levels' registers is earlier), while
# the register-to-register paths see the tree's difference at both ends.
# Sign-off reads the functional constraints alone.
source [file join [file dirname [info script]] .. .. .. constraints iquitos_cri_1200mhz.func.sdc]
set_input_delay {*}$core -min -15 $axi_inputs
