# Flow-only constraints of the last repair stage: the functional constraints with 35 ps more
# hold margin on the core clock's scan inputs. Sign-off reads the functional constraints alone.
#
# The port budgets count from the clock of the register at the mean arrival. In the top's own
# timing that register is one of the top's, while the flat timing of both levels takes one in a
# group, whose tree ends earlier. The scan inputs, whose first registers sit near the pins, read
# up to 30 ps less hold flat than here: on the layouts of run R18 scan_in[18] read -8.2 ps and
# scan_in[17] +7.2 ps flat, both above the flow's hold margin in this stage.
source [file join [file dirname [info script]] .. .. .. constraints iquitos_cri.func.sdc]
for {set chain 0} {$chain < 19} {incr chain} {
  set_input_delay {*}$core -min -35 [get_ports scan_in\[$chain\]]
}
