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

# One bench holds the plain models and every bad input side by side (see scripts/xcheck/models.sh); it passes
# only when the plain selection passes every test and each bad input fails a test, not when the build fails
xcheck-models-negative:
	XCHECK_MODELS_NEGATIVE="$(XCHECK_MODELS_BAD_INPUTS)" THREADS=$(THREADS) bash scripts/xcheck/models.sh
