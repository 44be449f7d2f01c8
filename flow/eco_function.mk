# Functional ECO of one level on release 1.0's routed database
# The RTL patch is applied to a copy of rtl/, which is synthesized with the
# flow's own script, matched against the routed netlist, and the difference
# is placed and routed into the base with the clock tree frozen.
LEVEL ?= stream_group
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
# Another revision's constraints come in as FUNCTION_SDC, not as SDC on the command
# line, which would pass on to the partition's own make.
ifneq ($(FUNCTION_SDC),)
export SDC := $(FUNCTION_SDC)
endif

.DEFAULT_GOAL := function-eco

FUNCTION_PATCH ?= eco/function.patch
-include $(SETTINGS_DIR)/function_eco.mk
FUNCTION_PATCHES ?= $(FUNCTION_PATCH)
BASE_DIR ?= $(BUILD_DIR)
# the routed database that the ECO starts from, and the folder of its result
BASE_DB ?= $(BASE_DIR)/7_eco.odb
R11_DIR ?= build/flow/$(LEVEL)_r11
R11_RTL := $(R11_DIR)/rtl
R11_RTL_FILES = $(patsubst rtl/%,$(R11_RTL)/%,$(RTL_FILES))
R11_VIEWS := $(addprefix $(R11_DIR)/views/$(LEVEL),.lef _SS.lib _FF.lib _TT.lib)
CHANGE_LIMIT := $(if $(filter iquitos_cri,$(LEVEL)),8,2)
ECO_CLOCKS := $(if $(filter iquitos_cri,$(LEVEL)),clk reg_clk,clk)
ECO_PREFIX := eco_r11
MATCH_VARS := ECO_CLOCKS MATCH_OPTIONS ECO_PREFIX HOOKS HOOK_ALIASES HOOK_SELECTIVE HOOK_BIAS
R11_HOOK_RTL := $(R11_DIR)/rtl_hooks
BASE_HOOK_DIR := $(R11_DIR)/base_hooks
SYNTH_RTL_FILES = $(if $(HOOK_PATCH),$(patsubst rtl/%,$(R11_HOOK_RTL)/%,$(RTL_FILES)),$(R11_RTL_FILES))
MATCH_OPTIONS ?=
# first repair step: the new cells alone (0) or with the base cells that drive them (1)
export ECO_SIZE_DRIVERS ?= 0
# setup margin that the repair aims for (empty: the level's own), and repair_timing options
# of the rounds after the first step
export ECO_SETUP_MARGIN ?=
export ECO_ROUND_OPTIONS ?=
# setup slack (ps) down to which resized base cells take their release 1.0 size again;
# empty: none does
export ECO_RESTORE_FLOOR ?=
REPAIR_VARS := ECO_SIZE_DRIVERS ECO_SETUP_MARGIN ECO_ROUND_OPTIONS ECO_RESTORE_FLOOR

.PHONY: function-eco function-top function-rtl function-synth function-match function-apply function-repair \
  function-gds function-views function-equiv function-count function-picture
function-eco: function-gds function-views function-equiv function-count function-picture
# a top needs no views of its own
function-top: function-gds function-equiv function-count function-picture
function-rtl: $(R11_DIR)/rtl.stamp
function-synth: $(R11_DIR)/synth.v
function-match: $(R11_DIR)/2_match.tcl
function-apply: $(R11_DIR)/3_apply.odb
function-repair: $(R11_DIR)/4_repair.odb
function-gds: $(R11_DIR)/final.gds
function-views: $(R11_VIEWS)
function-equiv: $(R11_DIR)/equiv.pass
function-count: $(R11_DIR)/changes.rpt
function-picture: $(R11_DIR)/final.png $(R11_DIR)/change.png

# patched copy of the RTL
# The patch is applied without fuzz, so that a patch made on other lines
# stops the build.
$(R11_DIR)/rtl.key: FORCE
	$(call write_key,$(FUNCTION_PATCHES) $(HOOK_PATCH) $(BASE_HOOK_PATCH) $(RTL_FILES),)

