# Masks that a metal-only change touches

MASK_TOP := vmem
MASK_BEFORE := $(BUILD)/flow/final.gds
MASK_AFTER := $(METAL_ECO_DIR)/final.gds
MASK_WORK := $(METAL_ECO_DIR)/masks
MASK_LIST := $(METAL_ECO_DIR)/reports/mask_list.txt
MASK_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_ARGS = --top $(MASK_TOP) --threads $(THREADS) --layer-names $(MASK_NAMES)

.PHONY: metal-eco-masks

# Compare the changed layout with the flow's, on a bad case first
# The bad case counts as failed only when the check names a base layer, so
# that a crash or an unreadable copy cannot pass for the expected failure.
# Its copy of the layout is removed afterwards, being as large as the layout.
metal-eco-masks:
	@for file in $(MASK_BEFORE) $(MASK_AFTER); do \
	  test -s $$file || { echo "metal-eco-masks: no $$file"; exit 1; }; \
	done
	@mkdir -p $(MASK_WORK) $(dir $(MASK_LIST))
	@echo "metal-eco-masks: the bad case must fail"
	@$(PYTHON) tests/cases/mask_bad.py --gds $(MASK_BEFORE) --top $(MASK_TOP) --output $(MASK_WORK)/mask_bad.gds
	@if $(PYTHON) scripts/mask_diff.py --before $(MASK_BEFORE) --after $(MASK_WORK)/mask_bad.gds $(MASK_ARGS) \
	    --output $(MASK_WORK)/mask_bad.txt > $(MASK_WORK)/mask_bad.log 2>&1; then \
	  cat $(MASK_WORK)/mask_bad.log; echo "metal-eco-masks: the bad case passed"; exit 1; \
	elif grep -q "FAIL base layer" $(MASK_WORK)/mask_bad.log; then \
	  grep FAIL $(MASK_WORK)/mask_bad.log | sed 's/^mask diff: FAIL /metal-eco-masks: bad case /'; \
	else \
	  tail -20 $(MASK_WORK)/mask_bad.log; echo "metal-eco-masks: the bad case failed without naming a base layer"; exit 1; \
	fi
	@rm -f $(MASK_WORK)/mask_bad.gds
	$(PYTHON) scripts/mask_diff.py --before $(MASK_BEFORE) --after $(MASK_AFTER) $(MASK_ARGS) --output $(MASK_LIST)
