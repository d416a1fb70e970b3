# Hand-off views for the chip's top owner

HANDOFF_SOURCE ?= $(BUILD)/flow
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_INPUTS := final.odb final.def final.v final.gds
HANDOFF_VIEWS := vmem.gds vmem.lef vmem.v vmem_supply.v pin_order.csv spare_cells.csv spare_groups.csv spare_flops.csv \
  $(foreach corner,$(HANDOFF_CORNERS),vmem_$(corner).lib vmem_$(corner).spef $(foreach mode,$(HANDOFF_MODES),vmem_$(mode)_$(corner).sdc))
HANDOFF_SDC_FILE := constraints/vmem_views.sdc
SUPPLY_BENCH ?= tests/supply/vmem_supply_tb.sv
HANDOFF_ENV = HANDOFF_SOURCE=$(HANDOFF_WORK)/source HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC_FILE) \
  HANDOFF_SDC_TEMPLATES=$(HANDOFF_WORK)/sdc THREADS=$(THREADS)
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_MACRO_LEF = $(foreach cell,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
HANDOFF_SUPPLY_MODELS := $(HANDOFF_WORK)/supply_models.v
HANDOFF_CHECK_ARGS = --def $(HANDOFF_WORK)/source/final.def --tech-lef $(HANDOFF_TECH_LEF) --cell-lef $(HANDOFF_CELL_LEF) \
  --macro-lef $(HANDOFF_MACRO_LEF) --cell-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib --sram-lib $(SRAM_DIR)/lib --macros $(MACRO_CELLS)

.PHONY: handoff handoff-check

# Run one laypnr session with its output in a log
# $(1) label, $(2) command
define handoff_run
	@echo "handoff: $(1) started, log in $(HANDOFF_WORK)/$(1).log"
	@if $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; then \
	  grep '^handoff:' $(HANDOFF_WORK)/$(1).log; \
	else \
	  tail -30 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed"; exit 1; \
	fi

endef

# Write one mode's constraints without the sign-off's arrival procedure, as a template
# that each corner's session fills with its clock arrivals
# $(1) mode
define handoff_sdc
	@mkdir -p $(HANDOFF_WORK)/sdc
	@$(PYTHON) scripts/sdc_views.py --mode-sdc constraints/vmem_$(1).sdc --output $(HANDOFF_WORK)/sdc/vmem_$(1).sdc

endef

# The views are made from a copy of the flow's final files, taken in one go,
# because the flow may write them again while the views are made.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $(HANDOFF_SOURCE)/$$file || { echo "handoff: no $(HANDOFF_SOURCE)/$$file, make finish first"; exit 1; }; \
	done
	@if [ $(HANDOFF_SOURCE)/final.gds -ot $(HANDOFF_SOURCE)/final.def ]; then \
	  echo "handoff: $(HANDOFF_SOURCE)/final.gds is older than final.def, make finish first"; exit 1; \
	fi
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/source
	@before=$$(cd $(HANDOFF_SOURCE) && stat -c '%n %s %Y' $(HANDOFF_INPUTS)); \
	cp $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_INPUTS)) $(HANDOFF_WORK)/source/; \
	after=$$(cd $(HANDOFF_SOURCE) && stat -c '%n %s %Y' $(HANDOFF_INPUTS)); \
	if [ "$$before" != "$$after" ]; then echo "handoff: the flow wrote its final files during the copy"; exit 1; fi; \
	echo "handoff: copied $(HANDOFF_INPUTS) from $(HANDOFF_SOURCE)"
	$(call handoff_run,layout,$(HANDOFF_ENV) HANDOFF_VIEW=layout $(LAYPNR) -exit flow/handoff.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(corner),$(HANDOFF_ENV) HANDOFF_VIEW=$(corner) $(LAYPNR) -exit flow/handoff.tcl))
	@cp $(HANDOFF_WORK)/source/final.gds $(HANDOFF_DIR)/vmem.gds
	@cp $(HANDOFF_WORK)/source/final.v $(HANDOFF_DIR)/vmem.v
	@$(PYTHON) scripts/pin_order.py --def $(HANDOFF_WORK)/source/final.def --output $(HANDOFF_DIR)/pin_order.csv
	@$(PYTHON) scripts/spare_map.py --def $(HANDOFF_WORK)/source/final.def --lef $(HANDOFF_CELL_LEF) \
	  --output $(HANDOFF_DIR)/spare_cells.csv --groups $(HANDOFF_DIR)/spare_groups.csv --flops $(HANDOFF_DIR)/spare_flops.csv
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > manifest.sha256
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and manifest.sha256 in $(HANDOFF_DIR)"

