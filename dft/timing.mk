# ====================================================================
# timing.mk  Tester timing of the scan capture procedure
# ====================================================================

TESTER_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/timing
TESTER_BUILD    = $(CHECKS_BUILD)/tester_timing
TESTER_SDC     ?= $(CHECKS_ROOT)/constraints/tester/capture.sdc
TESTER_CORNERS  = slow fast
TESTER_THREADS ?= 4

# Scan flops and clock gates as the design facts give them. The netlist
# must hold exactly these, and the timing must reach one SCE pin on each.
TESTER_SCAN_FLOPS  ?= 8616
TESTER_CLOCK_GATES ?= 82

# $(call tester_corner,CORNER) times one corner on the sign-off
# extraction with the kit's Liberty and sets failed=1 unless it passes
define tester_corner
	spef="$(call signoff_file,parasitics/*$(CORNER_$(1)_NAME)*.spef)"; log=$(TESTER_BUILD)/$(1).log; \
	if test -z "$$spef"; then \
	  echo "TESTER_TIMING $(1) FAIL  no sign-off extraction under $(CHECKS_SIGNOFF)"; failed=1; \
	else \
	  SECONDS=0; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) CORNER=$(1) CORNER_LIBS="$(CORNER_$(1)_LIBS)" \
	  CORNER_SPEF=$$spef TESTER_SDC=$(TESTER_SDC) NETLIST_SCAN_FLOPS=$$flops NETLIST_CLOCK_GATES=$$gates \
	    $(CHECKS_TIMEOUT) 900 openroad -no_init -threads $(TESTER_THREADS) -exit \
	    $(TESTER_DIR)/scan_enable_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(TESTER_TIMING|Error)" $$log; \
	  if ! grep -q "^TESTER_TIMING $(1) PASS$$" $$log || test $$status -ne 0; then \
	    grep -q "^TESTER_TIMING $(1) FAIL$$" $$log || echo "TESTER_TIMING $(1) FAIL  no verdict, exit $$status"; \
	    failed=1; \
	  fi; \
	  echo "tester_timing $(1): $$SECONDS s, log $$log"; \
	fi;
endef

.PHONY: tester_timing

tester_timing: $(LAYOUT_NETLIST)
	mkdir -p $(TESTER_BUILD)
	failed=0; \
	flops=$$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' $(LAYOUT_NETLIST)); \
	gates=$$(grep -cE '^ *sg13g2_slgcp_[0-9]+ ' $(LAYOUT_NETLIST)); \
	echo "TESTER_TIMING netlist $$flops scan flops, $$gates clock gates, design facts $(TESTER_SCAN_FLOPS) and $(TESTER_CLOCK_GATES)"; \
	if test "$$flops" != "$(TESTER_SCAN_FLOPS)" || test "$$gates" != "$(TESTER_CLOCK_GATES)"; then \
	  echo "TESTER_TIMING netlist FAIL  scan flops or clock gates differ from the design facts"; failed=1; \
	fi; \
	$(foreach corner,$(TESTER_CORNERS),$(call tester_corner,$(corner))) \
	exit $$failed