# The keep hooks, where the level has them, go on copies of their own that only
# the match's syntheses read: one of the patched RTL and one of release 1.0's.
$(R11_DIR)/rtl.stamp: $(R11_DIR)/rtl.key
	rm -rf $(R11_RTL) $(R11_HOOK_RTL) $(BASE_HOOK_DIR)/rtl
	mkdir -p $(R11_RTL)
	cp -r rtl/. $(R11_RTL)/
	for patch in $(FUNCTION_PATCHES); do patch --no-backup-if-mismatch -s -F0 -p1 -d $(R11_DIR) < $$patch || exit 1; done
	$(if $(HOOK_PATCH),mkdir -p $(R11_HOOK_RTL)/rtl $(BASE_HOOK_DIR)/rtl && cp -r $(R11_RTL)/. $(R11_HOOK_RTL)/rtl/ && cp -r rtl/. $(BASE_HOOK_DIR)/rtl/ \
	  && patch --no-backup-if-mismatch -s -F0 -p1 -d $(R11_HOOK_RTL) < $(HOOK_PATCH) \
	  && patch --no-backup-if-mismatch -s -F0 -p1 -d $(BASE_HOOK_DIR) < $(BASE_HOOK_PATCH) \
	  && mv $(R11_HOOK_RTL)/rtl $(R11_HOOK_RTL).tmp && rm -rf $(R11_HOOK_RTL) && mv $(R11_HOOK_RTL).tmp $(R11_HOOK_RTL))
	touch $@

# synthesis of the patched RTL, as the base's
$(R11_DIR)/1_synth.key: $(R11_DIR)/rtl.stamp $(GROUP_VIEWS) FORCE
	$(call write_key,$(SYNTH_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETTINGS_DIR)/synth.mk $(GROUP_VIEWS),$(SYNTH_VARS))

$(R11_DIR)/synth.v: $(R11_DIR)/1_synth.key
	@mkdir -p $(R11_DIR)/1_synth
	RTL_FILES="$(SYNTH_RTL_FILES)" SYNTH_DIR=$(R11_DIR)/1_synth SYNTH_NETLIST=$@ \
	  $(call run_synth,$(R11_DIR)/1_synth.log) || { tail -20 $(R11_DIR)/1_synth.log; exit 1; }

# release 1.0's RTL with the base hooks, the reference of the hooked match
BASE_HOOK_RTL_FILES = $(patsubst rtl/%,$(BASE_HOOK_DIR)/rtl/%,$(RTL_FILES))
$(BASE_HOOK_DIR)/1_synth.key: $(R11_DIR)/rtl.stamp $(GROUP_VIEWS) FORCE
	$(call write_key,$(BASE_HOOK_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETTINGS_DIR)/synth.mk $(GROUP_VIEWS),$(SYNTH_VARS))

$(BASE_HOOK_DIR)/synth.v: $(BASE_HOOK_DIR)/1_synth.key
	@mkdir -p $(BASE_HOOK_DIR)/1_synth
	RTL_FILES="$(BASE_HOOK_RTL_FILES)" SYNTH_DIR=$(BASE_HOOK_DIR)/1_synth SYNTH_NETLIST=$@ \
	  $(call run_synth,$(BASE_HOOK_DIR)/1_synth.log) || { tail -20 $(BASE_HOOK_DIR)/1_synth.log; exit 1; }

# patched netlist matched against the routed one
MATCH_INPUTS := $(R11_DIR)/synth.v $(if $(HOOKS),$(BASE_HOOK_DIR)/synth.v)
MATCH_SCRIPT := $(if $(HOOKS),$(FLOW_DIR)/eco_hooks.py --hook-base $(BASE_HOOK_DIR)/synth.v --hooks "$(HOOKS)" \
  --aliases "$(HOOK_ALIASES)" --selective "$(HOOK_SELECTIVE)" --bias "$(HOOK_BIAS)",$(FLOW_DIR)/eco_match.py)
