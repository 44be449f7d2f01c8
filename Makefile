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

.PHONY: all cases model bench group top layout eco handoff ci signoff clean

all: layout

# test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/make_group_cases.py --out tests/cases/group
	$(PYTHON) model/make_group_cases.py --pair-arrival --out tests/cases/group_r11
	$(PYTHON) model/make_fault_cases.py --out tests/cases --group-out tests/cases/group_r11
	$(PYTHON) model/make_reader_cases.py --out tests/cases --group-out tests/cases/group_r11
	$(PYTHON) model/make_rate_cases.py --out tests/cases --group-out tests/cases/group_r11

# protocol models, outside CI
model:
	model/murphi/run.sh build/murphi

# bench, mutants and coverage as sign-off runs them
bench:
	$(SIGNOFF) run signoff/iquitos_cri.toml --only lock,design,bench --out build/signoff/bench

# layout of both levels to GDS
group:
	$(FLOW) LEVEL=stream_group gds views

top: group
	$(FLOW) LEVEL=iquitos_cri gds

layout: top

# I/O ECO revision, scripted on the routed top of the base
eco: top
	$(MAKE) -f flow/eco.mk eco

# the 1.2 GHz grade of the base revision, from its RTL copy, with the same pins
GRADE_FLOW = $(FLOW) GRADE=1200mhz
.PHONY: group-1200mhz top-1200mhz layout-1200mhz
group-1200mhz: rtl-1200mhz group
	$(GRADE_FLOW) LEVEL=stream_group gds views

top-1200mhz: group-1200mhz top
	$(GRADE_FLOW) LEVEL=iquitos_cri gds

layout-1200mhz: top-1200mhz

# GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of each revision and level in
# build/handoff/RELEASE. The partition serves both revisions of the 1.0 GHz
# part, and the grade's views are compared with the base's, whose pin shapes
# and pin table they must keep.
RELEASE := 1.3
.PHONY: handoff-base handoff-eco handoff-1200mhz
handoff: handoff-base handoff-eco handoff-1200mhz

handoff-base: layout
	$(FLOW) RELEASE=$(RELEASE) LEVEL=stream_group REVISION=base handoff
	$(FLOW) RELEASE=$(RELEASE) LEVEL=iquitos_cri REVISION=base handoff

handoff-eco: eco
	$(FLOW) RELEASE=$(RELEASE) LEVEL=stream_group REVISION=eco HANDOFF_NAME=stream_group handoff
	$(FLOW) RELEASE=$(RELEASE) LEVEL=iquitos_cri REVISION=eco handoff

GRADE_HANDOFF = $(FLOW) RELEASE=$(RELEASE)-1200mhz HANDOFF_PREVIOUS=build/handoff/$(RELEASE)/base/$(1) LEVEL=$(1) REVISION=base \
  HANDOFF_NAME=$(1)_1200mhz HANDOFF_OPTIONS=--same-pins GROUP_DIR=build/flow/stream_group_1200mhz handoff

handoff-1200mhz: layout-1200mhz handoff-base
	$(call GRADE_HANDOFF,stream_group)
	$(call GRADE_HANDOFF,iquitos_cri)

# the 1.2 GHz grade's RTL: a copy of rtl/ with the grade's own patches, if any
# The copy is remade when the content of rtl/ or of a patch changes, and the
# patches apply without fuzz.
G12_DIR := build/g12
GRADE_PATCHES :=
G12_RTL_INPUTS := $(sort $(shell find rtl -type f)) $(GRADE_PATCHES)

.PHONY: rtl-1200mhz
rtl-1200mhz: $(G12_DIR)/rtl/patched

$(G12_DIR)/rtl.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(G12_RTL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G12_DIR)/rtl/patched: $(G12_DIR)/rtl.key
	rm -rf $(G12_DIR)/rtl
	cp -r rtl $(G12_DIR)/rtl
	for patch in $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -F0 -p1 -d $(G12_DIR) < $$patch || exit 1; done
	touch $@

FORCE:

# bench, mutants and coverage of one sign-off configuration
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CONFIGS := stream_group iquitos_cri stream_group_1200mhz iquitos_cri_1200mhz
function_run = start=$$(date +%s); $(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS) -j $(2) --out build/signoff/function_$(1) \
  && echo "TIME  function-$(1) $$(( $$(date +%s) - start )) s"

