# Synthesis, layout and equivalence recipes

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LOG_DIR := $(abspath $(FLOW_DIR)/logs)
EQUIV_DIR := $(BUILD)/equiv

RTL_FILES ?= rtl/vmem_pkg.sv $(filter-out rtl/vmem_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC_FILE := constraints/vmem_synth.sdc
SDC_FILES := $(SYNTH_SDC_FILE) constraints/vmem_func.sdc constraints/vmem_observe.tcl constraints/vmem_common.tcl
FLOW_COMMON := flow/setup.tcl flow/settings.tcl

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

STAGE_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/vmem.v FLOW_SDC=$(SYNTH_SDC_FILE) THREADS=$(THREADS)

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

.PHONY: synth floorplan scan grid place cts groute route eco finish clock-report physical-check signoff place-report picture clock-picture floorplan-check equiv place-bg flow-clean cell-census FORCE
FORCE:

# Synthesis
synth: $(SYNTH_DIR)/vmem.v

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES),$(RTL_FILES) $(THREADS) $(shell $(GATESYN) --version))

$(SYNTH_DIR)/vmem.v: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(call logged,synth,SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC_FILE) SYNTH_RTL="$(RTL_FILES)" THREADS=$(THREADS) $(GATESYN) tools/synth.tcl)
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
	$(call stamp,$(FLOW_COMMON) flow/place.tcl flow/fanout_trees.tcl flow/scan_stitch.tcl $(FLOW_DIR)/3_grid.odb,$(THREADS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(call logged,4_place,$(STAGE_ENV) $(LAYPNR) -exit flow/place.tcl)

$(FLOW_DIR)/placed.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb
	@test -f $@ || { echo "flow: $@ missing after placement"; exit 1; }

# Clock trees, timing repair behind them
# The tree builder spends skew on data paths unless a limit bounds it, and
# the port registers must stay within 300 ps of the mean arrival. Left to
# look at the data paths, it built the tree of run 018 from large buffers
# with skew on purpose, for 1.6 mW more clock power than run 016's; built
# without them, the same placement gave 83.4 mW in all against 85.8.
FLOW_SDC_FILES := constraints/vmem_flow.sdc constraints/vmem_observe.tcl constraints/vmem_common.tcl
LAYOUT_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=constraints/vmem_flow.sdc THREADS=$(THREADS)
# -clone_clock_gates lets the builder copy gates beside their clusters; on
# run 022's placement it made 158 copies, each with the enable and test
# enable of its original.
CTS_ARGS ?= -max_skew 0.25 -no_timing -clone_clock_gates

cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_cts.stamp: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/cts.tcl $(FLOW_SDC_FILES) $(FLOW_DIR)/4_place.odb,$(THREADS) $(CTS_ARGS))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.stamp
	$(call logged,5_cts,$(LAYOUT_ENV) CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) -exit flow/cts.tcl)

# Global routing with timing repair, antenna repair and decap
# The run goes on past overflow against the adjusted capacity, which the
# physical check then fails. GLOBAL_ROUTE_ARGS= stops the run there.
GLOBAL_ROUTE_ARGS ?= -allow_congestion

groute: $(FLOW_DIR)/6_groute.odb

$(FLOW_DIR)/6_groute.stamp: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/groute.tcl $(FLOW_SDC_FILES) $(FLOW_DIR)/5_cts.odb,$(THREADS) $(GLOBAL_ROUTE_ARGS))

$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/6_groute.stamp
	$(call logged,6_groute,$(LAYOUT_ENV) GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" $(LAYPNR) -exit flow/groute.tcl)
	@grep -h "GRT-9010" $(LOG_DIR)/6_groute.log | sed "s/^/flow: /"
	@sed "s/^/flow: /" $(FLOW_DIR)/reports/overflow.txt

# Detailed routing and fill cells
# DETAILED_ROUTE_ARGS bounds the router's wall time, so that a route that
# does not converge ends with its markers in the report.
DETAILED_ROUTE_ARGS ?= -droute_time_limit 2400

route: $(FLOW_DIR)/6_route.odb

$(FLOW_DIR)/6_route.stamp: $(FLOW_DIR)/6_groute.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/route.tcl $(FLOW_DIR)/6_groute.odb,$(THREADS) $(DETAILED_ROUTE_ARGS))

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.stamp
	$(call logged,6_route,$(LAYOUT_ENV) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" $(LAYPNR) -exit flow/route.tcl)

# Electrical repair on extracted wires, rerouted in place
# laypnr's hold repair also pads ends that already meet the margin. On run
# 006's routed design, 4 ends under the margin drew 537 buffers that way and
# 3 with -hold_missed_only.
ECO_HOLD_ARGS ?= -hold_missed_only

eco: $(FLOW_DIR)/7_eco.odb

$(FLOW_DIR)/7_eco.stamp: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/eco.tcl $(FLOW_SDC_FILES) $(FLOW_DIR)/6_route.odb,$(THREADS) $(DETAILED_ROUTE_ARGS) $(ECO_HOLD_ARGS))

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.stamp
	$(call logged,7_eco,$(LAYOUT_ENV) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(LAYPNR) -exit flow/eco.tcl)

