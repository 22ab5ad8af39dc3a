# Directed protocol cases
CASES_DIR ?= tests/cases
CASES_INDEX ?= $(CASES_DIR)/index.txt
CASES_BUILD ?= build/cases
CASES_BAD ?= tests/bad_cases/wrong_wake_cycle.txt
VERILATOR ?= verilator

CASES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CASES_SOURCES := tb/rop_tb_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv $(CASES_RTL) \
    tb/rop_ref_model.sv tb/rop_tb.sv

.PHONY: case-index case-check-negative

# Compare the folder with the index that the testbench reads, because a simulation cannot list a folder
case-index:
	@test -r $(CASES_INDEX) || { echo "case-index FAIL, cannot read $(CASES_INDEX)"; exit 1; }
	@files=$$(cd $(CASES_DIR) && ls *.txt | grep -vx index.txt | sort); \
	    listed=$$(sed -e 's/#.*//' -e 's/[[:space:]]//g' -e '/^$$/d' $(CASES_INDEX) | sort); \
	    unlisted=$$(comm -23 <(echo "$$files") <(echo "$$listed")); \
	    missing=$$(comm -13 <(echo "$$files") <(echo "$$listed")); \
	    for name in $$unlisted; do echo "case-index: $(CASES_DIR)/$$name is not in $(CASES_INDEX)"; done; \
	    for name in $$missing; do echo "case-index: $(CASES_INDEX) names $$name, which is not in $(CASES_DIR)"; done; \
	    if [ -n "$$unlisted$$missing" ] || [ -z "$$files" ]; then echo "case-index FAIL"; exit 1; fi; \
	    echo "case-index PASS, $$(echo "$$files" | wc -l) cases listed"

# Build the testbench as the sign-off builds it
$(CASES_BUILD)/obj/bench: $(CASES_SOURCES) design.json
	@mkdir -p $(CASES_BUILD)
	@echo "building the testbench in $(CASES_BUILD)/obj, log $(CASES_BUILD)/build.log"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rop_tb --Mdir $(CASES_BUILD)/obj -o bench -j 4 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(CASES_SOURCES) > $(CASES_BUILD)/build.log 2>&1 \
	    || { tail -20 $(CASES_BUILD)/build.log; echo "case-check-negative FAIL, the testbench does not build"; exit 1; }

# Replay a case with a wrong wake cycle, and an index that leaves out a case. The target passes only when
# the testbench prints BENCH FAIL for the right line and the index comparison fails.
case-check-negative: $(CASES_BUILD)/obj/bench
	@echo "bad input 1: $(CASES_BAD)"
	@timeout 120 $(CASES_BUILD)/obj/bench +test=cases +case=$(CASES_BAD) +period_ns=1.176 \
	    > $(CASES_BUILD)/wrong_wake_cycle.log 2>&1; echo "exit status $$?"
	@grep -E "ERROR|case |BENCH" $(CASES_BUILD)/wrong_wake_cycle.log
	@grep -qx "BENCH FAIL" $(CASES_BUILD)/wrong_wake_cycle.log && ! grep -q "BENCH PASS" $(CASES_BUILD)/wrong_wake_cycle.log \
	    && grep -q "$(notdir $(CASES_BAD)) line [0-9]*: wake of ID .* expected in cycle" $(CASES_BUILD)/wrong_wake_cycle.log \
	    || { echo "case-check-negative FAIL, the testbench took the wrong wake cycle"; exit 1; }
	@grep -v r1_back_to_back $(CASES_INDEX) > $(CASES_BUILD)/index_short.txt
	@echo "bad input 2: $(CASES_BUILD)/index_short.txt, without r1_back_to_back.txt"
	@! $(MAKE) --no-print-directory case-index CASES_INDEX=$(CASES_BUILD)/index_short.txt \
	    || { echo "case-check-negative FAIL, the index comparison took an index without a case"; exit 1; }
	@echo "case-check-negative PASS, both bad inputs failed"
