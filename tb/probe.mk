# ====================================================================
# probe.mk  Testbench runs with the SRAM test point probe
# ====================================================================

PROBE_DIR   = build/probe
PROBE_BENCH = tb/wantage_pex_tb.sv tb/wantage_pex_probe.sv
PROBE_ARGS  = +test=testpoints +period_ns=8.696

# $(call probe_run,NAME,RTL files) runs the testpoints run with the probe
# bound in, from the project's root so that the case files are found
define probe_run
	$(if $(RTL_SIM),,$(error RTL_SIM, the RTL simulation command, is not set))
	$(if $(CHECKS_MODELS),,$(error CHECKS_MODELS, the kit's simulation models, is not set))
	mkdir -p $(PROBE_DIR)
	printf '%s\n' $(CHECKS_MODELS) $(2) $(PROBE_BENCH) > $(PROBE_DIR)/$(1).f
	$(CHECKS_TIMEOUT) 600 $(call RTL_SIM,$(PROBE_DIR)/$(1).f,wantage_pex_tb,$(PROBE_ARGS)) \
	  > $(PROBE_DIR)/$(1).log 2>&1; echo $$? > $(PROBE_DIR)/$(1).status
	grep -E "^(testpoints|ERROR|BENCH)" $(PROBE_DIR)/$(1).log
endef

# A run passes on exit 0 with BENCH PASS as its verdict
probe_passed = test "$$(cat $(PROBE_DIR)/$(1).status)" -eq 0 && grep -qx "BENCH PASS" $(PROBE_DIR)/$(1).log \
               && ! grep -q "BENCH FAIL" $(PROBE_DIR)/$(1).log

.PHONY: bench_probe bench_probe_control

bench_probe:
	$(call probe_run,testpoints,$(CHECKS_RTL))
	$(call probe_passed,testpoints)

# A copy of the RTL whose 512x64 wrapper leaves A_ADDR[6] (bit 70 of the
# observed vector) out of tree 10. The probe must stop on obs of every
# such wrapper.
PROBE_BAD = $(PROBE_DIR)/control

bench_probe_control:
	rm -rf $(PROBE_BAD)
	mkdir -p $(PROBE_BAD)
	cp $(CHECKS_RTL) $(PROBE_BAD)/
	sed -i 's/compacted\[i % TREES\] ^= observed\[i\];/compacted[i % TREES] ^= observed[i] \& (i != 70);/' \
	  $(PROBE_BAD)/sram_512x64.sv
	! cmp -s rtl/sram_512x64.sv $(PROBE_BAD)/sram_512x64.sv
	$(call probe_run,control,$(addprefix $(PROBE_BAD)/,$(notdir $(CHECKS_RTL))))
	! { $(call probe_passed,control); }
	grep -Eq "^ERROR .* u_(bank|hit)\[[0-9]\] obs [0-9a-f]+, expected [0-9a-f]+" $(PROBE_DIR)/control.log