# Metal fill, final views and the GDS
# The fill rules are the platform's, split at run time into Metal1 to
# Metal3, which stay out of the keep-out, and Metal4 to TopMetal1.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach cell,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(MACRO_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/7_eco.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/finish.tcl scripts/fill_rules.py $(PLATFORM_DIR)/fill.json $(FLOW_DIR)/7_eco.odb,$(THREADS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	@$(PYTHON) scripts/fill_rules.py --rules $(PLATFORM_DIR)/fill.json --lower $(FLOW_DIR)/fill_lower.json --upper $(FLOW_DIR)/fill_upper.json
	$(call logged,8_finish,$(LAYOUT_ENV) FILL_RULES_LOWER=$(FLOW_DIR)/fill_lower.json FILL_RULES_UPPER=$(FLOW_DIR)/fill_upper.json $(LAYPNR) -exit flow/finish.tcl)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb
	@test -f $@ || { echo "flow: $@ missing after finishing"; exit 1; }

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/gds_merge.py
	$(call logged,gds,klayout -zz -r scripts/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)")

# Clock insertion delay and skew on the routed design
# $(1) DEF, $(2) report, $(3) log label
define clock_report
	$(call logged,$(3),CLOCK_DEF=$(1) CLOCK_SDC=constraints/vmem_flow.sdc CLOCK_REPORT=$(2) CLOCK_SPEF=$(basename $(1))_clock.spef $(OPENROAD) -exit -no_init scripts/clock_report.tcl)
	@cat $(2)
	@echo "clock-report: the bad case must fail, log in $(LOG_DIR)/$(3)_bad.log"
	@if CLOCK_DEF=$(1) CLOCK_SDC=constraints/vmem_flow.sdc CLOCK_REPORT=$(2).bad CLOCK_SPEF=$(basename $(1))_clock.spef \
	  CLOCK_EDIT=tests/cases/clock_lead_bad.tcl $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(LOG_DIR)/$(3)_bad.log 2>&1; then \
	  tail -5 $(LOG_DIR)/$(3)_bad.log; rm -f $(2); echo "clock-report: the bad case passed"; exit 1; \
	elif grep -q '^clock report: FAIL, a macro port leads' $(LOG_DIR)/$(3)_bad.log; then \
	  grep -m 1 '^clock report: FAIL' $(LOG_DIR)/$(3)_bad.log; echo "clock-report: the bad case failed, as it must"; \
	else \
	  tail -5 $(LOG_DIR)/$(3)_bad.log; rm -f $(2); echo "clock-report: the bad case did not reach its verdict"; exit 1; \
	fi
endef

clock-report: $(FLOW_DIR)/reports/clock_report.txt

$(FLOW_DIR)/reports/clock_report.txt: $(FLOW_DIR)/final.def scripts/clock_report.tcl $(FLOW_SDC_FILES)
	$(call clock_report,$(FLOW_DIR)/final.def,$@,clock_report)

# Decap, spare cells, utilization and routing overflow, on a bad case first
# $(1) DEF, $(2) congestion report
define physical_check
	@echo "physical-check: the bad case must fail"
	@$(PYTHON) tests/cases/physical_bad.py $(dir $(1))physical_bad.def
	@if $(PYTHON) scripts/check_physical.py --def $(dir $(1))physical_bad.def --lef $(LAYOUT_LEFS) --congestion tests/cases/congestion_bad.rpt > $(dir $(1))physical_bad.txt 2>&1; then \
	  cat $(dir $(1))physical_bad.txt; echo "physical-check: the bad case passed"; exit 1; \
	else \
	  grep MISS $(dir $(1))physical_bad.txt | sed 's/^/physical-check: bad case /'; \
	fi
	$(PYTHON) scripts/check_physical.py --def $(1) --lef $(LAYOUT_LEFS) --congestion $(2)
endef

physical-check: $(FLOW_DIR)/final.def
	$(call physical_check,$(FLOW_DIR)/final.def,$(FLOW_DIR)/reports/congestion_repaired.rpt)

# Full sign-off of the routed and filled design, then the project's own checks
# Every check runs even after a failure, and make fails at the end if any did.
SIGNOFF_DIR := $(BUILD)/signoff_full
# --record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run signoff/vmem.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory physical-check || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory pin-observation || status=1; \
	$(MAKE) --no-print-directory reset-fanin-final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks failed"; exit 1; fi; \
	echo "signoff: all checks passed"

