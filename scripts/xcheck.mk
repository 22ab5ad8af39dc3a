# Reset four-state check, and the reference bench over its plain SRAM models
.PHONY: xcheck xcheck-models xcheck-models-negative

# One-line faults in the plain SRAM models (listed in scripts/xcheck/models.sh): each must make xcheck-models
# fail. Three more faults of that list, data_128x64, wclk_64x64 and wclk_128x64, change no output of rop_top,
# for the reasons given in the specification, section Four-state reset check, and are not in this list.
XCHECK_MODELS_BAD_INPUTS := wen_64x64 ren_64x64 wen_128x64 ren_128x64 keep_64x64 keep_128x64 data_64x64 \
    raddr_64x64 raddr_128x64 rclk_64x64 rclk_128x64

xcheck: xcheck-models
	bash scripts/xcheck/run.sh

xcheck-models:
	THREADS=$(THREADS) bash scripts/xcheck/models.sh

# Each bad input passes here only when a bench test fails on it, not when the build fails
xcheck-models-negative:
	@for bad in $(XCHECK_MODELS_BAD_INPUTS); do \
	    mkdir -p build/xcheck-models; out=build/xcheck-models/$$bad.out; \
	    if XCHECK_MODELS_BAD=$$bad THREADS=$(THREADS) bash scripts/xcheck/models.sh > $$out 2>&1; then \
	        cat $$out; echo "xcheck-models-negative FAIL, bad input $$bad passed"; exit 1; fi; \
	    grep -E '^xcheck-models: (bad input|test .* FAIL|FAIL)' $$out; \
	    grep -q "^xcheck-models: FAIL [0-9]* of [0-9]* tests" $$out \
	        || { cat $$out; echo "xcheck-models-negative FAIL, bad input $$bad did not fail in a bench test"; exit 1; }; \
	done; \
	echo "xcheck-models-negative PASS, all $(words $(XCHECK_MODELS_BAD_INPUTS)) bad inputs failed in bench tests"

ci: xcheck-models xcheck-models-negative
