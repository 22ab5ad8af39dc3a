# Scan shift simulation
SCANSHIFT_SLICE_DB ?= build/rop_slice/7_eco.odb
SCANSHIFT_TOP_DB ?= build/rop_top/7_eco.odb
SCANSHIFT_SLICE_SIM ?= icarus
SCANSHIFT_TOP_SIM ?= verilator
SCANSHIFT_BAD ?=

.PHONY: scanshift scanshift-slice scanshift-top scanshift-bad

scanshift: scanshift-slice scanshift-top

# Shift the databases as they stand
# No target depends on a database, so that a shift never starts a rebuild of the flow.
scanshift-slice:
	SCANSHIFT_SIM=$(SCANSHIFT_SLICE_SIM) SCANSHIFT_BAD=$(SCANSHIFT_BAD) \
	    bash scripts/scanshift/run.sh rop_slice $(SCANSHIFT_SLICE_DB)

scanshift-top:
	SCANSHIFT_SIM=$(SCANSHIFT_TOP_SIM) SCANSHIFT_BAD=$(SCANSHIFT_BAD) SCANSHIFT_SLICE_DB=$(SCANSHIFT_SLICE_DB) \
	    bash scripts/scanshift/run.sh rop_top $(SCANSHIFT_TOP_DB)

# Shift the slice with chain 1 cut at its middle flop, which must fail
scanshift-bad:
	SCANSHIFT_SIM=$(SCANSHIFT_SLICE_SIM) SCANSHIFT_BAD=$(or $(SCANSHIFT_BAD),cut) \
	    bash scripts/scanshift/run.sh rop_slice $(SCANSHIFT_SLICE_DB)
