include tools/tools.mk

# where the environment does not name the flow scripts' home
export FLOW_HOME ?= /opt/orfs/flow

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
GROUP_DIR := build/flow/stream_group
TOP_DIR := build/flow/iquitos_cri
GROUP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/stream_group.json'))['files']))")
TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: all cases model bench function group top layout eco function-eco handoff handoff-r10 handoff-r11 handoff-base handoff-eco equiv-place early ci signoff clean

all: layout

# test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/make_group_cases.py --out tests/cases/group
	$(PYTHON) model/make_group_cases.py --pair-arrival --out tests/cases/group_r11

# protocol models, outside CI
model:
	model/murphi/run.sh build/murphi

# bench, mutants and coverage as sign-off runs them
bench:
	$(SIGNOFF) run signoff/iquitos_cri.toml --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/iquitos_cri.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# layout of both levels to GDS
group:
	$(FLOW) LEVEL=stream_group gds views

top: group
	$(FLOW) LEVEL=iquitos_cri gds

layout: top

# I/O ECO revision, scripted on the routed top of the base
eco: top
	$(MAKE) -f flow/eco.mk eco

# functional ECO of the partition on the base's routed layout, from the RTL
# patches of the level's settings (release 1.1's) or FUNCTION_PATCH
function-eco: group
	$(MAKE) -f flow/eco_function.mk LEVEL=stream_group

# release 1.1's tops: the same functional ECO on each routed top of release 1.0, the
# base's and the I/O ECO revision's (with its own pins and constraints), with the fixed
# partition's views in place of release 1.0's
R11_TOP_FLOW = $(MAKE) -f flow/eco_function.mk LEVEL=iquitos_cri GROUP_DIR=build/flow/stream_group_r11
.PHONY: function-eco-top function-eco-top-eco release-r11
function-eco-top: function-eco top
	$(R11_TOP_FLOW) BASE_DIR=build/flow/iquitos_cri R11_DIR=build/flow/iquitos_cri_r11 function-top

function-eco-top-eco: function-eco eco
	$(MAKE) -f flow/eco.mk eco-constraints
	$(R11_TOP_FLOW) BASE_DIR=build/flow/iquitos_cri_eco BASE_DB=build/flow/iquitos_cri_eco/2_repair.odb \
	  FUNCTION_SDC=build/eco/constraints/iquitos_cri.func.sdc R11_DIR=build/flow/iquitos_cri_eco_r11 function-top

# release 1.1's layouts of both levels and revisions
release-r11: function-eco function-eco-top function-eco-top-eco

# release 1.2, the 1.2 GHz grade of the base revision, laid out afresh from its
# RTL copy with release 1.1's pins
GRADE_FLOW = $(FLOW) GRADE=1200mhz
.PHONY: group-1200mhz top-1200mhz layout-1200mhz
group-1200mhz: rtl-1200mhz function-eco
	$(GRADE_FLOW) LEVEL=stream_group gds views

top-1200mhz: group-1200mhz function-eco-top
	$(GRADE_FLOW) LEVEL=iquitos_cri gds

layout-1200mhz: top-1200mhz

# GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of both revisions of a
# release in build/handoff/RELEASE; make handoff collects release 1.1.
# Release 1.0's ECO revision is taken from what the eco target builds, and its
# partition from the base where the ECO leaves it as it is. Release 1.1's
# partition serves both revisions, and each of its files is compared with
# release 1.0's hand-off of the same revision and level.
handoff: handoff-r11 handoff-1200mhz

handoff-r10: handoff-base handoff-eco

handoff-base: layout
	$(FLOW) LEVEL=stream_group REVISION=base handoff
	$(FLOW) LEVEL=iquitos_cri REVISION=base handoff

handoff-eco: eco
	$(FLOW) LEVEL=stream_group REVISION=eco handoff
	$(FLOW) LEVEL=iquitos_cri REVISION=eco $(if $(wildcard build/flow/stream_group_eco/final.def),GROUP_DIR=build/flow/stream_group_eco) handoff

