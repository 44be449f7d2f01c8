TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

export SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
export PNR_HOOK := $(abspath $(TOOLS_DIR)/pnr_hook.tcl)
export ECO_REPAIR_HOOK := $(abspath $(TOOLS_DIR)/eco_repair_hook.tcl)
export SDC_HELPER_DIR := /opt/signoff
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# run_synth log
run_synth = EDA_NO_STAMP=1 $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# run_pnr script,log
# A constraint that names nothing is only a warning of the tool, so the log
# is searched for one and the step fails on it.
UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing: )
run_pnr = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  && ! grep -E '$(UNMATCHED)' $(2)
export PNR_REPORT_HOOK := $(abspath $(TOOLS_DIR)/pnr_reports.tcl)
