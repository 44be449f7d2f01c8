ifndef TOOLS_DIR
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

CHECK_THREADS ?= 4

# run_timer script,log
# The flat timing and clock scripts use OpenROAD's commands, which the place
# and route tool takes; it reads a flat design with hierarchical parasitics
# far faster than OpenROAD.
run_timer = $(PNR_TOOL) -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(2) $(1) > /dev/null 2>&1

# run_rtl_sim file-list,top,log
run_rtl_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# run_bench_sim file-list,top,log,plusargs
run_bench_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1

# run_netlist_sim file-list,top,log,plusargs
# The cells' timing paths and checks are turned off, because the scan shift
# check needs their function only.
run_netlist_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1
