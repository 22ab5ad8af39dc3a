# Physical flow of the interlock
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
TIMER = /usr/bin/time -f "%e s, %M KB"

RTL_FILES := $(filter-out rtl/rop_clock_gate.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_TCL := flow/platform.tcl flow/setup.tcl

# Stamps that change only with a source's content, so that a fresh checkout reuses the stages already built
STAMPS := build/stamps
src = $(patsubst %,$(STAMPS)/%.sha1,$(1))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

FORCE:
.PHONY: FORCE

# Slice settings
rop_slice_SHORT := slice
rop_slice_SDC := constraints/rop_slice.sdc
rop_slice_SHIFT_SDC := constraints/rop_slice_shift.sdc
rop_slice_BLACKBOXES :=
rop_slice_SCAN_CHAINS := clk {0 1 2 3}
rop_slice_BLOCK_LIBS :=
rop_slice_BLOCK_LEFS :=
rop_slice_VIEWS :=
rop_slice_SIGNAL_LAYERS := M2-M5
# The slice's tree takes M3 too: on M4 and M5 alone, global routing detoured a tree net around the SRAMs by
# 30 um, and the wait queue's flops then missed hold by 50 ps at FF
rop_slice_CLOCK_LAYERS := M3-M5
rop_slice_BLOCK_GDS :=
rop_slice_POST_ROUTE_REPAIR := 1
rop_slice_GRT_SETUP_REPAIR := 1
# The cells that the tree stage flips, as the tool chose them in run 35 (flow/cts_mirror.tcl)
rop_slice_MIRROR_LIST := flow/rop_slice_mirror.txt

# Top settings
rop_top_SHORT := top
rop_top_SDC := constraints/rop_top.sdc
rop_top_SHIFT_SDC := constraints/rop_top_shift.sdc
rop_top_BLACKBOXES := rop_slice
rop_top_SCAN_CHAINS := clk {32 33} hclk {34}
rop_top_BLOCK_LIBS := build/rop_slice/views/rop_slice_%corner%.lib
rop_top_BLOCK_LEFS := build/rop_slice/views/rop_slice.lef
rop_top_VIEWS := build/rop_slice/views/rop_slice.lef build/rop_slice/views/rop_slice_ss.lib build/rop_slice/views/rop_slice_ff.lib \
    build/rop_slice/views/rop_slice_ss.latency
rop_top_BLOCK_LATENCY := build/rop_slice/views/rop_slice_ss.latency
rop_top_SIGNAL_LAYERS := M2-M7
rop_top_CLOCK_LAYERS := M4-M7
rop_top_BLOCK_GDS := build/rop_slice/7_eco.gds
rop_top_POST_ROUTE_REPAIR := 0
# The top skips setup repair at global route: on the top of the ECO slice's views, its incremental reroute stopped
# with GRT-0228 (an edge usage of 65535 at the die's south edge), and the setup misses there are left to the ECO
rop_top_GRT_SETUP_REPAIR := 0

# Session environment of a level
level_env = DESIGN=$(1) BUILD_DIR=build/$(1) SDC=$($(1)_SDC) SHIFT_SDC=$($(1)_SHIFT_SDC) \
    SCAN_CHAINS="$($(1)_SCAN_CHAINS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
    SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) BLOCK_GDS="$($(1)_BLOCK_GDS)" \
    POST_ROUTE_REPAIR=$($(1)_POST_ROUTE_REPAIR) GRT_SETUP_REPAIR=$($(1)_GRT_SETUP_REPAIR) \
    BLOCK_LATENCY=$($(1)_BLOCK_LATENCY)

# Run one OpenROAD stage: level, script, log name, more environment
run_openroad = mkdir -p build/$(1)/logs && $(4) $(call level_env,$(1)) $(TIMER) -o build/$(1)/logs/$(3).time \
    $(OPENROAD) -threads $(THREADS) -exit -no_init -log build/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null \
    || (tail -20 build/$(1)/logs/$(3).log; exit 1)

