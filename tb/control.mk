# ====================================================================
# control.mk  Restart cases on the RTL before the queue's read hold
# ====================================================================

BENCH_CONTROL_COMMIT = fd3a1fd
BENCH_CONTROL_DIR    = $(PROJECT_DIR)/build/bench_control
BENCH_CONTROL_COPY   = $(BENCH_CONTROL_DIR)/copy
BENCH_CONTROL_FAULTS = restart_10 restart_14
BENCH_CONTROL_TESTS  = basic edges resets

# ------------------------------------------------------------------
# Control run
# ------------------------------------------------------------------

# The copy holds the RTL and design.json of that commit with the current
# testbench, model and cases. Each restart case runs alone and must fail,
# and each test must pass. A case fails as expected only where the
# testbench printed its own FAIL line for it, so a run that cannot start,
# a compile error or a time-out is never taken for a caught fault. The
# queue's overrun assertion fires in both cases there. The simulator
# reports it and runs on, and the verdict comes from the reports and
# counters alone, because the testbench does not reach into the design.
# A simulator that stopped at the assertion would leave no FAIL line, so
# the control would fail.

.PHONY: bench_control

bench_control:
	$(if $(RTL_SIM),,$(error RTL_SIM, the RTL simulation command, is not set))
	$(if $(CHECKS_MODELS),,$(error CHECKS_MODELS, the kit's simulation models, is not set))
	rm -rf $(BENCH_CONTROL_DIR)
	mkdir -p $(BENCH_CONTROL_COPY)/tb $(BENCH_CONTROL_COPY)/tests
	git -C $(PROJECT_DIR) show $(BENCH_CONTROL_COMMIT):design.json > $(BENCH_CONTROL_COPY)/design.json
	for file in $$(jq -r '.files[]' $(BENCH_CONTROL_COPY)/design.json); do \
	  mkdir -p $(BENCH_CONTROL_COPY)/$$(dirname $$file); \
	  git -C $(PROJECT_DIR) show $(BENCH_CONTROL_COMMIT):$$file > $(BENCH_CONTROL_COPY)/$$file || exit 1; \
	done
	cp $(PROJECT_DIR)/tb/wantage_pex_tb.sv $(BENCH_CONTROL_COPY)/tb/
	cp -r $(PROJECT_DIR)/model $(BENCH_CONTROL_COPY)/
	cp -r $(PROJECT_DIR)/tests/cases $(BENCH_CONTROL_COPY)/tests/
	cd $(BENCH_CONTROL_COPY) && python3 model/scenarios.py --check $(BENCH_CONTROL_FAULTS) $(BENCH_CONTROL_TESTS)
	{ printf '%s\n' $(CHECKS_MODELS); \
	  jq -r --arg copy $(BENCH_CONTROL_COPY)/ '.files[] | $$copy + .' $(BENCH_CONTROL_COPY)/design.json; \
	  echo $(BENCH_CONTROL_COPY)/tb/wantage_pex_tb.sv; } > $(BENCH_CONTROL_DIR)/bench.f
	cd $(BENCH_CONTROL_COPY) || exit 1; wrong=0; \
	for run in $(BENCH_CONTROL_FAULTS) $(BENCH_CONTROL_TESTS); do \
	  case $$run in \
	    restart_*) plusargs="+test=restart +case=$$run"; expected=FAIL ;; \
	    *)         plusargs="+test=$$run"; expected=PASS ;; \
	  esac; \
	  log=$(BENCH_CONTROL_DIR)/$$run.log; \
	  start=$$(date +%s); \
	  $(CHECKS_TIMEOUT) 600 $(call RTL_SIM,$(BENCH_CONTROL_DIR)/bench.f,wantage_pex_tb,$$plusargs) > $$log 2>&1; \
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
	if test $$wrong -eq 0; then echo "control: $(BENCH_CONTROL_FAULTS) fail and $(BENCH_CONTROL_TESTS) pass at $(BENCH_CONTROL_COMMIT)"; \
	else echo "control: $(BENCH_CONTROL_FAULTS) did not fail, or $(BENCH_CONTROL_TESTS) did not pass, at $(BENCH_CONTROL_COMMIT)"; fi; \
	exit $$wrong
