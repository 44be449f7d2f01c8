# I/O ECO of the top level on the base revision's routed database
LEVEL := iquitos_cri
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
include $(FLOW_DIR)/settings/iquitos_cri/eco.mk

ECO_DIR := build/flow/iquitos_cri_eco
ECO_SDC_DIR := build/eco/constraints
ECO_SDC_FILES := $(addprefix $(ECO_SDC_DIR)/iquitos_cri.,common.sdc func.sdc shift.sdc)
ECO_SDC := $(ECO_SDC_DIR)/iquitos_cri.func.sdc
ECO_VARS := AXI_ECO_PINS AXI_HOLD_FLOOR AXI_HOLD_CELL $(STAGE_VARS)

.PHONY: eco eco-constraints eco-picture
eco: $(ECO_DIR)/final.gds eco-picture
eco-constraints: $(ECO_SDC_FILES)
eco-picture: $(ECO_DIR)/final.png $(ECO_DIR)/north_band.png $(ECO_DIR)/base_north_band.png

# the ECO revision's constraints, a patched copy of the base's
# The patch is applied without fuzz, so that a change of the base's lines
# around the budgets stops the build instead of passing unnoticed.
$(ECO_SDC_FILES) &: $(wildcard constraints/iquitos_cri.*.sdc) eco/constraints.patch
	rm -rf $(ECO_SDC_DIR)
	mkdir -p $(ECO_SDC_DIR)
	cp constraints/iquitos_cri.*.sdc $(ECO_SDC_DIR)/
	patch --no-backup-if-mismatch -s -F0 -p2 -d $(ECO_SDC_DIR) < eco/constraints.patch

# AXI pins to the middle of the north edge, port paths rerouted
$(ECO_DIR)/1_pins.key: $(FINAL_DB) $(ECO_SDC_FILES) FORCE
	$(call write_key,$(FINAL_DB) $(BUILD_DIR)/final.spef $(ECO_SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/eco_pins.tcl $(FLOW_DIR)/eco_frozen.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk $(SETTINGS_DIR)/eco.mk,$(ECO_VARS))

$(ECO_DIR)/1_pins.odb: $(ECO_DIR)/1_pins.key
	@mkdir -p $(ECO_DIR)/reports
	SDC=$(ECO_SDC) INPUT_DB=$(FINAL_DB) INPUT_SPEF=$(BUILD_DIR)/final.spef OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(ECO_DIR)/1_pins.def OUTPUT_SPEF=$(ECO_DIR)/1_pins.spef REPORTS_DIR=$(ECO_DIR)/reports CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/eco_pins.tcl,$(ECO_DIR)/1_pins.log) || { tail -20 $(ECO_DIR)/1_pins.log; exit 1; }

# timing repair with the clock tree frozen
$(ECO_DIR)/2_repair.key: $(ECO_DIR)/1_pins.odb FORCE
	$(call write_key,$(ECO_DIR)/1_pins.odb $(ECO_DIR)/1_pins.spef $(ECO_SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/eco_repair.tcl $(ECO_MARGIN_SDC) $(ECO_REPAIR_HOOK) $(FLOW_DIR)/eco_frozen.tcl $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk $(SETTINGS_DIR)/eco.mk,$(ECO_VARS))

$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/2_repair.key
	SDC=$(or $(ECO_MARGIN_SDC),$(ECO_SDC)) $(if $(ECO_MARGIN_SDC),FUNC_SDC=$(ECO_SDC)) INPUT_DB=$(ECO_DIR)/1_pins.odb INPUT_SPEF=$(ECO_DIR)/1_pins.spef OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(ECO_DIR)/final.def OUTPUT_NETLIST=$(ECO_DIR)/final.v OUTPUT_SPEF=$(ECO_DIR)/final.spef \
	  REPORTS_DIR=$(ECO_DIR)/reports REPORT_STAGE=2_repair CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/eco_repair.tcl,$(ECO_DIR)/2_repair.log) || { tail -20 $(ECO_DIR)/2_repair.log; exit 1; }
	@cat $(ECO_DIR)/reports/2_repair_summary.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/2_repair.odb $(FLOW_DIR)/gds.py $(filter $(GROUP_DIR)/%,$(GDS_FILES))
	INPUT_DEF=$(ECO_DIR)/final.def OUTPUT_GDS=$@ GDS_FILES="$(GDS_FILES)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

$(ECO_DIR)/final.png: $(ECO_DIR)/2_repair.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) INPUT_DEF=$(abspath $(ECO_DIR)/final.def) OUTPUT_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ECO_DIR)/final_picture.log 2>&1

# north band of both revisions, from the base's pin span to the ECO's
NORTH_BAND := 100 60 620 146
$(ECO_DIR)/north_band.png: $(ECO_DIR)/2_repair.odb
$(ECO_DIR)/base_north_band.png: $(FINAL_DB)
$(ECO_DIR)/north_band.png $(ECO_DIR)/base_north_band.png: $(FLOW_DIR)/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.25 PICTURE_AREA="$(NORTH_BAND)" OUTPUT_PNG=$(abspath $@) \
	  INPUT_DEF=$(abspath $(if $(findstring base_,$@),$(BUILD_DIR),$(ECO_DIR))/final.def) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/eco_picture.tcl > $(basename $@)_picture.log 2>&1
