# Patched copy of the frozen design for the metal-only change

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json tests/xcheck/vmem_xcheck_tb.sv tests/supply/vmem_supply_tb.sv $(RTL_FILES) $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')

.PHONY: eco-source

# Copy the frozen sources into a folder, apply patches and name the copies
# $(1) folder, $(2) patches, $(3) label
define patched_copy
	@tar cf - $(ECO_COPIED) | tar xf - -C $(1)
	@for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch -p1 -s -d $(1) < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) scripts/eco_design.py --design $(1)/design.json --source $(1) --output $(1)/design.json
endef

eco-source: $(ECO_SOURCE)/design.json

$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py,$(ECO_PATCHES))

# Copy the frozen sources and apply every patch in eco/
# The patched copy of design.json is rewritten to name the patched files.
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES),eco-source)

# Register cones of release 1.1 against the patched synthesis
# The released netlist must differ, and the changed netlist must not.
ECO_REPORT_DIR := $(ECO_DIR)/reports
CONE_DIFF = $(PYTHON) scripts/cone_diff.py --liberty $(EQUIV_LIBS) --hold scan_en=0 --hold scan_mode=0 --ignore 'port:scan_out*'

.PHONY: eco-cones eco-cones-check

eco-cones: $(ECO_SYNTH_DIR)/vmem.v
	@mkdir -p $(ECO_REPORT_DIR)
	@test -s $(FLOW_DIR)/final.v || { echo "eco-cones: no $(FLOW_DIR)/final.v, make finish first"; exit 1; }
	@$(CONE_DIFF) --before $(FLOW_DIR)/final.v --after $(ECO_SYNTH_DIR)/vmem.v --json $(ECO_REPORT_DIR)/cones_released.json \
	  > $(ECO_REPORT_DIR)/cones_released.txt || { cat $(ECO_REPORT_DIR)/cones_released.txt; exit 1; }
	@cat $(ECO_REPORT_DIR)/cones_released.txt
	@grep -qE 'cone-diff: (CHANGED|INVERTED)' $(ECO_REPORT_DIR)/cones_released.txt \
	  || { echo "eco-cones: release 1.1 shows no difference from the patched synthesis"; exit 1; }

eco-cones-check: eco-cones $(ECO_FLOW_DIR)/final.v
	$(CONE_DIFF) --before $(ECO_FLOW_DIR)/final.v --after $(ECO_SYNTH_DIR)/vmem.v --expect-same \
	  --json $(ECO_REPORT_DIR)/cones_changed.json

# The project's own checks on the changed layout
.PHONY: eco-checks eco-floorplan-check eco-physical-check eco-clock-report eco-netlist-checks eco-pin-observation

eco-checks: eco-cones-check eco-floorplan-check eco-physical-check eco-clock-report eco-netlist-checks eco-pin-observation

eco-floorplan-check: $(ECO_FLOW_DIR)/final.def
	$(call floorplan_check,$(ECO_FLOW_DIR)/final.def)

eco-physical-check: $(ECO_FLOW_DIR)/final.def
	$(call physical_check,$(ECO_FLOW_DIR)/final.def,$(FLOW_DIR)/reports/congestion_repaired.rpt)

eco-clock-report: $(ECO_FLOW_DIR)/final.def
	@mkdir -p $(ECO_REPORT_DIR)
	$(call clock_report,$(ECO_FLOW_DIR)/final.def,$(ECO_REPORT_DIR)/clock_report.txt,eco_clock_report)

eco-netlist-checks: $(ECO_FLOW_DIR)/final.v $(ECO_SOURCE)/design.json
	@$(MAKE) --no-print-directory netlist-checks CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks \
	  XCHECK_BENCH="tests/bist/vmem_ring_master.sv $(ECO_SOURCE)/tests/xcheck/vmem_xcheck_tb.sv"

eco-pin-observation: $(ECO_FLOW_DIR)/final.v
	@$(MAKE) --no-print-directory pin-observation CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks

# Sign-off of the metal-only change, then the project's own checks
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff

.PHONY: eco-signoff

eco-signoff: $(ECO_FLOW_DIR)/final.gds $(ECO_SOURCE)/design.json $(ECO_SYNTH_DIR)/vmem.v
	@status=0; \
	signoff run signoff/vmem_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks of release 1.2 failed"; exit 1; fi; \
	echo "signoff: all checks of release 1.2 passed"

# Slack of the changed paths before and after, from each sign-off's parasitics
.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_REPORT_DIR)
	@for release in base eco; do \
	  case $$release in base) def=$(FLOW_DIR)/final.def; spef=$(SIGNOFF_DIR)/parasitics;; \
	    *) def=$(ECO_FLOW_DIR)/final.def; spef=$(ECO_SIGNOFF_DIR)/parasitics;; esac; \
	  for pair in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
	    corner=$${pair%:*}; check=$${pair#*:}; \
	    test -s $$spef/$$corner.spef || { echo "eco-paths: no $$spef/$$corner.spef, run make signoff first"; exit 1; }; \
	    PATHS_CORNER=$$corner PATHS_CHECK=$$check PATHS_DEF=$$def PATHS_SDC=$(FUNC_SDC) PATHS_SPEF=$$spef/$$corner.spef \
	      PATHS_OUTPUT=$(ECO_REPORT_DIR)/paths_$${release}_$$corner.tsv $(OPENROAD) -exit -no_init scripts/eco_paths.tcl \
	      > $(ECO_REPORT_DIR)/paths_$${release}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_REPORT_DIR)/paths_$${release}_$$corner.log; echo "eco-paths: $$release at $$corner failed"; exit 1; }; \
	    echo "eco-paths: $$release, $$corner, $$check"; sed 's/^/  /' $(ECO_REPORT_DIR)/paths_$${release}_$$corner.tsv; \
	  done; \
	done

# Layout picture of release 1.2, which the README shows
.PHONY: eco-picture

eco-picture: $(ECO_FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png \
	  $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO_FLOW_DIR)/logs/picture.log; echo "eco-picture: failed"; exit 1; }
	@echo "eco-picture: doc/layout.png from $(ECO_FLOW_DIR)/final.def"
