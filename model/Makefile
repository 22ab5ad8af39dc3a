# Murphi models of the ordering protocol

BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

CHECKS := messages messages_pixels messages_r2 \
          pipeline pipeline_reuse pipeline_r1_grant pipeline_r1_release pipeline_r2 pipeline_r12

.PHONY: model $(CHECKS)

model: $(CHECKS)
	@echo "model: all checks passed"

# model sources and deadlock modes
messages messages_pixels messages_r2: SOURCE = messages.m
messages messages_pixels messages_r2: DEADLOCK = stuck
pipeline pipeline_reuse pipeline_r1_grant pipeline_r1_release pipeline_r2 pipeline_r12: SOURCE = pipeline.m
pipeline pipeline_reuse pipeline_r1_grant pipeline_r1_release pipeline_r2 pipeline_r12: DEADLOCK = off

# second sizes
messages_pixels: SETTINGS = INDICES=3 PIXELS=2
pipeline_reuse: SETTINGS = FULL=7 SINGLE_SAMPLE=true LANES=1 ENTRIES=1

# variants without a review fix, each expected to fail
messages_r2: SETTINGS = OWN_INDEX_TEST=false
messages_r2: EXPECT = release-table entry overwritten
pipeline_r1_grant: SETTINGS = GRANT_UPDATES_PIPELINE=false
pipeline_r1_grant: EXPECT = slice does not drain
pipeline_r1_release: SETTINGS = RELEASE_UPDATES_DECISION=false
pipeline_r1_release: EXPECT = slice does not drain
pipeline_r2: SETTINGS = FULL=7 SINGLE_SAMPLE=true LANES=1 ENTRIES=1 OWN_INDEX_TEST=false
pipeline_r2: EXPECT = release-table entry overwritten
pipeline_r12: SETTINGS = MASK_GRANTED=false
pipeline_r12: EXPECT = grant of a fragment that is not waiting

# Search the variants on one thread, since with several threads the first error found can differ between runs
messages_r2 pipeline_r1_grant pipeline_r1_release pipeline_r2 pipeline_r12: THREADS = 1

$(CHECKS):
	@mkdir -p $(BUILD)
	@echo "model $@: generating from $(SOURCE) $(SETTINGS)"
	@test -f $(SOURCE)
	@sed -e '' $(foreach s,$(SETTINGS),-e 's/^  $(firstword $(subst =, ,$(s))) : [^;]*;/  $(subst =, : ,$(s));/') \
	  $(SOURCE) > $(BUILD)/$@.m
	@$(foreach s,$(SETTINGS),grep -q '^  $(subst =, : ,$(s));' $(BUILD)/$@.m || { echo "model $@: FAIL, setting $(s) not applied"; exit 1; };) true
	@rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) $(BUILD)/$@.m -o $(BUILD)/$@.c
	@cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking"
	@start=$$(date +%s); status=0; \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	echo "model $@: $$(grep -E 'states, .* rules fired' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'), $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, timed out after $(TIMEOUT) s"; exit 1; fi; \
	if [ -z "$(EXPECT)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "model $@: pass"; \
	  else \
	    grep -m1 -E 'failed|error|undefined|overflow|range' $(BUILD)/$@.log; \
	    echo "model $@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q '$(EXPECT)' $(BUILD)/$@.log; then \
	    echo "model $@: pass, the variant fails with '$(EXPECT)'"; \
	  else \
	    echo "model $@: FAIL, expected the error '$(EXPECT)', see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	fi
