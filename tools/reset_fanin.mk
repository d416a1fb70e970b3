# Reset fan-in check on the synthesized netlist, with its bad cases

RESET_FANIN_DIR := $(BUILD)/reset_fanin
RESET_FANIN_CASES := accept run

.PHONY: reset-fanin $(addprefix reset-fanin-bad-,$(RESET_FANIN_CASES))

# Synthesize a copy of the RTL with one case's patch, which must fail
# $(1) case
define reset_fanin_case
reset-fanin-bad-$(1):
	@rm -rf $(RESET_FANIN_DIR)/$(1); mkdir -p $(RESET_FANIN_DIR)/$(1)
	@cp -r rtl $(RESET_FANIN_DIR)/$(1)/
	@patch -s -p1 --batch -d $(RESET_FANIN_DIR)/$(1) < tests/cases/reset_fanin_$(1).patch \
	  || { echo "reset-fanin: tests/cases/reset_fanin_$(1).patch does not apply"; echo "reset-fanin: FAIL"; exit 1; }
	@echo "reset-fanin: bad case $(1) synthesis started, log in $(RESET_FANIN_DIR)/$(1)/synth.log"
	@SYNTH_DIR=$(RESET_FANIN_DIR)/$(1) SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_RTL="$(patsubst rtl/%,$(RESET_FANIN_DIR)/$(1)/rtl/%,$(RTL_FILES))" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(RESET_FANIN_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(RESET_FANIN_DIR)/$(1)/synth.log; echo "reset-fanin: bad case $(1) did not synthesize"; echo "reset-fanin: FAIL"; exit 1; }
	@if $(PYTHON) scripts/reset_fanin.py --netlist $(RESET_FANIN_DIR)/$(1)/vmem.v --models $$(RESET_FANIN_MODELS) \
	    > $(RESET_FANIN_DIR)/$(1)/report.txt; then \
	  cat $(RESET_FANIN_DIR)/$(1)/report.txt; echo "reset-fanin: bad case $(1) passed"; echo "reset-fanin: FAIL"; exit 1; \
	elif grep -q '^violation: ' $(RESET_FANIN_DIR)/$(1)/report.txt; then \
	  grep '^violation: ' $(RESET_FANIN_DIR)/$(1)/report.txt | head -3; echo "reset-fanin: bad case $(1) failed, as it must"; \
	else \
	  cat $(RESET_FANIN_DIR)/$(1)/report.txt; echo "reset-fanin: bad case $(1) failed without a violation"; echo "reset-fanin: FAIL"; exit 1; \
	fi
endef

$(foreach case,$(RESET_FANIN_CASES),$(eval $(call reset_fanin_case,$(case))))

# The design's own netlist is judged by the recipe in mk/reset_fanin.mk
reset-fanin: $(SYNTH_DIR)/vmem.v $(addprefix reset-fanin-bad-,$(RESET_FANIN_CASES))
	$(call reset_fanin_run,$(SYNTH_DIR)/vmem.v,$(RESET_FANIN_DIR)/report.txt,reset-fanin)
