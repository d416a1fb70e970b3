# Netlist checks

# The checks read the routed netlist unless told otherwise, for example
# make scan-check CHECK_NETLIST=build/flow/4_place.v
CHECK_NETLIST ?= $(BUILD)/flow/final.v
CHECK_STITCH_LOG ?= $(BUILD)/flow/logs/4_place.log
CHECK_DIR ?= $(BUILD)/checks
CHECK_POPPY ?= poppy
# Cell delays and timing checks stay off unless a check asks for them
CHECK_SPECIFY ?= -nospecify
CHECK_SIM = $(CHECK_POPPY) sim --timescale 1ns/1ps $(CHECK_SPECIFY) --seed 1
CHECK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAMS = tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
CHECK_MODELS = $(CHECK_CELLS) tb/vmem_tb_fault_pkg.sv $(CHECK_SRAMS)

.PHONY: netlist-checks scan-check scan-exit macro-watch-test macro-clock-check scan-capture xcheck bist-netlist \
  port-reset-check port-reset-netlist lane-clock-check scan-exit-timed timing-checks-case

netlist-checks: scan-check scan-exit scan-capture xcheck bist-netlist port-reset-netlist

# Copy the netlist into a check folder, since the flow may rewrite it
# $(1) folder, $(2) label
define check_netlist
	@mkdir -p $(1)
	@test -f $(CHECK_NETLIST) || { echo "$(2): no netlist at $(CHECK_NETLIST)"; echo "$(2): FAIL"; exit 1; }
	@cp $(CHECK_NETLIST) $(1)/netlist.v
	@echo "$(2): checking $(CHECK_NETLIST)"
endef

# Write a file list: package, cell and SRAM models, a netlist, the bench
# $(1) list, $(2) netlist, $(3) bench files
define check_list
	@printf '%s\n' rtl/vmem_pkg.sv $(CHECK_MODELS) $(2) $(3) > $(1)
endef

# Run one simulation, which passes on exit 0 with its pass word in the log
# $(1) label, $(2) log, $(3) simulator arguments, $(4) pass word
define check_run
	@echo "$(1): started, log in $(2)"
	@if $(CHECK_SIM) $(3) > $(2) 2>&1 && grep -qx '$(4)' $(2); then \
	  echo "$(1): passed"; \
	else \
	  grep -v 'names an instance and a net' $(2) | tail -20; echo "$(1): FAIL"; exit 1; \
	fi
endef

# Run one simulation of a bad case, which must end with its fail word
# $(1) label, $(2) log, $(3) simulator arguments, $(4) pass word, $(5) fail word
define check_bad_run
	@echo "$(1): bad case started, log in $(2)"
	@$(CHECK_SIM) $(3) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qx '$(5)' $(2); then \
	  grep -E 'chains failed|unknown in|ERROR' $(2) | tail -6; echo "$(1): the bad case failed, as it must"; \
	elif [ $$status -eq 0 ] && grep -qx '$(4)' $(2); then \
	  echo "$(1): the bad case passed"; echo "$(1): FAIL"; exit 1; \
	else \
	  grep -v 'names an instance and a net' $(2) | tail -20; echo "$(1): the bad case did not reach its verdict"; echo "$(1): FAIL"; exit 1; \
	fi
endef

# Run a bad case of the locked bench with a check bound in, which must fail
# with the check's own message
# $(1) label, $(2) log, $(3) simulator arguments, $(4) the check's message
define check_bad_bound
	@echo "$(1): bad case started, log in $(2)"
	@if $(CHECK_SIM) $(3) > $(2) 2>&1; then \
	  echo "$(1): the bad case passed"; echo "$(1): FAIL"; exit 1; \
	elif grep -q '$(4)' $(2); then \
	  grep -m 1 '$(4)' $(2); echo "$(1): the bad case failed, as it must"; \
	else \
	  tail -20 $(2); echo "$(1): the bad case failed for another reason"; echo "$(1): FAIL"; exit 1; \
	fi
