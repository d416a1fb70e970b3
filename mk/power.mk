# Power of the sign-off's workload by cell group

.PHONY: power-split

power-split:
	@test -s $(SIGNOFF_DIR)/power/instances.tsv || { echo "power-split: no $(SIGNOFF_DIR)/power/instances.tsv, run make signoff first"; exit 1; }
	@$(PYTHON) scripts/power_split.py $(SIGNOFF_DIR)/power/instances.tsv
