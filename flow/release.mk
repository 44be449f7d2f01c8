# Release 1.1 of both top revisions on release 1.0's routed tops
# The top's own logic is unchanged. Each top is loaded with the fixed
# partition's views and repaired against them with its clock tree frozen.
# REVISION selects the base top (build/flow/iquitos_cri) or the I/O ECO's
# (build/flow/iquitos_cri_eco) as the start.
LEVEL := iquitos_cri
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

# the fixed partition in place of release 1.0's
R11_GROUP_DIR := build/flow/stream_group_r11
r11_group = $(subst $(GROUP_DIR)/,$(R11_GROUP_DIR)/,$(subst $(abspath $(GROUP_DIR))/,$(abspath $(R11_GROUP_DIR))/,$(1)))
export MACRO_LEFS := $(call r11_group,$(MACRO_LEFS))
export LIBS_SS := $(call r11_group,$(LIBS_SS))
export LIBS_FF := $(call r11_group,$(LIBS_FF))
export LIBS_TT := $(call r11_group,$(LIBS_TT))
GDS_FILES := $(call r11_group,$(GDS_FILES))
GROUP_VIEWS := $(call r11_group,$(GROUP_VIEWS))

REVISION ?= base
ifeq ($(REVISION),eco)
START_DIR := build/flow/iquitos_cri_eco
START_DB := $(START_DIR)/2_repair.odb
R11_TOP_DIR := build/flow/iquitos_cri_eco_r11
R11_SDC_FILES := $(addprefix build/eco/constraints/iquitos_cri.,common.sdc func.sdc shift.sdc)
R11_SDC := build/eco/constraints/iquitos_cri.func.sdc
else
START_DIR := build/flow/iquitos_cri
START_DB := $(START_DIR)/7_eco.odb
R11_TOP_DIR := build/flow/iquitos_cri_r11
R11_SDC_FILES := $(SDC_FILES)
R11_SDC := $(SDC)
endif
R11_VARS := REVISION $(STAGE_VARS)

.PHONY: release-top
release-top: $(R11_TOP_DIR)/final.gds $(R11_TOP_DIR)/synth.v $(R11_TOP_DIR)/final.png

# the top's own netlist is release 1.0's
$(R11_TOP_DIR)/synth.v: build/flow/iquitos_cri/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(R11_TOP_DIR)/1_views.key: $(START_DB) $(GROUP_VIEWS) FORCE
	$(call write_key,$(START_DB) $(START_DIR)/final.spef $(GROUP_VIEWS) $(R11_SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/view_repair.tcl $(ECO_REPAIR_HOOK) $(FLOW_DIR)/eco_frozen.tcl $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk,$(R11_VARS))

$(R11_TOP_DIR)/1_views.odb: $(R11_TOP_DIR)/1_views.key
	@mkdir -p $(R11_TOP_DIR)/reports
	SDC=$(R11_SDC) INPUT_DB=$(START_DB) INPUT_SPEF=$(START_DIR)/final.spef OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(R11_TOP_DIR)/final.def OUTPUT_NETLIST=$(R11_TOP_DIR)/final.v OUTPUT_SPEF=$(R11_TOP_DIR)/final.spef \
	  REPORTS_DIR=$(R11_TOP_DIR)/reports REPORT_STAGE=1_views CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/view_repair.tcl,$(R11_TOP_DIR)/1_views.log) || { tail -20 $(R11_TOP_DIR)/1_views.log; exit 1; }
	@cat $(R11_TOP_DIR)/reports/1_views_summary.rpt

$(R11_TOP_DIR)/final.gds: $(R11_TOP_DIR)/1_views.odb $(FLOW_DIR)/gds.py $(R11_GROUP_DIR)/final.gds
	INPUT_DEF=$(R11_TOP_DIR)/final.def OUTPUT_GDS=$@ GDS_FILES="$(GDS_FILES)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(R11_TOP_DIR)/gds.log 2>&1 || { tail -20 $(R11_TOP_DIR)/gds.log; exit 1; }

$(R11_TOP_DIR)/final.png: $(R11_TOP_DIR)/1_views.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) INPUT_DEF=$(abspath $(R11_TOP_DIR)/final.def) OUTPUT_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(R11_TOP_DIR)/final_picture.log 2>&1
