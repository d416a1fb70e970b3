# Bank pin rules in Poppy

PIN_DIR := $(BUILD)/pins
PIN_RULES := tests/pins/vmem_pin_rules.sv
PIN_CASES := ren row
PIN_CASE_RUN := +test=workload
PIN_JOBS ?= $(THREADS)
PIN_SIM = $(POPPY) sim --top vmem_tb --timescale 1ns/1ps -nospecify --seed $(SIM_SEED)

.PHONY: pin-rules

# Run one bench run with the checker in the background
# $(1) file list, $(2) log, $(3) bad case or empty
define pin_run
( $(PIN_SIM) -f $(1) $$run +period_ns=$(SIM_PERIOD_NS) > "$(2)" 2>&1; \
  status=$$?; last=$$(tail -n 1 "$(2)"); \
  if [ -n "$(3)" ]; then \
    if [ $$status -ne 0 ] && grep -q '^ERROR.*pin rules: bank' "$(2)"; then \
      grep -m 1 '^ERROR.*pin rules: bank' "$(2)"; echo "pin-rules: $(3) failed, as it must (last line $$last)"; \
    elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
      echo "pin-rules: $(3) passed"; touch "$(2).failed"; \
    else \
      tail -n 20 "$(2)"; echo "pin-rules: $(3) did not reach its verdict, log $(2)"; touch "$(2).failed"; \
    fi; \
  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    checked=$$(grep -o '[0-9]* lane accesses checked' "$(2)" | tail -n 1); \
    echo "pin-rules: $$run passed$${checked:+, $$checked}"; \
  else \
    grep -m 3 'pin rules: bank' "$(2)"; echo "pin-rules: $$run FAILED, log $(2)"; touch "$(2).failed"; \
  fi ) &
endef

pin-rules:
	@rm -rf $(PIN_DIR); mkdir -p $(PIN_DIR)
	@test -f $(PIN_RULES) || { echo "pin-rules: no checker at $(PIN_RULES)"; echo "pin-rules: FAIL"; exit 1; }
	@$(PYTHON) scripts/filelist.py --bench --extra $(PIN_RULES) $(addprefix --extra ,$(CELL_MODELS)) \
	  -o $(PIN_DIR)/files.f || { echo "pin-rules: FAIL"; exit 1; }

	@# Copy the RTL once for each bad case and plant its mutant
	@for case in $(PIN_CASES); do \
	  mkdir -p $(PIN_DIR)/$$case && cp -r rtl $(PIN_DIR)/$$case/ && \
	  patch -s -p1 --batch -d $(PIN_DIR)/$$case < tests/cases/pin_rules_$$case.patch \
	  || { echo "pin-rules: tests/cases/pin_rules_$$case.patch does not apply"; echo "pin-rules: FAIL"; exit 1; }; \
	  sed "s|^rtl/|$(PIN_DIR)/$$case/rtl/|" $(PIN_DIR)/files.f > $(PIN_DIR)/$$case/files.f; \
	done

	@# Every bad case must fail on a pin rule
	@run='$(PIN_CASE_RUN)'; for case in $(PIN_CASES); do \
	  echo "pin-rules: bad case $$case started, $$run"; \
	  $(call pin_run,$(PIN_DIR)/$$case/files.f,$(PIN_DIR)/$$case/run.log,bad case $$case) \
	done; wait
	@if ls $(PIN_DIR)/*/*.failed > /dev/null 2>&1; then echo "pin-rules: FAIL"; exit 1; fi

	@# Run every plusargs entry of design.json, at most PIN_JOBS at a time
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(PIN_DIR)/runs.txt || { echo "pin-rules: FAIL"; exit 1; }
	@count=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	  echo "pin-rules: $$run started"; \
	  $(call pin_run,$(PIN_DIR)/files.f,$(PIN_DIR)/$$name.log,) \
	  count=$$((count + 1)); \
	  if [ $$((count % $(PIN_JOBS))) -eq 0 ]; then wait; fi; \
	done < $(PIN_DIR)/runs.txt; wait
	@if ls $(PIN_DIR)/*.failed > /dev/null 2>&1; then echo "pin-rules: some runs failed"; echo "pin-rules: FAIL"; exit 1; fi
	@test $$(ls $(PIN_DIR)/*.log | wc -l) -eq $$(wc -l < $(PIN_DIR)/runs.txt) || { echo "pin-rules: runs missing"; echo "pin-rules: FAIL"; exit 1; }
	@echo "pin-rules: PASS"
