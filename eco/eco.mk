# Release-table parity ECO
# The frozen RTL and bench stay as they are. The ECO's changes are patches that make applies to a copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/parity.patch eco/parity_tb.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) design.json designs/rop_slice.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

# Copy the sources and apply the patches in order
$(ECO_SRC)/patched.txt: $(call src,$(ECO_PATCHES) $(ECO_COPIED) eco/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/eco_design.py $(ECO_SRC) design.json designs/rop_slice.json
	sha1sum $(ECO_PATCHES) > $@

# Reset four-state check of the patched RTL with the frozen design's script. The script works on
# rtl/ beside its own folder, so it runs from a tree that links rtl/ to the copy.
ECO_XCHECK := $(ECO_DIR)/xcheck

.PHONY: xcheck-eco

xcheck-eco: $(ECO_SRC)/patched.txt
	rm -rf $(ECO_XCHECK)
	mkdir -p $(ECO_XCHECK)/scripts
	cp -r scripts/xcheck $(ECO_XCHECK)/scripts/
	ln -s $(abspath $(ECO_SRC)/rtl) $(ECO_XCHECK)/rtl
	bash $(ECO_XCHECK)/scripts/xcheck/run.sh

# Patched slice netlist, synthesized with the frozen slice's settings. The ECO's sign-off compares its layout with it.
ECO_SLICE := build/rop_slice_eco
ECO_TOP := build/rop_top_eco
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_SLICE)/1_synth.v: $(ECO_SRC)/patched.txt \
    $(call src,flow/synth.tcl flow/abc.script flow/rop_clock_gate.v flow/platform.tcl)
	mkdir -p $(ECO_SLICE)/logs
	DESIGN=rop_slice OUT_DIR=$(ECO_SLICE) CLOCK_PERIOD_PS=1176 BLACKBOXES="$(rop_slice_BLACKBOXES)" \
	    RTL_FILES="$(ECO_RTL_FILES)" $(TIMER) -o $(ECO_SLICE)/logs/1_synth.time \
	    $(YOSYS) -q -l $(ECO_SLICE)/logs/1_synth.log -c flow/synth.tcl \
	    || (tail -20 $(ECO_SLICE)/logs/1_synth.log; exit 1)

# Run one OpenROAD stage of an ECO: build folder, level, log name, script, more environment
eco_openroad = mkdir -p $(1)/logs && $(call level_env,$(2)) BUILD_DIR=$(1) $(5) $(TIMER) -o $(1)/logs/$(3).time \
    $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(1)/logs/$(3).log flow/$(4).tcl > /dev/null \
    || (tail -20 $(1)/logs/$(3).log; exit 1)

# The parity logic changes the error port, the wake port that the error gates, and the parity bit of both entries
# of the release-table word
PARITY_TARGETS := err_parity gnt_valid u_release_table.u_sram/wdata_in[31] u_release_table.u_sram/wdata_in[63]

# The grant register keeps its function under the internal name that the gating frees the port name from
PARITY_RENAMED := grant_valid$$_SDFF_PN0_=gnt_valid$$_SDFF_PN0_

# The wake port's new gate takes the grant register's own output, because a buffer leaf of it leaves the port's
# output budget 36 ps short at SS
PARITY_ROOT_TAPS := gnt_valid$$_SDFF_PN0_

$(ECO_SLICE)/1_cone.txt: $(ECO_SLICE)/1_synth.v build/rop_slice/7_eco.odb $(call src,flow/eco_cone.tcl $(FLOW_TCL))
	$(call eco_openroad,$(ECO_SLICE),rop_slice,1_cone,eco_cone,ECO_NETLIST=$(ECO_SLICE)/1_synth.v \
	    ECO_LAYOUT=build/rop_slice/7_eco.odb ECO_TARGETS="$(PARITY_TARGETS)" ECO_RENAMED='$(PARITY_RENAMED)' \
	    ECO_CELL_LIMIT=600 ECO_CONE=$@)

$(ECO_SLICE)/8_1_patch.odb $(ECO_SLICE)/reports/8_1_patch.txt &: $(ECO_SLICE)/1_cone.txt build/rop_slice/7_eco.odb \
    $(call src,flow/eco_patch.tcl)
	$(call eco_openroad,$(ECO_SLICE),rop_slice,8_1_patch,eco_patch,ECO_INPUT=build/rop_slice/7_eco.odb \
	    ECO_CONE=$(ECO_SLICE)/1_cone.txt ECO_REPORT=$(ECO_SLICE)/reports/8_1_patch.txt ECO_CLOCK=clk ECO_STAGE=8_1_patch \
	    ECO_ROOT_TAPS='$(PARITY_ROOT_TAPS)')

# The new loads on nets within 40 ps of setup get a buffer of their own
$(ECO_SLICE)/8_2_route.odb $(ECO_SLICE)/8_2_route.spef &: $(ECO_SLICE)/8_1_patch.odb \
    $(ECO_SLICE)/reports/8_1_patch.txt build/rop_slice/7_eco.spef $(call src,flow/eco_layout.tcl flow/final_layout.tcl)
	$(call eco_openroad,$(ECO_SLICE),rop_slice,8_2_route,eco_layout,ECO_INPUT=$(ECO_SLICE)/8_1_patch.odb \
	    ECO_REPORT=$(ECO_SLICE)/reports/8_1_patch.txt ECO_SPEF=build/rop_slice/7_eco.spef ECO_STAGE=8_2_route \
	    ECO_ISOLATE_SLACK=40 ECO_SETUP_MARGIN=10)

