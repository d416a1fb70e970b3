# Macro accesses and register duty on the workload run, in Poppy

ACCESS_DIR := $(BUILD)/access
ACCESS_COUNTER := tests/power/vmem_access_count.sv
ACCESS_CASE := tests/cases/access_count_ren.patch
ACCESS_RUN := +test=workload
ACCESS_THREADS ?= 4
ACCESS_SIM = $(POPPY) sim --top vmem_tb --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) \
             --threads $(ACCESS_THREADS) --build-threads $(ACCESS_THREADS)

.PHONY: access-count

# $(1) file list, $(2) log, $(3) more plusargs. A run passes when the
# simulator exits 0, the last bench line is BENCH PASS, the table is complete
# and no read-and-write cycle was flagged.
define access_run
$(ACCESS_SIM) -f $(1) $(ACCESS_RUN) +period_ns=$(SIM_PERIOD_NS) $(3) > "$(2)" 2>&1; \
status=$$?; \
last=$$(grep -v '^access-count:' "$(2)" | grep -v '^poppy:' | tail -n 1); \
if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
  tail -n 20 "$(2)"; echo "access-count: run did not end with BENCH PASS (status $$status), log $(2)"; echo "access-count: FAIL"; exit 1; \
fi; \
grep -q '^access-count: table done' "$(2)" || { echo "access-count: no table in $(2)"; echo "access-count: FAIL"; exit 1; }; \
if grep -q 'access-count: [0-9]* read-and-write cycles at the macro pins' "$(2)"; then \
  grep -m 1 'read-and-write cycles at the macro pins' "$(2)"; echo "access-count: FAIL"; exit 1; \
fi
endef

access-count:
	@rm -rf $(ACCESS_DIR); mkdir -p $(ACCESS_DIR)/bad
	@test -f $(ACCESS_COUNTER) || { echo "access-count: no counter at $(ACCESS_COUNTER)"; echo "access-count: FAIL"; exit 1; }
	@$(PYTHON) scripts/filelist.py --bench --extra $(ACCESS_COUNTER) $(addprefix --extra ,$(CELL_MODELS)) \
	  -o $(ACCESS_DIR)/files.f || { echo "access-count: FAIL"; exit 1; }

	@# Plant the bad case in a copy of the RTL; it must be flagged
	@cp -r rtl $(ACCESS_DIR)/bad/ && patch -s -p1 --batch -d $(ACCESS_DIR)/bad < $(ACCESS_CASE) \
	  || { echo "access-count: $(ACCESS_CASE) does not apply"; echo "access-count: FAIL"; exit 1; }
	@sed "s|^rtl/|$(ACCESS_DIR)/bad/rtl/|" $(ACCESS_DIR)/files.f > $(ACCESS_DIR)/bad/files.f
	@echo "access-count: bad case $(ACCESS_CASE) started"
	@$(ACCESS_SIM) -f $(ACCESS_DIR)/bad/files.f $(ACCESS_RUN) +period_ns=$(SIM_PERIOD_NS) > $(ACCESS_DIR)/bad/run.log 2>&1; \
	  if grep -q 'read-and-write cycles at the macro pins' $(ACCESS_DIR)/bad/run.log; then \
	    grep -m 1 'read-and-write cycles at the macro pins' $(ACCESS_DIR)/bad/run.log; \
	    echo "access-count: bad case flagged, as it must be"; \
	  else \
	    tail -n 20 $(ACCESS_DIR)/bad/run.log; echo "access-count: bad case was not flagged"; echo "access-count: FAIL"; exit 1; \
	  fi

	@# Count over the whole workload run
	@echo "access-count: $(ACCESS_RUN) started"
	@start=$$(date +%s); $(call access_run,$(ACCESS_DIR)/files.f,$(ACCESS_DIR)/run.log,); \
	  echo "access-count: $(ACCESS_RUN) passed in $$(( $$(date +%s) - start )) s"

	@# Count again over the measurement window that the bench reports
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $(ACCESS_DIR)/run.log); \
	  to=$$(sed -n 's/^FIGURE workload_end_ns //p' $(ACCESS_DIR)/run.log); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "access-count: no workload window in $(ACCESS_DIR)/run.log"; echo "access-count: FAIL"; exit 1; }; \
	  echo "access-count: window $$from ns to $$to ns started"; \
	  $(call access_run,$(ACCESS_DIR)/files.f,$(ACCESS_DIR)/window.log,+access_from_ns=$$from +access_to_ns=$$to); \
	  echo "access-count: window passed"

	@# Write the report
	@{ echo "Whole workload run"; grep '^access-count:' $(ACCESS_DIR)/run.log; echo; \
	   echo "Workload measurement window"; grep '^access-count:' $(ACCESS_DIR)/window.log; } > $(ACCESS_DIR)/report.txt
	@echo "access-count: report in $(ACCESS_DIR)/report.txt"
	@echo "access-count: PASS"
