# Synthesis, layout and equivalence recipes

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LOG_DIR := $(abspath $(FLOW_DIR)/logs)
EQUIV_DIR := $(BUILD)/equiv

RTL_FILES ?= rtl/vmem_pkg.sv $(filter-out rtl/vmem_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/vmem_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/vmem_common.tcl
FLOW_COMMON := flow/setup.tcl flow/settings.tcl

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

STAGE_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/vmem.v FLOW_SDC=$(FUNC_SDC) THREADS=$(THREADS)

# Write a stamp only when the hash of the files and words changes
# Each stage depends on its stamp, not on its sources, so it runs again
# when their content changes and not when they are only touched.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) has new inputs"; fi
endef

# Run a tool with its output in a log, and show the log's end on failure
define logged
	@mkdir -p $(LOG_DIR)
	@echo "flow: $(1) started, log in $(LOG_DIR)/$(1).log"
	@if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "flow: $(1) done"; \
	else \
	  tail -30 $(LOG_DIR)/$(1).log; echo "flow: $(1) failed"; exit 1; \
	fi
endef

.PHONY: synth floorplan scan grid place place-report picture floorplan-check equiv place-bg flow-clean FORCE
FORCE:

# Synthesis
synth: $(SYNTH_DIR)/vmem.v

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES),$(RTL_FILES) $(THREADS) $(shell $(GATESYN) --version))

$(SYNTH_DIR)/vmem.v: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(call logged,synth,SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_RTL="$(RTL_FILES)" THREADS=$(THREADS) $(GATESYN) tools/synth.tcl)
	@cat $(SYNTH_DIR)/counts.txt

# Floorplan, scan flops, power grid
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
grid: $(FLOW_DIR)/3_grid.odb

$(FLOW_DIR)/1_floorplan.stamp: $(SYNTH_DIR)/vmem.v FORCE
	$(call stamp,$(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_DIR)/vmem.v $(SDC_FILES),$(THREADS) $(shell $(LAYPNR) --version))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call logged,1_floorplan,$(STAGE_ENV) $(LAYPNR) -exit flow/floorplan.tcl)

$(FLOW_DIR)/2_scan.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/scan_insert.tcl $(FLOW_DIR)/1_floorplan.odb,$(THREADS))

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.stamp
	$(call logged,2_scan,$(STAGE_ENV) $(LAYPNR) -exit flow/scan_insert.tcl)

$(FLOW_DIR)/3_grid.stamp: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/2_scan.odb,$(THREADS))

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/3_grid.stamp
	$(call logged,3_grid,$(STAGE_ENV) $(LAYPNR) -exit flow/pdn.tcl)

# Placement with spare cells and scan chains
place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_grid.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(FLOW_DIR)/3_grid.odb,$(THREADS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(call logged,4_place,$(STAGE_ENV) $(LAYPNR) -exit flow/place.tcl)

$(FLOW_DIR)/placed.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb
	@test -f $@ || { echo "flow: $@ missing after placement"; exit 1; }

# Ends near their limit after placement, with where their time goes
place-report: $(FLOW_DIR)/reports/place_ends.tsv

$(FLOW_DIR)/reports/place_ends.tsv: $(FLOW_DIR)/4_place.odb tools/place_report.tcl
	$(call logged,place_report,$(STAGE_ENV) $(LAYPNR) -exit tools/place_report.tcl)

# Run the placement in the background
place-bg:
	@mkdir -p $(LOG_DIR)
	@nohup $(MAKE) place > $(LOG_DIR)/make_place.log 2>&1 &
	@echo "flow: make place runs in the background, log in $(LOG_DIR)/make_place.log"

# Layout picture
picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/placed.def scripts/layout_picture.tcl
	$(call logged,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_init scripts/layout_picture.tcl)

# Floorplan and scan targets, on a bad case first
floorplan-check: $(FLOW_DIR)/placed.def
	@echo "floorplan-check: the bad case must fail"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --floorplan tests/cases/floorplan_bad.def --settings tests/cases/settings_bad.tcl > $(FLOW_DIR)/check_bad.txt 2>&1; then \
	  cat $(FLOW_DIR)/check_bad.txt; echo "floorplan-check: the bad case passed"; exit 1; \
	else \
	  grep -c MISS $(FLOW_DIR)/check_bad.txt | sed 's/^/floorplan-check: bad case misses: /'; \
	fi
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --floorplan $(FLOW_DIR)/1_floorplan.def --settings flow/settings.tcl

# Equivalence of the placed netlist with the RTL
# The scan outputs come off the reference and a copy of the netlist, and
# scan_en and scan_mode are held at 0. The reference's x values may take any
# value where its findings name them. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
empty :=
space := $(empty) $(empty)

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.stamp: $(FLOW_DIR)/4_place.v FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/4_place.v,$(RTL_FILES) $(THREADS) $(shell $(EQCHECK) --version))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.stamp
	@rm -f $@
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in $(LOG_DIR)
	$(call logged,equiv_reference,$(GATESYN) ref --top vmem $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES))
	@sed -z -e 's/,\n *scan_out)/)/' -e 's/\n *scan_out,//' -e 's/output \[9:0\] scan_out;/wire [9:0] scan_out;/' $(FLOW_DIR)/4_place.v > $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: vmem" \
	  "verilog_design2_top: vmem" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [core_clk, dma_clk, ring_clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {core_rst_n: 0, dma_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 8" \
	  "control_rule: off" \
	  "hints: [in/stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	$(call logged,equiv,cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml)
	@touch $@

flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
