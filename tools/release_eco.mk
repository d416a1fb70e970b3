# Synthesis of the patched copy, the metal-only change and its equivalence

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-synth

# Synthesis of the patched RTL, with the frozen design's script and constraints
eco-synth: $(ECO_SYNTH_DIR)/vmem.v

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FILES),$(RTL_FILES) $(THREADS) $(shell $(GATESYN) --version))

$(ECO_SYNTH_DIR)/vmem.v: $(ECO_SYNTH_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call logged,eco_synth,SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_RTL="$(ECO_RTL_FILES)" THREADS=$(THREADS) $(GATESYN) tools/synth.tcl)
	@cat $(ECO_SYNTH_DIR)/counts.txt

# Metal-only change on release 1.1's filled database
# The router works on a copy of the released database, and the metal fill
# is drawn again with the finishing step's rules.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CHANGE := eco/release_1_2.tcl
ECO_LOG_DIR := $(abspath $(ECO_FLOW_DIR)/logs)

.PHONY: eco-layout

eco-layout: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/final.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/metal_eco.tcl $(ECO_CHANGE) $(FLOW_SDC_FILES) $(FLOW_DIR)/final.odb $(FLOW_DIR)/fill_lower.json $(FLOW_DIR)/fill_upper.json,$(THREADS) $(DETAILED_ROUTE_ARGS))

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/final.stamp
	@mkdir -p $(ECO_LOG_DIR)
	@echo "flow: metal_eco started, log in $(ECO_LOG_DIR)/metal_eco.log"
	@if FLOW_DIR=$(ECO_FLOW_DIR) FLOW_SDC=constraints/vmem_flow.sdc THREADS=$(THREADS) ECO_BASE=$(FLOW_DIR)/final.odb \
	    ECO_CHANGE=$(ECO_CHANGE) FILL_RULES_LOWER=$(FLOW_DIR)/fill_lower.json FILL_RULES_UPPER=$(FLOW_DIR)/fill_upper.json \
	    DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" $(LAYPNR) -exit flow/metal_eco.tcl > $(ECO_LOG_DIR)/metal_eco.log 2>&1; then \
	  grep '^eco:' $(ECO_LOG_DIR)/metal_eco.log; echo "flow: metal_eco done"; \
	else \
	  tail -30 $(ECO_LOG_DIR)/metal_eco.log; echo "flow: metal_eco failed"; exit 1; \
	fi

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.odb
	@test -f $@ || { echo "flow: $@ missing after the change"; exit 1; }

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def scripts/gds_merge.py
	@echo "flow: eco_gds started, log in $(ECO_LOG_DIR)/eco_gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO_FLOW_DIR)/final.def -rd gds_file=$@ \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  > $(ECO_LOG_DIR)/eco_gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_gds.log; echo "flow: eco_gds failed"; exit 1; }
	@echo "flow: eco_gds done"

# Equivalence of the changed netlist with the patched RTL
# The released netlist must fail against the same RTL first.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_DIR)/equiv.pass

$(ECO_EQUIV_DIR)/equiv.stamp: $(ECO_FLOW_DIR)/final.v FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.v,$(THREADS) $(shell $(EQCHECK) --version))

$(ECO_EQUIV_DIR)/equiv.pass: $(ECO_EQUIV_DIR)/equiv.stamp
	@echo "eco-equiv: release 1.1's netlist against the patched RTL must fail"
	@mkdir -p $(ECO_EQUIV_DIR)/released
	@if $(MAKE) --no-print-directory eco-equiv-run EQUIV_RUN_DIR=$(ECO_EQUIV_DIR)/released EQUIV_RUN_NETLIST=$(FLOW_DIR)/final.v \
	    EQUIV_RUN_LABEL=eco_equiv_released > $(ECO_EQUIV_DIR)/released.log 2>&1; then \
	  cat $(ECO_EQUIV_DIR)/released.log; echo "eco-equiv: release 1.1's netlist passed against the patched RTL"; exit 1; \
	fi
	@grep -h '"verdict"' $(ECO_EQUIV_DIR)/released/report.json | sed 's/^ */eco-equiv: release 1.1 /' \
	  || { cat $(ECO_EQUIV_DIR)/released.log; echo "eco-equiv: the released run gave no verdict"; exit 1; }
	$(MAKE) --no-print-directory eco-equiv-run EQUIV_RUN_DIR=$(ECO_EQUIV_DIR) EQUIV_RUN_NETLIST=$(ECO_FLOW_DIR)/final.v EQUIV_RUN_LABEL=eco_equiv
	@echo "eco-equiv: PASS"

.PHONY: eco-equiv-run
eco-equiv-run:
	$(call equivalence,$(EQUIV_RUN_DIR),$(ECO_RTL_FILES),$(EQUIV_RUN_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_RUN_LABEL))
