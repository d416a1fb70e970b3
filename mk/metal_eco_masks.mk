# Mask list of the metal-only change

MASK_TOP := vmem
MASK_BEFORE := $(BUILD)/flow/final.gds
MASK_AFTER := $(ECO_DIR)/flow/final.gds
MASK_WORK := $(ECO_DIR)/masks
MASK_LIST := $(ECO_DIR)/reports/mask_list.txt
MASK_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_ARGS = --top $(MASK_TOP) --threads $(THREADS) --layer-names $(MASK_NAMES)

.PHONY: eco-masks

# Compare the two releases' layouts, on a bad case first
# The bad case counts as failed only when the check names a base layer, so
# that a crash or an unreadable copy cannot pass for the expected failure.
# Its copy of the layout is removed afterwards, being as large as the layout.
eco-masks:
	@for file in $(MASK_BEFORE) $(MASK_AFTER); do \
	  test -s $$file || { echo "eco-masks: no $$file"; exit 1; }; \
	done
	@mkdir -p $(MASK_WORK) $(dir $(MASK_LIST))
	@echo "eco-masks: the bad case must fail"
	@$(PYTHON) tests/cases/mask_bad.py --gds $(MASK_BEFORE) --top $(MASK_TOP) --output $(MASK_WORK)/mask_bad.gds
	@if $(PYTHON) scripts/mask_diff.py --before $(MASK_BEFORE) --after $(MASK_WORK)/mask_bad.gds $(MASK_ARGS) \
	    --output $(MASK_WORK)/mask_bad.txt > $(MASK_WORK)/mask_bad.log 2>&1; then \
	  cat $(MASK_WORK)/mask_bad.log; echo "eco-masks: the bad case passed"; exit 1; \
	elif grep -q "FAIL base layer" $(MASK_WORK)/mask_bad.log; then \
	  grep FAIL $(MASK_WORK)/mask_bad.log | sed 's/^mask diff: FAIL /eco-masks: bad case /'; \
	else \
	  tail -20 $(MASK_WORK)/mask_bad.log; echo "eco-masks: the bad case failed without naming a base layer"; exit 1; \
	fi
	@rm -f $(MASK_WORK)/mask_bad.gds
	$(PYTHON) scripts/mask_diff.py --before $(MASK_BEFORE) --after $(MASK_AFTER) $(MASK_ARGS) --output $(MASK_LIST)
