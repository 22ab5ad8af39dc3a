# Hand-off views of the slice and the top
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SLICE_DB ?= build/rop_slice_eco/8_eco.odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_SLICE_DB:.odb=.gds)
HANDOFF_SLICE_VIEWS ?= $(dir $(HANDOFF_SLICE_DB))views
HANDOFF_TOP_DB ?= build/rop_top_eco/8_eco.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_DB:.odb=.gds)
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES := func shift

.PHONY: handoff

# The inputs are named by absolute path, so that no rule of the flow matches them. The hand-off takes the layout as it
# stands and never starts a rebuild of it, and a missing input stops make.
handoff_slice_db := $(abspath $(HANDOFF_SLICE_DB))
handoff_top_db := $(abspath $(HANDOFF_TOP_DB))
handoff_slice_views := $(abspath $(HANDOFF_SLICE_VIEWS))

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v _pg.v \
    $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)) $(HANDOFF_DIR)/$(1)/README

handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $<

# Run one hand-off session: level, step, log name, more environment
handoff_openroad = mkdir -p $(HANDOFF_DIR)/work/$(1)/logs && DESIGN=$(1) BUILD_DIR=$(HANDOFF_DIR)/work/$(1) \
    HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_STEP=$(2) $(4) $(TIMER) -o $(HANDOFF_DIR)/work/$(1)/logs/$(3).time \
    $(OPENROAD) -threads $(HANDOFF_THREADS) -exit -no_init -log $(HANDOFF_DIR)/work/$(1)/logs/$(3).log flow/handoff.tcl \
    > /dev/null || (tail -20 $(HANDOFF_DIR)/work/$(1)/logs/$(3).log; exit 1)

# Extracted wires, netlists and constraints of a level: level, database, block Liberty views
define handoff_level_rules
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef) $(HANDOFF_DIR)/$(1)/README &: $(2) \
    $(call src,flow/handoff.tcl $(FLOW_TCL))
	$$(call handoff_openroad,$(1),extract,extract,HANDOFF_DB=$(2) CORNERS=ss BLOCK_LIBS="$(3)" \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)")

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(2) $(call src,flow/handoff.tcl $(FLOW_TCL))
	$$(call handoff_openroad,$(1),netlist,netlist,HANDOFF_DB=$(2) CORNERS=ss BLOCK_LIBS="$(3)")

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(1)_%.sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2) $(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
    $(call src,flow/handoff.tcl $(FLOW_TCL) $($(1)_SDC) $($(1)_SHIFT_SDC))
	$$(call handoff_openroad,$(1),sdc,sdc_$$*,HANDOFF_DB=$(2) BLOCK_LIBS="$(3)" HANDOFF_MODE=$$* \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ss.spef HANDOFF_SDC=$$(if $$(filter shift,$$*),$($(1)_SHIFT_SDC),$($(1)_SDC)))
endef

$(eval $(call handoff_level_rules,rop_slice,$(handoff_slice_db),))
$(eval $(call handoff_level_rules,rop_top,$(handoff_top_db),$(handoff_slice_views)/rop_slice_%corner%.lib))

# Copy the slice's layout, abstract and timing views
$(HANDOFF_DIR)/rop_slice/rop_slice.gds: $(abspath $(HANDOFF_SLICE_GDS))
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/rop_slice/rop_slice.lef: $(handoff_slice_views)/rop_slice.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rop_slice/rop_slice_%.lib): $(HANDOFF_DIR)/rop_slice/rop_slice_%.lib: \
    $(handoff_slice_views)/rop_slice_%.lib
	mkdir -p $(@D) && cp $< $@

# Copy the top's layout and write its abstract
$(HANDOFF_DIR)/rop_top/rop_top.gds: $(abspath $(HANDOFF_TOP_GDS))
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/rop_top/rop_top.lef: $(handoff_top_db) $(call src,flow/handoff.tcl $(FLOW_TCL))
	$(call handoff_openroad,rop_top,lef,lef,HANDOFF_DB=$(handoff_top_db) CORNERS=ss \
	    BLOCK_LIBS="$(handoff_slice_views)/rop_slice_%corner%.lib")

# Write the top's timing model on its extracted wires, one session a corner, because with several corners loaded
# the fast model takes the slow delays
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rop_top/rop_top_%.lib): $(HANDOFF_DIR)/rop_top/rop_top_%.lib: $(handoff_top_db) \
    $(handoff_slice_views)/rop_slice_%.lib $(HANDOFF_DIR)/rop_top/rop_top_%.spef \
    $(call src,flow/handoff.tcl $(FLOW_TCL) $(rop_top_SDC))
	$(call handoff_openroad,rop_top,lib,lib_$*,HANDOFF_DB=$(handoff_top_db) CORNERS=$* \
	    BLOCK_LIBS="$(handoff_slice_views)/rop_slice_%corner%.lib" HANDOFF_SPEF=$(HANDOFF_DIR)/rop_top/rop_top_$*.spef \
	    HANDOFF_SDC=$(rop_top_SDC))

# List every file with its size and SHA-1, after the databases that it came from
$(HANDOFF_DIR)/MANIFEST: $(call handoff_files,rop_slice) $(call handoff_files,rop_top)
	( echo "# hand-off views, path size sha1"; \
	  for source in $(HANDOFF_SLICE_DB) $(HANDOFF_TOP_DB); do \
	      echo "# from $$source $$(sha1sum < $$source | cut -d' ' -f1)"; done; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	      echo "$$file $$(stat -L -c %s $$file) $$(sha1sum < $$file | cut -d' ' -f1)"; done; \
	) > $@.part && mv $@.part $@

# Pin order of both levels, regenerated into the documents. Like the hand-off, it never starts a rebuild of the layout.
PIN_TABLE_OUT ?= doc/pin_order.rst

.PHONY: pin-table

pin-table:
	mkdir -p $(HANDOFF_DIR)/work
	set -o pipefail; PIN_SLICE_DB=$(HANDOFF_SLICE_DB) PIN_TOP_DB=$(HANDOFF_TOP_DB) PIN_TABLE_OUT=$(PIN_TABLE_OUT) \
	    $(OPENROAD) -threads 1 -exit -no_init -log $(HANDOFF_DIR)/work/pin_table.log scripts/pin_table.tcl \
	    2>&1 | grep -E '^(pin table|Error)'
