SCRIPTS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(SCRIPTS_DIR)/../tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_TIMEOUT ?= 1800
PYTHON ?= python3
LEVEL ?= stream_group
MIDLINE_CASE ?= midline
MIDLINE_PERIOD_NS ?= 1.0

# kit views
PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM)/lef/$(macro).lef)
GROUP_LEF ?= build/flow/stream_group/views/stream_group.lef
check_lefs = $(CHECK_LEFS) $(if $(filter iquitos_cri,$(1)),$(GROUP_LEF))
check_libs = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM)/lib/NLDM/$(macro).lib)

# layouts as sign-off exported them
# TOP_SIGNOFF names the top's sign-off folder and TOP_SDC_DIR its constraints,
# so that the checks can run on a revision other than the base.
SIGNOFF_OUT ?= build/signoff
TOP_SIGNOFF ?= iquitos_cri
GROUP_SIGNOFF ?= stream_group
TOP_SDC_DIR ?= constraints
TOP_SDC_NAME ?= iquitos_cri
signoff_layout = $(SIGNOFF_OUT)/$(1)/layout/final.$(2)
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

# targets of the specification
SLVT_LIMIT_PCT := 28
SKEW_LIMIT_PS := 100
INSERTION_LIMIT_PS := 595

# run_check name,command
# The full output goes to a log and only the result lines are printed. The
# command's exit status decides, and a time-out fails.
run_check = mkdir -p $(CHECKS_BUILD); \
  timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|OPEN|INFO)  ' $(CHECKS_BUILD)/$(1).log; \
  if [ $$status -eq 124 ]; then echo "FAIL  $(1): timed out after $(CHECK_TIMEOUT) s"; fi; \
  if [ $$status -ne 0 ]; then echo "FAIL  $(1): exit status $$status, log $(CHECKS_BUILD)/$(1).log"; fi; \
  exit $$status

FLOORPLAN_PENDING ?= $(SCRIPTS_DIR)/floorplan.pending
floorplan_check = openroad -python -exit $(SCRIPTS_DIR)/check_floorplan.py --level $(1) --def $(2) \
  $(addprefix --lef ,$(call check_lefs,$(1))) --pending $(FLOORPLAN_PENDING) $(3)

.PHONY: check-floorplan check-final-floorplan check-flat-timing check-clocks check-vt check-sram-power check-xprop check-midline check-scan own-checks own-checks-eco

# placed layout of one level
FLOORPLAN_DEF ?= build/flow/$(LEVEL)/4_place.def
check-floorplan:
	@$(call run_check,floorplan_$(LEVEL),$(call floorplan_check,$(LEVEL),$(FLOORPLAN_DEF)))

# final layouts of both levels
check-final-floorplan:
	@status=0; \
	( $(call run_check,final_floorplan_stream_group,$(call floorplan_check,stream_group,$(call signoff_layout,$(GROUP_SIGNOFF),def))) ) || status=1; \
	( $(call run_check,final_floorplan_iquitos_cri,$(call floorplan_check,iquitos_cri,$(call signoff_layout,$(TOP_SIGNOFF),def))) ) || status=1; \
	exit $$status

# flat timing and clock tree of both levels
# One session for each mode and corner, as sign-off times them.
flat_env = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(call check_libs,$(2))" CHECK_THREADS=$(CHECK_THREADS) \
  TOP_NETLIST=$(call signoff_layout,$(TOP_SIGNOFF),v) GROUP_NETLIST=$(call signoff_layout,$(GROUP_SIGNOFF),v) \
  TOP_SPEF=$(call signoff_spef,$(TOP_SIGNOFF),$(2)) GROUP_SPEF=$(call signoff_spef,$(GROUP_SIGNOFF),$(2)) \
  SDC=$(TOP_SDC_DIR)/$(TOP_SDC_NAME).$(1).sdc MODE=$(1) CORNER=$(2)

# flat_session script,mode,corner,more-environment
flat_session = { result=$(CHECKS_BUILD)/$(1)/$(2)_$(3).txt; log=$(CHECKS_BUILD)/$(1)/$(2)_$(3).log; rm -f $$result; \
  if $(call flat_env,$(2),$(3)) RESULT=$$result $(4) timeout $(CHECK_TIMEOUT) $(call run_timer,$(SCRIPTS_DIR)/$(1).tcl,$$log); \
  then done=1; else done=0; echo "FAIL  $(1)/$(2)/$(3): the timer failed, log $$log"; fi; \
  [ -f $$result ] && cat $$result; [ $$done = 1 ] && [ -f $$result ] && ! grep -q '^FAIL' $$result; }

