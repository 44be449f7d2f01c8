# Flow-only constraints of the last repair stage: the functional constraints with more margin on
# the AXI ports, so that repair leaves those paths the margins below above the flow's own.
# Sign-off reads the functional constraints alone.
#
# Hold of the AXI inputs, 15 ps: the AXI read registers sit at the end of a long branch of the
# top's tree. Sign-off, which loads one corner and extracts the wires again, clocks them up to
# 18 ps later against its reference register at FF than the flow does with both corners loaded
# (axi_rresp[1]: +4.3 ps against the flow's +21.5 ps), and the flat timing of both levels reads
# these paths another 6 ps worse, since its mean clock counts the groups' registers too.
#
# Setup of the AXI outputs, 60 ps: the flat timing's reference register is a group's, which
# shares less of the tree with the AXI registers than the top's does, so less reconvergence
# pessimism is given back (11 ps against the flow's 39 ps): axi_araddr[30] read +42.9 ps in the
# flow, +58.2 ps in sign-off and -8.9 ps flat; the hold cells of the inputs, placed and routed
# in the same stage, took another 10 ps from it.
#
# Paths between registers see the tree's differences at both ends and get no more margin.
#
# test_mode is left free here, so that this stage also repairs the reset bypass that shift mode
# times. From reg_rst_n through the bypass to the register bridge's resets the 833 ps bound was
# missed by 23.4 ps in shift mode (run S41), a path that the functional constraints hide.
source [file join [file dirname [info script]] .. .. .. constraints iquitos_cri_1200mhz.func.sdc]
set_input_delay {*}$core -min -15 $axi_inputs
set_output_delay {*}$core -max 460 $axi_outputs
unset_case_analysis [get_ports test_mode]
