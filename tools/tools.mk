# ====================================================================
# tools.mk  Tool commands for synthesis and layout
# ====================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE = gatesyn
PNR_EXE   = /usr/local/bin/laypnr

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_ENV = SYNTH_THREADS=$(FLOW_THREADS) \
            SYNTH_TOP=$(DESIGN_TOP) \
            SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_INCLUDE=$(RTL_DIR) \
            SYNTH_SDC=$(FLOW_SDC) \
            SYNTH_STAGES=$(SYNTH_STAGES) \
            SYNTH_NETLIST=$(FLOW_NETLIST) \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            TECH_LEF=$(TECH_LEF) \
            SC_LEF=$(CELL_LEF) \
            PAD_LEFS="$(PAD_LEFS)" \
            MACRO_LEFS="$(MACRO_LEFS)" \
            SLOW_CELL_LIB=$(SLOW_CELL_LIB) \
            SLOW_PAD_LIBS="$(SLOW_PAD_LIBS)" \
            SLOW_MACRO_LIBS="$(SLOW_MACRO_LIBS)"

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(SYNTH_ENV)))

$(FLOW_NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_ENV) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Layout tool settings
# ------------------------------------------------------------------

# The tree builder's own options and its skew repair go to the flow on
# its command line. The leaves take 8 sinks for Liberty's fanout limit.
PNR_CTS_ARGS  = -sink_clustering_size 8 -max_skew 0.3 -keep_inverter_copies -no_gate_clones -no_timing
PNR_CTS_FILES = $(TOOLS_DIR)/clock_skew.tcl
PNR_FLOW_VARS = CTS_ARGS="$(PNR_CTS_ARGS)" CTS_SKEW_TCL=$(TOOLS_DIR)/clock_skew.tcl

# ------------------------------------------------------------------
# RTL simulation
# ------------------------------------------------------------------

# Four states from zero, with the kit's cell models, as
# $(call RTL_SIM,file list,top,run arguments). The SRAM wrappers'
# assertions would fire on unknown enables before reset.
RTL_SIM = poppy sim --threads 2 --x-initial 0 -DFUNCTIONAL -f $(1) --top $(2) $(3)

# ------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------

# Four states with the kit's cell models and no timing, as
# $(call GATE_SIM,file list,top,run arguments). The SRAM models' hold
# checks would trip on a netlist without delays.
GATE_SIM = poppy sim --threads 2 -DFUNCTIONAL -nospecify +notimingchecks -f $(1) --top $(2) $(3)

# With the layout's delays, as $(call GATE_SIM_TIMED,file list,top,run
# arguments,SDF file,scope,min|max,violation report). The SRAM models
# then take their timed view. A failed timing check sets the flop's
# notifier, so the flop goes unknown, and every failure is listed.
GATE_SIM_TIMED = poppy sim --threads 2 -sdf $(6):$(5)=$(4) -tchk_xgen -tchk_report $(7) \
                 -f $(1) --top $(2) $(3)

# As GATE_SIM_TIMED, but a failed timing check is only listed in the
# report and moves no notifier, so no cell goes unknown. The scan
# pattern runs judge the checks by their time from the report, because
# checks on functional paths between the clocks fail while the chains
# shift and must not corrupt them.
GATE_SIM_TIMED_REPORTED = poppy sim --threads 2 -sdf $(6):$(5)=$(4) -tchk_report $(7) +no_notifier \
                          -f $(1) --top $(2) $(3)

# $(call GATE_SIM_ANNOTATED,log) passes when every entry of the SDF file
# was applied
GATE_SIM_ANNOTATED = ! grep -q "entries were not applied" $(1) && \
  grep -Eq '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\1 applied\); \
INTERCONNECT/PORT ([0-9]+) \(\2 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;' $(1)

# $(call GATE_SIM_VIOLATIONS,violation report,log,from ns) prints the
# timing check failures from that time on, one a line, with the cell,
# the reference and data event times and the limit, and a line that
# says so where the report or its time unit is missing
GATE_SIM_VIOLATIONS = unit=$$(sed -n 's/^\[tchk\] .*, unit \([0-9]*\)ps).*/\1/p' $(2)); \
  if [ -z "$$unit" ] || [ ! -f $(1) ]; then echo "no timing check report in $(2)"; else \
  awk -F'\t' -v unit=$$unit -v from=$(3) 'NR > 1 && $$1 * unit >= from * 1000 \
    { printf "%.3f ns  %s  %s  %s  reference %.3f ns  event %.3f ns  limit %d ps  short by %d ps\n", \
      $$1 * unit / 1000, $$2, $$3, $$4, $$5 * unit / 1000, $$6 * unit / 1000, $$7 * unit, $$8 * unit }' $(1); fi

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with the inputs one below.
# The pads are compared as boxes, so a constant on shift_wr never reaches
# the scan enable behind its pad. The netlist's copy ties the scan flops'
# enable pins low instead, and the clock gates keep the scan enable.
EQ_WORK      = $(FLOW_BUILD)/eqcheck
EQ_STAGE     = 3_place
EQ_LIBS      = $(SLOW_CELL_LIB) $(SLOW_PAD_LIBS) $(SLOW_MACRO_LIBS)
EQ_CLOCKS    = $(shell jq -r '.clocks[].port' $(DESIGN_JSON))
SCAN_OUTPUTS ?=

comma := ,
yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: equiv

equiv: $(FLOW_RESULTS)/$(EQ_STAGE).odb $(FLOW_NETLIST)
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_netlist.tcl RUN_LOG_NAME_STEM=eqcheck_netlist \
	  NETLIST_STAGE=$(EQ_STAGE) NETLIST_FILE=$(EQ_WORK)/in/$(DESIGN_TOP).v \
	  NETLIST_REMOVE_PORTS="$(SCAN_OUTPUTS)" NETLIST_HOLD_SCAN_ENABLE=1 \
	  > $(EQ_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/netlist.log; exit 1; }
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQ_WORK)/in/ref.findings \
	  -o $(EQ_WORK)/in/ref.v $(RTL_FILES) > $(EQ_WORK)/ref.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	cp -r $(SYNTH_STAGES) $(EQ_WORK)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(DESIGN_TOP).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQ_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_WORK)/job.yaml
	cd $$(realpath $(EQ_WORK)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" $(EQ_WORK)/eqcheck.out || tail -5 $(EQ_WORK)/eqcheck.out; \
	  exit $$status
