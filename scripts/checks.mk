# ====================================================================
# checks.mk  Reset, supply drop, clock tree and BIST checks
# ====================================================================

CHECKS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT    := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
CHECKS_THREADS ?= 2

# A time-out is a failure like any other
CHECKS_TIMEOUT = timeout --kill-after=30

# ------------------------------------------------------------------
# Layout and kit views
# ------------------------------------------------------------------

# The final layout is the DEF that the sign-off reads
CHECKS_CONFIG ?= $(CHECKS_ROOT)/signoff/wantage_pex.toml
ifndef LAYOUT_DEF
LAYOUT_DEF := $(CHECKS_ROOT)/$(shell python3 -c 'import tomllib, sys; \
                print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' $(CHECKS_CONFIG))
endif

ifndef LAYOUT_GDS
LAYOUT_GDS := $(CHECKS_ROOT)/$(shell python3 -c 'import tomllib, sys; \
                print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' $(CHECKS_CONFIG))
endif

CHECKS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

LAYOUT_LEFS = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef \
              $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lef/$(m).lef) \
              $(CHECKS_PLATFORM)/lef/sg13g2_io.lef \
              $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef

# Liberty of each corner, as the sign-off names them
corner_libs = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
              $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
              $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lib/$(m)_$(3).lib)

CORNER_slow_NAME = slow_1p08V_125C
CORNER_typ_NAME  = typ_1p20V_25C
CORNER_fast_NAME = fast_1p32V_m40C
CORNER_slow_LIBS = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
CORNER_typ_LIBS  = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
CORNER_fast_LIBS = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Newest file of the sign-off's output that matches a pattern, from any
# run or from the one that CHECKS_SIGNOFF_RUN names
CHECKS_SIGNOFF_RUN ?= *
signoff_file = $(firstword $(shell ls -t $(CHECKS_SIGNOFF)/$(CHECKS_SIGNOFF_RUN)/$(1) 2>/dev/null))

CHECKS_OPENROAD = $(CHECKS_TIMEOUT) $(1) openroad -no_init -threads $(CHECKS_THREADS) -exit

# ------------------------------------------------------------------
# Simulations of the RTL and of the layout's netlist
# ------------------------------------------------------------------

ifndef CHECKS_RTL
CHECKS_RTL := $(addprefix $(CHECKS_ROOT)/,$(shell jq -r '.files[]' $(CHECKS_ROOT)/design.json))
endif
CHECKS_MODELS  = $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(m).v) \
                 $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v
LAYOUT_NETLIST ?= $(CHECKS_BUILD)/netlist/wantage_pex.v

$(LAYOUT_NETLIST): $(LAYOUT_DEF) $(CHECKS_DIR)/xstate_netlist.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$@ \
	  $(call CHECKS_OPENROAD,600) $(CHECKS_DIR)/xstate_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(dir $@)netlist.log; exit 1; }

# GATE_SIM comes from the tool settings: file list, top, run arguments.
# $(call checks_sim,FOLDER,RUN,FILES,TOP,PLUSARGS,PREFIX,PASSED) prints
# the lines that start with PREFIX, and passes when the simulation exits
# 0 and prints a line that starts with PASSED.
define checks_sim
	$(if $(GATE_SIM),,$(error GATE_SIM, the netlist simulation command, is not set))
	mkdir -p $(1)
	printf '%s\n' $(CHECKS_MODELS) $(3) > $(1)/$(2).f
	set -o pipefail; cd $(1) && \
	  $(CHECKS_TIMEOUT) 900 $(call GATE_SIM,$(1)/$(2).f,$(4),$(5)) > $(2).log 2>&1; \
	  status=$$?; grep -E "^$(6)" $(2).log; \
	  test $$status -eq 0 && grep -q "^$(7)" $(2).log \
	  || { echo "$(2): failed, exit $$status, see $(1)/$(2).log"; exit 1; }
endef

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

XSTATE_DIR = $(CHECKS_BUILD)/xstate
XSTATE_TB  = $(CHECKS_DIR)/xstate_tb.sv

