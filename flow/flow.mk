FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef TOOLS_DIR
include $(FLOW_DIR)/../tools/tools.mk
endif

LEVEL ?= stream_group
# a speed grade has its own settings, constraints and folders, named LEVEL_GRADE
GRADE ?=
NAME := $(LEVEL)$(if $(GRADE),_$(GRADE))
SETTINGS_DIR := $(FLOW_DIR)/settings/$(NAME)
include $(SETTINGS_DIR)/synth.mk $(SETTINGS_DIR)/floorplan.mk $(SETTINGS_DIR)/pdn.mk $(SETTINGS_DIR)/place.mk $(SETTINGS_DIR)/cts.mk $(SETTINGS_DIR)/route.mk

export DESIGN := $(LEVEL)
export THREADS := 6
export FLOW_DIR := $(abspath $(FLOW_DIR))
export SDC = constraints/$(NAME).func.sdc
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))$(NAME).*.sdc))
BUILD_DIR := build/flow/$(NAME)
GROUP_DIR := build/flow/stream_group$(if $(GRADE),_$(GRADE))
GROUP_OVERRIDES += $(if $(GRADE),GRADE=$(GRADE))

# platform
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export IO_PLACER_H := M4
export IO_PLACER_V := M5
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_files = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SC_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIBS_SS := $(call lib_files,SS) $(MACRO_LIBS)
export LIBS_FF := $(call lib_files,FF) $(MACRO_LIBS)
export LIBS_TT := $(call lib_files,TT) $(MACRO_LIBS)
export CORNERS := ss

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the
# fractional-drive cells and the scan flops. A grade may bar more.
export DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* $(GRADE_DONT_USE))

# hierarchy
ifeq ($(LEVEL),iquitos_cri)
export BLACKBOXES := stream_group
export SYNTH_LIBS := $(LIBS_SS) $(GROUP_DIR)/views/stream_group_SS.lib
export SYNTH_LEFS := $(MACRO_LEFS) $(GROUP_DIR)/views/stream_group.lef
export MACRO_LEFS += $(abspath $(GROUP_DIR)/views/stream_group.lef)
export LIBS_SS += $(abspath $(GROUP_DIR)/views/stream_group_SS.lib)
export LIBS_FF += $(abspath $(GROUP_DIR)/views/stream_group_FF.lib)
export LIBS_TT += $(abspath $(GROUP_DIR)/views/stream_group_TT.lib)
GROUP_VIEWS := $(addprefix $(GROUP_DIR)/views/stream_group,.lef _SS.lib _FF.lib _TT.lib)
else
export BLACKBOXES :=
export SYNTH_LIBS := $(LIBS_SS)
export SYNTH_LEFS := $(MACRO_LEFS)
GROUP_VIEWS :=
endif

