# Simulation recipes: every bench run in Poppy, and the same runs in Verilator through sign-off

SIM_DIR := $(BUILD)/sim
POPPY ?= poppy
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 8.333
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: sim bench $(SIM_DIR)/files.f

# List the RTL, the bench and the kit's cell models from design.json
$(SIM_DIR)/files.f:
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/filelist.py --bench $(addprefix --extra ,$(CELL_MODELS)) -o $@

# Run every plusargs entry of design.json in four states, side by side. A run
# passes when the simulator exits 0, which it does not after an error, and the
# last line is BENCH PASS.
sim: $(SIM_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	  echo "sim: $$run started"; \
	  ( $(POPPY) sim -f $(SIM_DIR)/files.f --top vmem_tb --timescale 1ns/1ps -nospecify \
	      --seed $(SIM_SEED) $$run +period_ns=$(SIM_PERIOD_NS) > "$(SIM_DIR)/$$name.log" 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 "$(SIM_DIR)/$$name.log")" = "BENCH PASS" ]; then \
	      echo "sim: $$run passed"; \
	    else \
	      echo "sim: $$run FAILED, log $(SIM_DIR)/$$name.log"; touch "$(SIM_DIR)/$$name.failed"; \
	    fi ) & \
	done < $(SIM_DIR)/runs.txt; wait
	@if ls $(SIM_DIR)/*.failed > /dev/null 2>&1; then \
	  rm -f $(SIM_DIR)/*.failed; echo "sim: some runs failed"; exit 1; \
	fi
	@echo "sim: all runs passed"

# The same runs in Verilator, as sign-off runs them
bench:
	signoff run signoff/vmem.toml --only lock,design,bench --out $(BUILD)/signoff_bench