check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing; status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,flat_timing,$(mode),$(corner)) || status=1;)) \
	exit $$status

check-clocks:
	@mkdir -p $(CHECKS_BUILD)/flat_clocks; status=0; \
	$(foreach corner,SS FF,$(call flat_session,flat_clocks,func,$(corner),SKEW_LIMIT=$(SKEW_LIMIT_PS) INSERTION_LIMIT=$(INSERTION_LIMIT_PS)) || status=1;) \
	exit $$status

# threshold voltage mix
check-vt:
	@$(call run_check,vt,$(PYTHON) $(SCRIPTS_DIR)/check_vt.py --limit $(SLVT_LIMIT_PCT) \
	  --group $(call signoff_layout,$(GROUP_SIGNOFF),v) --top $(call signoff_layout,$(TOP_SIGNOFF),v))

# SRAM power of the drop analysis
# Each SRAM counts with its model's power on the workload plus what the
# configuration adds, and both levels are analyzed with at least the figures
# of the Integration document's Power section. The counts are those of the
# Specification's Memories table.
SRAM_POWER_DOC := doc/integration.rst
SRAM_POWER_SECTION := Power
SRAM_POWER_LEVELS ?= stream_group iquitos_cri
SRAMS_stream_group := fakeram_256x128=8 fakeram_256x64=2
SRAMS_iquitos_cri := fakeram7_256x256=2
sram_folder = $(if $(filter iquitos_cri,$(1)),$(TOP_SIGNOFF),$(GROUP_SIGNOFF))
sram_power_check = $(PYTHON) $(SCRIPTS_DIR)/check_sram_power.py --level $(1) \
  --instances $(SIGNOFF_OUT)/$(call sram_folder,$(1))/power/instances.tsv --config signoff/$(call sram_folder,$(1)).toml \
  --doc $(SRAM_POWER_DOC) --section $(SRAM_POWER_SECTION) $(addprefix --expect ,$(SRAMS_$(1)))

check-sram-power:
	@status=0; \
	$(foreach level,$(SRAM_POWER_LEVELS),( $(call run_check,sram_power_$(level),$(call sram_power_check,$(level))) ) || status=1;) \
	exit $$status

