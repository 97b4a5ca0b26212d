# Hand-off views of both levels and revisions

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= $(or $(FLOW_THREADS),4)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Build both revisions, or only the one named by REVISION on the command line
ifneq ($(filter command line environment,$(origin REVISION)),)
HANDOFF_REVISIONS ?= $(REVISION)
else
HANDOFF_REVISIONS ?= base eco
endif

# Sources are named by absolute path, so that make takes the finished
# databases as they are and never runs the flow's own rules for them. A
# missing source stops the hand-off with make's "No rule to make target".
HANDOFF_SOURCE_base_stc_partition ?= build/stc_partition
HANDOFF_SOURCE_base_stc_slice ?= build/stc_slice
HANDOFF_SOURCE_eco_stc_partition ?= build/eco/stc_partition
HANDOFF_SOURCE_eco_stc_slice ?= build/eco/stc_slice
handoff_source = $(abspath $(HANDOFF_SOURCE_$1_$2))

.PHONY: handoff handoff-base handoff-eco
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Views that both levels build alike, for revision $1 and level $2
define handoff_common
.PHONY: handoff-$1-$2
handoff-$1: handoff-$1-$2
handoff-$1-$2: $(HANDOFF_DIR)/$1/$2/MANIFEST

$(HANDOFF_DIR)/$1/$2/$2.gds: $(call handoff_source,$1,$2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$2/$2.spef: $(call handoff_source,$1,$2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/$2/$2.v: $(call handoff_source,$1,$2)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$1/$2
	LEVEL=$2 HANDOFF_SOURCE=$(call handoff_source,$1,$2) HANDOFF_OUT=$$(@D) \
		$(OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$1/$2/netlist.log
	test -s $$@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$1/$2/$2_%.sdc): $(HANDOFF_DIR)/$1/$2/$2_%.sdc: \
		$(call handoff_source,$1,$2)/final.odb $(HANDOFF_DIR)/$1/$2/$2.spef $(HANDOFF_PARTITION_LIBS_$1_$2) \
		constraints/$2.sdc flow/handoff/session.tcl flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)/$1/$2
	LEVEL=$2 SIGNOFF_MODE=$$* HANDOFF_SOURCE=$(call handoff_source,$1,$2) HANDOFF_OUT=$$(@D) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) PARTITION_VIEWS=$(HANDOFF_DIR)/$1/stc_partition \
		$(OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$1/$2/sdc_$$*.log
	test -s $$@

# Mark the estimates last, once every view is in place
$(HANDOFF_DIR)/$1/$2/MANIFEST: $(addprefix $(HANDOFF_DIR)/$1/$2/$2,.gds .lef .v .spef \
		$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) flow/handoff/manifest.tcl
	LEVEL=$2 HANDOFF_REVISION=$1 HANDOFF_SOURCE=$(call handoff_source,$1,$2) HANDOFF_OUT=$$(@D) \
		tclsh flow/handoff/manifest.tcl
endef

# The partition's abstract and timing views are copies of its own views
define handoff_partition
$(HANDOFF_DIR)/$1/stc_partition/stc_partition.lef: $(call handoff_source,$1,stc_partition)/views/stc_partition.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$1/stc_partition/stc_partition_%.lib): \
		$(HANDOFF_DIR)/$1/stc_partition/stc_partition_%.lib: \
		$(call handoff_source,$1,stc_partition)/views/stc_partition_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The slice's views are written from its final database, one corner a
# session, on the same revision's partition views
HANDOFF_PARTITION_LIBS_base_stc_slice := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/base/stc_partition/stc_partition_%.lib)
HANDOFF_PARTITION_LIBS_eco_stc_slice := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/eco/stc_partition/stc_partition_%.lib)

define handoff_slice
$(HANDOFF_DIR)/$1/stc_slice/stc_slice.lef: $(call handoff_source,$1,stc_slice)/final.odb flow/handoff/abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$1/stc_slice
	LEVEL=stc_slice HANDOFF_SOURCE=$(call handoff_source,$1,stc_slice) HANDOFF_OUT=$$(@D) \
		$(OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$1/stc_slice/abstract.log
	test -s $$@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$1/stc_slice/stc_slice_%.lib): \
		$(HANDOFF_DIR)/$1/stc_slice/stc_slice_%.lib: \
		$(call handoff_source,$1,stc_slice)/final.odb $(HANDOFF_DIR)/$1/stc_slice/stc_slice.spef \
		$(HANDOFF_PARTITION_LIBS_$1_stc_slice) constraints/stc_slice.sdc \
		flow/handoff/session.tcl flow/handoff/timing_view.tcl
	@mkdir -p $(HANDOFF_LOGS)/$1/stc_slice
	LEVEL=stc_slice HANDOFF_CORNER=$$* HANDOFF_SOURCE=$(call handoff_source,$1,stc_slice) HANDOFF_OUT=$$(@D) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) PARTITION_VIEWS=$(HANDOFF_DIR)/$1/stc_partition \
		$(OPENROAD) flow/handoff/timing_view.tcl 2>&1 | tee $(HANDOFF_LOGS)/$1/stc_slice/timing_view_$$*.log
	test -s $$@

# The slice's manifest reads the partition's
$(HANDOFF_DIR)/$1/stc_slice/MANIFEST: $(HANDOFF_DIR)/$1/stc_partition/MANIFEST
endef

$(foreach revision,base eco,$(foreach level,stc_partition stc_slice, \
	$(eval $(call handoff_common,$(revision),$(level)))))
$(foreach revision,base eco,$(eval $(call handoff_partition,$(revision))))
$(foreach revision,base eco,$(eval $(call handoff_slice,$(revision))))

# The ECO top is the base top with the ECO partition's views, so its wires
# and parasitics are the base top's
$(call handoff_source,eco,stc_slice)/final.spef: $(call handoff_source,base,stc_slice)/final.spef
	cp $< $@