# ------------------------------------------------------------------
# March C- on the netlist
# ------------------------------------------------------------------

# The sign-off's gate-level result is the one that counts. The own run
# gives an early result on any layout and the activity of the BIST load.
BIST_DIR = $(CHECKS_BUILD)/bist_netlist
BIST_TB  = $(CHECKS_DIR)/bist_netlist_tb.sv
BIST_VCD = $(BIST_DIR)/activity.vcd

$(BIST_VCD): $(LAYOUT_NETLIST) $(BIST_TB)
	$(call checks_sim,$(BIST_DIR),activity,$(LAYOUT_NETLIST) $(BIST_TB),bist_netlist_tb,\
	  +activity=$@.part,BIST_NETLIST,BIST_NETLIST activity recorded)
	mv $@.part $@

# ------------------------------------------------------------------
# Timed runs on the routed layout's delays
# ------------------------------------------------------------------

# Each corner's delays come from the sign-off extraction at that corner,
# in one file for the reset and March C- runs and one for the shift
SDF_DIR       = $(CHECKS_BUILD)/sdf
TIMED_DIR     = $(CHECKS_BUILD)/timed
TIMED_CORNERS = slow fast

TIMED_slow_DELAYS = max
TIMED_fast_DELAYS = min

define sdf_rule
$(SDF_DIR)/$(1).sdf $(SDF_DIR)/$(1)_shift.sdf &: $(LAYOUT_DEF) $(CHECKS_DIR)/sdf_write.tcl $(2)
	mkdir -p $(SDF_DIR)
	test -n "$(2)" || { echo "SDF $(1): no sign-off extraction under $(CHECKS_SIGNOFF)"; exit 1; }
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) CORNER=$(1) CORNER_LIBS="$(CORNER_$(1)_LIBS)" \
	  CORNER_SPEF=$(2) SDF_FILE=$(SDF_DIR)/$(1).sdf SDF_SHIFT_FILE=$(SDF_DIR)/$(1)_shift.sdf \
	  $(call CHECKS_OPENROAD,900) $(CHECKS_DIR)/sdf_write.tcl > $(SDF_DIR)/$(1).log 2>&1 \
	  && grep -q "^SDF $(1) written" $(SDF_DIR)/$(1).log \
	  || { rm -f $(SDF_DIR)/$(1).sdf $(SDF_DIR)/$(1)_shift.sdf; tail -20 $(SDF_DIR)/$(1).log; exit 1; }
	grep "^SDF $(1) " $(SDF_DIR)/$(1).log
endef