endef

# Copy one RTL file with a bad case's patch applied, and list the copy in
# place of the original
# $(1) label, $(2) folder, $(3) patch, $(4) RTL file, $(5) file list, $(6) new list
define patched_rtl
	@rm -rf $(2) && mkdir -p $(2)/rtl && cp $(4) $(2)/rtl/
	@patch -s -p1 --batch -d $(2) < $(3) || { echo "$(1): $(3) does not apply"; echo "$(1): FAIL"; exit 1; }
	@sed 's#^$(4)$$#$(2)/$(4)#' $(5) > $(6)
	@grep -qx '$(2)/$(4)' $(6) || { echo "$(1): $(4) is not in the file list"; echo "$(1): FAIL"; exit 1; }
endef

# Scan shift through every chain, with every macro port held idle
# The chain lengths come from tracing the netlist, held to the stitching
# report where one exists. The bad case is a copy with chain 4 cut: the
# tracer must refuse it, and its shift must fail on a chain with the real
# lengths. The macro watch is bound into both shift runs and has its own
# bad cases in macro-watch-test.
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_BENCH = tests/scan/vmem_macro_watch.sv tests/scan/vmem_scan_tb.sv

scan-check: macro-watch-test
	$(call check_netlist,$(SCAN_DIR),scan-check)
	@if [ -f $(CHECK_STITCH_LOG) ]; then cp $(CHECK_STITCH_LOG) $(SCAN_DIR)/stitch.log; \
	  else echo "scan-check: no stitching report at $(CHECK_STITCH_LOG), lengths from the trace alone"; rm -f $(SCAN_DIR)/stitch.log; fi
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  $$([ -f $(SCAN_DIR)/stitch.log ] && echo --stitch-log $(SCAN_DIR)/stitch.log) \
	  --json $(SCAN_DIR)/chains.json --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/trace.log 2>&1 \
	  || { cat $(SCAN_DIR)/trace.log; echo "scan-check: FAIL"; exit 1; }
	@grep -E 'chain [0-9]+ on|agree|PASS' $(SCAN_DIR)/trace.log
	@$(PYTHON) scripts/netlist_patch.py --netlist $(SCAN_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  --case tests/cases/scan_chain_break.json --output $(SCAN_DIR)/broken.v
	@if $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_DIR)/broken.v --models $(CHECK_CELLS) $(CHECK_SRAMS) > $(SCAN_DIR)/broken_trace.log 2>&1; then \
	  echo "scan-check: the tracer took the broken chain"; echo "scan-check: FAIL"; exit 1; \
	else \
	  grep FAIL $(SCAN_DIR)/broken_trace.log; echo "scan-check: the tracer refused the broken chain, as it must"; \
	fi
	$(call check_list,$(SCAN_DIR)/broken.list,$(SCAN_DIR)/broken.v,$(SCAN_BENCH))
	$(call check_bad_run,scan-check,$(SCAN_DIR)/broken.log,-f $(SCAN_DIR)/broken.list -f $(SCAN_DIR)/chains.f --top vmem_scan_tb,SCAN PASS,SCAN FAIL)
	@grep -qE '^scan: [0-9]+ of [0-9]+ chains failed' $(SCAN_DIR)/broken.log \
	  || { echo "scan-check: the bad case failed, but on no chain"; echo "scan-check: FAIL"; exit 1; }
	$(call check_list,$(SCAN_DIR)/files.list,$(SCAN_DIR)/netlist.v,$(SCAN_BENCH))

	@# Show the chain and macro lines whatever the verdict
	@echo "scan-check: started, log in $(SCAN_DIR)/shift.log"
	@$(CHECK_SIM) -f $(SCAN_DIR)/files.list -f $(SCAN_DIR)/chains.f --top vmem_scan_tb > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E '^scan: (chain [0-9]+:|macro |[0-9]+ )' $(SCAN_DIR)/shift.log; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log; then \
	  echo "scan-check: PASS"; \
	else \
	  grep -qx 'SCAN FAIL' $(SCAN_DIR)/shift.log || grep -v 'names an instance and a net' $(SCAN_DIR)/shift.log | tail -20; \
	  echo "scan-check: FAIL"; exit 1; \
	fi

