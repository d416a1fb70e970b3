# Port timing by group for the chip's top owner

PORT_DEF ?= $(BUILD)/flow/final.def
PORT_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
PORT_REPORTS ?= $(BUILD)/flow/reports
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
PORT_MODES := func shift

.PHONY: port-timing

# Time each mode at each corner in a laypnr session of its own
# A session that fails leaves no table, and the target fails after the
# other sessions have run.
port-timing:
	@mkdir -p $(PORT_REPORTS)
	@status=0; \
	for corner in $(PORT_CORNERS); do \
	  for mode in $(PORT_MODES); do \
	    report=$(PORT_REPORTS)/port_timing_$${mode}_$$corner; \
	    echo "port-timing: $$mode mode at $$corner, log in $$report.log"; \
	    if PORT_DESIGN=$(PORT_DEF) PORT_SPEF=$(PORT_SPEF_DIR)/$$corner.spef PORT_SDC=constraints/vmem_$$mode.sdc \
	        PORT_MODE=$$mode PORT_CORNER=$$corner PORT_REPORT=$$report.tsv THREADS=$(THREADS) \
	        $(LAYPNR) -exit scripts/port_timing.tcl > $$report.log 2>&1; then \
	      grep '^port timing: .*ports,' $$report.log | sed 's/^port timing:/port-timing:/'; \
	    else \
	      rm -f $$report.tsv; tail -3 $$report.log; echo "port-timing: $$mode mode at $$corner failed"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
