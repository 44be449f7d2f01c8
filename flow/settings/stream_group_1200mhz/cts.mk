export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# Hold repair mends only the ends under its margin, and sign-off reads the
# SRAM inputs about 2 ps worse at FF than the flow does.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12
