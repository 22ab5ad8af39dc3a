# Interlock build
SHELL := /bin/bash
SIGNOFF ?= signoff

.PHONY: all test ci ci-checks lock function function-slice function-top early early-slice early-top model clean-ci

all: slice-place top-place

include flow/flow.mk

# Sign-off checks of the function at both levels
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-slice:
	$(SIGNOFF) run signoff/rop_slice.toml --only $(FUNCTION_CHECKS) --out build/ci/slice-function

function-top:
	$(SIGNOFF) run signoff/rop_top.toml --only $(FUNCTION_CHECKS) --out build/ci/top-function

function: function-slice function-top

lock:
	$(SIGNOFF) lock

# Constraints and taps before routing
early-slice: build/rop_slice/3_1_place_gp.odb
	$(SIGNOFF) run signoff/rop_slice.toml --early build/rop_slice/3_1_place_gp.odb --out build/ci/slice-early

early-top: build/rop_top/1_synth.v
	$(SIGNOFF) run signoff/rop_top.toml --early build/rop_top/1_synth.v --out build/ci/top-early

early: early-slice early-top

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Continuous integration: its checks run side by side, CI_JOBS at a time, the longest first; each keeps its own
# thread count, and -Otarget prints each check's output whole when it ends
CI_JOBS ?= 4
test: ci

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) -Otarget ci-checks

ci-checks: function-top xcheck-models-negative function-slice ci-slice early lock case-index xcheck-models

# Own checks
include scripts/layout.mk
include scripts/xcheck.mk
include scripts/flat.mk
include scripts/scanshift.mk
include scripts/cases.mk
include eco/eco.mk
include scripts/handoff.mk

# Full sign-off of both levels from the layout, with the own checks and the parity ECO, continuing past a failed step.
# Each step runs in a make of its own as soon as the steps that it needs have passed, at most SIGNOFF_JOBS side by
# side; a step whose prerequisite failed is not run and counts as failed. Each OpenROAD stage keeps its pinned
# thread count, so running steps side by side changes no database.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 3
# Flags for every level's signoff run: SIGNOFF_FLAGS=--release makes each of them a release run, in which nothing
# may be open
SIGNOFF_FLAGS ?=
SIGNOFF_STEP_DIR := $(SIGNOFF_OUT)/steps

# Steps in the order of their priority: the longest chain (slice, top, top ECO, its sign-off) first
SIGNOFF_STEPS := slice-layout top-layout slice-parity-eco top-parity-eco signoff-slice signoff-slice-eco \
    signoff-top signoff-top-eco scanshift-slice scanshift-slice-eco flat flat-eco scanshift-top scanshift-top-eco \
    layout-report layout-stages layout-report-eco xcheck xcheck-eco handoff
FROZEN_SIGNOFF_STEPS := signoff-slice signoff-top flat scanshift-slice scanshift-top layout-report layout-stages xcheck

# The steps that each step needs
signoff_needs.top-layout := slice-layout
signoff_needs.slice-parity-eco := slice-layout
signoff_needs.top-parity-eco := top-layout slice-parity-eco
signoff_needs.signoff-slice := slice-layout
signoff_needs.signoff-top := top-layout signoff-slice
signoff_needs.flat := top-layout
signoff_needs.scanshift-slice := slice-layout
signoff_needs.scanshift-top := top-layout
signoff_needs.layout-report := top-layout
signoff_needs.layout-stages := layout-report
signoff_needs.signoff-slice-eco := slice-parity-eco
signoff_needs.signoff-top-eco := top-parity-eco signoff-slice-eco
signoff_needs.flat-eco := top-parity-eco
signoff_needs.scanshift-slice-eco := slice-parity-eco
signoff_needs.scanshift-top-eco := top-parity-eco
signoff_needs.layout-report-eco := top-parity-eco
signoff_needs.xcheck-eco := slice-parity-eco xcheck
signoff_needs.handoff := top-parity-eco

.PHONY: signoff signoff-steps layouts slice-layout top-layout signoff-slice signoff-top flat

slice-layout: build/rop_slice/7_eco.gds $(rop_top_VIEWS) build/rop_slice/views/rop_slice_tt.lib
top-layout: build/rop_top/7_eco.gds
layouts: slice-layout top-layout

# Flat timing and the clock report share their four sessions
flat:
	$(MAKE) -j4 flat-timing clock-report

signoff-slice:
	$(SIGNOFF) run signoff/rop_slice.toml --out $(SIGNOFF_OUT)/rop_slice $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/rop_top.toml --out $(SIGNOFF_OUT)/rop_top $(SIGNOFF_FLAGS)

# One step: its log, and a status file that says passed, failed or not run
$(SIGNOFF_STEPS:%=$(SIGNOFF_STEP_DIR)/%.status): $(SIGNOFF_STEP_DIR)/%.status:
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@missing=""; for need in $(signoff_needs.$*); do \
	    grep -qx passed $(SIGNOFF_STEP_DIR)/$$need.status || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then \
	    echo "not run" > $@; echo "signoff step $*: not run, failed before it:$$missing"; \
	else \
	    echo "signoff step $* started $$(date +%T)"; \
	    if $(MAKE) -j1 --no-print-directory $* > $(SIGNOFF_OUT)/$*.log 2>&1; then echo passed > $@; \
	    else echo failed > $@; fi; \
	    echo "signoff step $* $$(cat $@) $$(date +%T)"; tail -3 $(SIGNOFF_OUT)/$*.log; \
	fi

$(foreach step,$(SIGNOFF_STEPS),$(eval $(SIGNOFF_STEP_DIR)/$(step).status: \
    $(foreach need,$(signoff_needs.$(step)),$(SIGNOFF_STEP_DIR)/$(need).status)))

signoff-steps: $(SIGNOFF_STEPS:%=$(SIGNOFF_STEP_DIR)/%.status)

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    grep -qx passed $(SIGNOFF_STEP_DIR)/$$step.status || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "signoff FAIL:$$failed"; exit 1; fi; echo "signoff steps all passed"
