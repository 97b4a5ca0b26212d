# Staircase decoder slice build

LEVEL ?= stc_partition
export LEVEL
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD := build/$(LEVEL)
DESIGN_JSON := $(if $(filter stc_slice,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export RTL_FILES

# The ECO revision switches the design file and build folders
PARTITION_BUILD := build/stc_partition
GDS_SOURCE = $(BUILD)
include flow/eco/eco.mk

OPENROAD := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
SETTINGS := flow/platform.tcl flow/open.tcl flow/$(LEVEL)/settings.tcl
SDC := $(wildcard constraints/$(LEVEL).sdc)
PARTITION_VIEW_FILES := $(PARTITION_BUILD)/views/stc_partition.lef \
	$(PARTITION_BUILD)/views/stc_partition_slow.lib \
	$(PARTITION_BUILD)/views/stc_partition_typical.lib \
	$(PARTITION_BUILD)/views/stc_partition_fast.lib
LEVEL_VIEWS := $(if $(filter stc_slice,$(LEVEL)),$(PARTITION_VIEW_FILES))

.PHONY: synth floorplan pdn place cts grt route gds views picture ci ci-flow ci-model ci-scan-out ci-memory-gates ci-apb-reset ci-early clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(LEVEL).lef

# Synthesis
$(BUILD)/synth.v: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/$(LEVEL)/settings.tcl
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "synth: $(LEVEL)"
	OUT=$(BUILD) yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD)/reports/synth_stat.txt | tail -1 | sed 's/^ */synth: /'

# Floorplan, scan flops, macros, pins and taps
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(SETTINGS) $(SDC) $(LEVEL_VIEWS) flow/floorplan.tcl flow/pins.tcl flow/$(LEVEL)/floorplan.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

# Power grid
$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl flow/$(LEVEL)/grid.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

# Global placement, scan stitching, repair and legalization
$(BUILD)/placed.odb: $(BUILD)/pdn.odb $(SDC) flow/place.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

# Clock tree, with the memory clock gates tapped into the register tree.
# Only the partition names clock gates that share a net of the tree.
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(SDC) flow/cts.tcl flow/checks/memory_clock_gates.tcl \
		flow/checks/shared_leaf_gates.tcl
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	CHECK_DB=$@ $(OPENROAD) flow/checks/memory_clock_gates.tcl 2>&1 | tee $(BUILD)/logs/check_memory_clock_gates.log
	$(if $(filter stc_partition,$(LEVEL)),CHECK_DB=$@ $(OPENROAD) flow/checks/shared_leaf_gates.tcl 2>&1 | tee $(BUILD)/logs/check_shared_leaf_gates.log)

# Global routing and repair on its parasitics
$(BUILD)/grt.odb: $(BUILD)/cts.odb $(SDC) flow/global_route.tcl $(wildcard flow/$(LEVEL)/wrap_guides.tcl)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/global_route.log

# The ECO stage writes the ECO revision's final database itself
ifneq ($(REVISION),eco)

# Detailed routing and fill
$(BUILD)/routed.odb: $(BUILD)/grt.odb $(SDC) flow/detail_route.tcl
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/detail_route.log

# Hold and slew repair on the extracted routed wires, routed again. The
# repair times the nets that it changes without wires, so a rerouted net
# can come out faster than it reckoned. While the extraction of a round
# misses hold, the repair runs again from that round's database and
# extraction, at most twice.
$(BUILD)/final.odb: $(BUILD)/routed.odb $(SDC) flow/eco_timing.tcl flow/route_changes.tcl
	$(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(BUILD)/logs/eco_timing.log
	for round in 2 3; do \
		log=$(BUILD)/logs/eco_timing.log; \
		[ $$round = 2 ] || log=$(BUILD)/logs/eco_timing_$$((round - 1)).log; \
		hold=$$(sed -n 's/^eco_timing: .*hold WNS \(.*\) ps (extracted)$$/\1/p' $$log); \
		[ -n "$$hold" ] || { echo "eco_timing: no extracted hold figure in $$log"; exit 1; }; \
		awk -v hold=$$hold 'BEGIN { exit !(hold < 0) }' || break; \
		echo "eco_timing: round $$round, extracted hold WNS $$hold ps"; \
		mv $(BUILD)/final.odb $(BUILD)/repair_$$round.odb; \
		mv $(BUILD)/final.spef $(BUILD)/repair_$$round.spef; \
		ECO_TIMING_INPUT=repair_$$round $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(BUILD)/logs/eco_timing_$$round.log; \
	done

endif

# Router's check of the database that the stream-out reads: the level's
# own, the ECO partition's, and for the ECO slice the base top's. The
# router's own count at the end of a reroute can carry markers of an
# attempt that stopped (router-check-1), so the saved database is checked
# afresh, and a violation stops the build.
.PHONY: route-check
route-check: $(GDS_SOURCE)/reports/route_check.rpt

$(GDS_SOURCE)/reports/route_check.rpt: $(GDS_SOURCE)/final.odb flow/check_route.tcl
	@mkdir -p $(GDS_SOURCE)/reports $(GDS_SOURCE)/logs
	BUILD_DIR=$(GDS_SOURCE) $(OPENROAD) flow/check_route.tcl 2>&1 | tee $(GDS_SOURCE)/logs/check_route.log

# Stream-out with the cell, SRAM and partition layouts
GDS_LEFS = $(shell LEVEL=$(LEVEL) tclsh flow/gds_inputs.tcl lefs)
GDS_FILES = $(shell PARTITION_GDS=$(PARTITION_BUILD)/final.gds LEVEL=$(LEVEL) tclsh flow/gds_inputs.tcl gds)
$(BUILD)/final.gds: $(GDS_SOURCE)/final.odb $(GDS_SOURCE)/reports/route_check.rpt flow/gds.py flow/gds_inputs.tcl $(if $(filter stc_slice,$(LEVEL)),$(PARTITION_BUILD)/final.gds)
	GDS_TOP=$(LEVEL) GDS_DEF=$(GDS_SOURCE)/final.def GDS_OUT=$@ GDS_TECH=$(shell LEVEL=$(LEVEL) tclsh flow/gds_inputs.tcl tech) \
		GDS_LEFS="$(GDS_LEFS)" GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="fake.*" \
		$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(BUILD)/logs/gds.log

# Abstract and timing views of the routed database, one corner a session
$(BUILD)/views/$(LEVEL).lef: $(BUILD)/final.odb $(GDS_SOURCE)/reports/route_check.rpt $(SDC) flow/views.tcl
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_fast.log
	VIEW_CORNER=typical $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_typical.log
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_slow.log

# Layout picture of the final database, for the run records
picture: $(BUILD)/reports/layout.png
$(BUILD)/reports/layout.png: $(GDS_SOURCE)/final.odb flow/reports/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ BUILD_DIR=$(GDS_SOURCE) $(OPENROAD) flow/reports/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

# The slice asks the partition's own make for its views and GDS every
# time, so that a changed partition reaches the top
ifeq ($(LEVEL),stc_slice)
$(PARTITION_VIEW_FILES) &: FORCE
	$(MAKE) views LEVEL=stc_partition REVISION=$(REVISION)
$(PARTITION_BUILD)/final.gds: FORCE
	$(MAKE) gds LEVEL=stc_partition REVISION=$(REVISION)
endif
.PHONY: FORCE
FORCE:

# Flow checks on the placed partition
ci-flow:
	$(MAKE) place LEVEL=stc_partition
	for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode LEVEL=stc_partition $(OPENROAD) flow/checks/placed.tcl 2>&1 | tee build/stc_partition/logs/check_placed_$$mode.log; \
	done
	LEVEL=stc_partition $(OPENROAD) flow/checks/floorplan.tcl 2>&1 | tee build/stc_partition/logs/check_floorplan.log
	LEVEL=stc_partition $(OPENROAD) flow/checks/write_masks.tcl 2>&1 | tee build/stc_partition/logs/check_write_masks.log
	CHECK_DB=build/stc_partition/placed.odb LEVEL=stc_partition $(OPENROAD) flow/checks/memory_clock_gates.tcl 2>&1 | tee build/stc_partition/logs/check_memory_clock_gates.log

# Model self-check
ci-model:
	python3 tests/test_model.py

# Sources, bench and mutants at each level
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*_function

# Constraints and taps before routing: the partition on its placed
# database, the top on its synthesized netlist
ci-early: ci-flow
	$(MAKE) synth LEVEL=stc_slice
	signoff run signoff/stc_partition.toml --early build/stc_partition/placed.odb --out build/ci/stc_partition_early
	signoff run signoff/stc_slice.toml --early build/stc_slice/synth.v --out build/ci/stc_slice_early

# scan_out tie-off at both levels on the RTL
ci-scan-out:
	tests/unit/run_scan_out.sh

# Memory clock gates at both levels on the RTL
ci-memory-gates:
	tests/unit/run_memory_gates.sh

# presetn swept across an APB access on the slice's RTL
ci-apb-reset:
	tests/unit/run_apb_reset.sh

ci: ci-model ci-scan-out ci-memory-gates ci-apb-reset
	$(MAKE) -j 3 ci-function-stc_partition ci-function-stc_slice ci-early

clean:
	rm -rf $(BUILD)

# Sign-off of both levels from a clean checkout to GDS, then the own
# checks. Each part runs even when an earlier one fails, and make reports
# every failure at the end.
.PHONY: signoff signoff-stc_partition signoff-stc_slice signoff-eco-stc_partition signoff-eco-stc_slice \
	signoff-checks signoff-eco-checks check-xstate check-write-masks check-flat
signoff:
	$(MAKE) -k signoff-stc_partition signoff-stc_slice signoff-eco-stc_partition signoff-eco-stc_slice \
		signoff-checks signoff-eco-checks

signoff-stc_partition:
	$(MAKE) gds views LEVEL=stc_partition
	signoff run signoff/stc_partition.toml

signoff-stc_slice:
	$(MAKE) gds LEVEL=stc_slice
	signoff run signoff/stc_slice.toml

# The ECO revision from the base revision's routed partition; its top is
# the base top with the ECO partition's views and layout
signoff-eco-stc_partition:
	$(MAKE) gds views LEVEL=stc_partition REVISION=eco
	signoff run signoff/stc_partition_eco.toml

signoff-eco-stc_slice:
	$(MAKE) synth gds route LEVEL=stc_slice REVISION=eco
	signoff run signoff/stc_slice_eco.toml

# Own checks on the final databases and netlists: scan shift, shift
# timing with scan_en free, four-state power-up, floorplan, SLVT share and
# chain targets, the write mask structure after routing, and flat timing
# from sign-off's netlists and parasitics
CHECK_LOGS := build/checks
signoff-checks:
	@mkdir -p $(CHECK_LOGS)
	$(MAKE) -k check-scan-stc_partition check-scan-stc_slice check-shift-timing-stc_partition \
		check-shift-timing-stc_slice check-xstate check-targets-stc_partition \
		check-targets-stc_slice check-write-masks check-flat

check-scan-%:
	tests/scan/run.sh $* 2>&1 | tee $(CHECK_LOGS)/scan_$*.log

check-shift-timing-%:
	LEVEL=$* $(OPENROAD) flow/checks/shift_timing.tcl 2>&1 | tee $(CHECK_LOGS)/shift_timing_$*.log

check-xstate:
	tests/xstate/run.sh 2>&1 | tee $(CHECK_LOGS)/xstate.log

check-targets-%:
	for script in final_floorplan threshold_share scan_chains; do \
		LEVEL=$* $(OPENROAD) flow/checks/$$script.tcl 2>&1 | tee $(CHECK_LOGS)/$${script}_$*.log || status=1; \
	done; exit $${status:-0}

check-write-masks:
	LEVEL=stc_partition CHECK_DB=build/stc_partition/final.odb $(OPENROAD) flow/checks/write_masks.tcl \
		2>&1 | tee $(CHECK_LOGS)/write_masks_final.log

check-flat:
	flow/flat/run.sh 2>&1 | tee $(CHECK_LOGS)/flat.log

# Hand-off views of both levels and revisions
include flow/handoff.mk

# Own checks on the ECO revision: the skip bench on the patched RTL, and
# scan shift through every chain, with the new registers in them, at both
# levels
signoff-eco-checks:
	@mkdir -p $(CHECK_LOGS)
	build/eco/tests/unit/run_partition_skip.sh 2>&1 | tee $(CHECK_LOGS)/eco_partition_skip.log || status=1; \
	SCAN_OUT=build/scansim/eco tests/scan/run.sh stc_partition build/eco/stc_partition/final.v \
		2>&1 | tee $(CHECK_LOGS)/scan_eco_stc_partition.log || status=1; \
	SCAN_OUT=build/scansim/eco tests/scan/run.sh stc_slice build/stc_slice/final.v build/eco/stc_partition/final.v \
		2>&1 | tee $(CHECK_LOGS)/scan_eco_stc_slice.log || status=1; \
	exit $${status:-0}