# stage keys
# A key holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage reruns only on a change of content.
# Paths are made absolute, so that a call from the top level and a direct
# call write the same key.
define write_key
@mkdir -p $(@D)
@{ sha256sum $(abspath $(1)); printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_VARS := DESIGN DONT_USE CLOCK_GATE_CELL BLACKBOXES TOOL_VERSIONS
STAGE_VARS := DONT_USE CORNERS TOOL_VERSIONS
LOAD_FILES := $(FLOW_DIR)/load.tcl $(PNR_HOOK)

.PHONY: synth floorplan pdn place cts route eco gds views picture final-picture flow FORCE
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/7_eco.odb
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/4_place.png
final-picture: $(BUILD_DIR)/final.png
flow: place picture
FORCE:

# one call for all four views, so that a parallel make does not run it four times at once
ifneq ($(GROUP_VIEWS),)
$(GROUP_VIEWS) &: FORCE
	$(MAKE) MAKEOVERRIDES= -f $(FLOW_DIR)/flow.mk LEVEL=stream_group $(GROUP_OVERRIDES) views
endif

# synthesis
$(BUILD_DIR)/1_synth.key: $(GROUP_VIEWS) FORCE
	$(call write_key,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETTINGS_DIR)/synth.mk $(GROUP_VIEWS),$(SYNTH_VARS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/1_synth.key
	@mkdir -p $(BUILD_DIR)/1_synth
	SYNTH_DIR=$(BUILD_DIR)/1_synth SYNTH_NETLIST=$@ $(if $(SYNTH_SDC),SDC=$(SYNTH_SDC)) $(call run_synth,$(BUILD_DIR)/1_synth.log) || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep -A12 -i "^cells\|results" $(BUILD_DIR)/1_synth.log | head -20 || true

# floorplan, pins and scan flops
# A level takes its pins from PIN_SOURCE_DEF, the pins of an earlier release's
# layout, and FLOORPLAN_GRADE_TCL is not exported, so that the top's does not
# reach the partition.
FLOORPLAN_FILES := $(FLOW_DIR)/floorplan_$(LEVEL).tcl $(if $(PIN_SOURCE_DEF),$(FLOW_DIR)/floorplan_pins.tcl $(PIN_SOURCE_DEF) $(FLOORPLAN_GRADE_TCL))

$(BUILD_DIR)/2_floorplan.key: $(BUILD_DIR)/synth.v $(GROUP_VIEWS) FORCE
	$(call write_key,$(BUILD_DIR)/synth.v $(SDC_FILES) $(LOAD_FILES) $(FLOORPLAN_FILES) $(FLOW_DIR)/scan_swap.tcl $(SETTINGS_DIR)/floorplan.mk $(GROUP_VIEWS),$(STAGE_VARS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.key
	INPUT_NETLIST=$(BUILD_DIR)/synth.v OUTPUT_DB=$@ $(if $(GRADE),FLOORPLAN_GRADE_TCL=$(FLOORPLAN_GRADE_TCL)) \
	  $(call run_pnr,$(FLOW_DIR)/floorplan_$(if $(PIN_SOURCE_DEF),pins,$(LEVEL)).tcl,$(BUILD_DIR)/2_floorplan.log) || { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }

# power grid
$(BUILD_DIR)/3_pdn.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_key,$(BUILD_DIR)/2_floorplan.odb $(LOAD_FILES) $(FLOW_DIR)/pdn_$(LEVEL).tcl $(SETTINGS_DIR)/pdn.mk,$(STAGE_VARS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.key
	INPUT_DB=$(BUILD_DIR)/2_floorplan.odb OUTPUT_DB=$@ \
	  $(call run_pnr,$(FLOW_DIR)/pdn_$(LEVEL).tcl,$(BUILD_DIR)/3_pdn.log) || { tail -20 $(BUILD_DIR)/3_pdn.log; exit 1; }

# placement with scan stitching
$(BUILD_DIR)/4_place.key: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call write_key,$(BUILD_DIR)/3_pdn.odb $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/place_reports.tcl $(FLOW_DIR)/regions_$(LEVEL).tcl $(SETTINGS_DIR)/place.mk,$(STAGE_VARS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.key
	@mkdir -p $(BUILD_DIR)/reports
	INPUT_DB=$(BUILD_DIR)/3_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/4_place.def OUTPUT_NETLIST=$(BUILD_DIR)/4_place.v REPORTS_DIR=$(BUILD_DIR)/reports \
	  $(call run_pnr,$(FLOW_DIR)/place.tcl,$(BUILD_DIR)/4_place.log) || { tail -20 $(BUILD_DIR)/4_place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/4_place_summary.rpt

# clock tree and timing repair at both corners
$(BUILD_DIR)/5_cts.key: $(BUILD_DIR)/4_place.odb FORCE
	$(call write_key,$(BUILD_DIR)/4_place.odb $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_leaf.tcl $(FLOW_DIR)/cts_reports.tcl $(SETTINGS_DIR)/cts.mk,$(STAGE_VARS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.key
	INPUT_DB=$(BUILD_DIR)/4_place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/5_cts.def REPORTS_DIR=$(BUILD_DIR)/reports CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/cts.tcl,$(BUILD_DIR)/5_cts.log) || { tail -20 $(BUILD_DIR)/5_cts.log; exit 1; }
	@cat $(BUILD_DIR)/reports/5_cts_summary.rpt

# routing and fill
$(BUILD_DIR)/6_route.key: $(BUILD_DIR)/5_cts.odb FORCE
	$(call write_key,$(BUILD_DIR)/5_cts.odb $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk,$(STAGE_VARS))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.key
	INPUT_DB=$(BUILD_DIR)/5_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/6_route.def OUTPUT_SPEF=$(BUILD_DIR)/6_route.spef \
	  REPORTS_DIR=$(BUILD_DIR)/reports REPORT_STAGE=6_route CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/route.tcl,$(BUILD_DIR)/6_route.log) || { tail -20 $(BUILD_DIR)/6_route.log; exit 1; }
	@cat $(BUILD_DIR)/reports/6_route_summary.rpt

# repair on the extracted wires of the routed layout
$(BUILD_DIR)/7_eco.key: $(BUILD_DIR)/6_route.odb FORCE
	$(call write_key,$(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef $(SDC_FILES) $(LOAD_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk,$(STAGE_VARS))

# With PORT_MARGIN_SDC set, a last stage repairs the routed layout once more on
# flow-only constraints, and its outputs are the final ones.
ECO_OUTPUT := $(BUILD_DIR)/$(if $(PORT_MARGIN_SDC),7_eco,final)
FINAL_DB := $(BUILD_DIR)/$(if $(PORT_MARGIN_SDC),8_port_margin,7_eco).odb

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_eco.key
	INPUT_DB=$(BUILD_DIR)/6_route.odb INPUT_SPEF=$(BUILD_DIR)/6_route.spef OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(ECO_OUTPUT).def OUTPUT_NETLIST=$(ECO_OUTPUT).v OUTPUT_SPEF=$(ECO_OUTPUT).spef \
	  REPORTS_DIR=$(BUILD_DIR)/reports REPORT_STAGE=7_eco CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(BUILD_DIR)/7_eco.log) || { tail -20 $(BUILD_DIR)/7_eco.log; exit 1; }
	@cat $(BUILD_DIR)/reports/7_eco_summary.rpt

ifneq ($(PORT_MARGIN_SDC),)
.PHONY: port-margin
port-margin: $(BUILD_DIR)/8_port_margin.odb

$(BUILD_DIR)/8_port_margin.key: $(BUILD_DIR)/7_eco.odb FORCE
	$(call write_key,$(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.spef $(SDC_FILES) $(PORT_MARGIN_SDC) $(LOAD_FILES) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_margin.tcl $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/stage_checks.tcl $(SETTINGS_DIR)/route.mk,$(STAGE_VARS))

$(BUILD_DIR)/8_port_margin.odb: $(BUILD_DIR)/8_port_margin.key
	INPUT_DB=$(BUILD_DIR)/7_eco.odb INPUT_SPEF=$(BUILD_DIR)/7_eco.spef OUTPUT_DB=$@ SDC=$(PORT_MARGIN_SDC) FUNC_SDC=$(SDC) \
	  OUTPUT_DEF=$(BUILD_DIR)/final.def OUTPUT_NETLIST=$(BUILD_DIR)/final.v OUTPUT_SPEF=$(BUILD_DIR)/final.spef \
	  REPORTS_DIR=$(BUILD_DIR)/reports REPORT_STAGE=8_port_margin FINAL_REPORT_STAGE=8_final CORNERS="ss ff" \
	  $(call run_pnr,$(FLOW_DIR)/port_margin.tcl,$(BUILD_DIR)/8_port_margin.log) || { tail -20 $(BUILD_DIR)/8_port_margin.log; exit 1; }
	@cat $(BUILD_DIR)/reports/8_port_margin_summary.rpt $(BUILD_DIR)/reports/8_final_summary.rpt
endif

# stream out with the cells' own layouts
# The SRAM models have no layout, so their cells stay empty.
export GDS_ALLOW_EMPTY := fakeram.*
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(LEVEL),iquitos_cri)
GDS_FILES += $(GROUP_DIR)/final.gds
$(GROUP_DIR)/final.gds: FORCE
	$(MAKE) MAKEOVERRIDES= -f $(FLOW_DIR)/flow.mk LEVEL=stream_group $(GROUP_OVERRIDES) gds
endif

$(BUILD_DIR)/final.gds: $(FINAL_DB) $(FLOW_DIR)/gds.py $(filter $(GROUP_DIR)/%,$(GDS_FILES))
	INPUT_DEF=$(BUILD_DIR)/final.def OUTPUT_GDS=$@ GDS_FILES="$(GDS_FILES)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }

# layout pictures
$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/final.png: $(FINAL_DB)
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def $(FLOW_DIR)/picture.tcl $(SETTINGS_DIR)/place.mk
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) INPUT_DEF=$(abspath $<) OUTPUT_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$*_picture.log 2>&1

# abstract views of the partition
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output. The views are timed
# without the input driving cell, which the timing model would otherwise
# count into every arc.
VIEWS := $(addprefix $(BUILD_DIR)/views/$(LEVEL),.lef _SS.lib _FF.lib _TT.lib)
views: $(VIEWS)

$(BUILD_DIR)/views.key: $(BUILD_DIR)/7_eco.odb FORCE
	$(call write_key,$(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/final.spef $(LOAD_FILES) $(FLOW_DIR)/views.tcl $(SDC_FILES),$(STAGE_VARS))

$(VIEWS) &: $(BUILD_DIR)/views.key
	@mkdir -p $(BUILD_DIR)/views/sdc
	for sdc in $(dir $(SDC))$(NAME).*.sdc; do grep -v set_driving_cell $$sdc > $(BUILD_DIR)/views/sdc/$$(basename $$sdc); done
	for corner in ss ff tt; do \
	  INPUT_DB=$(BUILD_DIR)/7_eco.odb INPUT_SPEF=$(BUILD_DIR)/final.spef VIEWS_DIR=$(BUILD_DIR)/views SDC=$(BUILD_DIR)/views/sdc/$(notdir $(SDC)) CORNERS=$$corner \
	    $(call run_pnr,$(FLOW_DIR)/views.tcl,$(BUILD_DIR)/views_$$corner.log) || { tail -20 $(BUILD_DIR)/views_$$corner.log; exit 1; }; \
	done

# a script of one's own on a saved stage, e.g. STAGE=4_place SCRIPT=check.tcl
.PHONY: run
run:
	INPUT_DB=$(BUILD_DIR)/$(STAGE).odb REPORTS_DIR=$(BUILD_DIR)/reports \
	  $(call run_pnr,$(SCRIPT),$(BUILD_DIR)/run.log); status=$$?; cat $(BUILD_DIR)/run.log; exit $$status

# global-route congestion of the placement, by region
.PHONY: congestion
congestion: $(BUILD_DIR)/reports/4_place_congestion_summary.rpt

$(BUILD_DIR)/reports/4_place_congestion_summary.rpt: $(BUILD_DIR)/4_place.odb $(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/regions_$(LEVEL).tcl
	INPUT_DB=$(BUILD_DIR)/4_place.odb REPORTS_DIR=$(BUILD_DIR)/reports \
	  $(call run_pnr,$(FLOW_DIR)/congestion.tcl,$(BUILD_DIR)/4_place_congestion.log) || { tail -20 $(BUILD_DIR)/4_place_congestion.log; exit 1; }
	@cat $@

# hand-off views of one level, revision and release
# Release 1.0's base revision is taken from build/flow/LEVEL and its sign-off
# run build/signoff/LEVEL, the ECO revision from LEVEL_eco. A partition that
# the ECO leaves as it is has no LEVEL_eco folder and keeps its base layout.
# A later release names its folder by HANDOFF_NAME, and HANDOFF_PREVIOUS the
# earlier release's hand-off that its files are compared with.
REVISION ?= base
RELEASE ?= 1.0
HANDOFF_NAME ?= $(if $(filter base,$(REVISION)),$(LEVEL),$(if $(or $(filter iquitos_cri,$(LEVEL)),$(wildcard build/flow/$(LEVEL)_eco/final.def)),$(LEVEL)_eco,$(LEVEL)))
HANDOFF_FLOW := build/flow/$(HANDOFF_NAME)
HANDOFF_RUN ?= build/signoff/$(HANDOFF_NAME)
HANDOFF_CONFIG ?= signoff/$(HANDOFF_NAME).toml
HANDOFF_OUT := build/handoff/$(RELEASE)/$(REVISION)/$(LEVEL)
HANDOFF_PREVIOUS ?=

# modes of the level's sign-off configuration, as MODE=SDC
HANDOFF_MODES := $(shell $(PYTHON_EXE) -c "import tomllib, sys; print(*[m['name'] + '=' + m['sdc'][0] for m in tomllib.load(open(sys.argv[1], 'rb'))['mode']])" $(HANDOFF_CONFIG) 2>/dev/null)
mode_sdc = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_MODES)))
HANDOFF_SDC := $(call mode_sdc,func)

# constraints of each mode written back from the final layout
HANDOFF_RESOLVED := $(HANDOFF_FLOW)/handoff_sdc
RESOLVED_SDCS := $(foreach pair,$(HANDOFF_MODES),$(HANDOFF_RESOLVED)/$(LEVEL).$(firstword $(subst =, ,$(pair))).sdc)
HANDOFF_INPUTS := $(HANDOFF_FLOW)/final.def $(HANDOFF_FLOW)/final.spef $(FLOW_DIR)/handoff_load.tcl $(HANDOFF_CONFIG)

$(HANDOFF_RESOLVED)/$(LEVEL).%.sdc: $(HANDOFF_INPUTS) $(FLOW_DIR)/handoff_sdc.tcl
	@mkdir -p $(@D)
	INPUT_DEF=$(HANDOFF_FLOW)/final.def INPUT_SPEF=$(HANDOFF_FLOW)/final.spef SDC=$(call mode_sdc,$*) OUTPUT_SDC=$@ CORNERS=ss \
	  $(call run_pnr,$(FLOW_DIR)/handoff_sdc.tcl,$(HANDOFF_RESOLVED)/$*.log) || { tail -20 $(HANDOFF_RESOLVED)/$*.log; exit 1; }

# abstract and timing views of the top
# Each corner is written in a session of its own, as for the partition, from
# the final DEF and the flow's extracted wires.
ifeq ($(LEVEL),iquitos_cri)
HANDOFF_VIEWS := $(HANDOFF_FLOW)/handoff_views
$(HANDOFF_VIEWS)/$(LEVEL).lef: $(HANDOFF_INPUTS) $(FLOW_DIR)/handoff_views.tcl
	@test -n "$(HANDOFF_SDC)" || { echo "FAIL  handoff/$(REVISION)/$(LEVEL): $(HANDOFF_CONFIG) names no func SDC"; exit 1; }
	@mkdir -p $(HANDOFF_VIEWS)/sdc
	for sdc in $(dir $(HANDOFF_SDC))*.sdc; do grep -v set_driving_cell $$sdc > $(HANDOFF_VIEWS)/sdc/$$(basename $$sdc); done
	for corner in ss ff tt; do \
	  INPUT_DEF=$(HANDOFF_FLOW)/final.def INPUT_SPEF=$(HANDOFF_FLOW)/final.spef VIEWS_DIR=$(HANDOFF_VIEWS) SDC=$(HANDOFF_VIEWS)/sdc/$(notdir $(HANDOFF_SDC)) CORNERS=$$corner \
	    $(call run_pnr,$(FLOW_DIR)/handoff_views.tcl,$(HANDOFF_VIEWS)/views_$$corner.log) || { tail -20 $(HANDOFF_VIEWS)/views_$$corner.log; exit 1; }; \
	done
else
HANDOFF_VIEWS := $(HANDOFF_FLOW)/views
endif

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)/$(LEVEL).lef $(RESOLVED_SDCS)
	$(PYTHON_EXE) $(FLOW_DIR)/handoff.py --revision $(REVISION) --level $(LEVEL) --flow $(HANDOFF_FLOW) --views $(HANDOFF_VIEWS) \
	  --resolved $(HANDOFF_RESOLVED) --run $(HANDOFF_RUN) --config $(HANDOFF_CONFIG) --out $(HANDOFF_OUT) \
	  --release $(RELEASE) $(if $(HANDOFF_PREVIOUS),--previous $(HANDOFF_PREVIOUS)) $(HANDOFF_OPTIONS)
