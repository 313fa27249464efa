# ====================================================================
# test_points.mk  SRAM test point checks
# ====================================================================

TEST_POINTS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TEST_POINTS_BUILD ?= $(abspath $(TEST_POINTS_DIR)/../build/test_points)

# ------------------------------------------------------------------
# Observation trees in the synthesized netlist
# ------------------------------------------------------------------

OBS_TREES_NETLIST ?= $(FLOW_NETLIST)
OBS_TREES = python3 $(TEST_POINTS_DIR)/obs_trees.py --hold u_core.u_test_port.scan_mode \
            $(addprefix --lib ,$(SLOW_CELL_LIB) $(SLOW_PAD_LIBS) $(SLOW_MACRO_LIBS))

.PHONY: obs_trees obs_trees_control

obs_trees: $(OBS_TREES_NETLIST)
	mkdir -p $(TEST_POINTS_BUILD)
	set -o pipefail; $(OBS_TREES) --netlist $(OBS_TREES_NETLIST) | tee $(TEST_POINTS_BUILD)/obs_trees.txt | tail -1

# A copy of the netlist in which one input of u_bank[0]'s tree 2 is moved
# from din[2] to wen. That tree already takes A_REN, so wen would cancel,
# and the check must fail on it.
OBS_TREES_BAD = $(TEST_POINTS_BUILD)/obs_trees_bad.v

obs_trees_control: $(OBS_TREES_NETLIST)
	mkdir -p $(TEST_POINTS_BUILD)
	perl -0pe 's/(sg13g2_xn?or2_\d+ [^(]*\((?:\s*\.\w+\([^()]*\),)*?\s*\.[AB]\()\\u_core\.u_correlator\.g_write\[0\]\.entry_q\[2\] \)/$$1\\u_core.u_correlator.bank_wen[0] )/' \
	  $(OBS_TREES_NETLIST) > $(OBS_TREES_BAD)
	! cmp -s $(OBS_TREES_NETLIST) $(OBS_TREES_BAD)
	$(OBS_TREES) --netlist $(OBS_TREES_BAD) > $(TEST_POINTS_BUILD)/obs_trees_control.txt; \
	  status=$$?; grep "^ERROR\|FAIL" $(TEST_POINTS_BUILD)/obs_trees_control.txt; \
	  test $$status -eq 1 && grep -q "u_bank\[0\]\.obs\[2\] cancels" $(TEST_POINTS_BUILD)/obs_trees_control.txt
