# Reset fan-in of the SRAM pin registers

.PHONY: reset-fanin-final

# Judge the routed netlist, scan flops on their functional input
reset-fanin-final:
	$(call check_netlist,$(CHECK_DIR)/reset_fanin,reset-fanin-final)
	@$(PYTHON) scripts/reset_fanin.py --netlist $(CHECK_DIR)/reset_fanin/netlist.v \
	  --models $(RESET_FANIN_MODELS) > $(CHECK_DIR)/reset_fanin/report.txt; \
	status=$$?; cat $(CHECK_DIR)/reset_fanin/report.txt; \
	if [ $$status -ne 0 ]; then echo "reset-fanin-final: FAIL"; exit 1; fi