# Repair on the first route's extracted wires what that route changed, with new cells alone
$(ECO_SLICE)/8_eco.odb $(ECO_SLICE)/8_eco.gds $(ECO_SLICE)/8_eco.spef &: $(ECO_SLICE)/8_2_route.odb \
    $(ECO_SLICE)/8_2_route.spef $(call src,flow/eco_repair.tcl flow/final_layout.tcl)
	$(call eco_openroad,$(ECO_SLICE),rop_slice,8_eco,eco_repair,ECO_INPUT=$(ECO_SLICE)/8_2_route.odb \
	    ECO_SPEF=$(ECO_SLICE)/8_2_route.spef ECO_STAGE=8_eco ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=10)

# Slice views for the top from the ECO layout, one session a corner
ECO_VIEWS := $(ECO_SLICE)/views/rop_slice.lef $(ECO_SLICE)/views/rop_slice_ss.lib $(ECO_SLICE)/views/rop_slice_ff.lib \
    $(ECO_SLICE)/views/rop_slice_tt.lib

$(ECO_SLICE)/views/rop_slice.lef: $(ECO_SLICE)/8_eco.odb $(call src,flow/abstract.tcl)
	$(call eco_openroad,$(ECO_SLICE),rop_slice,4_abstract_lef,abstract,VIEW_STAGE=8_eco)

$(ECO_SLICE)/views/rop_slice_%.lib $(ECO_SLICE)/views/rop_slice_%.latency &: $(ECO_SLICE)/8_eco.odb \
    $(call src,flow/abstract.tcl)
	$(call eco_openroad,$(ECO_SLICE),rop_slice,4_abstract_$*,abstract,VIEW_STAGE=8_eco VIEW_CORNER=$* CORNERS=$*)

# Top on the new slice views, repaired only where the slices' error outputs need it
$(ECO_TOP)/8_eco.odb $(ECO_TOP)/8_eco.gds &: build/rop_top/7_eco.def build/rop_top/7_eco.spef $(ECO_VIEWS) \
    build/rop_slice/views/rop_slice.lef \
    $(ECO_SLICE)/8_eco.gds $(call src,flow/eco_top.tcl flow/final_layout.tcl)
	$(call eco_openroad,$(ECO_TOP),rop_top,8_eco,eco_top,BLOCK_LIBS=$(ECO_SLICE)/views/rop_slice_%corner%.lib \
	    BLOCK_LEFS=$(ECO_SLICE)/views/rop_slice.lef BLOCK_GDS=$(ECO_SLICE)/8_eco.gds ECO_INPUT_DEF=build/rop_top/7_eco.def \
	    FROZEN_BLOCK_LEFS=build/rop_slice/views/rop_slice.lef \
	    ECO_SPEF=build/rop_top/7_eco.spef ECO_STAGE=8_eco ECO_BLOCK_PINS="err_parity gnt_valid" \
	    ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10)

slice-parity-eco: $(ECO_SLICE)/8_eco.odb $(ECO_SLICE)/8_eco.gds $(ECO_VIEWS)
top-parity-eco: $(ECO_TOP)/8_eco.odb $(ECO_TOP)/8_eco.gds

.PHONY: slice-parity-eco top-parity-eco

# Sign-off of the ECO layouts: the ECO configurations, and the frozen design's own checks on the ECO databases
eco-layouts: slice-parity-eco top-parity-eco

.PHONY: eco-layouts signoff-slice-eco signoff-top-eco flat-eco scanshift-slice-eco scanshift-top-eco \
    layout-report-eco

signoff-slice-eco:
	$(SIGNOFF) run signoff/rop_slice_eco.toml --out $(SIGNOFF_OUT)/rop_slice_eco $(SIGNOFF_FLAGS)

signoff-top-eco:
	$(SIGNOFF) run signoff/rop_top_eco.toml --out $(SIGNOFF_OUT)/rop_top_eco $(SIGNOFF_FLAGS)

flat-eco:
	$(MAKE) flat FLAT_DIR=build/flat_eco FLAT_TOP_DB=$(ECO_TOP)/8_eco.odb FLAT_SLICE_DB=$(ECO_SLICE)/8_eco.odb \
	    FLAT_TOP_SPEF=$(ECO_TOP)/8_eco.spef FLAT_SLICE_SPEF=$(ECO_SLICE)/8_eco.spef

scanshift-slice-eco:
	$(MAKE) scanshift-slice SCANSHIFT_SLICE_DB=$(ECO_SLICE)/8_eco.odb SCANSHIFT_DIR=build/scanshift_eco/rop_slice

scanshift-top-eco:
	$(MAKE) scanshift-top SCANSHIFT_SLICE_DB=$(ECO_SLICE)/8_eco.odb SCANSHIFT_TOP_DB=$(ECO_TOP)/8_eco.odb \
	    SCANSHIFT_DIR=build/scanshift_eco/rop_top

layout-report-eco:
	$(MAKE) layout-report LAYOUT_REPORT_DIR=build/layout_check_eco LAYOUT_SLICE_DB=$(ECO_SLICE)/8_eco.odb \
	    LAYOUT_TOP_DB=$(ECO_TOP)/8_eco.odb
