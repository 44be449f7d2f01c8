export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
# The top's tree is built of SLVT buffers. Its registers are balanced against
# the groups' insertion delay behind the trunk, so a faster trunk is what
# keeps the flat insertion delay clear of its limit.
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export SETUP_SLACK_MARGIN = 10
# Hold repair mends only the ends under this margin, and sign-off reads the
# distributor's clock-gated ends up to 7 ps worse at FF than the flow does.
export HOLD_SLACK_MARGIN = 20
