# Continuous integration

.PHONY: ci ci-bench ci-early ci-floorplan

# Bench, design rules, coverage and mutants on the RTL
ci-bench:
	signoff run signoff/vmem.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_bench

# Constraints and taps on the placed design
ci-early: $(BUILD)/flow/placed.def
	signoff run signoff/vmem.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff_ci_early

ci: ci-bench pin-rules macro-watch-test macro-clock-check reset-fanin place ci-early floorplan-check equiv
	@echo "ci: all steps passed"
