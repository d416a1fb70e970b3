# Reset fan-in of the SRAM pin registers

RESET_FANIN_MODELS = $(CHECK_CELLS) $(CHECK_SRAMS)

.PHONY: reset-fanin-final

# Run the check on one netlist, which must pass
# $(1) netlist, $(2) report, $(3) label
define reset_fanin_run
	@mkdir -p $(dir $(2))
	@$(PYTHON) scripts/reset_fanin.py --netlist $(1) --models $(RESET_FANIN_MODELS) > $(2); \
	status=$$?; cat $(2); \
	if [ $$status -ne 0 ]; then echo "$(3): FAIL"; exit 1; fi
endef

# Judge the routed netlist, scan flops on their functional input
reset-fanin-final:
	$(call check_netlist,$(CHECK_DIR)/reset_fanin,reset-fanin-final)
	$(call reset_fanin_run,$(CHECK_DIR)/reset_fanin/netlist.v,$(CHECK_DIR)/reset_fanin/report.txt,reset-fanin-final)
