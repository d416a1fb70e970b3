# Bench of the metal-only change

ECO_UNPATCHED := $(ECO_DIR)/unpatched
ECO_BAD_PATCHES = $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_BAD_RUN := +test=steal_default
ECO_BAD_LIMIT ?= 300
ECO_BOUND_MISS := ERROR .*: word [0-9]+ served [0-9]+ cycles after its offer to bank [0-9]+ in cycle [0-9]+, bound [0-9]+$$

.PHONY: eco-bench eco-bench-bad

# Every run of the patched bench on the patched RTL, as sign-off runs them
eco-bench: eco-source
	signoff run signoff/vmem_eco.toml --only lock,design,bench --out $(BUILD)/signoff_eco_bench

# The patched bench and model on the frozen RTL, in the simulator
# The run starts its fills without writing STEAL_AGE, so with release 1.1's
# reset value of 0 their words wait behind the loads until the traffic stops.
# It must end with BENCH FAIL and the bench's own message of a word served
# past its bound, which rules out a compile error or a check of another kind.
eco-bench-bad:
	@rm -rf $(ECO_UNPATCHED) && mkdir -p $(ECO_UNPATCHED)
	$(call patched_copy,$(ECO_UNPATCHED),$(ECO_BAD_PATCHES),eco-bench-bad)
	@$(PYTHON) scripts/filelist.py --design $(ECO_UNPATCHED)/design.json --bench \
	  $(addprefix --extra ,$(CELL_MODELS)) -o $(ECO_UNPATCHED)/files.f
	@echo "eco-bench-bad: $(ECO_BAD_RUN) on the frozen RTL started, log in $(ECO_UNPATCHED)/bad.log"
	@status=0; timeout $(ECO_BAD_LIMIT) $(POPPY) sim --threads 1 -f $(ECO_UNPATCHED)/files.f --top vmem_tb \
	  --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) $(ECO_BAD_RUN) +period_ns=$(SIM_PERIOD_NS) > $(ECO_UNPATCHED)/bad.log 2>&1 || status=$$?; \
	last=$$(tail -n 1 $(ECO_UNPATCHED)/bad.log); \
	if [ $$status -eq 124 ]; then \
	  echo "eco-bench-bad: the run passed its $(ECO_BAD_LIMIT) s limit"; echo "eco-bench-bad: FAIL"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ]; then \
	  echo "eco-bench-bad: the run passed on the frozen RTL"; echo "eco-bench-bad: FAIL"; exit 1; \
	elif [ "$$last" = "BENCH FAIL" ] && grep -Eq '$(ECO_BOUND_MISS)' $(ECO_UNPATCHED)/bad.log; then \
	  grep -E '$(ECO_BOUND_MISS)|longest wait' $(ECO_UNPATCHED)/bad.log; \
	  echo "eco-bench-bad: the run missed the bound on the frozen RTL, as it must"; \
	else \
	  tail -20 $(ECO_UNPATCHED)/bad.log; echo "eco-bench-bad: the run did not fail on the bound"; \
	  echo "eco-bench-bad: FAIL"; exit 1; \
	fi