# Ends near their limit after placement, with where their time goes
place-report: $(FLOW_DIR)/reports/place_ends.tsv

$(FLOW_DIR)/reports/place_ends.tsv: $(FLOW_DIR)/4_place.odb tools/place_report.tcl
	$(call logged,place_report,$(STAGE_ENV) $(LAYPNR) -exit tools/place_report.tcl)

# Cells by class at each stage, and the repair's buffers by the unit at the root of their tree
CENSUS_STAGES := 4_place 5_cts 6_groute 7_eco final

# It reads the databases as they are and never runs the flow, because a
# stamp that differs, such as another THREADS, would rebuild every stage.
cell-census:
	@for stage in $(CENSUS_STAGES); do \
	  test -s $(FLOW_DIR)/$$stage.odb || { echo "cell-census: no $(FLOW_DIR)/$$stage.odb, make finish first"; exit 1; }; \
	done
	@mkdir -p $(FLOW_DIR)/census $(LOG_DIR)
	@for stage in $(CENSUS_STAGES); do \
	  $(STAGE_ENV) CENSUS_STAGE=$$stage CENSUS_OUTPUT=$(FLOW_DIR)/census/$$stage.tsv \
	    $(LAYPNR) -exit scripts/cell_census.tcl > $(LOG_DIR)/census_$$stage.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/census_$$stage.log; echo "cell-census: $$stage failed"; exit 1; }; \
	done
	@$(PYTHON) scripts/cell_census.py --stages $(foreach stage,$(CENSUS_STAGES),$(FLOW_DIR)/census/$(stage).tsv) \
	  > $(FLOW_DIR)/reports/cell_census.txt
	@cat $(FLOW_DIR)/reports/cell_census.txt

# Run the placement in the background
place-bg:
	@mkdir -p $(LOG_DIR)
	@nohup $(MAKE) place > $(LOG_DIR)/make_place.log 2>&1 &
	@echo "flow: make place runs in the background, log in $(LOG_DIR)/make_place.log"

# Layout picture
picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/final.def scripts/layout_picture.tcl scripts/picture_layout.tcl
	$(call logged,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_init scripts/layout_picture.tcl)

# Core clock tree picture
clock-picture: doc/clock_tree.png

doc/clock_tree.png: $(FLOW_DIR)/final.def scripts/clock_picture.tcl scripts/picture_layout.tcl
	$(call logged,clock_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_init scripts/clock_picture.tcl)

# Floorplan and scan targets, on a bad case first
# $(1) placed or routed DEF
define floorplan_check
	@echo "floorplan-check: the bad case must fail"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --floorplan tests/cases/floorplan_bad.def --settings tests/cases/settings_bad.tcl > $(dir $(1))check_bad.txt 2>&1; then \
	  cat $(dir $(1))check_bad.txt; echo "floorplan-check: the bad case passed"; exit 1; \
	else \
	  grep -c MISS $(dir $(1))check_bad.txt | sed 's/^/floorplan-check: bad case misses: /'; \
	fi
	$(PYTHON) scripts/check_floorplan.py --def $(1) --floorplan $(FLOW_DIR)/1_floorplan.def --settings flow/settings.tcl
endef

floorplan-check: $(FLOW_DIR)/placed.def
	$(call floorplan_check,$(FLOW_DIR)/placed.def)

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

# Prove a netlist equal to its RTL
# $(1) work folder, $(2) RTL files, $(3) netlist, $(4) synthesis stages, $(5) log label
define equivalence
	@rm -f $(1)/equiv.pass
	@rm -rf $(1)/in && mkdir -p $(1)/in $(LOG_DIR)
	$(call logged,$(5)_reference,$(GATESYN) ref --top vmem $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2))
	@sed -z -e 's/,\n *scan_out)/)/' -e 's/\n *scan_out,//' -e 's/output \[9:0\] scan_out;/wire [9:0] scan_out;/' $(3) > $(1)/in/net.v
	@cp -r $(4) $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: vmem" \
	  "verilog_design2_top: vmem" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [core_clk, dma_clk, ring_clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {core_rst_n: 0, dma_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 8" \
	  "control_rule: off" \
	  "hints: [in/stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(1)/job.yaml
	$(call logged,$(5),cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml)
	@touch $(1)/equiv.pass
endef

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.stamp: $(FLOW_DIR)/4_place.v FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/4_place.v,$(RTL_FILES) $(THREADS) $(shell $(EQCHECK) --version))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.stamp
	$(call equivalence,$(EQUIV_DIR),$(RTL_FILES),$(FLOW_DIR)/4_place.v,$(SYNTH_DIR)/stages,equiv)

flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