R11_HANDOFF = $(FLOW) RELEASE=1.1 HANDOFF_PREVIOUS=build/handoff/1.0/$(1)/$(2) LEVEL=$(2) REVISION=$(1) HANDOFF_NAME=$(3) \
  GROUP_DIR=build/flow/stream_group_r11 handoff

handoff-r11: release-r11 handoff-r10
	$(call R11_HANDOFF,base,stream_group,stream_group_r11)
	$(call R11_HANDOFF,base,iquitos_cri,iquitos_cri_r11)
	$(call R11_HANDOFF,eco,stream_group,stream_group_r11)
	$(call R11_HANDOFF,eco,iquitos_cri,iquitos_cri_eco_r11)

# release 1.2, the 1.2 GHz grade of the base revision: its views against release 1.1's base
# views, whose pin shapes and pin table they must keep
G12_HANDOFF = $(FLOW) RELEASE=1.2 HANDOFF_PREVIOUS=build/handoff/1.1/base/$(1) LEVEL=$(1) REVISION=base \
  HANDOFF_NAME=$(1)_1200mhz HANDOFF_OPTIONS=--same-pins GROUP_DIR=build/flow/stream_group_1200mhz handoff

.PHONY: handoff-1200mhz
handoff-1200mhz: layout-1200mhz handoff-r11
	$(call G12_HANDOFF,stream_group)
	$(call G12_HANDOFF,iquitos_cri)

# release 1.1: the RTL patches of eco/ applied to a copy of rtl/
# The copy is remade when the content of rtl/ or of a patch changes, and
# the patches apply without fuzz.
R11_DIR := build/r11
RTL_PATCHES := eco/stream_group_chaining.patch eco/reg_bridge_reset.patch
R11_RTL_INPUTS := $(sort $(shell find rtl -type f)) $(RTL_PATCHES)

.PHONY: rtl-r11
rtl-r11: $(R11_DIR)/rtl/patched

$(R11_DIR)/rtl.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(R11_RTL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R11_DIR)/rtl/patched: $(R11_DIR)/rtl.key
	rm -rf $(R11_DIR)/rtl
	cp -r rtl $(R11_DIR)/rtl
	for patch in $(RTL_PATCHES); do patch --no-backup-if-mismatch -s -F0 -p1 -d $(R11_DIR) < $$patch || exit 1; done
	touch $@

# release 1.2, the 1.2 GHz speed grade: release 1.1's copy with the grade's own
# patches, if any, applied on top
G12_DIR := build/g12
GRADE_PATCHES :=
G12_RTL_INPUTS := $(R11_RTL_INPUTS) $(GRADE_PATCHES)

.PHONY: rtl-1200mhz
rtl-1200mhz: $(G12_DIR)/rtl/patched

$(G12_DIR)/rtl.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(G12_RTL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G12_DIR)/rtl/patched: $(G12_DIR)/rtl.key
	rm -rf $(G12_DIR)/rtl
	cp -r rtl $(G12_DIR)/rtl
	for patch in $(RTL_PATCHES) $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -F0 -p1 -d $(G12_DIR) < $$patch || exit 1; done
	touch $@

FORCE:

R11_GROUP_RTL := $(patsubst rtl/%,$(R11_DIR)/rtl/%,$(GROUP_RTL))
R11_FRESH_DIR := build/flow/stream_group_r11_fresh

# bench, mutants and coverage of one sign-off configuration, and of both
# levels of release 1.1
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CONFIGS := stream_group_r11 iquitos_cri_r11 stream_group_1200mhz iquitos_cri_1200mhz
function_run = start=$$(date +%s); $(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS) -j $(2) --out build/signoff/function_$(1) \
  && echo "TIME  function-$(1) $$(( $$(date +%s) - start )) s"