define level_rules
build/$(1)/1_synth.v: $(call src,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/rop_clock_gate.v flow/platform.tcl)
	mkdir -p build/$(1)/logs
	DESIGN=$(1) OUT_DIR=build/$(1) CLOCK_PERIOD_PS=1176 BLACKBOXES="$($(1)_BLACKBOXES)" RTL_FILES="$(RTL_FILES)" \
	    $(TIMER) -o build/$(1)/logs/1_synth.time $(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl \
	    || (tail -20 build/$(1)/logs/1_synth.log; exit 1)

build/$(1)/1_scan.odb: build/$(1)/1_synth.v $($(1)_VIEWS) $(call src,flow/scan.tcl $(FLOW_TCL))
	$$(call run_openroad,$(1),scan,1_scan)

# The level's routing layers, kept in a file that changes only with their values, so that a new value redoes the
# floorplan, which stores them, and every stage after it
$(STAMPS)/$(1).layers: FORCE
	@mkdir -p $$(@D)
	@v="$($(1)_SIGNAL_LAYERS) $($(1)_CLOCK_LAYERS)"; [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$v" ] || echo "$$$$v" > $$@

build/$(1)/2_1_floorplan.odb: build/$(1)/1_scan.odb $(STAMPS)/$(1).layers \
    $(call src,flow/$($(1)_SHORT)_floorplan.tcl $($(1)_SDC))
	$$(call run_openroad,$(1),$($(1)_SHORT)_floorplan,2_1_floorplan)

build/$(1)/2_2_macros.odb: build/$(1)/2_1_floorplan.odb $(call src,flow/$($(1)_SHORT)_macros.tcl)
	$$(call run_openroad,$(1),$($(1)_SHORT)_macros,2_2_macros)

build/$(1)/2_3_pins.odb: build/$(1)/2_2_macros.odb $(call src,flow/$($(1)_SHORT)_pins.tcl)
	$$(call run_openroad,$(1),$($(1)_SHORT)_pins,2_3_pins)

build/$(1)/2_4_tapcell.odb: build/$(1)/2_3_pins.odb $(call src,flow/tapcell.tcl)
	$$(call run_openroad,$(1),tapcell,2_4_tapcell)

build/$(1)/2_floorplan.odb: build/$(1)/2_4_tapcell.odb $(call src,flow/$($(1)_SHORT)_pdn.tcl)
	$$(call run_openroad,$(1),$($(1)_SHORT)_pdn,2_5_pdn)

build/$(1)/3_1_place_gp.odb: build/$(1)/2_floorplan.odb $(call src,flow/global_place.tcl)
	$$(call run_openroad,$(1),global_place,3_1_place_gp)

build/$(1)/3_2_place_resized.odb: build/$(1)/3_1_place_gp.odb $(call src,flow/repair.tcl)
	$$(call run_openroad,$(1),repair,3_2_place_resized)

build/$(1)/3_place.odb: build/$(1)/3_2_place_resized.odb $(call src,flow/detail_place.tcl)
	$$(call run_openroad,$(1),detail_place,3_place)

$($(1)_SHORT)-synth: build/$(1)/1_synth.v
$($(1)_SHORT)-scan: build/$(1)/1_scan.odb
$($(1)_SHORT)-floorplan: build/$(1)/2_1_floorplan.odb
$($(1)_SHORT)-macros: build/$(1)/2_2_macros.odb
$($(1)_SHORT)-pins: build/$(1)/2_3_pins.odb
$($(1)_SHORT)-tapcell: build/$(1)/2_4_tapcell.odb
$($(1)_SHORT)-pdn: build/$(1)/2_floorplan.odb
$($(1)_SHORT)-gpl: build/$(1)/3_1_place_gp.odb
$($(1)_SHORT)-repair: build/$(1)/3_2_place_resized.odb
$($(1)_SHORT)-place: build/$(1)/3_place.odb
.PHONY: $($(1)_SHORT)-synth $($(1)_SHORT)-scan $($(1)_SHORT)-floorplan $($(1)_SHORT)-macros $($(1)_SHORT)-pins \
    $($(1)_SHORT)-tapcell $($(1)_SHORT)-pdn $($(1)_SHORT)-gpl $($(1)_SHORT)-repair $($(1)_SHORT)-place
endef

$(eval $(call level_rules,rop_slice))
$(eval $(call level_rules,rop_top))

# Slice abstract and timing views for the top, one session a corner
VIEW_STAGE ?= 7_eco
build/rop_slice/views/rop_slice.lef: build/rop_slice/$(VIEW_STAGE).odb $(call src,flow/abstract.tcl)
	$(call run_openroad,rop_slice,abstract,4_abstract_lef,VIEW_STAGE=$(VIEW_STAGE))

build/rop_slice/views/rop_slice_%.lib build/rop_slice/views/rop_slice_%.latency &: build/rop_slice/$(VIEW_STAGE).odb \
    $(call src,flow/abstract.tcl)
	$(call run_openroad,rop_slice,abstract,4_abstract_$*,VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* CORNERS=$*)

slice-abstract: $(rop_top_VIEWS) build/rop_slice/views/rop_slice_tt.lib

# Pictures of the placed and routed levels and the top floorplan
build/rop_slice/3_place.png: build/rop_slice/3_place.odb $(call src,flow/snapshot.py)
	klayout -b -r flow/snapshot.py -rd design=build/rop_slice/3_place.def -rd blocks= -rd straps=M5 \
	    -rd image=$@ -rd width=600 -rd height=600

build/rop_top/2_floorplan.png: build/rop_top/2_floorplan.odb $(call src,flow/snapshot.py)
	klayout -b -r flow/snapshot.py -rd design=build/rop_top/2_floorplan.def -rd blocks=build/rop_slice/views/rop_slice.lef \
	    -rd straps=none -rd image=$@ -rd width=900 -rd height=460

build/rop_top/3_place.png: build/rop_top/3_place.odb $(call src,flow/snapshot.py)
	klayout -b -r flow/snapshot.py -rd design=build/rop_top/3_place.def -rd blocks=build/rop_slice/views/rop_slice.lef \
	    -rd straps=none -rd image=$@ -rd width=900 -rd height=460

build/rop_slice/7_eco.png: build/rop_slice/7_eco.odb $(call src,flow/snapshot.py)
	klayout -b -r flow/snapshot.py -rd design=build/rop_slice/7_eco.def -rd blocks= -rd straps=M5 \
	    -rd image=$@ -rd width=600 -rd height=600

build/rop_top/7_eco.png: build/rop_top/7_eco.odb $(call src,flow/snapshot.py)
	klayout -b -r flow/snapshot.py -rd design=build/rop_top/7_eco.def -rd blocks=build/rop_slice/views/rop_slice.lef \
	    -rd straps=M8 -rd image=$@ -rd width=900 -rd height=460

pictures: build/rop_slice/3_place.png build/rop_top/2_floorplan.png build/rop_top/3_place.png \
    build/rop_slice/7_eco.png build/rop_top/7_eco.png

# Floorplan and scan targets of the placed slice
check-floorplan: build/rop_slice/3_place.odb $(call src,scripts/check_floorplan.tcl)
	CHECK_DB=build/rop_slice/3_place.odb SCAN_CHAINS="$(rop_slice_SCAN_CHAINS)" \
	    $(OPENROAD) -threads 1 -exit -no_init -log build/rop_slice/logs/check_floorplan.log scripts/check_floorplan.tcl

# CI: the slice through global placement, failing on unconstrained endpoints, unmatched constraints, illegal
# macros and unconnected supplies, then the floorplan and scan check on its legalized placement
ci-slice: build/rop_slice/3_1_place_gp.odb $(call src,flow/ci_checks.tcl)
	CHECK_MODE=func $(call level_env,rop_slice) \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init -log build/rop_slice/logs/ci_func.log flow/ci_checks.tcl
	CHECK_MODE=shift $(call level_env,rop_slice) \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init -log build/rop_slice/logs/ci_shift.log flow/ci_checks.tcl
	CHECK_DB=build/rop_slice/3_1_place_legal.odb SCAN_CHAINS="$(rop_slice_SCAN_CHAINS)" \
	    $(OPENROAD) -threads 1 -exit -no_init -log build/rop_slice/logs/ci_floorplan.log scripts/check_floorplan.tcl

.PHONY: slice-abstract ci-slice pictures check-floorplan

# Clock tree, routing and final layout of a level
define route_rules
build/$(1)/4_1_cts.odb: build/$(1)/3_place.odb $(call src,flow/cts.tcl)
	$$(call run_openroad,$(1),cts,4_1_cts)

build/$(1)/4_cts.odb: build/$(1)/4_1_cts.odb $(call src,flow/cts_mirror.tcl $($(1)_MIRROR_LIST))
	$$(call run_openroad,$(1),cts_mirror,4_cts,MIRROR_LIST=$($(1)_MIRROR_LIST))

build/$(1)/5_1_grt.odb: build/$(1)/4_cts.odb $(call src,flow/global_route.tcl)
	$$(call run_openroad,$(1),global_route,5_1_grt)

build/$(1)/5_route.odb: build/$(1)/5_1_grt.odb $(call src,flow/detail_route.tcl)
	$$(call run_openroad,$(1),detail_route,5_route)

build/$(1)/6_final.odb build/$(1)/6_final.gds &: build/$(1)/5_route.odb $($(1)_BLOCK_GDS) \
    $(call src,flow/finish.tcl flow/final_layout.tcl)
	$$(call run_openroad,$(1),finish,6_final)

# Timing ECO on the extracted wires of the finished layout, in two rounds. The first round's repairs are timed on
# estimated wires for the nets that it touches, so the second round starts from the first one's extracted wires.
build/$(1)/6_eco.odb build/$(1)/6_eco.gds &: build/$(1)/6_final.odb $($(1)_BLOCK_GDS) \
    $(call src,flow/eco.tcl flow/final_layout.tcl)
	$$(call run_openroad,$(1),eco,6_eco,ECO_INPUT=6_final ECO_STAGE=6_eco)

build/$(1)/7_eco.odb build/$(1)/7_eco.gds &: build/$(1)/6_eco.odb $($(1)_BLOCK_GDS) \
    $(call src,flow/eco.tcl flow/final_layout.tcl flow/vt_swap.tcl flow/extract.tcl)
	$$(call run_openroad,$(1),eco,7_eco,ECO_INPUT=6_eco ECO_STAGE=7_eco)

$($(1)_SHORT)-cts: build/$(1)/4_cts.odb
$($(1)_SHORT)-grt: build/$(1)/5_1_grt.odb
$($(1)_SHORT)-route: build/$(1)/5_route.odb
$($(1)_SHORT)-final: build/$(1)/6_final.odb build/$(1)/6_final.gds
$($(1)_SHORT)-eco: build/$(1)/7_eco.odb build/$(1)/7_eco.gds
.PHONY: $($(1)_SHORT)-cts $($(1)_SHORT)-grt $($(1)_SHORT)-route $($(1)_SHORT)-final $($(1)_SHORT)-eco
endef

$(eval $(call route_rules,rop_slice))
$(eval $(call route_rules,rop_top))

# Show the tree stage stopping on a mirror list that gives one cell a wrong place. The target passes only when the
# stage fails with FLW-0142.
.PHONY: mirror-list-bad
mirror-list-bad: build/rop_slice/4_1_cts.odb
	rm -rf build/mirror_bad && mkdir -p build/mirror_bad/logs
	cp build/rop_slice/4_1_cts.odb build/mirror_bad/
	awk '!/^#/ && !done {$$3 = $$3 + 1; done = 1} {print}' $(rop_slice_MIRROR_LIST) > build/mirror_bad/list.txt
	@if $(call level_env,rop_slice) BUILD_DIR=build/mirror_bad MIRROR_LIST=build/mirror_bad/list.txt \
	    $(OPENROAD) -threads 1 -exit -no_init -log build/mirror_bad/logs/4_cts.log flow/cts_mirror.tcl > /dev/null; \
	then echo "mirror-list-bad FAIL: the stage took a list with a wrong place"; exit 1; fi
	@grep "FLW-0142" build/mirror_bad/logs/4_cts.log && echo "mirror-list-bad PASS: the stage stopped on the wrong place"
