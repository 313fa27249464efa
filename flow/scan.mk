# ====================================================================
# scan.mk  Scan chain file, check and shift simulation
# ====================================================================

# The placed layout by default. The routed one is given as
# SCAN_LAYOUT=$(FLOW_RESULTS)/6_final.odb once the flow reaches it, and
# its chain file is then the hand-off's own.
SCAN_LAYOUT ?= $(FLOW_RESULTS)/3_place.odb
SCAN_DB      = $(abspath $(SCAN_LAYOUT))
SCAN_DEF     = $(basename $(SCAN_DB)).def
SCAN_BUILD  ?= $(FLOW_BUILD)/scan
SCAN_WORK    = $(SCAN_BUILD)/$(notdir $(basename $(SCAN_DB)))
SCAN_CHAINS ?= $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(SCAN_DB)),$(HANDOFF),$(SCAN_WORK))/$(DESIGN_TOP).chains

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------

# The chains are traced in the layout's own netlist, so the file follows
# every buffer and latch that the flow has added. The final layout's
# file is made by the hand-off rule in flow.mk.
$(SCAN_WORK)/$(DESIGN_TOP).chains: $(SCAN_DB) $(addprefix $(PROJECT_DIR)/scripts/,scan_order.tcl scan_trace.tcl)
	mkdir -p $(dir $@)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_order.tcl RUN_LOG_NAME_STEM=scan_order \
	  SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$@

# ------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------

SCAN_NETLIST = $(SCAN_WORK)/$(DESIGN_TOP).v
SCAN_PROBES  = $(SCAN_WORK)/scan_probes.sv

SCAN_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

# The probes name every scan flop and latch of the netlist, so the
# simulation can read each cell that the chain file lists
$(SCAN_NETLIST) $(SCAN_PROBES) &: $(SCAN_DB) $(PROJECT_DIR)/scripts/scan_netlist.tcl
	mkdir -p $(SCAN_WORK)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_netlist.tcl \
	  RUN_LOG_NAME_STEM=scan_netlist \
	  SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_PROBES=$(SCAN_PROBES)

$(SCAN_WORK)/files.f: $(SCAN_NETLIST) $(SCAN_PROBES) $(PROJECT_DIR)/scripts/scan_shift.sv
	printf '%s\n' $(SCAN_MODELS) $(RTL_DIR)/pex_pkg.sv $(SCAN_NETLIST) $(SCAN_PROBES) \
	  $(PROJECT_DIR)/scripts/scan_shift.sv > $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: scan_order scan_check scan_shift

scan_order: $(SCAN_CHAINS)

scan_check: $(SCAN_CHAINS)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_check.tcl RUN_LOG_NAME_STEM=scan_check \
	  SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS)

# GATE_SIM comes from the tool settings: file list, top, run arguments
scan_shift: $(SCAN_WORK)/files.f $(SCAN_CHAINS)
	$(if $(GATE_SIM),,$(error GATE_SIM, the netlist simulation command, is not set))
	set -o pipefail; cd $(SCAN_WORK) && \
	  $(call GATE_SIM,$(SCAN_WORK)/files.f,scan_shift,+chains=$(SCAN_CHAINS)) 2>&1 \
	  | tee $(SCAN_WORK)/scan_shift.log | grep -E -i "^(chain|bypass|scan shift)|error|fatal"