.PHONY: function-r11 $(addprefix function-,$(FUNCTION_CONFIGS)) place-r11 equiv-place-r11 floorplan-r11 early-group-r11 early-top-r11 early-r11
function-r11: function-stream_group_r11 function-iquitos_cri_r11

function-stream_group_r11 function-iquitos_cri_r11: rtl-r11
function-stream_group_1200mhz function-iquitos_cri_1200mhz: rtl-1200mhz
$(addprefix function-,$(FUNCTION_CONFIGS)): function-%:
	$(call function_run,$*,$(or $(JOBS_$*),$(SIGNOFF_JOBS)))

# the patched partition placed from its own synthesis, and its equivalence
# This is a placement of the patched RTL, not release 1.1's layout, which is
# an ECO on release 1.0's routed partition.
place-r11: rtl-r11
	$(timer_start)
	$(FLOW) LEVEL=stream_group BUILD_DIR=$(R11_FRESH_DIR) RTL_FILES="$(R11_GROUP_RTL)" place
	$(timer_stop)

equiv-place-r11: place-r11
	$(timer_start)
	tools/equiv.sh stream_group $(R11_FRESH_DIR)/4_place.v $(R11_FRESH_DIR)/1_synth/stages build/equiv/stream_group_r11 $(R11_GROUP_RTL)
	$(timer_stop)

floorplan-r11: place-r11
	$(timer_start)
	$(MAKE) check-floorplan LEVEL=stream_group FLOORPLAN_DEF=$(R11_FRESH_DIR)/4_place.def
	$(timer_stop)