# Exit from scan test
# Every chain is loaded with pseudo-random bits, and the bench leaves scan
# test by the integration notes' sequence (section Scan): from the end of
# shift to the first request no macro port may be accessed and no port may
# move a word, then every ring register must read its reset value and a
# stored vector must load back. Two bad cases must fail for their own
# reason: lowering scan_mode with no reset asserted leaves the chains' data
# ahead of the macro pins, and leaving ring_rst_n released leaves it in the
# ring node's registers.
EXIT_DIR = $(CHECK_DIR)/scan_exit
EXIT_BENCH = tests/scan/vmem_macro_watch.sv tests/bist/vmem_ring_master.sv tests/scan/vmem_scan_exit_tb.sv
EXIT_EXTRA ?=
EXIT_ARGS = -f $(EXIT_DIR)/files.list -f $(EXIT_DIR)/chains.f --top vmem_scan_exit_tb $(EXIT_EXTRA)

scan-exit:
	$(call check_netlist,$(EXIT_DIR),scan-exit)
	@$(PYTHON) scripts/scan_chains.py --netlist $(EXIT_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  --plusargs $(EXIT_DIR)/chains.f > $(EXIT_DIR)/trace.log 2>&1 \
	  || { cat $(EXIT_DIR)/trace.log; echo "scan-exit: FAIL"; exit 1; }
	$(call check_list,$(EXIT_DIR)/files.list,$(EXIT_DIR)/netlist.v,$(EXIT_BENCH))
	$(call check_bad_run,scan-exit,$(EXIT_DIR)/unreset.log,$(EXIT_ARGS) +exit_case=unreset,EXIT PASS,EXIT FAIL)
	@grep -qE '^exit: from the end of shift .*: [1-9][0-9]* macro accesses' $(EXIT_DIR)/unreset.log \
	  || { echo "scan-exit: the exit without resets failed, but with no macro access"; echo "scan-exit: FAIL"; exit 1; }
	$(call check_bad_run,scan-exit,$(EXIT_DIR)/no_ring.log,$(EXIT_ARGS) +exit_case=no_ring,EXIT PASS,EXIT FAIL)
	@grep -qE '^exit: ring register 0x[0-9a-f]+ reads' $(EXIT_DIR)/no_ring.log \
	  || { echo "scan-exit: the exit without ring_rst_n failed, but on no ring register"; echo "scan-exit: FAIL"; exit 1; }
	$(call check_run,scan-exit,$(EXIT_DIR)/full.log,$(EXIT_ARGS) +exit_case=full,EXIT PASS)
	@grep -E '^exit: (case|from the end|[0-9]+ ring|the load)' $(EXIT_DIR)/full.log
	@echo "scan-exit: PASS"

# Exit from scan test with delays, at the slow and the fast corner
# The hand-off's routed netlist runs the scan exit check above with the
# cells' delays and timing checks, annotated from a delay file that
# scripts/write_sdf.tcl writes from the views' parasitics. The timing
# checks report without setting unknowns; the full exit's report, written
# by the last of its three runs, is then judged by scripts/timing_checks.py,
# which must first fail a bad report. A report left by an earlier call is
# removed first, and the judge holds the report's count to the full run's log.
TIMED_DIR = $(CHECK_DIR)/scan_exit_timed
TIMED_SOURCE = $(BUILD)/handoff_work/source
TIMED_CORNERS = slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C
TIMED_BAD = tests/cases/scan_exit_timing_bad

timing-checks-case:
	@mkdir -p $(TIMED_DIR)
	@echo "scan-exit-timed: the bad report must fail"
	@if $(PYTHON) scripts/timing_checks.py --report $(TIMED_BAD).tsv --log $(TIMED_BAD).log --label bad \
	    > $(TIMED_DIR)/bad.txt 2>&1; then \
	  cat $(TIMED_DIR)/bad.txt; echo "scan-exit-timed: the bad report passed"; echo "scan-exit-timed: FAIL"; exit 1; \
	elif grep -q '^bad: MISS ' $(TIMED_DIR)/bad.txt; then \
	  grep '^bad: MISS ' $(TIMED_DIR)/bad.txt; echo "scan-exit-timed: the bad report failed, as it must"; \
	else \
	  cat $(TIMED_DIR)/bad.txt; echo "scan-exit-timed: the bad report failed for another reason"; echo "scan-exit-timed: FAIL"; exit 1; \
	fi

scan-exit-timed: timing-checks-case
	@for file in final.odb final.v; do \
	  test -f $(TIMED_SOURCE)/$$file || { echo "scan-exit-timed: no $(TIMED_SOURCE)/$$file, make handoff first"; echo "scan-exit-timed: FAIL"; exit 1; }; \
	done
	@for pair in $(TIMED_CORNERS); do \
	  corner=$${pair%%:*}; dir=$(TIMED_DIR)/$$corner; mkdir -p $$dir; \
	  test -f $(HANDOFF_DIR)/vmem_$$corner.spef || { echo "scan-exit-timed: no $(HANDOFF_DIR)/vmem_$$corner.spef"; echo "scan-exit-timed: FAIL"; exit 1; }; \
	  SDF_DATABASE=$(TIMED_SOURCE)/final.odb SDF_SPEF=$(HANDOFF_DIR)/vmem_$$corner.spef SDF_SDC=constraints/vmem_func.sdc \
	  SDF_CORNER=$$corner SDF_SRAM_CORNER=$${pair##*:} SDF_OUTPUT=$$dir/vmem.sdf \
	    $(LAYPNR) -exit scripts/write_sdf.tcl > $$dir/sdf.log 2>&1 \
	  || { tail -5 $$dir/sdf.log; echo "scan-exit-timed: no delay file at $$corner"; echo "scan-exit-timed: FAIL"; exit 1; }; \
	  echo "scan-exit-timed: $$corner"; rm -f $$dir/timing_checks.tsv; \
	  $(MAKE) --no-print-directory scan-exit CHECK_NETLIST=$(TIMED_SOURCE)/final.v EXIT_DIR=$$dir CHECK_SPECIFY= \
	    EXIT_EXTRA="-sdf max:vmem_scan_exit_tb.dut=$$dir/vmem.sdf -tchk_report $$dir/timing_checks.tsv" || exit 1; \
	  grep -h '^\[sdf\]' $$dir/full.log | cut -c1-200; \
	  grep -q '^\[sdf\] .*cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch).* parse errors 0;' $$dir/full.log \
	  || { echo "scan-exit-timed: the delay file did not annotate every cell at $$corner"; echo "scan-exit-timed: FAIL"; exit 1; }; \
	  $(PYTHON) scripts/timing_checks.py --report $$dir/timing_checks.tsv --log $$dir/full.log --label scan-exit-timed || exit 1; \
	done
	@echo "scan-exit-timed: PASS"

# Macro access watch on the SRAM models alone
# Each port gets accesses and BIST_EN changes next to them and away from
# them, and every watch must count what its port was given.
WATCH_DIR = $(CHECK_DIR)/macro_watch

macro-watch-test:
	@mkdir -p $(WATCH_DIR)
	@printf '%s\n' tb/vmem_tb_fault_pkg.sv $(CHECK_SRAMS) tests/scan/vmem_macro_watch.sv \
	  tests/scan/vmem_macro_watch_tb.sv > $(WATCH_DIR)/files.list
	$(call check_run,macro-watch-test,$(WATCH_DIR)/watch.log,-f $(WATCH_DIR)/files.list --top vmem_macro_watch_tb,WATCH PASS)
	@grep -E '^watch: .* [0-9]+ accesses' $(WATCH_DIR)/watch.log
	@echo "macro-watch-test: PASS"

# Scan capture of faults ahead of the SRAM pins
# Each run loads pseudo-random bits, captures once and unloads, with the
# SRAMs as views of unknown outputs. The good run must repeat exactly and
# every fault must invert a known response bit. A fault behind the last
# pin buffer and one under a stopped observation gate are only reported.
CAPTURE_DIR = $(CHECK_DIR)/capture
# 32 patterns missed the bank mask fault on release 1.4's netlist, whose
# first capture comes at pattern 33 (11 of 128 patterns see it)
CAPTURE_PATTERNS ?= 128
CAPTURE_FAULTS = bank5_din bank5_mask fifo_addr fifo_din
CAPTURE_RUNS = good repeat $(CAPTURE_FAULTS) bank5_pin gate_off gate_off_din
CAPTURE_PATCH = $(PYTHON) scripts/netlist_patch.py --models $(CHECK_CELLS) $(CHECK_SRAMS)
CAPTURE_COMPARE = $(PYTHON) scripts/scan_response.py --chains $(CAPTURE_DIR)/chains.json \
  --patterns $(CAPTURE_PATTERNS) --good $(CAPTURE_DIR)/good.txt --repeat $(CAPTURE_DIR)/repeat.txt

scan-capture:
	$(call check_netlist,$(CAPTURE_DIR),scan-capture)
	@rm -f $(CAPTURE_DIR)/*.txt
	@$(PYTHON) scripts/scan_chains.py --netlist $(CAPTURE_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  --json $(CAPTURE_DIR)/chains.json --plusargs $(CAPTURE_DIR)/chains.f > $(CAPTURE_DIR)/trace.log 2>&1 \
	  || { cat $(CAPTURE_DIR)/trace.log; echo "scan-capture: FAIL"; exit 1; }
	@grep PASS $(CAPTURE_DIR)/trace.log

	@# Plant one fault in each copy
	@for fault in $(CAPTURE_FAULTS) bank5_pin; do \
	  $(CAPTURE_PATCH) --netlist $(CAPTURE_DIR)/netlist.v --case tests/cases/capture_$$fault.json \
	    --output $(CAPTURE_DIR)/$$fault.v || { echo "scan-capture: FAIL"; exit 1; }; \
	done
	@$(CAPTURE_PATCH) --netlist $(CAPTURE_DIR)/netlist.v --case tests/cases/capture_observe_gate_off.json \
	  --output $(CAPTURE_DIR)/gate_off.v || { echo "scan-capture: FAIL"; exit 1; }
	@$(CAPTURE_PATCH) --netlist $(CAPTURE_DIR)/bank5_din.v --case tests/cases/capture_observe_gate_off.json \
	  --output $(CAPTURE_DIR)/gate_off_din.v || { echo "scan-capture: FAIL"; exit 1; }

	@# Run each netlist, the good one twice
	@for run in $(CAPTURE_RUNS); do \
	  case $$run in good|repeat) netlist=netlist ;; *) netlist=$$run ;; esac; \
	  printf '%s\n' rtl/vmem_pkg.sv $(CHECK_CELLS) tests/scan/vmem_sram_scan_view.sv \
	    $(CAPTURE_DIR)/$$netlist.v tests/scan/vmem_capture_tb.sv > $(CAPTURE_DIR)/$$run.list; \
	  echo "scan-capture: $$run started, log in $(CAPTURE_DIR)/$$run.log"; \
	  if $(CHECK_SIM) -f $(CAPTURE_DIR)/$$run.list -f $(CAPTURE_DIR)/chains.f --top vmem_capture_tb \
	      +patterns=$(CAPTURE_PATTERNS) +response=$(CAPTURE_DIR)/$$run.txt > $(CAPTURE_DIR)/$$run.log 2>&1 \
	      && grep -qx 'CAPTURE DONE' $(CAPTURE_DIR)/$$run.log; then :; else \
	    grep -v 'names an instance and a net' $(CAPTURE_DIR)/$$run.log | tail -20; \
	    echo "scan-capture: $$run did not finish"; echo "scan-capture: FAIL"; exit 1; \
	  fi; \
	done

	@# The comparison must refuse a fault run equal to the good run
	@$(CAPTURE_COMPARE) --fault unchanged $(CAPTURE_DIR)/good.txt > $(CAPTURE_DIR)/bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'unchanged: not seen' $(CAPTURE_DIR)/bad.log; then \
	  echo "scan-capture: the comparison refused an unchanged response, as it must"; \
	else \
	  cat $(CAPTURE_DIR)/bad.log; echo "scan-capture: the bad case did not fail as it must"; echo "scan-capture: FAIL"; exit 1; \
	fi

	@$(CAPTURE_COMPARE) $(foreach fault,$(CAPTURE_FAULTS),--fault $(fault) $(CAPTURE_DIR)/$(fault).txt) \
	  --demo bank5_pin $(CAPTURE_DIR)/good.txt $(CAPTURE_DIR)/bank5_pin.txt \
	  --demo gate_off_din $(CAPTURE_DIR)/gate_off.txt $(CAPTURE_DIR)/gate_off_din.txt \
	  > $(CAPTURE_DIR)/compare.log 2>&1; status=$$?; cat $(CAPTURE_DIR)/compare.log; \
	  [ $$status -eq 0 ] || { echo "scan-capture: FAIL"; exit 1; }
	@echo "scan-capture: PASS"

# Four-state reset
# The bad case takes the reset off a flop one stage behind vec_req_ready.
XCHECK_DIR = $(CHECK_DIR)/xcheck
XCHECK_BENCH ?= tests/bist/vmem_ring_master.sv tests/xcheck/vmem_xcheck_tb.sv

xcheck:
	$(call check_netlist,$(XCHECK_DIR),xcheck)
	@$(PYTHON) scripts/netlist_patch.py --netlist $(XCHECK_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  --case tests/cases/xcheck_reset_tie.json --output $(XCHECK_DIR)/bad.v
	$(call check_list,$(XCHECK_DIR)/bad.list,$(XCHECK_DIR)/bad.v,$(XCHECK_BENCH))
	$(call check_bad_run,xcheck,$(XCHECK_DIR)/bad.log,-f $(XCHECK_DIR)/bad.list --top vmem_xcheck_tb,XCHECK PASS,XCHECK FAIL)
	$(call check_list,$(XCHECK_DIR)/files.list,$(XCHECK_DIR)/netlist.v,$(XCHECK_BENCH))
	$(call check_run,xcheck,$(XCHECK_DIR)/reset.log,-f $(XCHECK_DIR)/files.list --top vmem_xcheck_tb,XCHECK PASS)
	@grep '^xcheck:' $(XCHECK_DIR)/reset.log
	@echo "xcheck: PASS"

# BIST passing and failing on the netlist
# The bad case blinds bank 6's collar, so the fail run must miss its bit.
BIST_DIR = $(CHECK_DIR)/bist
BIST_BENCH = tests/bist/vmem_ring_master.sv tests/bist/vmem_bist_tb.sv

bist-netlist:
	$(call check_netlist,$(BIST_DIR),bist-netlist)
	@$(PYTHON) scripts/netlist_patch.py --netlist $(BIST_DIR)/netlist.v --models $(CHECK_CELLS) $(CHECK_SRAMS) \
	  --case tests/cases/bist_collar_blind.json --output $(BIST_DIR)/bad.v
	$(call check_list,$(BIST_DIR)/bad.list,$(BIST_DIR)/bad.v,$(BIST_BENCH))
	$(call check_bad_run,bist-netlist,$(BIST_DIR)/bad.log,-f $(BIST_DIR)/bad.list --top vmem_bist_tb +test=fail,BISTCHECK PASS,BISTCHECK FAIL)
	$(call check_list,$(BIST_DIR)/files.list,$(BIST_DIR)/netlist.v,$(BIST_BENCH))
	$(call check_run,bist-netlist pass run,$(BIST_DIR)/pass.log,-f $(BIST_DIR)/files.list --top vmem_bist_tb +test=pass,BISTCHECK PASS)
	$(call check_run,bist-netlist fail run,$(BIST_DIR)/fail.log,-f $(BIST_DIR)/files.list --top vmem_bist_tb +test=fail,BISTCHECK PASS)
	@grep -h 'BIST_STATUS .*BIST_FAIL' $(BIST_DIR)/pass.log $(BIST_DIR)/fail.log
	@echo "bist-netlist: PASS"

# Macro clocks pulse only for an access, on the RTL with the bench
# The check is bound to the macro models beside the bench and runs the
# workload and both BIST runs. The bad case ties the access term of the
# banks' macro gate enable high (tests/cases/macro_clock_enable_open.patch),
# which clocks every bank macro in every cycle and changes no output.
MACRO_CLOCK_DIR = $(CHECK_DIR)/macro_clock
MACRO_CLOCK_RUNS = workload bist_banks bist_fifo

macro-clock-check: $(BUILD)/sim/files.f
	@mkdir -p $(MACRO_CLOCK_DIR)
	@{ cat $(BUILD)/sim/files.f; echo tests/gates/vmem_macro_clock_check.sv; } > $(MACRO_CLOCK_DIR)/files.f
	$(call patched_rtl,macro-clock-check,$(MACRO_CLOCK_DIR)/bad,tests/cases/macro_clock_enable_open.patch,rtl/vmem_bank.sv,$(MACRO_CLOCK_DIR)/files.f,$(MACRO_CLOCK_DIR)/bad.f)
	$(call check_bad_bound,macro-clock-check,$(MACRO_CLOCK_DIR)/bad.log,-f $(MACRO_CLOCK_DIR)/bad.f --top vmem_tb +test=workload +period_ns=8.333,clocked without an access)
	@for run in $(MACRO_CLOCK_RUNS); do \
	  echo "macro-clock-check: $$run started, log in $(MACRO_CLOCK_DIR)/$$run.log"; \
	  if $(CHECK_SIM) -f $(MACRO_CLOCK_DIR)/files.f --top vmem_tb +test=$$run +period_ns=8.333 \
	      > $(MACRO_CLOCK_DIR)/$$run.log 2>&1 \
	      && [ "$$(tail -n 1 $(MACRO_CLOCK_DIR)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "macro-clock-check: $$run passed"; \
	  else \
	    grep -v 'names an instance and a net' $(MACRO_CLOCK_DIR)/$$run.log | tail -20; echo "macro-clock-check: FAIL"; exit 1; \
	  fi; \
	done
	@echo "macro-clock-check: PASS"

# Ports at 0 in reset, on the RTL and on the routed netlist
# The bench asserts each reset while the ports that it holds at 0 are 1.
# The bad case takes the reset off ring_out_first
# (tests/cases/port_reset_ring_first.patch), a change that the locked
# bench's mutants leave alive.
PORT_RESET_DIR = $(CHECK_DIR)/port_reset
PORT_RESET_BENCH = tests/bist/vmem_ring_master.sv tests/gates/vmem_port_reset_tb.sv

port-reset-check: $(BUILD)/sim/files.f
	@mkdir -p $(PORT_RESET_DIR)
	@{ grep -vx 'tb/vmem_tb.sv' $(BUILD)/sim/files.f; printf '%s\n' $(PORT_RESET_BENCH); } > $(PORT_RESET_DIR)/rtl.f
	$(call patched_rtl,port-reset-check,$(PORT_RESET_DIR)/bad,tests/cases/port_reset_ring_first.patch,rtl/vmem_ring.sv,$(PORT_RESET_DIR)/rtl.f,$(PORT_RESET_DIR)/bad.f)
	$(call check_bad_run,port-reset-check,$(PORT_RESET_DIR)/bad.log,-f $(PORT_RESET_DIR)/bad.f --top vmem_port_reset_tb,PORT RESET PASS,PORT RESET FAIL)
	@grep -q 'ring: .*ring_out_first 1' $(PORT_RESET_DIR)/bad.log \
	  || { echo "port-reset-check: the bad case failed, but not on ring_out_first"; echo "port-reset-check: FAIL"; exit 1; }
	$(call check_run,port-reset-check,$(PORT_RESET_DIR)/rtl.log,-f $(PORT_RESET_DIR)/rtl.f --top vmem_port_reset_tb,PORT RESET PASS)
	@grep '^port reset:' $(PORT_RESET_DIR)/rtl.log
	@echo "port-reset-check: PASS"

port-reset-netlist:
	$(call check_netlist,$(PORT_RESET_DIR)/netlist,port-reset-netlist)
	$(call check_list,$(PORT_RESET_DIR)/netlist/files.list,$(PORT_RESET_DIR)/netlist/netlist.v,$(PORT_RESET_BENCH))
	$(call check_run,port-reset-netlist,$(PORT_RESET_DIR)/netlist/run.log,-f $(PORT_RESET_DIR)/netlist/files.list --top vmem_port_reset_tb,PORT RESET PASS)
	@grep '^port reset:' $(PORT_RESET_DIR)/netlist/run.log
	@echo "port-reset-netlist: PASS"

# Response lanes clocked only in the passes that serve them, on the RTL
# The check is bound to the reorder register in the locked bench's workload
# run. The bad case lets lane 5's gate open without read_valid
# (tests/cases/lane_clock_read_valid.patch), a change that the locked
# bench's mutants leave alive.
LANE_CLOCK_DIR = $(CHECK_DIR)/lane_clock
LANE_CLOCK_ARGS = --top vmem_tb +test=workload +period_ns=8.333

lane-clock-check: $(BUILD)/sim/files.f
	@mkdir -p $(LANE_CLOCK_DIR)
	@{ cat $(BUILD)/sim/files.f; echo tests/gates/vmem_lane_clock_check.sv; } > $(LANE_CLOCK_DIR)/files.f
	$(call patched_rtl,lane-clock-check,$(LANE_CLOCK_DIR)/bad,tests/cases/lane_clock_read_valid.patch,rtl/vmem_reorder.sv,$(LANE_CLOCK_DIR)/files.f,$(LANE_CLOCK_DIR)/bad.f)
	$(call check_bad_bound,lane-clock-check,$(LANE_CLOCK_DIR)/bad.log,-f $(LANE_CLOCK_DIR)/bad.f $(LANE_CLOCK_ARGS),clocked outside a pass that serves it)
	@echo "lane-clock-check: workload started, log in $(LANE_CLOCK_DIR)/workload.log"
	@if $(CHECK_SIM) -f $(LANE_CLOCK_DIR)/files.f $(LANE_CLOCK_ARGS) > $(LANE_CLOCK_DIR)/workload.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(LANE_CLOCK_DIR)/workload.log \
	    && grep -qE '^lane clock check: [1-9][0-9]* lane clock edges judged' $(LANE_CLOCK_DIR)/workload.log; then \
	  grep '^lane clock check:' $(LANE_CLOCK_DIR)/workload.log; echo "lane-clock-check: PASS"; \
	else \
	  grep -v 'names an instance and a net' $(LANE_CLOCK_DIR)/workload.log | tail -20; echo "lane-clock-check: FAIL"; exit 1; \
	fi
