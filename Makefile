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

OPENROAD := openroad -no_init -no_splash -exit
SETTINGS := flow/platform.tcl flow/open.tcl flow/$(LEVEL)/settings.tcl
SDC := $(wildcard constraints/$(LEVEL).sdc)
PARTITION_VIEWS := build/stc_partition/views/stc_partition.lef \
	build/stc_partition/views/stc_partition_slow.lib \
	build/stc_partition/views/stc_partition_typical.lib \
	build/stc_partition/views/stc_partition_fast.lib
LEVEL_VIEWS := $(if $(filter stc_slice,$(LEVEL)),$(PARTITION_VIEWS))

.PHONY: synth floorplan pdn place views ci ci-flow ci-model ci-early clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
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

# Abstract and timing views, one corner a session
$(BUILD)/views/$(LEVEL).lef: $(BUILD)/placed.odb $(SDC) flow/views.tcl
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_fast.log
	VIEW_CORNER=typical $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_typical.log
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_slow.log

ifeq ($(LEVEL),stc_slice)
$(PARTITION_VIEWS):
	$(MAKE) views LEVEL=stc_partition
endif

# Flow checks on the placed partition
ci-flow:
	$(MAKE) place LEVEL=stc_partition
	for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode LEVEL=stc_partition $(OPENROAD) flow/checks/placed.tcl 2>&1 | tee build/stc_partition/logs/check_placed_$$mode.log; \
	done
	LEVEL=stc_partition $(OPENROAD) flow/checks/floorplan.tcl 2>&1 | tee build/stc_partition/logs/check_floorplan.log
	LEVEL=stc_partition $(OPENROAD) flow/checks/write_masks.tcl 2>&1 | tee build/stc_partition/logs/check_write_masks.log

# Model self-check
ci-model:
	python3 tests/test_model.py

# Sources, bench and mutants at each level
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/ci/$*_function

# Constraints and taps before routing: the partition on its placed
# database, the top on its synthesized netlist
ci-early: ci-flow
	$(MAKE) synth LEVEL=stc_slice
	signoff run signoff/stc_partition.toml --early build/stc_partition/placed.odb --out build/ci/stc_partition_early
	signoff run signoff/stc_slice.toml --early build/stc_slice/synth.v --out build/ci/stc_slice_early

ci: ci-model
	$(MAKE) -j 3 ci-function-stc_partition ci-function-stc_slice ci-early

clean:
	rm -rf $(BUILD)