# control outputs after reset, four-state, on the RTL
RTL_DIR ?= rtl
XPROP_FILES := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
  tb/models/ICGx1_ASAP7_75t_R.v $(RTL_DIR)/common/iquitos_pkg.sv \
  $(filter-out $(RTL_DIR)/common/iquitos_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv)) $(wildcard $(RTL_DIR)/group/*.sv) $(wildcard $(RTL_DIR)/top/*.sv) \
  $(SCRIPTS_DIR)/xprop_tb.sv

check-xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	@printf '%s\n' $(XPROP_FILES) > $(CHECKS_BUILD)/xprop/files.f
	@timeout $(CHECK_TIMEOUT) $(call run_rtl_sim,$(CHECKS_BUILD)/xprop/files.f,xprop_tb,$(CHECKS_BUILD)/xprop/sim.log); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS_BUILD)/xprop/sim.log; then \
	  printf 'PASS  %-34s %s\n' xprop/control_outputs "$$(sed -n 's/^XPROP PASS: //p' $(CHECKS_BUILD)/xprop/sim.log)"; \
	else \
	  printf 'FAIL  %-34s %s\n' xprop/control_outputs "exit status $$status, log $(CHECKS_BUILD)/xprop/sim.log"; \
	  grep -m5 -A1 '^ERROR' $(CHECKS_BUILD)/xprop/sim.log; exit 1; \
	fi

# the mid-line arrival case alone on the RTL
# The bench's underrun run plays the same case. The RTL of ad8a958 fails it,
# with a caught-up record word one 128-bit word late.
DESIGN_JSON ?= design.json
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")

check-midline:
	@mkdir -p $(CHECKS_BUILD)/midline
	@printf '%s\n' $(BENCH_FILES) > $(CHECKS_BUILD)/midline/files.f
	@log=$(CHECKS_BUILD)/midline/sim.log; \
	timeout $(CHECK_TIMEOUT) $(call run_bench_sim,$(CHECKS_BUILD)/midline/files.f,iquitos_tb,$$log,+test=underrun +case=$(MIDLINE_CASE) +period_ns=$(MIDLINE_PERIOD_NS)); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	  printf 'PASS  %-34s %s\n' bench/$(MIDLINE_CASE) "BENCH PASS on the RTL"; \
	else \
	  printf 'FAIL  %-34s %s\n' bench/$(MIDLINE_CASE) "exit status $$status, $$(grep -c '^ERROR' $$log) errors, log $$log"; \
	  grep -m2 '^ERROR' $$log; exit 1; \
	fi

# scan shift through every chain of the final netlists
# The kit's RVT cell models are copied with their names changed for the LVT
# and SLVT cells, which have no models of their own.
SCAN_BUILD := $(CHECKS_BUILD)/scan
CELL_MODELS := $(foreach vt,R L SL,$(SCAN_BUILD)/cells_$(vt).v)
SCAN_CYCLES_MARGIN := 400

$(SCAN_BUILD)/cells_%.v: $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(@D)
	@cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

scan_files = $(CELL_MODELS) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
  $(call signoff_layout,$(GROUP_SIGNOFF),v) $(if $(filter iquitos_cri,$(1)),$(call signoff_layout,$(TOP_SIGNOFF),v)) \
  $(SCRIPTS_DIR)/scan_flush_tb.sv

scan_length = $$($(PYTHON) -c 'import json,sys; print(max(max(json.load(open(name)).values()) for name in sys.argv[1:]))' $(1))

# The chain rules themselves are judged by the floorplan check, so here the
# trace only gives the lengths, and a chain that it cannot follow fails below.
scan_folder = $(if $(filter iquitos_cri,$(1)),$(TOP_SIGNOFF),$(GROUP_SIGNOFF))
scan_lengths = rm -f $(SCAN_BUILD)/$(1)_chains.json; \
  timeout $(CHECK_TIMEOUT) $(call floorplan_check,$(1),$(call signoff_layout,$(call scan_folder,$(1)),def),--only scan --chains-json $(SCAN_BUILD)/$(1)_chains.json) \
    > $(SCAN_BUILD)/$(1)_chains.log 2>&1; \
  [ -s $(SCAN_BUILD)/$(1)_chains.json ] || { echo "FAIL  scan_flush/$(1): no chain lengths, log $(SCAN_BUILD)/$(1)_chains.log"; exit 1; }

check-scan: $(CELL_MODELS)
	@$(call scan_lengths,stream_group)
	@$(call scan_lengths,iquitos_cri)
	@printf '%s\n' $(call scan_files,stream_group) > $(SCAN_BUILD)/stream_group.f
	@printf '+define+TOP\n%s\n' $(call scan_files,iquitos_cri) > $(SCAN_BUILD)/iquitos_cri.f
	@cycles=$$(( $(call scan_length,$(SCAN_BUILD)/stream_group_chains.json) + $(SCAN_CYCLES_MARGIN) )); \
	timeout $(CHECK_TIMEOUT) $(call run_netlist_sim,$(SCAN_BUILD)/stream_group.f,scan_flush_tb,$(SCAN_BUILD)/stream_group_sim.log,+cycles=$$cycles +trace=$(SCAN_BUILD)/stream_group.trace) \
	  || { echo "FAIL  scan_flush/stream_group: simulation failed, log $(SCAN_BUILD)/stream_group_sim.log"; exit 1; }
	@$(PYTHON) $(SCRIPTS_DIR)/scan_flush.py --level stream_group --trace $(SCAN_BUILD)/stream_group.trace --chains $(SCAN_BUILD)/stream_group_chains.json
	@cycles=$$(( $(call scan_length,$(SCAN_BUILD)/iquitos_cri_chains.json $(SCAN_BUILD)/stream_group_chains.json) + $(SCAN_CYCLES_MARGIN) )); \
	timeout $(CHECK_TIMEOUT) $(call run_netlist_sim,$(SCAN_BUILD)/iquitos_cri.f,scan_flush_tb,$(SCAN_BUILD)/iquitos_cri_sim.log,+cycles=$$cycles +trace=$(SCAN_BUILD)/iquitos_cri.trace) \
	  || { echo "FAIL  scan_flush/iquitos_cri: simulation failed, log $(SCAN_BUILD)/iquitos_cri_sim.log"; exit 1; }
	@$(PYTHON) $(SCRIPTS_DIR)/scan_flush.py --level iquitos_cri --trace $(SCAN_BUILD)/iquitos_cri.trace --chains $(SCAN_BUILD)/iquitos_cri_chains.json \
	  --group-chains $(SCAN_BUILD)/stream_group_chains.json

# every own check of the sign-off pass, going on past a failing one
OWN_CHECKS := check-final-floorplan check-flat-timing check-clocks check-vt check-sram-power check-xprop check-midline check-scan
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; echo "PASS  own checks"

# own checks of the I/O ECO revision, on its sign-off's layouts
# The final floorplan check holds the AXI pins to the base's west span, and
# the RTL checks do not depend on the revision, so they are not repeated.
ECO_SIGNOFF ?= iquitos_cri_eco
ECO_CHECK_VARS := TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_SDC_DIR=build/eco/constraints CHECKS_BUILD=build/checks_eco
ECO_OWN_CHECKS := check-flat-timing check-clocks check-vt check-scan
own-checks-eco:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks of the ECO revision:$$failed"; exit 1; fi; echo "PASS  own checks of the ECO revision"

# own checks of the 1.2 GHz grade on its sign-off's layouts, with the grade's RTL
# copy and constraints
G12_CHECK_VARS := GROUP_SIGNOFF=stream_group_1200mhz TOP_SIGNOFF=iquitos_cri_1200mhz \
  GROUP_LEF=build/flow/stream_group_1200mhz/views/stream_group.lef TOP_SDC_NAME=iquitos_cri_1200mhz \
  RTL_DIR=build/g12/rtl DESIGN_JSON=designs/iquitos_cri_1200mhz.json MIDLINE_PERIOD_NS=0.833 CHECKS_BUILD=build/checks_1200mhz
.PHONY: own-checks-1200mhz
own-checks-1200mhz: rtl-1200mhz
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G12_CHECK_VARS) own-checks

# proofs of surviving mutants
# proofs-resets holds the same proofs with resets in operation, which do not hold (run M5).
.PHONY: proofs proofs-resets
proofs:
	@PROOFS_BUILD=build/proofs tests/proofs/bridge_proofs.sh

proofs-resets:
	@PROOFS_BUILD=build/proofs tests/proofs/bridge_proofs.sh resets

# the bridge's proofs with resets in operation at the specified clock ratio
.PHONY: proofs-ratio
proofs-ratio:
	@PROOFS_BUILD=build/proofs_ratio PROOF_TIME_LIMIT=1200 tests/proofs/bridge_proofs.sh ratio

# sustained workload of the 1.2 GHz grade with the memory latency scaled by 1.2, on its RTL copy
# The bench fails on any word that differs from the case, so an underrun fails the run.
GRADE_WORKLOAD_CASE ?= workload_1200mhz
GRADE_WORKLOAD_CASE_DIR ?= tests/cases
GRADE_WORKLOAD_FIGURES := line_rate_pct underrun_lines release_latency_cycles release_latency_spread_cycles
.PHONY: workload-1200mhz
workload-1200mhz: DESIGN_JSON := designs/iquitos_cri_1200mhz.json
workload-1200mhz: rtl-1200mhz
	@mkdir -p $(CHECKS_BUILD)/$(GRADE_WORKLOAD_CASE)
	@printf '%s\n' $(BENCH_FILES) > $(CHECKS_BUILD)/$(GRADE_WORKLOAD_CASE)/files.f
	@log=$(CHECKS_BUILD)/$(GRADE_WORKLOAD_CASE)/sim.log; \
	timeout $(CHECK_TIMEOUT) $(call run_bench_sim,$(CHECKS_BUILD)/$(GRADE_WORKLOAD_CASE)/files.f,iquitos_tb,$$log,+test=workload +case_dir=$(GRADE_WORKLOAD_CASE_DIR) +case=$(GRADE_WORKLOAD_CASE) +period_ns=0.833); status=$$?; \
	for figure in $(GRADE_WORKLOAD_FIGURES); do \
	  value=$$(sed -n "s/^FIGURE $$figure //p" $$log); \
	  if [ -z "$$value" ]; then printf 'FAIL  %-34s %s\n' bench/$(GRADE_WORKLOAD_CASE)/$$figure "not printed"; status=1; \
	  else printf 'INFO  %-34s %s\n' bench/$(GRADE_WORKLOAD_CASE)/$$figure "$$value"; fi; \
	done; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	  printf 'PASS  %-34s %s\n' bench/$(GRADE_WORKLOAD_CASE) "BENCH PASS at 0.833 ns on the grade's RTL"; \
	else \
	  printf 'FAIL  %-34s %s\n' bench/$(GRADE_WORKLOAD_CASE) "exit status $$status, $$(grep -c '^ERROR' $$log) errors, log $$log"; \
	  grep -m2 '^ERROR' $$log; exit 1; \
	fi
