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
