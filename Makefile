# ====================================================================
# Makefile  Wantage-PEX build, checks and hand-off views
# ====================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := place

SIGNOFF_CONFIG ?= signoff/wantage_pex.toml
SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT    = build/signoff

include flow/flow.mk
-include flow/scan.mk
-include scripts/test_points.mk
-include scripts/decap/decap.mk
-include scripts/checks.mk
-include $(sort $(wildcard dft/*.mk))

# ------------------------------------------------------------------
# Reference model cases
# ------------------------------------------------------------------

.PHONY: cases check_cases

cases:
	python3 model/scenarios.py

check_cases:
	python3 model/scenarios.py --check

# ------------------------------------------------------------------
# Function checks of the sign-off command
# ------------------------------------------------------------------

.PHONY: bench early ci

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function

# The probe of the SRAM test points reaches inside the design, which the
# sign-off's benches must not, so it runs apart in the simulator
-include tb/probe.mk

# The word queue cases against the RTL before the queue's read hold
-include tb/control.mk

# The placement stage writes its DEF beside the database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.def \
	  --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The function checks, the test point probe, the word queue cases'
# control run, the pattern generator's known answer, the flow through
# placement, the equivalence of its netlist, the observation trees, early
# sign-off of all four modes, the floorplan check, the scan chain check
# and the control of the TopMetal2 space check
ci: check_cases bench bench_probe bench_control atpg_check place equiv obs_trees obs_trees_control early \
    check_floorplan scan_check tm2_space_control