# Time the ports of the block and of each model, one corner per session,
# and the block with each constraint view and with its own constraints
# A session that fails leaves no table, and the check then misses its corner.
# $(1) views, $(2) results
define handoff_timing
	@mkdir -p $(2)/timing
	@$(PYTHON) scripts/model_harness.py --netlist $(1)/vmem.v --output $(2)/timing/harness.v
	@for corner in $(HANDOFF_CORNERS); do \
	  for side in block model $(foreach mode,$(HANDOFF_MODES),own_$(mode) view_$(mode)); do \
	    case $$side in \
	      own_*) sdc=constraints/vmem_$${side#own_}.sdc;; \
	      view_*) sdc=$(1)/vmem_$${side#view_}_$$corner.sdc;; \
	      *) sdc=$(HANDOFF_SDC_FILE);; \
	    esac; \
	    log=$(2)/timing/$${side}_$$corner.log; \
	    echo "handoff-check: $$side timing at $$corner, log in $$log"; \
	    MODEL_SIDE=$${side%_*} MODEL_CORNER=$$corner MODEL_VIEWS=$(1) MODEL_HARNESS=$(2)/timing/harness.v \
	    MODEL_SDC=$$sdc MODEL_OUTPUT=$(2)/timing/$${side}_$$corner.tsv THREADS=$(THREADS) \
	      $(LAYPNR) -exit scripts/model_timing.tcl > $$log 2>&1 \
	    || { rm -f $(2)/timing/$${side}_$$corner.tsv; tail -5 $$log; echo "handoff-check: $$side timing at $$corner failed"; }; \
	  done; \
	done

endef

# Simulate the netlist with supply pins, powered and then without VDD
# $(1) views, $(2) results
define handoff_supply
	@mkdir -p $(2)/supply
	@printf '%s\n' rtl/vmem_pkg.sv tb/vmem_tb_fault_pkg.sv $(filter %_udp.v,$(CHECK_CELLS)) $(HANDOFF_SUPPLY_MODELS) \
	  $(1)/vmem_supply.v tests/bist/vmem_ring_master.sv $(SUPPLY_BENCH) > $(2)/supply/files.list
	@echo "handoff-check: supply simulation, log in $(2)/supply/simulation.log"
	@$(CHECK_SIM) -f $(2)/supply/files.list --top vmem_supply_tb > $(2)/supply/simulation.log 2>&1; echo $$? > $(2)/supply/status
	@grep -v 'names an instance and a net' $(2)/supply/simulation.log | grep -E 'supply:|SUPPLY|error' | tail -6 || true

endef

# Require every fault planted in a bad copy to be reported as a miss
# $(1) label, $(2) folder with bad/planted.txt and bad.txt
define planted_keys
	@status=0; while read -r key; do \
	  if grep -q "^MISS $$key:" $(2)/bad.txt; then echo "$(1): bad case misses $$key, as it must"; \
	  else echo "$(1): bad case did not report $$key"; status=1; fi; \
	done < $(2)/bad/planted.txt; \
	if [ $$status -ne 0 ]; then cat $(2)/bad.txt; exit 1; fi
endef

