# Continuous integration

.PHONY: ci ci-bench ci-early ci-floorplan ci-scan-exit

# Bench, design rules, coverage and mutants on the RTL
ci-bench:
	signoff run signoff/vmem.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_bench

# Constraints and taps on the placed design
ci-early: $(BUILD)/flow/placed.def
	signoff run signoff/vmem.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff_ci_early

# Exit from scan test on the placed netlist, whose chains are stitched
ci-scan-exit: $(BUILD)/flow/placed.def
	$(MAKE) --no-print-directory scan-exit CHECK_NETLIST=$(BUILD)/flow/4_place.v CHECK_DIR=$(BUILD)/checks_placed

ci: ci-bench pin-rules macro-watch-test macro-clock-check lane-clock-check port-reset-check reset-fanin spare-map-case timing-checks-case place ci-early floorplan-check ci-scan-exit equiv
	@echo "ci: all steps passed"
