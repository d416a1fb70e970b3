# Metal-only change on the filled database

METAL_ECO_DIR := $(BUILD)/metal_eco
METAL_ECO_LOG_DIR := $(abspath $(METAL_ECO_DIR)/logs)
ECO_SCRIPT ?=

.PHONY: metal-eco

metal-eco: $(METAL_ECO_DIR)/final.gds

# Stop before the flow runs when the change script is missing
ifeq ($(wildcard $(ECO_SCRIPT)),)
$(METAL_ECO_DIR)/final.stamp: FORCE
	@echo "metal-eco: no change script at '$(ECO_SCRIPT)', give one as ECO_SCRIPT=path"; exit 1
else
$(METAL_ECO_DIR)/final.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/metal_eco.tcl $(ECO_SCRIPT) $(FLOW_SDC_FILES) $(FLOW_DIR)/final.odb $(FLOW_DIR)/fill_lower.json $(FLOW_DIR)/fill_upper.json,$(ECO_SCRIPT) $(THREADS) $(DETAILED_ROUTE_ARGS))
endif

# Change a copy of the flow's final database from the spare cells
# The metal fill is drawn again with the finishing step's rules.
$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/final.stamp
	@mkdir -p $(METAL_ECO_LOG_DIR)
	@echo "flow: metal_eco with $(ECO_SCRIPT) started, log in $(METAL_ECO_LOG_DIR)/metal_eco.log"
	@if FLOW_DIR=$(METAL_ECO_DIR) FLOW_SDC=constraints/vmem_flow.sdc THREADS=$(THREADS) ECO_BASE=$(FLOW_DIR)/final.odb \
	    ECO_CHANGE=$(ECO_SCRIPT) FILL_RULES_LOWER=$(FLOW_DIR)/fill_lower.json FILL_RULES_UPPER=$(FLOW_DIR)/fill_upper.json \
	    DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" $(LAYPNR) -exit flow/metal_eco.tcl > $(METAL_ECO_LOG_DIR)/metal_eco.log 2>&1; then \
	  grep '^eco:' $(METAL_ECO_LOG_DIR)/metal_eco.log; echo "flow: metal_eco done"; \
	else \
	  tail -30 $(METAL_ECO_LOG_DIR)/metal_eco.log; echo "flow: metal_eco failed"; exit 1; \
	fi

$(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.v: $(METAL_ECO_DIR)/final.odb
	@test -f $@ || { echo "flow: $@ missing after the change"; exit 1; }

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def scripts/gds_merge.py
	@echo "flow: metal_eco_gds started, log in $(METAL_ECO_LOG_DIR)/metal_eco_gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(METAL_ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  > $(METAL_ECO_LOG_DIR)/metal_eco_gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOG_DIR)/metal_eco_gds.log; echo "flow: metal_eco_gds failed"; exit 1; }
	@echo "flow: metal_eco_gds done"
