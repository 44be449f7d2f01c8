# Flow-only constraints of the I/O ECO's repair stage: the revision's functional constraints
# with more margin on the AXI ports. Sign-off reads the functional constraints alone.
#
# The port budgets count from the clock of the register at the mean arrival. In the top's own
# timing that register is one of the top's, while the flat timing of both levels takes one in a
# group, whose tree ends earlier (about 80 ps at SS and 35 ps at FF against the AXI registers,
# which sit behind clock gates at the end of the top's tree). On the layouts of run R18 the
# AXI outputs kept +46.7 ps of setup at SS in this stage and read -30.0 ps flat (axi_arid[0]),
# and the AXI inputs kept +25.2 ps of hold at FF and read -11.3 ps flat (axi_rdata[244]). With
# these margins the same layouts read +16.6 ps of setup and +12.2 ps of hold flat.
source $::env(FUNC_SDC)
set_input_delay {*}$core -min -35 $axi_inputs
set_output_delay {*}$core -max 560 $axi_outputs