$(foreach corner,$(TIMED_CORNERS),$(eval $(call sdf_rule,$(corner),$(strip \
  $(call signoff_file,parasitics/*$(CORNER_$(corner)_NAME)*.spef)))))

# GATE_SIM_TIMED and its two report filters come from the tool settings.
# $(call checks_timed,RUN,FILES,TOP,PLUSARGS,PREFIX,PASSED,SDF,FROM_NS)
# runs at every corner and passes where checks_sim would, every entry of
# the SDF file is applied, and no timing check fails from FROM_NS on.
# Checks before that fail while the netlist settles from unknown, and
# are counted apart.
define checks_timed
	$(if $(GATE_SIM_TIMED),,$(error GATE_SIM_TIMED, the timed netlist simulation command, is not set))
	mkdir -p $(TIMED_DIR)
	failed=0; for corner in $(TIMED_CORNERS); do \
	  run=$(1)_$$corner; sdf=$(SDF_DIR)/$${corner}$(7).sdf; \
	  case $$corner in slow) delays=$(TIMED_slow_DELAYS);; fast) delays=$(TIMED_fast_DELAYS);; \
	    *) echo "$(1) $$corner FAIL  no delay choice for this corner"; failed=1; continue;; esac; \
	  printf '%s\n' $(CHECKS_MODELS) $(2) > $(TIMED_DIR)/$$run.f; \
	  rm -f $(TIMED_DIR)/$$run.violations; SECONDS=0; \
	  ( cd $(TIMED_DIR) && $(CHECKS_TIMEOUT) 1800 $(call GATE_SIM_TIMED,$(TIMED_DIR)/$$run.f,$(3),$(4),$$sdf,$(3).dut,$$delays,$(TIMED_DIR)/$$run.violations) \
	    > $$run.log 2>&1 ); status=$$?; seconds=$$SECONDS; \
	  grep -E "^$(5)" $(TIMED_DIR)/$$run.log | sed "s/^/$$corner  /"; \
	  late=$$($(call GATE_SIM_VIOLATIONS,$(TIMED_DIR)/$$run.violations,$(TIMED_DIR)/$$run.log,$(8))); \
	  count=$$(printf '%s' "$$late" | grep -c .); \
	  all=$$(awk 'NR > 1' $(TIMED_DIR)/$$run.violations 2>/dev/null | wc -l); \
	  printf '%s\n' "$$late" | grep . | head -10 | sed "s/^/$$corner  timing check failed at /"; \
	  if test $$status -eq 0 && grep -q "^$(6)" $(TIMED_DIR)/$$run.log \
	     && $(call GATE_SIM_ANNOTATED,$(TIMED_DIR)/$$run.log) && test $$count -eq 0; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$(1) $$corner $$verdict  $$seconds s, exit $$status, $$count timing check failures from $(8) ns on, $$(($$all - $$count)) before, log $(TIMED_DIR)/$$run.log"; \
	done; exit $$failed
endef

# ------------------------------------------------------------------
# Cell views of the flow and the sign-off
# ------------------------------------------------------------------

# The flow and the sign-off time and cost the standard cells with the
# platform's Liberty, an older revision than the kit's, so the drop and
# the margins use that one to compare with them
signoff_libs = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
               $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
               $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lib/$(m)_$(3).lib)

SIGNOFF_slow_LIBS = $(call signoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
SIGNOFF_typ_LIBS  = $(call signoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
SIGNOFF_fast_LIBS = $(call signoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# ------------------------------------------------------------------
# Static drop at 1.25 times the larger load
# ------------------------------------------------------------------

# Both loads are costed here at the drop's corner: BIST with the own
# run's activity, the workload with the activity that the sign-off's
# simulation of the testbench recorded. The decap cells add the leakage
# that the decap deck measures.
IR_DIR          = $(CHECKS_BUILD)/ir_drop
IR_CORNER       = typ
IR_CORNER_VOLTS = 1.2
IR_BIST_TABLE   = $(IR_DIR)/bist_power.tsv
IR_WORK_TABLE   = $(IR_DIR)/workload_power.tsv
IR_WORK_ACTIVITY ?= $(or $(call signoff_file,activity/activity.tcl),$(CHECKS_SIGNOFF)/*/activity/activity.tcl)
IR_FEED         ?= pads

ir_power_env = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) \
               POWER_LIBS="$(SIGNOFF_$(IR_CORNER)_LIBS)" POWER_CORNER=$(CORNER_$(IR_CORNER)_NAME) \
               POWER_SPEF="$(call signoff_file,parasitics/*$(CORNER_$(IR_CORNER)_NAME)*.spef)" \
               RC_SETUP=$(CHECKS_PLATFORM)/setRC.tcl \
               DECAP_LEAKAGE=$(DECAP_TABLE) DECAP_CORNER=$(IR_CORNER)

ir_drop_env = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) IR_CORNER=$(CORNER_$(IR_CORNER)_NAME) \
              SUPPLY_VOLTS=$(IR_CORNER_VOLTS) IR_SCALE=1.25 IR_LIMIT_PCT=2.0 IR_FEED=$(IR_FEED) IR_OUT=$(IR_DIR) \
              IR_PADS="VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss" \
              IR_LOADS="bist $(IR_BIST_TABLE) workload $(IR_WORK_TABLE)"

# $(call ir_power,LOAD,SDC,ACTIVITY,TABLE,MORE) costs one load
define ir_power
	rm -f $(4)
	set -o pipefail; $(ir_power_env) POWER_LOAD=$(1) POWER_SDC=$(2) POWER_ACTIVITY="$(3)" POWER_TABLE=$(4) $(5) \
	  $(call CHECKS_OPENROAD,1800) $(CHECKS_DIR)/ir_drop_power.tcl 2>&1 \
	  | tee $(IR_DIR)/power_$(1).log | grep -E "^(LOAD_POWER|ERROR|Error)" \
	  || { echo "IR_LOAD  $(1) cannot be computed, see $(IR_DIR)/power_$(1).log"; rm -f $(4); }
endef

# ------------------------------------------------------------------
# Clock tree at every corner
# ------------------------------------------------------------------

CLOCK_DIR     = $(CHECKS_BUILD)/clock_tree
CLOCK_CORNERS = slow typ fast

clock_tree_env = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) \
                 CLOCK_SDC=$(CHECKS_ROOT)/constraints/func.sdc \
                 RCX_RULES=$(CHECKS_PLATFORM)/IHP_rcx_patterns.rules RC_SETUP=$(CHECKS_PLATFORM)/setRC.tcl \
                 INSERTION_LIMIT_NS=3.5 SKEW_LIMIT_NS=0.6

# ------------------------------------------------------------------
# Output pads and signal layers
# ------------------------------------------------------------------

# These stand in where the sign-off command judges the bond pads: it
# holds their cover cells to the on-chip slew limit and counts their
# port terminals on TopMetal2 as routing
BOARD_DIR = $(CHECKS_BUILD)/board_pads

board_pads_env = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) \
                 BOARD_SDC=$(CHECKS_ROOT)/constraints/func.sdc

