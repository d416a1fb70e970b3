# Protocol models

RUMUR ?= rumur
MODEL_DIR := $(BUILD)/model
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 12

# The pipeline model runs once per DMA job kind, each within the limit
MODEL_RUNS := messages pipeline_fill_one pipeline_fill_zero pipeline_drain_one pipeline_drain_zero

pipeline_fill_one_OFF := DRAIN_JOBS STRIDE_ZERO_JOBS
pipeline_fill_zero_OFF := DRAIN_JOBS STRIDE_ONE_JOBS
pipeline_drain_one_OFF := FILL_JOBS STRIDE_ZERO_JOBS
pipeline_drain_zero_OFF := FILL_JOBS STRIDE_ONE_JOBS

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

# Turn off the job kinds that a run leaves to the other runs
$(MODEL_DIR)/messages.m: murphi/vmem_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline_%.m: murphi/vmem_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@
	@for name in $($(basename $(notdir $@))_OFF); do \
	  sed -i "s/^  $$name: true;/  $$name: false;/" $@; \
	  grep -q "^  $$name: false;" $@ || { echo "model: cannot turn off $$name in $@"; exit 1; }; \
	done

# Generate the verifier and compile it
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run under the time limit; an error, a time-out or a missing summary fails
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_LIMIT) s)"
	@status=0; timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  sed -n '/error trace for/,/^$$/p' $(MODEL_DIR)/$*.log | head -5; \
	  echo "model: $* failed (exit $$status), trace in $(MODEL_DIR)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model: $* gave no result"; exit 1; }; \
	summary=$$(sed -n '/^State Space Explored/,$$p' $(MODEL_DIR)/$*.log | grep -E '^[[:space:]]*[0-9]+ states' | head -n 1 | sed 's/^[[:space:]]*//'); \
	echo "$$summary" | grep -Eq "^[0-9]+ states" || { echo "model: $* summary not found"; exit 1; }; \
	echo "model: $* passed, $$summary"; \
	echo "$$summary" > $@

.PHONY: model-clean
model-clean:
	rm -rf $(MODEL_DIR)

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
