# The constraints anchor port budgets to the mean clock arrival through the
# sign-off command's helper. Written back from the final layout, each budget
# names its reference pin, so the file stands without the helper.
source $::env(FLOW_DIR)/handoff_load.tcl

write_sdc -no_timestamp $::env(OUTPUT_SDC)