# ------------------------------------------------------------------
# Slack margins by mode and corner
# ------------------------------------------------------------------

# A report, not a gate: it fails only where a session cannot read its
# inputs or ends early. Run it with -j 2 at most.
MARGIN_DIR     = $(CHECKS_BUILD)/timing_margin
MARGIN_MODES   = func shift capture bist
MARGIN_CORNERS = slow fast
MARGIN_NS      = 0.05
MARGIN_RUNS    = $(foreach m,$(MARGIN_MODES),$(foreach c,$(MARGIN_CORNERS),$(MARGIN_DIR)/$(m)_$(c).log))

margin_mode   = $(firstword $(subst _, ,$(1)))
margin_corner = $(lastword $(subst _, ,$(1)))

# ------------------------------------------------------------------
# TopMetal2 space beside wide lines
# ------------------------------------------------------------------

TM2_SPACE_DIR = $(CHECKS_BUILD)/tm2_space
TM2_SPACE     = $(CHECKS_TIMEOUT) 600 $(PYTHON_EXE) $(CHECKS_DIR)/tm2_space.py

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: checks xstate xstate_netlist bist_netlist_sim ir_drop clock_tree bist_netlist \
        board_pads signal_layers sdf xstate_netlist_timed bist_netlist_timed scan_shift_timed \
        timing_margin $(MARGIN_RUNS) tm2_space tm2_space_control

checks: xstate xstate_netlist bist_netlist_sim ir_drop clock_tree bist_netlist board_pads signal_layers \
        tm2_space xstate_netlist_timed bist_netlist_timed scan_shift_timed

xstate:
	$(call checks_sim,$(XSTATE_DIR),rtl,$(CHECKS_RTL) $(XSTATE_TB),xstate_tb,,XSTATE,XSTATE PASS)

xstate_netlist: $(LAYOUT_NETLIST)
	$(call checks_sim,$(XSTATE_DIR),netlist,$(LAYOUT_NETLIST) $(XSTATE_TB),xstate_tb,,XSTATE,XSTATE PASS)

bist_netlist_sim: $(LAYOUT_NETLIST)
	$(call checks_sim,$(BIST_DIR),march,$(LAYOUT_NETLIST) $(BIST_TB),bist_netlist_tb,,BIST_NETLIST,BIST_NETLIST PASS)

