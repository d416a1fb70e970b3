# Macro pin nets that scan capture sees

.PHONY: pin-observation

# Count the macro input pin nets that reach no scan flop
pin-observation:
	$(call check_netlist,$(CHECK_DIR)/observation,pin-observation)
	@$(PYTHON) scripts/pin_observation.py --netlist $(CHECK_DIR)/observation/netlist.v \
	  --models $(CHECK_CELLS) $(CHECK_SRAMS) --list > $(CHECK_DIR)/observation/report.txt \
	  || { cat $(CHECK_DIR)/observation/report.txt; exit 1; }
	@grep -v '^not seen:' $(CHECK_DIR)/observation/report.txt
	@echo "pin-observation: nets not seen are listed in $(CHECK_DIR)/observation/report.txt"