$(R11_DIR)/2_match.key: $(MATCH_INPUTS) FORCE
	$(call write_key,$(MATCH_INPUTS) $(BASE_DIR)/final.v $(BASE_DIR)/final.def $(FLOW_DIR)/eco_match.py $(FLOW_DIR)/eco_hooks.py $(LIBS_SS),$(MATCH_VARS))

$(R11_DIR)/2_match.tcl: $(R11_DIR)/2_match.key
	$(PYTHON_EXE) $(MATCH_SCRIPT) --prefix $(ECO_PREFIX) --libs $(LIBS_SS) --patched $(R11_DIR)/synth.v \
	  --routed $(BASE_DIR)/final.v --def $(BASE_DIR)/final.def --clocks $(ECO_CLOCKS) $(MATCH_OPTIONS) \
	  --work $(R11_DIR)/2_match --tcl $@.new --report $(R11_DIR)/2_match.json > $(R11_DIR)/2_match.log 2>&1 || { tail -20 $(R11_DIR)/2_match.log; exit 1; }
	mv $@.new $@
	@grep -E "eco_match: (registers|cells|load pins|endpoints|chain)" $(R11_DIR)/2_match.log

# change placed and routed into the base
$(R11_DIR)/3_apply.key: $(R11_DIR)/2_match.tcl FORCE
	$(call write_key,$(R11_DIR)/2_match.tcl $(BASE_DB) $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/eco_function.tcl $(FLOW_DIR)/eco_frozen.tcl $(FLOW_DIR)/stage_checks.tcl $(FLOW_DIR)/route_reports.tcl $(SETTINGS_DIR)/route.mk,$(STAGE_VARS))

$(R11_DIR)/3_apply.odb: $(R11_DIR)/3_apply.key
	@mkdir -p $(R11_DIR)/reports
	ECO_CHANGES=$(R11_DIR)/2_match.tcl INPUT_DB=$(BASE_DB) OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(R11_DIR)/3_apply.def OUTPUT_SPEF=$(R11_DIR)/3_apply.spef \
	  REPORTS_DIR=$(R11_DIR)/reports REPORT_STAGE=3_apply CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/eco_function.tcl,$(R11_DIR)/3_apply.log) || { tail -20 $(R11_DIR)/3_apply.log; exit 1; }
	@cat $(R11_DIR)/reports/3_apply_summary.rpt

# timing repair with the clock tree frozen
$(R11_DIR)/4_repair.key: $(R11_DIR)/3_apply.odb FORCE
	$(call write_key,$(R11_DIR)/3_apply.odb $(R11_DIR)/3_apply.spef $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/eco_function_repair.tcl $(ECO_REPAIR_HOOK) $(FLOW_DIR)/eco_frozen.tcl $(FLOW_DIR)/stage_checks.tcl $(FLOW_DIR)/route_reports.tcl $(SETTINGS_DIR)/route.mk $(SETTINGS_DIR)/cts.mk,$(STAGE_VARS) $(REPAIR_VARS))

$(R11_DIR)/4_repair.odb: $(R11_DIR)/4_repair.key
	ECO_PREFIX=$(ECO_PREFIX) INPUT_DB=$(R11_DIR)/3_apply.odb INPUT_SPEF=$(R11_DIR)/3_apply.spef OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(R11_DIR)/final.def OUTPUT_NETLIST=$(R11_DIR)/final.v OUTPUT_SPEF=$(R11_DIR)/final.spef \
	  REPORTS_DIR=$(R11_DIR)/reports REPORT_STAGE=4_repair CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/eco_function_repair.tcl,$(R11_DIR)/4_repair.log) || { tail -20 $(R11_DIR)/4_repair.log; exit 1; }
	@cat $(R11_DIR)/reports/4_repair_summary.rpt

# stream out, as the base
$(R11_DIR)/final.gds: $(R11_DIR)/4_repair.odb $(FLOW_DIR)/gds.py $(filter $(GROUP_DIR)/%,$(GDS_FILES))
	INPUT_DEF=$(R11_DIR)/final.def OUTPUT_GDS=$@ GDS_FILES="$(GDS_FILES)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(R11_DIR)/gds.log 2>&1 || { tail -20 $(R11_DIR)/gds.log; exit 1; }

