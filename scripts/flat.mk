# Flat timing and clock arrival across both levels
STA ?= sta
OPENROAD ?= openroad
FLAT_DIR ?= build/flat
FLAT_STAGE ?= 7_eco
FLAT_TOP_DB ?= build/rop_top/$(FLAT_STAGE).odb
FLAT_SLICE_DB ?= build/rop_slice/$(FLAT_STAGE).odb
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/netlists/rop_top.v
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/netlists/rop_slice.v
FLAT_TOP_SPEF ?= build/rop_top/$(FLAT_STAGE).spef
FLAT_SLICE_SPEF ?= build/rop_slice/$(FLAT_STAGE).spef
FLAT_SLACK_LIMIT_PS ?= 0
NO_SPEF ?= 0
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 2h

FLAT_SESSIONS := func_ss shift_ss func_ff shift_ff
FLAT_CLOCK_SESSIONS := func_ss func_ff

.PHONY: flat-timing clock-report flat-netlists flat-timing-bad-input flat-force

flat-force:

# Write the netlists from the databases, without their fill, tap and decap cells. No rule depends on a database,
# so that these checks never start a rebuild of the flow.
flat_write_netlist = test -f $(1) || { echo "flat netlist FAIL, $(1) is missing"; exit 1; }; \
    echo "writing $(2) from $(1)"; mkdir -p $(@D) && printf '%s\n' '\# Netlist export, written by scripts/flat.mk' ' \
    read_db $(1); \
    set physical {}; \
    foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
        set signals [lsearch -all -inline -not [lmap mterm [$$master getMTerms] {$$mterm getSigType}] {[PG]*}]; \
        if {![llength $$signals]} { lappend physical [$$master getName] } } }; \
    write_verilog -remove_cells $$physical $(2)' > $(2).tcl && \
    $(OPENROAD) -threads 1 -no_init -exit -log $(2).log $(2).tcl > /dev/null

$(FLAT_DIR)/netlists/rop_top.v: flat-force
	@$(call flat_write_netlist,$(FLAT_TOP_DB),$@)

$(FLAT_DIR)/netlists/rop_slice.v: flat-force
	@$(call flat_write_netlist,$(FLAT_SLICE_DB),$@)

flat-netlists: $(filter $(FLAT_DIR)/netlists/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST))

# Time one mode at one corner. The session's exit status is kept in its log, and each target judges its own report.
flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    SLICE_SPEF=$(FLAT_SLICE_SPEF) NO_SPEF=$(NO_SPEF) SLACK_LIMIT_PS=$(FLAT_SLACK_LIMIT_PS)

$(FLAT_DIR)/logs/%.log: flat-netlists flat-force
	@mkdir -p $(@D)
	@rm -f $(FLAT_DIR)/$*.timing.txt $(FLAT_DIR)/$*.clock.txt
	@echo "flat timing $*, log $@"
	@$(flat_env) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT_DIR=$(FLAT_DIR) \
	    /usr/bin/time -f "%e s, %M KB" -o $(@D)/$*.time timeout $(FLAT_TIMEOUT) \
	    $(STA) -no_splash -no_init -threads $(FLAT_THREADS) -exit \
	    scripts/flat_timing.tcl > $@ 2>&1; echo "exit status $$?" >> $@; tail -1 $@

# Pass a report whose first line says PASS. NO_SPEF also lets through its own verdict, which is never a sign-off.
flat_judge = line=$$(head -1 $(1) 2>/dev/null); echo "$${line:-$(1) is missing}"; \
    case "$$line" in *": PASS") ;; *": NOT SIGN-OFF"*) [ "$(NO_SPEF)" != 0 ] || exit 1 ;; *) exit 1 ;; esac

flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/logs/%.log)
	@status=0; for session in $(FLAT_SESSIONS); do \
	    ( $(call flat_judge,$(FLAT_DIR)/$$session.timing.txt) ) || status=1; done; \
	    [ $$status = 0 ] && echo "flat-timing PASS" || { echo "flat-timing FAIL"; exit 1; }

clock-report: $(FLAT_CLOCK_SESSIONS:%=$(FLAT_DIR)/logs/%.log)
	@status=0; for session in $(FLAT_CLOCK_SESSIONS); do \
	    ( $(call flat_judge,$(FLAT_DIR)/$$session.clock.txt) ) || status=1; \
	    sed -n '/^Late rising/,/^$$/p' $(FLAT_DIR)/$$session.clock.txt 2>/dev/null; done; \
	    [ $$status = 0 ] && echo "clock-report PASS" || { echo "clock-report FAIL"; exit 1; }

# Show the check failing on a top netlist that lost its last slice copy, and on a slice SPEF that is missing.
# The target passes only when both sessions fail for that reason.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-timing-bad-input: flat-netlists
	@mkdir -p $(FLAT_BAD_DIR)
	@awk '/^ *rop_slice .*g_slice\[7\]/ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' $(FLAT_TOP_NETLIST) \
	    > $(FLAT_BAD_DIR)/rop_top_seven_slices.v
	@echo "bad input 1: $(FLAT_BAD_DIR)/rop_top_seven_slices.v"
	@$(flat_env) TOP_NETLIST=$(FLAT_BAD_DIR)/rop_top_seven_slices.v MODE=func CORNER=ff OUT_DIR=$(FLAT_BAD_DIR) \
	    $(STA) -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/seven_slices.log 2>&1; \
	    status=$$?; grep -E "FAIL|Error" $(FLAT_BAD_DIR)/seven_slices.log; echo "exit status $$status"; \
	    [ $$status != 0 ] && grep -q "found 7 slice copies" $(FLAT_BAD_DIR)/seven_slices.log
	@echo "bad input 2: slice SPEF $(FLAT_BAD_DIR)/missing.spef"
	@$(flat_env) NO_SPEF=0 SLICE_SPEF=$(FLAT_BAD_DIR)/missing.spef MODE=func CORNER=ff OUT_DIR=$(FLAT_BAD_DIR) \
	    $(STA) -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/missing_spef.log 2>&1; \
	    status=$$?; grep -E "FAIL|Error" $(FLAT_BAD_DIR)/missing_spef.log; echo "exit status $$status"; \
	    [ $$status != 0 ] && grep -q "missing input $(FLAT_BAD_DIR)/missing.spef" $(FLAT_BAD_DIR)/missing_spef.log
	@echo "flat-timing-bad-input PASS, both bad inputs failed"