# Check the views, on a bad copy first
handoff-check: spare-map-case handoff handoff-match
	@$(PYTHON) scripts/supply_models.py --models $(filter-out %_udp.v,$(CHECK_CELLS)) $(CHECK_SRAMS) \
	  --lef $(HANDOFF_CELL_LEF) $(HANDOFF_MACRO_LEF) --output $(HANDOFF_SUPPLY_MODELS)
	@echo "handoff-check: the bad case must fail"
	@$(PYTHON) tests/cases/handoff_bad.py --views $(HANDOFF_DIR) --output $(HANDOFF_WORK)/bad
	$(call handoff_timing,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad_check)
	$(call handoff_supply,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad_check)
	@if $(PYTHON) scripts/check_handoff.py --views $(HANDOFF_WORK)/bad $(HANDOFF_CHECK_ARGS) \
	    --timing $(HANDOFF_WORK)/bad_check/timing --supply-sim $(HANDOFF_WORK)/bad_check/supply > $(HANDOFF_WORK)/bad.txt 2>&1; then \
	  cat $(HANDOFF_WORK)/bad.txt; echo "handoff-check: the bad case passed"; exit 1; \
	fi
	$(call planted_keys,handoff-check,$(HANDOFF_WORK))
	@echo "handoff-check: the views"
	$(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)
	$(call handoff_supply,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) \
	  --timing $(HANDOFF_WORK)/check/timing --supply-sim $(HANDOFF_WORK)/check/supply
	@$(MAKE) --no-print-directory handoff-abstract
	@$(MAKE) --no-print-directory scan-exit-timed

# Route a top around the abstract, on a bad copy first
# Each laypnr session routes one top: every block pin net with the keep-out
# nets on the flow's layers, then the keep-out nets alone on Metal1 and
# Metal2. A session that fails leaves no DEF, and the check then misses it.
ABSTRACT_WORK := $(HANDOFF_WORK)/abstract
ABSTRACT_SESSIONS := pins low
ABSTRACT_CHECK_ARGS = --netlist $(HANDOFF_DIR)/vmem.v --tech-lef $(HANDOFF_TECH_LEF) --settings flow/settings.tcl

.PHONY: handoff-abstract

# $(1) abstract, $(2) results
define abstract_route
	@mkdir -p $(2)
	@for session in $(ABSTRACT_SESSIONS); do \
	  echo "handoff-abstract: $$session routing of $(1), log in $(2)/$$session.log"; \
	  ABSTRACT_LEF=$(1) ABSTRACT_DIR=$(2) ABSTRACT_SESSION=$$session THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/abstract_top.tcl > $(2)/$$session.log 2>&1 \
	  || { rm -f $(2)/$$session.def; tail -5 $(2)/$$session.log; echo "handoff-abstract: $$session routing failed"; }; \
	  grep -h '^abstract:' $(2)/$$session.log | sed 's/^abstract:/handoff-abstract:/'; \
	done

endef

handoff-abstract:
	@test -s $(HANDOFF_DIR)/vmem.lef || { echo "handoff-abstract: no $(HANDOFF_DIR)/vmem.lef, make handoff first"; exit 1; }
	@rm -rf $(ABSTRACT_WORK)
	@echo "handoff-abstract: the bad case must fail"
	@$(PYTHON) tests/cases/abstract_bad.py --lef $(HANDOFF_DIR)/vmem.lef --output $(ABSTRACT_WORK)/bad
	$(call abstract_route,$(ABSTRACT_WORK)/bad/vmem.lef,$(ABSTRACT_WORK)/bad_route)
	@if $(PYTHON) scripts/check_abstract.py --abstract $(ABSTRACT_WORK)/bad/vmem.lef $(ABSTRACT_CHECK_ARGS) \
	    --run $(ABSTRACT_WORK)/bad_route > $(ABSTRACT_WORK)/bad.txt 2>&1; then \
	  cat $(ABSTRACT_WORK)/bad.txt; echo "handoff-abstract: the bad case passed"; exit 1; \
	fi
	$(call planted_keys,handoff-abstract,$(ABSTRACT_WORK))
	@grep '^MISS' $(ABSTRACT_WORK)/bad.txt | sed 's/^/handoff-abstract: bad case /'
	@echo "handoff-abstract: the abstract"
	$(call abstract_route,$(HANDOFF_DIR)/vmem.lef,$(ABSTRACT_WORK)/route)
	$(PYTHON) scripts/check_abstract.py --abstract $(HANDOFF_DIR)/vmem.lef $(ABSTRACT_CHECK_ARGS) --run $(ABSTRACT_WORK)/route

