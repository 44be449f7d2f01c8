SCRIPTS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_BUILD := build/checks
CHECK_TIMEOUT ?= 900
LEVEL ?= stream_group

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM_LEF_DIR)/$(macro).lef)
GROUP_LEF := build/flow/stream_group/views/stream_group.lef
check_lefs = $(CHECK_LEFS) $(if $(filter iquitos_cri,$(1)),$(GROUP_LEF))

# run_check name,command
# The full output goes to a log; only the result lines are printed, and the
# command's own exit status decides.
run_check = mkdir -p $(CHECKS_BUILD); \
  timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO)' $(CHECKS_BUILD)/$(1).log; \
  if [ $$status -eq 124 ]; then echo "FAIL  $(1): timed out after $(CHECK_TIMEOUT) s"; fi; \
  if [ $$status -ne 0 ]; then echo "FAIL  $(1): exit status $$status, log $(CHECKS_BUILD)/$(1).log"; fi; \
  exit $$status

floorplan_check = openroad -python -exit $(SCRIPTS_DIR)/check_floorplan.py --level $(1) --def $(2) \
  $(addprefix --lef ,$(call check_lefs,$(1)))

.PHONY: check-floorplan check-final-floorplan own-checks

# placed layout of one level, in CI
FLOORPLAN_DEF ?= build/flow/$(LEVEL)/4_place.def
check-floorplan:
	@$(call run_check,floorplan_$(LEVEL),$(call floorplan_check,$(LEVEL),$(FLOORPLAN_DEF)))

# final layouts of both levels
check-final-floorplan:
	@$(call run_check,final_floorplan_stream_group,$(call floorplan_check,stream_group,build/flow/stream_group/final.def))
	@$(call run_check,final_floorplan_iquitos_cri,$(call floorplan_check,iquitos_cri,build/flow/iquitos_cri/final.def))

own-checks: check-final-floorplan
