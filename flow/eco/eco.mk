# ECO revision of the partition
#
# Include this file right after RTL_FILES is set, ahead of every rule. With
# REVISION=eco the design file, RTL and build folder switch to the ECO
# revision, so that synth, gds and views build it with their own rules,
# and the rules for routed.odb and final.odb must be skipped (wrap them in
# ifneq ($(REVISION),eco)), because the ECO stage writes final.odb.

REVISION ?= base
ECO_DESIGN_JSON ?= designs/$(LEVEL)_eco.json
ECO_BUILD ?= build/eco/$(LEVEL)
ECO_BASE ?= build/$(LEVEL)

# The slice's ECO revision keeps the base top and takes the ECO
# partition's views and layout. Only its synthesis, which equivalence
# reads, and its stream-out are built.
ifeq ($(LEVEL),stc_slice)
ECO_DESIGN_JSON := design_eco.json
endif

ifeq ($(REVISION),eco)
ifeq ($(LEVEL),stc_slice)
PARTITION_BUILD := build/eco/stc_partition
GDS_SOURCE := $(ECO_BASE)
export PARTITION_VIEWS := $(PARTITION_BUILD)/views
endif
DESIGN_JSON := $(ECO_DESIGN_JSON)
BUILD := $(ECO_BUILD)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export RTL_FILES
export BUILD_DIR := $(BUILD)

# Patch a copy of the RTL for the revision
ECO_RTL := $(filter build/eco/rtl/%,$(RTL_FILES))
ifneq ($(ECO_RTL),)
$(ECO_RTL) &: eco/writeback_skip.patch eco/apply.sh $(wildcard rtl/*.sv)
	sh eco/apply.sh
endif
endif

.PHONY: eco eco-patch

eco: $(ECO_BUILD)/final.odb
eco-patch: $(ECO_BUILD)/eco/patch.tsv

# Cones of the new and changed registers, from both synthesized netlists
# and the base layout's netlist
$(ECO_BUILD)/eco/patch.tsv: $(ECO_BASE)/synth.v $(ECO_BASE)/final.v $(ECO_BUILD)/synth.v \
		flow/eco/netlist_diff.py flow/eco/inputs.tcl
	@mkdir -p $(ECO_BUILD)/eco $(ECO_BUILD)/logs
	python3 flow/eco/netlist_diff.py --base $(ECO_BASE)/synth.v --eco $(ECO_BUILD)/synth.v \
		--layout $(ECO_BASE)/final.v --out $@ \
		--lef $$(LEVEL=$(LEVEL) tclsh flow/eco/inputs.tcl lefs) \
		--liberty $$(LEVEL=$(LEVEL) tclsh flow/eco/inputs.tcl liberty) \
		2>&1 | tee $(ECO_BUILD)/logs/netlist_diff.log

# The slice's ECO database is a copy of the frozen base top, so that
# sign-off compares it with the base
ifeq ($(LEVEL),stc_slice)
$(ECO_BUILD)/final.odb: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_BUILD)
	cp $< $@
else

# Patch, place and route the ECO in the routed base database
$(ECO_BUILD)/final.odb: $(ECO_BASE)/final.odb $(ECO_BUILD)/eco/patch.tsv constraints/$(LEVEL).sdc \
		flow/eco/apply.tcl flow/eco/route.tcl flow/eco/hold.tcl flow/route_changes.tcl
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_PATCH=$(ECO_BUILD)/eco/patch.tsv BUILD_DIR=$(ECO_BUILD) \
		openroad -no_init -no_splash -exit flow/eco/apply.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_apply.log
	BUILD_DIR=$(ECO_BUILD) openroad -no_init -no_splash -exit flow/eco/route.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/eco_route.log
	BUILD_DIR=$(ECO_BUILD) openroad -no_init -no_splash -exit flow/eco/hold.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/eco_hold.log
endif
