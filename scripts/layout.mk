# Layout report targets
OPENROAD ?= openroad
LAYOUT_REPORT_DIR ?= build/layout_check
LAYOUT_SLICE_DB ?= build/rop_slice/7_eco.odb
LAYOUT_SLICE_SCAN_DB ?= build/rop_slice/1_scan.odb
LAYOUT_TOP_DB ?= build/rop_top/7_eco.odb

.PHONY: layout-report layout-report-slice layout-report-top

layout-report: layout-report-slice layout-report-top

# Measure the routed databases as they stand
# Neither target depends on its database, so that a report never starts a rebuild of the flow.
layout-report-slice:
	@test -f $(LAYOUT_SLICE_DB) || { echo "layout-report-slice FAIL, $(LAYOUT_SLICE_DB) is missing because the slice is not routed yet"; exit 1; }
	mkdir -p $(LAYOUT_REPORT_DIR)
	DESIGN=rop_slice CHECK_DB=$(LAYOUT_SLICE_DB) SCAN_DB=$(LAYOUT_SLICE_SCAN_DB) \
	    $(OPENROAD) -threads 1 -exit -no_init -log $(LAYOUT_REPORT_DIR)/rop_slice.log scripts/layout_report.tcl

layout-report-top:
	@test -f $(LAYOUT_TOP_DB) || { echo "layout-report-top FAIL, $(LAYOUT_TOP_DB) is missing because the top is not routed yet"; exit 1; }
	mkdir -p $(LAYOUT_REPORT_DIR)
	DESIGN=rop_top CHECK_DB=$(LAYOUT_TOP_DB) \
	    $(OPENROAD) -threads 1 -exit -no_init -log $(LAYOUT_REPORT_DIR)/rop_top.log scripts/layout_report.tcl

# Count the standard cells that each stage of a level added
.PHONY: layout-stages
layout-stages:
	mkdir -p $(LAYOUT_REPORT_DIR)
	set -o pipefail; for level in rop_slice rop_top; do \
	    DESIGN=$$level $(OPENROAD) -threads 1 -exit -no_init -log $(LAYOUT_REPORT_DIR)/$${level}_stages.log \
	        scripts/stage_cells.tcl > /dev/null || exit 1; \
	    grep -A 20 '^stage ' $(LAYOUT_REPORT_DIR)/$${level}_stages.log; \
	done
