# Power of the sign-off's workload by cell group

.PHONY: power-split

power-split:
	@test -s $(SIGNOFF_DIR)/power/instances.tsv || { echo "power-split: no $(SIGNOFF_DIR)/power/instances.tsv, run make signoff first"; exit 1; }
	@$(PYTHON) scripts/power_split.py $(SIGNOFF_DIR)/power/instances.tsv

# Power by clock, clock gate, unit and repair-buffer root, from the sign-off's layout, power table and activity
POWER_DIR := $(BUILD)/power
POWER_BREAKDOWN := $(POWER_DIR)/breakdown.txt

.PHONY: power-breakdown

power-breakdown:
	@for file in layout/final.odb power/instances.tsv activity/activity.tcl; do \
	  test -s $(SIGNOFF_DIR)/$$file || { echo "power-breakdown: no $(SIGNOFF_DIR)/$$file, run make signoff first"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@POWER_ODB=$(SIGNOFF_DIR)/layout/final.odb POWER_TABLE=$(SIGNOFF_DIR)/power/instances.tsv \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl POWER_OUT=$(POWER_BREAKDOWN) \
	  openroad -python -exit scripts/power_breakdown.py > $(POWER_DIR)/breakdown.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/breakdown.log; echo "power-breakdown: FAIL"; exit 1; }
	@test -s $(POWER_BREAKDOWN) || { echo "power-breakdown: no table written"; exit 1; }
	@head -5 $(POWER_BREAKDOWN); echo "power-breakdown: table in $(POWER_BREAKDOWN)"
