export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# Margins kept in the flow's own estimate. Sign-off reads the SRAM address
# ends about 1.5 ps worse at FF than the flow's extraction, and the release
# timers' adders about 7 ps better at SS.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12
