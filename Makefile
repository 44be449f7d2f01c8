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

.PHONY: all cases model bench function group top layout eco function-eco handoff handoff-base handoff-eco equiv-place early ci signoff clean

all: layout

# test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/make_group_cases.py --out tests/cases/group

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
# patch named by FUNCTION_PATCH (eco/function.patch unless given)
function-eco: group
	$(MAKE) -f flow/eco_function.mk LEVEL=stream_group

# GDS, DEF, LEF, Liberty, netlist, SPEF and SDC of both revisions in build/handoff
# The ECO revision is taken from what the eco target builds, and its
# partition from the base where the ECO leaves it as it is.
handoff: handoff-base handoff-eco

handoff-base: layout
	$(FLOW) LEVEL=stream_group REVISION=base handoff
	$(FLOW) LEVEL=iquitos_cri REVISION=base handoff

handoff-eco: eco
	$(FLOW) LEVEL=stream_group REVISION=eco handoff
	$(FLOW) LEVEL=iquitos_cri REVISION=eco $(if $(wildcard build/flow/stream_group_eco/final.def),GROUP_DIR=build/flow/stream_group_eco) handoff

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

ci: function equiv-place early
	$(MAKE) check-floorplan LEVEL=stream_group STAGE=4_place

# whole sign-off of both levels and of the ECO revision, then the project's own checks
signoff: layout eco
	$(SIGNOFF) run signoff/stream_group.toml
	$(SIGNOFF) run signoff/iquitos_cri.toml
	$(SIGNOFF) run signoff/iquitos_cri_eco.toml
	status=0; $(MAKE) own-checks || status=1; $(MAKE) own-checks-eco || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/equiv build/murphi build/eco

-include scripts/checks.mk
