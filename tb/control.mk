# ====================================================================
# control.mk  Restart cases on the RTL before their fixes
# ====================================================================

BENCH_CONTROL_DIR = $(PROJECT_DIR)/build/bench_control

# Each control names a commit, the restart cases that must fail on its
# RTL and the runs that must pass there. A name restart_* runs as that
# case of the restart run alone, any other name as a whole test.

# Before the word queue's read hold
QUEUE_CONTROL_COMMIT = fd3a1fd
QUEUE_CONTROL_FAULTS = restart_10 restart_14
QUEUE_CONTROL_PASSES = basic edges resets

# Before the sample FIFO took a run of drops inside a clk_core hold to
# the core. A drop in the second of two close holds then goes uncounted,
# and each phase reports its reply at range 465 with FIFO_OVERFLOW at 0.
FIFO_CONTROL_PHASES = 00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15
FIFO_CONTROL_COMMIT = ba335bb
FIFO_CONTROL_FAULTS = $(addprefix restart_twice_,$(FIFO_CONTROL_PHASES))
FIFO_CONTROL_PASSES = restart_10 restart_14

# ------------------------------------------------------------------
# Control runs
# ------------------------------------------------------------------

# The copy holds the RTL and design.json of the commit with the current
# testbench, model and cases. Each restart case runs alone. A case fails
# as expected only where the testbench printed its own FAIL line for it,
# so a run that cannot start, a compile error or a time-out is never
# taken for a caught fault. At fd3a1fd the queue's overrun assertion
# fires in both cases. The simulator reports it and runs on, and the
# verdict comes from the reports and counters alone, because the
# testbench does not reach into the design. A simulator that stopped at
# the assertion would leave no FAIL line, so the control would fail.

# $(call bench_control_run,commit,faults,passes)
define bench_control_run
	rm -rf $(BENCH_CONTROL_DIR)/$(1)
	mkdir -p $(BENCH_CONTROL_DIR)/$(1)/copy/tb $(BENCH_CONTROL_DIR)/$(1)/copy/tests
	git -C $(PROJECT_DIR) show $(1):design.json > $(BENCH_CONTROL_DIR)/$(1)/copy/design.json
	for file in $$(jq -r '.files[]' $(BENCH_CONTROL_DIR)/$(1)/copy/design.json); do \
	  mkdir -p $(BENCH_CONTROL_DIR)/$(1)/copy/$$(dirname $$file); \
	  git -C $(PROJECT_DIR) show $(1):$$file > $(BENCH_CONTROL_DIR)/$(1)/copy/$$file || exit 1; \
	done
	cp $(PROJECT_DIR)/tb/wantage_pex_tb.sv $(BENCH_CONTROL_DIR)/$(1)/copy/tb/
	cp -r $(PROJECT_DIR)/model $(BENCH_CONTROL_DIR)/$(1)/copy/
	cp -r $(PROJECT_DIR)/tests/cases $(BENCH_CONTROL_DIR)/$(1)/copy/tests/
	cd $(BENCH_CONTROL_DIR)/$(1)/copy && python3 model/scenarios.py --check $(2) $(3)
	{ printf '%s\n' $(CHECKS_MODELS); \
	  jq -r --arg copy $(BENCH_CONTROL_DIR)/$(1)/copy/ '.files[] | $$copy + .' $(BENCH_CONTROL_DIR)/$(1)/copy/design.json; \
	  echo $(BENCH_CONTROL_DIR)/$(1)/copy/tb/wantage_pex_tb.sv; } > $(BENCH_CONTROL_DIR)/$(1)/bench.f
	cd $(BENCH_CONTROL_DIR)/$(1)/copy || exit 1; wrong=0; \
	for run in $(2) $(3); do \
	  case $$run in \
	    restart_*) plusargs="+test=restart +case=$$run" ;; \
	    *)         plusargs="+test=$$run" ;; \
	  esac; \
	  expected=PASS; \
	  for fault in $(2); do test $$run = $$fault && expected=FAIL; done; \
	  log=$(BENCH_CONTROL_DIR)/$(1)/$$run.log; \
	  start=$$(date +%s); \
	  $(CHECKS_TIMEOUT) 600 $(call RTL_SIM,$(BENCH_CONTROL_DIR)/$(1)/bench.f,wantage_pex_tb,$$plusargs) > $$log 2>&1; \
	  status=$$?; verdict=FAIL; \
	  if test $$status -eq 0 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=PASS; \
	  elif test $$expected = FAIL && ! grep -q "^SUBCASE $$run FAIL" $$log; then \
	    verdict="FAIL without its case verdict"; \
	  fi; \
	  echo "$$run: $$verdict, expected $$expected, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  grep -E "^ERROR [0-9]" $$log | head -5; \
	  grep "^SUBCASE" $$log; \
	  test "$$verdict" = $$expected || wrong=1; \
	done; \
	if test $$wrong -eq 0; then echo "control: $(2) fail and $(3) pass at $(1)"; \
	else echo "control: $(2) did not fail, or $(3) did not pass, at $(1)"; fi; \
	exit $$wrong
endef

.PHONY: bench_control

bench_control:
	$(if $(RTL_SIM),,$(error RTL_SIM, the RTL simulation command, is not set))
	$(if $(CHECKS_MODELS),,$(error CHECKS_MODELS, the kit's simulation models, is not set))
	rm -rf $(BENCH_CONTROL_DIR)
	$(call bench_control_run,$(QUEUE_CONTROL_COMMIT),$(QUEUE_CONTROL_FAULTS),$(QUEUE_CONTROL_PASSES))
	$(call bench_control_run,$(FIFO_CONTROL_COMMIT),$(FIFO_CONTROL_FAULTS),$(FIFO_CONTROL_PASSES))