.PHONY: function $(addprefix function-,$(FUNCTION_CONFIGS)) place equiv-place floorplan-place early-group early-top early
function: function-stream_group function-iquitos_cri

function-stream_group_1200mhz function-iquitos_cri_1200mhz: rtl-1200mhz
$(addprefix function-,$(FUNCTION_CONFIGS)): function-%:
	$(call function_run,$*,$(or $(JOBS_$*),$(SIGNOFF_JOBS)))

# the partition placed, its equivalence with the RTL and its floorplan check
place:
	$(timer_start)
	$(FLOW) LEVEL=stream_group place
	$(timer_stop)

equiv-place: place
	$(timer_start)
	tools/equiv.sh stream_group $(GROUP_DIR)/4_place.v $(GROUP_DIR)/1_synth/stages build/equiv/stream_group $(GROUP_RTL)
	$(timer_stop)

floorplan-place: place
	$(timer_start)
	$(MAKE) check-floorplan LEVEL=stream_group
	$(timer_stop)

# constraints and taps before routing, at both levels
# The top's early check synthesizes the top against the partition's views, so
# the partition is laid out first.
EARLY_JOBS ?= 2
early-group: place
	$(timer_start)
	$(SIGNOFF) run signoff/stream_group.toml --early $(GROUP_DIR)/4_place.def -j $(EARLY_JOBS) --out build/signoff/early_stream_group
	$(timer_stop)

early-top: place
	$(timer_start)
	$(FLOW) LEVEL=stream_group views
	$(FLOW) LEVEL=iquitos_cri synth
	$(SIGNOFF) run signoff/iquitos_cri.toml --early $(TOP_DIR)/synth.v -j $(EARLY_JOBS) --out build/signoff/early_iquitos_cri
	$(timer_stop)

early: early-group early-top

# The test command: bench, coverage and mutants at both levels, beside the
# placement, equivalence, early and floorplan checks of the partition and the
# early check of the top. The grade's RTL is a copy of rtl/ while GRADE_PATCHES
# is empty; with patches of its own, the grade's function runs join. The parts
# run side by side: the top's function run, the longest, on CI_TOP_JOBS cores,
# each partition's on CI_JOBS, and the layout steps beside them.
CI_TOP_JOBS := 8
CI_JOBS := 5
CI_FUNCTIONS := iquitos_cri stream_group $(if $(GRADE_PATCHES),iquitos_cri_1200mhz stream_group_1200mhz)
CI_PARTS := $(addprefix function-,$(CI_FUNCTIONS)) equiv-place floorplan-place early-group early-top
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

# every layout, a whole `signoff run` of each configuration, then the own checks
# of each
signoff: layout eco layout-1200mhz
	$(SIGNOFF) run signoff/stream_group.toml
	$(SIGNOFF) run signoff/iquitos_cri.toml
	$(SIGNOFF) run signoff/iquitos_cri_eco.toml
	$(SIGNOFF) run signoff/stream_group_1200mhz.toml
	$(SIGNOFF) run signoff/iquitos_cri_1200mhz.toml
	status=0; $(MAKE) own-checks || status=1; $(MAKE) own-checks-eco || status=1; \
	  $(MAKE) own-checks-1200mhz || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/equiv build/murphi build/eco

-include scripts/checks.mk

# floorplan picture of the base top
PICTURE_TOP_DIR ?= build/flow/iquitos_cri
PICTURE_GROUP_DIR ?= build/flow/stream_group
.PHONY: readme-picture
readme-picture: top
	mkdir -p build/pictures
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=$(PICTURE_TOP_DIR)/final.def GROUP_DEF=$(PICTURE_GROUP_DIR)/final.def \
	  GROUP_LEF=$(PICTURE_GROUP_DIR)/views/stream_group.lef OUTPUT_PNG=build/pictures/iquitos_cri_floorplan.png \
	  $(PYTHON_EXE) flow/floorplan_picture.py

# floorplan picture of the 1.2 GHz grade's top
.PHONY: picture-1200mhz
picture-1200mhz: layout-1200mhz
	mkdir -p build/pictures
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_DEF=build/flow/iquitos_cri_1200mhz/final.def \
	  GROUP_DEF=build/flow/stream_group_1200mhz/final.def GROUP_LEF=build/flow/stream_group_1200mhz/views/stream_group.lef \
	  OUTPUT_PNG=build/pictures/iquitos_cri_1200mhz_floorplan.png $(PYTHON_EXE) flow/floorplan_picture.py