# abstract and timing views, one corner a session as for the base
# The abstract must keep the base's outline and pins byte for byte.
$(R11_DIR)/views.key: $(R11_DIR)/4_repair.odb FORCE
	$(call write_key,$(R11_DIR)/4_repair.odb $(R11_DIR)/final.spef $(LOAD_FILES) $(FLOW_DIR)/views.tcl $(SDC_FILES),$(STAGE_VARS))

$(R11_VIEWS) &: $(R11_DIR)/views.key
	@mkdir -p $(R11_DIR)/views/sdc
	for sdc in $(dir $(SDC))$(LEVEL).*.sdc; do grep -v set_driving_cell $$sdc > $(R11_DIR)/views/sdc/$$(basename $$sdc); done
	for corner in ss ff tt; do \
	  INPUT_DB=$(R11_DIR)/4_repair.odb INPUT_SPEF=$(R11_DIR)/final.spef VIEWS_DIR=$(R11_DIR)/views SDC=$(R11_DIR)/views/sdc/$(notdir $(SDC)) CORNERS=$$corner \
	    $(call run_pnr,$(FLOW_DIR)/views.tcl,$(R11_DIR)/views_$$corner.log) || { tail -20 $(R11_DIR)/views_$$corner.log; exit 1; }; \
	done
	@if [ -f $(BASE_DIR)/views/$(LEVEL).lef ]; then \
	  cmp -s $(BASE_DIR)/views/$(LEVEL).lef $(R11_DIR)/views/$(LEVEL).lef \
	    || { echo "FAIL  $(R11_DIR)/views/$(LEVEL).lef differs from the base's abstract"; exit 1; }; \
	fi

# equivalence of the ECO netlist with the patched RTL
$(R11_DIR)/equiv.pass: $(R11_DIR)/4_repair.odb $(R11_DIR)/rtl.stamp
	rm -f $@
	$(TOOLS_DIR)/equiv.sh $(LEVEL) $(R11_DIR)/final.v $(R11_DIR)/1_synth/stages build/equiv/$(notdir $(R11_DIR)) $(R11_RTL_FILES)
	touch $@

# instances changed against the base
$(R11_DIR)/changes.rpt: $(R11_DIR)/4_repair.odb $(FLOW_DIR)/eco_count.py
	$(PYTHON_EXE) $(FLOW_DIR)/eco_count.py --start $(BASE_DIR)/final.def --final $(R11_DIR)/final.def \
	  --limit $(CHANGE_LIMIT) --out $@.new
	mv $@.new $@

# picture of the layout
$(R11_DIR)/final.png: $(R11_DIR)/4_repair.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) INPUT_DEF=$(abspath $(R11_DIR)/final.def) OUTPUT_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(R11_DIR)/final_picture.log 2>&1

# pictures of the changed region: release 1.1's, and the same area of release 1.0's layout
$(R11_DIR)/change.png: $(R11_DIR)/4_repair.odb $(FLOW_DIR)/eco_change_picture.tcl
	ECO_FLOPS="$$(grep -o '^added [^ ]*' $(R11_DIR)/changes.rpt | cut -d' ' -f2 | grep -v '^$(ECO_PREFIX)_' | tr '\n' ' ')" \
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 PICTURE_MARGIN=10 ECO_PREFIX=$(ECO_PREFIX) INPUT_DEF=$(abspath $(R11_DIR)/final.def) OUTPUT_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/eco_change_picture.tcl > $(R11_DIR)/change_picture.log 2>&1 || { tail -5 $(R11_DIR)/change_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 PICTURE_AREA="$$(sed -n 's/^eco picture: area \(.*\) um$$/\1/p' $(R11_DIR)/change_picture.log)" \
	  INPUT_DEF=$(abspath $(BASE_DIR)/final.def) OUTPUT_PNG=$(abspath $(R11_DIR)/base_change.png) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/eco_change_picture.tcl > $(R11_DIR)/base_change_picture.log 2>&1 || { tail -5 $(R11_DIR)/base_change_picture.log; exit 1; }