# Release 1.2's views, made at its own commit by its own targets
# Release 1.2 was release 1.1's layout changed on metal by targets that main
# no longer has, so its views are rebuilt from an export of that commit,
# which needs a full clone.
REFERENCE_COMMIT := c649c47
REFERENCE_DIR := $(BUILD)/release_1_2
REFERENCE_VIEWS := $(REFERENCE_DIR)/views
REFERENCE_MAKE = $(MAKE) --no-print-directory -C $(REFERENCE_DIR)/src BUILD=$(abspath $(REFERENCE_DIR))/build THREADS=$(THREADS)

.PHONY: reference-views handoff-match spare-map-case

reference-views: $(REFERENCE_VIEWS)/pin_order.csv

$(REFERENCE_VIEWS)/pin_order.csv:
	@rm -rf $(REFERENCE_DIR)/src $(REFERENCE_VIEWS) && mkdir -p $(REFERENCE_DIR)/src
	@echo "reference-views: exporting $(REFERENCE_COMMIT) to $(REFERENCE_DIR)/src"
	@git archive --format=tar -o $(REFERENCE_DIR)/source.tar $(REFERENCE_COMMIT) \
	  || { echo "reference-views: cannot export $(REFERENCE_COMMIT)"; exit 1; }
	@tar -xf $(REFERENCE_DIR)/source.tar -C $(REFERENCE_DIR)/src && rm $(REFERENCE_DIR)/source.tar
	@echo "reference-views: release 1.1's flow and the change, in $(REFERENCE_DIR)/build"
	$(REFERENCE_MAKE) eco-layout
	$(REFERENCE_MAKE) eco-handoff
	@mkdir -p $(REFERENCE_VIEWS)
	@cp $(REFERENCE_DIR)/build/eco/handoff/vmem.lef $(REFERENCE_DIR)/build/eco/handoff/pin_order.csv $(REFERENCE_VIEWS)/
	@echo "reference-views: vmem.lef and pin_order.csv of $(REFERENCE_COMMIT) in $(REFERENCE_VIEWS)"

# Map a small change whose used cells and tie cells are known
SPARE_CASE := tests/cases/spare_map_eco
SPARE_CASE_DIR := $(BUILD)/spare_map_case

spare-map-case:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	@echo "spare-map-case: $(SPARE_CASE).def must map as $(SPARE_CASE).csv"
	@$(PYTHON) scripts/spare_map.py --def $(SPARE_CASE).def --lef $(HANDOFF_CELL_LEF) --output $(SPARE_CASE_DIR)/spare_cells.csv \
	  --groups $(SPARE_CASE_DIR)/spare_groups.csv --flops $(SPARE_CASE_DIR)/spare_flops.csv
	@{ awk -F, '$$2 != "centre" { print $$3 "," $$7 "," $$8 "," $$9 "," $$10 }' $(SPARE_CASE_DIR)/spare_cells.csv; \
	  cut -d, -f1,5,6 $(SPARE_CASE_DIR)/spare_groups.csv; } > $(SPARE_CASE_DIR)/states.csv
	@diff -u $(SPARE_CASE).csv $(SPARE_CASE_DIR)/states.csv || { echo "spare-map-case: the map differs from $(SPARE_CASE).csv"; exit 1; }
	@echo "spare-map-case: every cell, tie cell and group marked as expected"

# Hold the abstract's pins and outline and the pin order to release 1.2's, on a bad copy first
MATCH_WORK = $(HANDOFF_WORK)/match

handoff-match: handoff $(REFERENCE_VIEWS)/pin_order.csv
	@rm -rf $(MATCH_WORK)
	@echo "handoff-match: the bad case must fail"
	@$(PYTHON) tests/cases/lef_match_bad.py --views $(HANDOFF_DIR) --output $(MATCH_WORK)/bad
	@if $(PYTHON) scripts/check_lef_match.py --base $(REFERENCE_VIEWS) --views $(MATCH_WORK)/bad > $(MATCH_WORK)/bad.txt 2>&1; then \
	  cat $(MATCH_WORK)/bad.txt; echo "handoff-match: the bad case passed"; exit 1; \
	fi
	$(call planted_keys,handoff-match,$(MATCH_WORK))
	@echo "handoff-match: $(HANDOFF_DIR) against $(REFERENCE_VIEWS)"
	$(PYTHON) scripts/check_lef_match.py --base $(REFERENCE_VIEWS) --views $(HANDOFF_DIR)