# early checks of both levels
# The top's early check synthesizes the patched top against release 1.0's
# partition views, whose pins release 1.1 keeps. The views are made first,
# so that the top's call does not pass its folder and RTL to the partition's.
EARLY_JOBS ?= 2
R11_TOP_RTL := $(patsubst rtl/%,$(R11_DIR)/rtl/%,$(wildcard rtl/common/*.sv) rtl/group/stream_group.sv $(wildcard rtl/top/*.sv))
R11_TOP_FRESH_DIR := build/flow/iquitos_cri_r11_fresh
early-group-r11: place-r11
	$(timer_start)
	$(SIGNOFF) run signoff/stream_group_r11.toml --early $(R11_FRESH_DIR)/4_place.def -j $(EARLY_JOBS) --out build/signoff/early_stream_group_r11
	$(timer_stop)

early-top-r11: rtl-r11
	$(timer_start)
	$(FLOW) LEVEL=stream_group views
	$(FLOW) LEVEL=iquitos_cri BUILD_DIR=$(R11_TOP_FRESH_DIR) RTL_FILES="$(R11_TOP_RTL)" GROUP_VIEWS= synth
	$(SIGNOFF) run signoff/iquitos_cri_r11.toml --early $(R11_TOP_FRESH_DIR)/synth.v -j $(EARLY_JOBS) --out build/signoff/early_iquitos_cri_r11
	$(timer_stop)

early-r11: equiv-place-r11 early-group-r11 early-top-r11

# equivalence of the placed partition with its RTL
equiv-place:
	$(FLOW) LEVEL=stream_group place
	tools/equiv.sh stream_group $(GROUP_DIR)/4_place.v $(GROUP_DIR)/1_synth/stages build/equiv/stream_group $(GROUP_RTL)

# constraints and taps before routing
early:
	$(FLOW) LEVEL=stream_group place
	$(SIGNOFF) run signoff/stream_group.toml --early $(GROUP_DIR)/4_place.def --out build/signoff/early_stream_group
	$(FLOW) LEVEL=iquitos_cri synth
	$(SIGNOFF) run signoff/iquitos_cri.toml --early $(TOP_DIR)/synth.v --out build/signoff/early_iquitos_cri

# The test command: bench, coverage and mutants of release 1.1 at both levels,
# beside the placement, equivalence, early and floorplan checks of release
# 1.1's partition and the early check of its top. The grade's RTL is release
# 1.1's copy while GRADE_PATCHES is empty; with patches of its own, the grade's
# function runs join. The parts run side by side: the top's function run, the
# longest, on CI_TOP_JOBS cores, each partition's on CI_JOBS, and the layout
# steps beside them.
CI_TOP_JOBS := 8
CI_JOBS := 5
CI_FUNCTIONS := iquitos_cri_r11 stream_group_r11 $(if $(GRADE_PATCHES),iquitos_cri_1200mhz stream_group_1200mhz)
CI_PARTS := $(addprefix function-,$(CI_FUNCTIONS)) equiv-place-r11 floorplan-r11 early-group-r11 early-top-r11
.PHONY: ci-parts
ci:
	$(timer_start)
	$(MAKE) -j $(words $(CI_PARTS)) --keep-going --output-sync=target ci-parts SIGNOFF_JOBS=$(CI_JOBS) \
	  $(foreach config,$(filter iquitos_cri%,$(CI_FUNCTIONS)),JOBS_$(config)=$(CI_TOP_JOBS))
	$(timer_stop)

ci-parts: $(CI_PARTS)

# wall time of a target's recipe, printed at its end
timer_start = @mkdir -p build/timer && date +%s > build/timer/$@.start
timer_stop = @echo "TIME  $@ $$(( $$(date +%s) - $$(cat build/timer/$@.start) )) s"

# sign-off of release 1.1, both levels and revisions, ECOs included, and of the 1.2 GHz
# grade, then the own checks of each; signoff-r10 signs off release 1.0
# Release 1.1's configurations read the patched RTL copy, which only rtl-r11 makes.
.PHONY: signoff-r10
signoff: release-r11 rtl-r11 layout-1200mhz
	$(SIGNOFF) run signoff/stream_group_r11.toml
	$(SIGNOFF) run signoff/iquitos_cri_r11.toml
	$(SIGNOFF) run signoff/iquitos_cri_eco_r11.toml
	$(SIGNOFF) run signoff/stream_group_1200mhz.toml
	$(SIGNOFF) run signoff/iquitos_cri_1200mhz.toml
	status=0; $(MAKE) own-checks-r11 || status=1; $(MAKE) own-checks-eco-r11 || status=1; \
	  $(MAKE) own-checks-1200mhz || status=1; exit $$status

signoff-r10: layout eco
	$(SIGNOFF) run signoff/stream_group.toml
	$(SIGNOFF) run signoff/iquitos_cri.toml
	$(SIGNOFF) run signoff/iquitos_cri_eco.toml
	status=0; $(MAKE) own-checks || status=1; $(MAKE) own-checks-eco || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/equiv build/murphi build/eco

-include scripts/checks.mk

# floorplan picture of release 1.1's base top, from the layouts of make release-r11
PICTURE_TOP_DIR ?= build/flow/iquitos_cri_r11
PICTURE_GROUP_DIR ?= build/flow/stream_group_r11
.PHONY: readme-picture
readme-picture: function-eco-top
	mkdir -p build/pictures
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=$(PICTURE_TOP_DIR)/final.def GROUP_DEF=$(PICTURE_GROUP_DIR)/final.def \
	  GROUP_LEF=$(PICTURE_GROUP_DIR)/views/stream_group.lef OUTPUT_PNG=build/pictures/iquitos_cri_r11_floorplan.png \
	  $(PYTHON_EXE) flow/floorplan_picture.py

# floorplan picture of the 1.2 GHz grade's top
.PHONY: picture-1200mhz
picture-1200mhz: layout-1200mhz
	mkdir -p build/pictures
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=build/flow/iquitos_cri_1200mhz/final.def \
	  GROUP_DEF=build/flow/stream_group_1200mhz/final.def GROUP_LEF=build/flow/stream_group_1200mhz/views/stream_group.lef \
	  OUTPUT_PNG=build/pictures/iquitos_cri_1200mhz_floorplan.png $(PYTHON_EXE) flow/floorplan_picture.py
