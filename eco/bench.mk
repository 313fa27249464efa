# ====================================================================
# bench.mk  Overflow testbench runs of release 1.4 and their control
# ====================================================================

ECO_BENCH_DIR   = $(ECO_BUILD)/bench
ECO_BENCH_TOP   = wantage_pex_tb
ECO_BENCH_TESTS = basic edges resets
ECO_OVERFLOW    = overflow_counter overflow_ring overflow_burst \
                  overflow_smp_running overflow_smp_stopped \
                  overflow_core_running overflow_core_stopped \
                  overflow_rst_n_running overflow_rst_n_stopped

# Cases that release 1.3 must fail, and only these
ECO_FAULTS = overflow_counter overflow_ring overflow_burst

# $(call eco_bench_list,COPY,FILE) writes the file list of a copy: the
# kit's models, the copy's RTL and its testbench
define eco_bench_list
	$(if $(RTL_SIM),,$(error RTL_SIM, the RTL simulation command, is not set))
	$(if $(CHECKS_MODELS),,$(error CHECKS_MODELS, the kit's simulation models, is not set))
	mkdir -p $(dir $(2))
	{ printf '%s\n' $(CHECKS_MODELS); \
	  jq -r --arg copy $(1)/ '.files[] | $$copy + .' $(1)/design.json; \
	  echo $(1)/tb/wantage_pex_tb.sv; } > $(2)
endef

# $(call eco_bench_run,COPY,FILE LIST,LOG,PLUSARGS) runs the testbench once
# from the copy's root, so that its case files are found. The shell
# variable verdict is PASS on exit 0 with BENCH PASS as the verdict.
eco_bench_run = $(CHECKS_TIMEOUT) 600 $(call RTL_SIM,$(2),$(ECO_BENCH_TOP),$(4)) > $(3) 2>&1; \
  status=$$?; verdict=FAIL; \
  if test $$status -eq 0 && grep -qx "BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3); then \
    verdict=PASS; fi

# ------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------

# The overflow run holds every case and prints one line for each
ECO_SRC_RUNS = $(ECO_BENCH_DIR)/src

.PHONY: eco_bench eco_bench_control

eco_bench: $(ECO_SRC)/design.json
	rm -rf $(ECO_SRC_RUNS)
	$(call eco_bench_list,$(ECO_SRC),$(ECO_SRC_RUNS)/bench.f)
	cd $(ECO_SRC) || exit 1; failed=0; \
	for run in overflow $(ECO_BENCH_TESTS); do \
	  start=$$(date +%s); \
	  $(call eco_bench_run,$(ECO_SRC),$(ECO_SRC_RUNS)/bench.f,$(ECO_SRC_RUNS)/$$run.log,+test=$$run); \
	  echo "$$run: $$verdict, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  test "$$verdict" = PASS || failed=1; \
	done; \
	grep -h "^SUBCASE" $(ECO_SRC_RUNS)/overflow.log; \
	for name in $(ECO_OVERFLOW); do \
	  grep -q "^SUBCASE $$name PASS" $(ECO_SRC_RUNS)/overflow.log \
	    || { echo "$$name did not pass"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# Control on release 1.3
# ------------------------------------------------------------------

# Each overflow case runs alone. A fault case fails as expected only where
# the testbench ran it to its own FAIL line, so a run that cannot start is
# never taken for a caught fault.
ECO_BASE_RUNS = $(ECO_BENCH_DIR)/bench_base

eco_bench_control: $(ECO_BENCH_BASE)/design.json
	rm -rf $(ECO_BASE_RUNS)
	$(call eco_bench_list,$(ECO_BENCH_BASE),$(ECO_BASE_RUNS)/bench.f)
	cd $(ECO_BENCH_BASE) || exit 1; wrong=0; \
	for run in $(ECO_OVERFLOW) $(ECO_BENCH_TESTS); do \
	  case $$run in \
	    overflow_*) plusargs="+test=overflow +case=$$run" ;; \
	    *)          plusargs="+test=$$run" ;; \
	  esac; \
	  start=$$(date +%s); \
	  $(call eco_bench_run,$(ECO_BENCH_BASE),$(ECO_BASE_RUNS)/bench.f,$(ECO_BASE_RUNS)/$$run.log,$$plusargs); \
	  expected=PASS; \
	  case " $(ECO_FAULTS) " in *" $$run "*) expected=FAIL ;; esac; \
	  if test "$$verdict" = FAIL && ! grep -q "^SUBCASE $$run FAIL" $(ECO_BASE_RUNS)/$$run.log; then \
	    case $$run in overflow_*) verdict="FAIL without its case verdict" ;; esac; \
	  fi; \
	  echo "$$run: $$verdict, expected $$expected, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if test "$$verdict" = FAIL; then \
	    grep -E "^(ERROR|unexpected report|missing report)" $(ECO_BASE_RUNS)/$$run.log | head -10; fi; \
	  test "$$verdict" = $$expected || wrong=1; \
	done; \
	if test $$wrong -eq 0; then echo "control: exactly $(ECO_FAULTS) fail on release 1.3"; \
	else echo "control: release 1.3 did not fail exactly $(ECO_FAULTS)"; fi; \
	exit $$wrong