ir_drop: $(BIST_VCD) $(DECAP_TABLE)
	mkdir -p $(IR_DIR)
	$(call ir_power,bist,$(CHECKS_ROOT)/constraints/bist.sdc,$(BIST_VCD),$(IR_BIST_TABLE),POWER_VCD_SCOPE=bist_netlist_tb/dut)
	$(call ir_power,workload,$(CHECKS_ROOT)/constraints/func.sdc,$(IR_WORK_ACTIVITY),$(IR_WORK_TABLE))
	set -o pipefail; $(ir_drop_env) $(call CHECKS_OPENROAD,1800) $(CHECKS_DIR)/ir_drop_grid.tcl 2>&1 \
	  | tee $(IR_DIR)/grid.log | grep -E "^(IR_LOAD|IR_DROP|IR_PAD|FAIL|feed [A-Z]+:|estimate|Error)"; \
	  status=$$?; grep -q "^IR_DROP PASS" $(IR_DIR)/grid.log || exit 1; exit $$status

clock_tree:
	mkdir -p $(CLOCK_DIR)
	failed=0; for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(CORNER_slow_LIBS)"; spef="$(call signoff_file,parasitics/*$(CORNER_slow_NAME)*.spef)";; \
	    typ)  libs="$(CORNER_typ_LIBS)";  spef="$(call signoff_file,parasitics/*$(CORNER_typ_NAME)*.spef)";; \
	    fast) libs="$(CORNER_fast_LIBS)"; spef="$(call signoff_file,parasitics/*$(CORNER_fast_NAME)*.spef)";; \
	  esac; \
	  $(clock_tree_env) CORNER=$$corner CORNER_LIBS="$$libs" CORNER_SPEF="$$spef" \
	    $(call CHECKS_OPENROAD,900) $(CHECKS_DIR)/clock_tree_check.tcl > $(CLOCK_DIR)/$$corner.log 2>&1; \
	  grep -E "^ *(CLOCK_TREE|Error)" $(CLOCK_DIR)/$$corner.log; \
	  grep -q "^CLOCK_TREE $$corner PASS" $(CLOCK_DIR)/$$corner.log || failed=1; \
	done; exit $$failed

bist_netlist:
	tclsh $(CHECKS_DIR)/bist_netlist_check.tcl $(CHECKS_SIGNOFF) $(LAYOUT_DEF)

board_pads:
	mkdir -p $(BOARD_DIR)
	failed=0; for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(CORNER_slow_LIBS)"; spef="$(call signoff_file,parasitics/*$(CORNER_slow_NAME)*.spef)";; \
	    typ)  libs="$(CORNER_typ_LIBS)";  spef="$(call signoff_file,parasitics/*$(CORNER_typ_NAME)*.spef)";; \
	    fast) libs="$(CORNER_fast_LIBS)"; spef="$(call signoff_file,parasitics/*$(CORNER_fast_NAME)*.spef)";; \
	  esac; \
	  $(board_pads_env) CORNER=$$corner CORNER_LIBS="$$libs" CORNER_SPEF="$$spef" \
	    $(call CHECKS_OPENROAD,900) $(CHECKS_DIR)/board_pads_check.tcl > $(BOARD_DIR)/$$corner.log 2>&1; \
	  grep -E "^(BOARD_PADS $$corner (PASS|FAIL)|Error)" $(BOARD_DIR)/$$corner.log; \
	  grep -q "^BOARD_PADS $$corner PASS" $(BOARD_DIR)/$$corner.log || failed=1; \
	done; exit $$failed

signal_layers:
	$(CHECKS_TIMEOUT) 600 python3 $(CHECKS_DIR)/signal_layers_check.py $(LAYOUT_DEF)

tm2_space:
	mkdir -p $(TM2_SPACE_DIR)
	set -o pipefail; $(TM2_SPACE) $(LAYOUT_GDS) | tee $(TM2_SPACE_DIR)/final.txt

# Two 12 um lines 4 um apart must give exactly one marker
tm2_space_control:
	mkdir -p $(TM2_SPACE_DIR)
	$(TM2_SPACE) --draw-control $(TM2_SPACE_DIR)/control.gds
	$(TM2_SPACE) $(TM2_SPACE_DIR)/control.gds --top control > $(TM2_SPACE_DIR)/control.txt; \
	  status=$$?; cat $(TM2_SPACE_DIR)/control.txt; \
	  test $$status -eq 1 && grep -q "^TM2_SPACE FAIL 1 markers" $(TM2_SPACE_DIR)/control.txt

sdf: $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner).sdf)

# The reset is released at 251 ns in both benches
xstate_netlist_timed: $(LAYOUT_NETLIST) $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner).sdf)
	$(call checks_timed,xstate,$(LAYOUT_NETLIST) $(XSTATE_TB),xstate_tb,,XSTATE,XSTATE PASS,,251)

bist_netlist_timed: $(LAYOUT_NETLIST) $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner).sdf)
	$(call checks_timed,march,$(LAYOUT_NETLIST) $(BIST_TB),bist_netlist_tb,,BIST_NETLIST,BIST_NETLIST PASS,,251)

# The shift bench, the hand-off chain file and the probes are the scan
# checks' own, made for the final layout. The test port leaves reset at
# 160 ns.
FINAL_SCAN_PROBES = $(FLOW_BUILD)/scan/6_final/scan_probes.sv
FINAL_CHAINS      = $(HANDOFF)/$(DESIGN_TOP).chains

scan_shift_timed: $(LAYOUT_NETLIST) $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner)_shift.sdf)
	$(MAKE) --no-print-directory $(FINAL_CHAINS) $(FINAL_SCAN_PROBES) SCAN_LAYOUT=$(FLOW_RESULTS)/6_final.odb
	$(call checks_timed,scan_shift,$(RTL_DIR)/pex_pkg.sv $(LAYOUT_NETLIST) $(FINAL_SCAN_PROBES) \
	  $(CHECKS_DIR)/scan_shift.sv,scan_shift,+chains=$(FINAL_CHAINS),(chain|bypass|scan shift|ERROR|FATAL),scan shift: all,_shift,160)

$(MARGIN_RUNS): $(MARGIN_DIR)/%.log:
	mkdir -p $(MARGIN_DIR)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_DEF) MARGIN_NS=$(MARGIN_NS) \
	  MODE=$(call margin_mode,$*) CORNER=$(call margin_corner,$*) \
	  MARGIN_SDC=$(CHECKS_ROOT)/constraints/$(call margin_mode,$*).sdc \
	  CORNER_LIBS="$(SIGNOFF_$(call margin_corner,$*)_LIBS)" \
	  CORNER_SPEF="$(call signoff_file,parasitics/*$(CORNER_$(call margin_corner,$*)_NAME)*.spef)" \
	  $(call CHECKS_OPENROAD,900) $(CHECKS_DIR)/timing_margin.tcl > $@ 2>&1 \
	  && grep -q "^TIMING_MARGIN $(call margin_mode,$*) $(call margin_corner,$*) done" $@ \
	  || { grep -E "ERROR|Error" $@ | head -5; echo "timing_margin: $* cannot be reported, see $@"; exit 1; }

timing_margin: $(MARGIN_RUNS)
	@echo "Worst slack in ns by endpoint kind, and endpoints within $(MARGIN_NS) ns of zero"
	@printf "%-8s %-5s %9s %9s %9s %9s %9s %11s %11s %11s\n" mode corner "flip-flop" macro port latch hold \
	  "near setup" "near hold" "near latch"
	@grep -h "^TIMING_ROW" $(MARGIN_RUNS) | cut -c12-
	@grep -h "^TIMING_PATH" $(MARGIN_RUNS) | cut -c13-
	@grep -h "^TIMING_NEAR" $(MARGIN_RUNS) | cut -c13- | sort -k4 -g | head -40
	@echo "SRAM read capture (setup from DOUT) and input hold (DIN), functional mode"
	@grep -h "^TIMING_SRAM" $(MARGIN_RUNS) | cut -c13-

