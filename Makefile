# Interlock build
SHELL := /bin/bash
SIGNOFF ?= signoff

.PHONY: all test ci lock function function-slice function-top early early-slice early-top model clean-ci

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

# Continuous integration
test: ci

ci: lock function ci-slice early

# Own checks
include scripts/layout.mk
include scripts/xcheck.mk
include scripts/flat.mk
include scripts/scanshift.mk
include scripts/cases.mk
include eco/eco.mk
include scripts/handoff.mk

# Full sign-off of both levels from the layout, with the own checks, continuing past a failed step
SIGNOFF_OUT ?= build/signoff
FROZEN_SIGNOFF_STEPS := signoff-slice signoff-top flat scanshift-slice scanshift-top layout-report layout-stages xcheck
SIGNOFF_STEPS := $(FROZEN_SIGNOFF_STEPS) eco-layouts $(ECO_SIGNOFF_STEPS) handoff

.PHONY: signoff layouts signoff-slice signoff-top flat

# Flat timing and the clock report share their four sessions
flat:
	$(MAKE) -j4 flat-timing clock-report

layouts: build/rop_slice/7_eco.gds build/rop_top/7_eco.gds $(rop_top_VIEWS) build/rop_slice/views/rop_slice_tt.lib

signoff-slice:
	$(SIGNOFF) run signoff/rop_slice.toml --out $(SIGNOFF_OUT)/rop_slice

signoff-top:
	$(SIGNOFF) run signoff/rop_top.toml --out $(SIGNOFF_OUT)/rop_top

# The frozen design is signed off even where the ECO's layouts fail; the steps that need them are then not run
signoff: layouts
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff step $$step"; \
	    case " $$failed " in *" eco-layouts "*) case " $(FROZEN_SIGNOFF_STEPS) " in *" $$step "*) ;; *) \
	        echo "not run: eco-layouts failed"; failed="$$failed $$step"; continue;; esac;; esac; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	    tail -3 $(SIGNOFF_OUT)/$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff FAIL:$$failed"; exit 1; fi; echo "signoff steps all passed"
