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

.PHONY: obs_trees obs_trees_control obs_trees_routed

obs_trees: $(OBS_TREES_NETLIST)
	mkdir -p $(TEST_POINTS_BUILD)
	set -o pipefail; $(OBS_TREES) --netlist $(OBS_TREES_NETLIST) | tee $(TEST_POINTS_BUILD)/obs_trees.txt | tail -1

# The routed netlist, where the layout has moved each tree input down to
# the net at the macro pin
obs_trees_routed:
	$(MAKE) --no-print-directory $(LAYOUT_NETLIST)
	$(MAKE) --no-print-directory obs_trees OBS_TREES_NETLIST=$(LAYOUT_NETLIST) \
	  TEST_POINTS_BUILD=$(TEST_POINTS_BUILD)/routed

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

# ------------------------------------------------------------------
# RTL against the RTL of release 1.2
# ------------------------------------------------------------------

# The proof holds the test port's scan_mode at 0 in both designs and
# must end with every point proved. The control leaves it free and must
# fail on every bit of the 11 read capture registers q (672 bits).
RTL_EQUIV_RELEASE ?= 9268a32
RTL_EQUIV_BUILD    = $(TEST_POINTS_BUILD)/rtl_equiv
RTL_EQUIV_GOLD     = $(RTL_EQUIV_BUILD)/release
RTL_EQUIV_Q_BITS   = 672
RTL_EQUIV_Q_NAMES  = '^ *Unproven .*: \\u_core\.u_(bank\[[0-7]\]|hit\[[01]\]|pulse)\.q_gold '

RTL_EQUIV = TMPDIR=/tmp EQUIV_TOP=$(DESIGN_TOP) \
            EQUIV_LIBS="$(SLOW_CELL_LIB) $(SLOW_PAD_LIBS) $(SLOW_MACRO_LIBS)" \
            EQUIV_GOLD="$$(git -C $(PROJECT_DIR) show $(RTL_EQUIV_RELEASE):design.json | jq -r '.files[]' \
                          | xargs -n1 basename | sed 's|^|$(RTL_EQUIV_GOLD)/|' | tr '\n' ' ')" \
            EQUIV_GATE="$(RTL_FILES)" \
            timeout --kill-after=30 600 yosys -q -c $(TEST_POINTS_DIR)/rtl_equiv.tcl

.PHONY: rtl_equiv

rtl_equiv:
	rm -rf $(RTL_EQUIV_BUILD)
	mkdir -p $(RTL_EQUIV_GOLD)
	for file in $$(git -C $(PROJECT_DIR) show $(RTL_EQUIV_RELEASE):design.json | jq -r '.files[]'); do \
	  git -C $(PROJECT_DIR) show $(RTL_EQUIV_RELEASE):$$file > $(RTL_EQUIV_GOLD)/$$(basename $$file) || exit 1; \
	done
	EQUIV_HOLD=u_core.u_test_port.scan_mode EQUIV_INDUCT=1 EQUIV_REPORT=$(RTL_EQUIV_BUILD)/proof.txt \
	  $(RTL_EQUIV) -l $(RTL_EQUIV_BUILD)/proof.log > /dev/null \
	  || { tail -5 $(RTL_EQUIV_BUILD)/proof.log; exit 1; }
	grep -A2 "^Found .* \$$equiv cells" $(RTL_EQUIV_BUILD)/proof.txt
	grep -q "Equivalence successfully proven" $(RTL_EQUIV_BUILD)/proof.txt
	EQUIV_HOLD= EQUIV_INDUCT=0 EQUIV_REPORT=$(RTL_EQUIV_BUILD)/control.txt \
	  $(RTL_EQUIV) -l $(RTL_EQUIV_BUILD)/control.log > /dev/null \
	  || { tail -5 $(RTL_EQUIV_BUILD)/control.log; exit 1; }
	grep -A1 "^Found .* \$$equiv cells" $(RTL_EQUIV_BUILD)/control.txt
	! grep -q "Equivalence successfully proven" $(RTL_EQUIV_BUILD)/control.txt
	bits=$$(grep -Ec $(RTL_EQUIV_Q_NAMES) $(RTL_EQUIV_BUILD)/control.txt); \
	  echo "control: $$bits of $(RTL_EQUIV_Q_BITS) bits of q differ"; test $$bits -eq $(RTL_EQUIV_Q_BITS)
