# ====================================================================
# flow.mk  Synthesis, layout and hand-off targets
# ====================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 8

# ------------------------------------------------------------------
# Design inputs
# ------------------------------------------------------------------

DESIGN_TOP   = wantage_pex
DESIGN_JSON  = $(PROJECT_DIR)/design.json
RTL_DIR      = $(PROJECT_DIR)/rtl
RTL_FILES   ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null))
FLOW_SDC    ?= $(PROJECT_DIR)/constraints/func.sdc

# The mode's constraints source their neighbours
SDC_FILES    = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)

# ------------------------------------------------------------------
# Kit views for synthesis
# ------------------------------------------------------------------

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

TECH_LEF        = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF        = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
PAD_LEFS        = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
MACRO_LEFS      = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SLOW_CELL_LIB   = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_PAD_LIBS   = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_MACRO_LIBS = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Pads, scan flops, clock gates and fill are placed by hand or by the
# flow, never chosen by synthesis
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_dlygate*

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

SYNTH_DIR     = $(FLOW_BUILD)/synth
FLOW_NETLIST  = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_STAGES  = $(SYNTH_DIR)/stages
ORFS_WORK     = $(FLOW_BUILD)/orfs
FLOW_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_REPORTS  = $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_LOGS     = $(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/base

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# Each stage reads a stamp of its inputs, which is rewritten only when
# their checksums change, so a touched but unchanged file redoes nothing.
# Two make runs side by side, as in make signoff, each write a file of
# their own before the stamp is replaced.
# Paths are kept relative to the checkout, so that a build copied to
# another checkout of the same files redoes nothing either.
STAMPS = $(FLOW_BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX); \
	  { $(if $(strip $(2)),sha256sum $(2);) echo '$(strip $(3))'; } | sed 's|$(PROJECT_DIR)/||g' > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

include $(PROJECT_DIR)/tools/tools.mk

# The flow runs in its own work folder, where no file shadows its targets
ORFS = mkdir -p $(ORFS_WORK) && $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
       FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS) \
       OPENROAD_EXE=$(PNR_EXE) $(PNR_FLOW_VARS)

# Open-tool sessions on DEF for checks and pictures
ORFS_OPEN = $(ORFS) OPENROAD_EXE=$(shell command -v openroad)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# The settings in config.mk reach every stage, so they count with the
# netlist and constraints of the first one
$(eval $(call content_stamp,netlist,$(FLOW_NETLIST) $(SDC_FILES) $(FLOW_DIR)/config.mk))
$(eval $(call content_stamp,floorplan,$(addprefix $(FLOW_DIR)/,pad_ring.tcl wantage_pex.pads \
  tracks.tcl fastroute.tcl floorplan_def.tcl keep_unread.tcl)))
$(eval $(call content_stamp,macro_place,$(FLOW_DIR)/macro_place.tcl))
$(eval $(call content_stamp,keepout,$(FLOW_DIR)/keepout.tcl))
$(eval $(call content_stamp,pdn,$(addprefix $(FLOW_DIR)/,scan_swap.tcl pdn.tcl pad_straps.tcl)))
$(eval $(call content_stamp,global_place,$(wildcard $(FLOW_DIR)/scan_stitch.tcl) $(FLOW_DIR)/spare_cells.tcl))
$(eval $(call content_stamp,place_repair,$(FLOW_DIR)/place_repair.tcl))
$(eval $(call content_stamp,detail_place,$(FLOW_DIR)/place_report.tcl))
$(eval $(call content_stamp,cts,$(addprefix $(FLOW_DIR)/,clock_tree.tcl cts_repair.tcl mode_hold.tcl \
  mode_scenes.tcl scan_enable_tree.tcl obs_taps.tcl stage_report.tcl) $(SDC_FILES) $(PNR_CTS_FILES),$(PNR_FLOW_VARS)))
$(eval $(call content_stamp,global_route,$(addprefix $(FLOW_DIR)/,fastroute.tcl grt_repair.tcl mode_scenes.tcl \
  obs_taps.tcl grt_report.tcl)))
$(eval $(call content_stamp,detail_route,$(addprefix $(FLOW_DIR)/,drt_repair.tcl mode_scenes.tcl obs_taps.tcl \
  drt_report.tcl timing_report.tcl pad_parasitics.tcl stage_report.tcl)))
$(eval $(call content_stamp,finish,$(addprefix $(FLOW_DIR)/,clock_report.tcl gds_seal.py gds_fill.py fill_db.tcl)))

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@

# The flow's copy sources the constraints where they lie
$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMPS)/netlist.sum
	mkdir -p $(FLOW_RESULTS)
	echo "source $(FLOW_SDC)" > $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(STAMPS)/macro_place.sum
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/keepout.sum
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.sum
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(STAMPS)/place_repair.sum
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb $(STAMPS)/detail_place.sum
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=4_cts_clocks \
	  CLOCK_REPORT_STAGE=4_cts | grep -E "^(clk_core|smp_clk|ring_clk) "

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/global_route.sum
	$(ORFS) do-5_1_grt

# Routed stages are timed in a session of their own, on their
# extracted parasitics without the pad pin nets
TIMING_REPORT = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/timing_report.tcl

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.sum
	$(ORFS) do-5_2_route
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=5_2_route_timing TIMING_STAGE=5_2_route TIMING_SDC=5_1_grt \
	  | grep "FLW-0560"

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------
# Final stage and GDS
# ------------------------------------------------------------------

# The kit's generators draw the seal ring and the top metal fill. The
# seal ring goes flat into the top cell, and all fill lies inside it.
GDS_DIR      = $(FLOW_BUILD)/gds
SEAL_GDS     = $(GDS_DIR)/sealring.gds
DIE_SIZE     = $(word 6,$(shell grep '^export DIE_AREA' $(FLOW_DIR)/config.mk))
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(SEAL_GDS): $(FLOW_DIR)/config.mk
	mkdir -p $(GDS_DIR)
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$@ > $(GDS_DIR)/sealring.log 2>&1

# Metal fill is drawn on a GDS of the routed layout and goes into the
# database as fill shapes before the final report writes 6_final.odb,
# .def, .v and .spef, so that the final DEF, the flow's extraction and
# the GDS written from that DEF all hold it. The first report only
# writes the DEF for that GDS. Metal1 to Metal5 fill comes from
# gds_fill.py in tiles, TopMetal1 and TopMetal2 fill from the kit. The
# kit's generator took 13 minutes for the lower metals and left Metal2
# to Metal5 under 25% in the windows over the logic.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(SEAL_GDS) $(STAMPS)/finish.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	klayout -zz -r $(FLOW_DIR)/gds_seal.py -rd in_gds=$(FLOW_RESULTS)/6_1_merged.gds \
	  -rd seal_gds=$(SEAL_GDS) -rd top_name=$(DESIGN_TOP) -rd out_gds=$(GDS_DIR)/routed.gds
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(GDS_DIR)/top_metal_fill.gds \
	  -rd no_activ -rd no_metal $(GDS_DIR)/routed.gds > $(GDS_DIR)/top_metal_fill.log 2>&1 \
	  || { tail -20 $(GDS_DIR)/top_metal_fill.log; exit 1; }
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds_fill.py -rd layers=metal -rd in_gds=$(GDS_DIR)/top_metal_fill.gds \
	  -rd out_boxes=$(GDS_DIR)/metal_fill.txt -rd top_name=$(DESIGN_TOP) -rd threads=$(FLOW_THREADS) \
	  > $(GDS_DIR)/metal_fill.log 2>&1 || { tail -20 $(GDS_DIR)/metal_fill.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/fill_db.tcl RUN_LOG_NAME_STEM=6_1_fill_db \
	  FILL_SHAPES=$(GDS_DIR)/metal_fill.txt | grep "FILL-DB"
	$(ORFS) do-6_report
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=6_final_timing TIMING_STAGE=6_final TIMING_SDC=6_final \
	  | grep "FLW-0560"
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=6_final_clocks \
	  CLOCK_REPORT_STAGE=6_final | grep -E "^(clk_core|smp_clk|ring_clk) "

# The GDS is written from the final DEF, fill included. Active and poly
# fill come from gds_fill.py, in tiles, because the kit's generator had
# not ended after hours on this die.
$(eval $(call content_stamp,gds,$(addprefix $(FLOW_DIR)/,gds_seal.py gds_fill.py)))

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(SEAL_GDS) $(STAMPS)/gds.sum
	$(ORFS) do-gds
	klayout -zz -r $(FLOW_DIR)/gds_seal.py -rd in_gds=$(FLOW_RESULTS)/6_1_merged.gds \
	  -rd seal_gds=$(SEAL_GDS) -rd top_name=$(DESIGN_TOP) -rd out_gds=$(GDS_DIR)/sealed.gds
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds_fill.py -rd layers=front -rd in_gds=$(GDS_DIR)/sealed.gds \
	  -rd out_gds=$(GDS_DIR)/filled.gds -rd top_name=$(DESIGN_TOP) -rd threads=$(FLOW_THREADS) \
	  > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	cp $(GDS_DIR)/filled.gds $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Views of the last layout, built whatever its state. The timing views
# take the constraints without the board's driving cell.
HANDOFF        = $(FLOW_BUILD)/handoff
VIEW_MODES     = func shift capture bist
VIEW_SDC_DIR   = $(HANDOFF)/sdc_views
VIEW_SDCS      = $(addprefix $(VIEW_SDC_DIR)/,$(sort $(notdir $(SDC_FILES))))
VIEW_SDC       = $(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC))
FAST_VIEW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Corners as the sign-off names them, with their cell views
VIEW_CORNERS     = slow typ fast
VIEW_slow_CORNER = slow_1p08V_125C
VIEW_typ_CORNER  = typ_1p20V_25C
VIEW_fast_CORNER = fast_1p32V_m40C
VIEW_slow_LIBS   = $(SLOW_CELL_LIB) $(SLOW_PAD_LIBS) $(SLOW_MACRO_LIBS)
VIEW_fast_LIBS   = $(FAST_VIEW_LIBS)

$(VIEW_SDCS) &: $(SDC_FILES)
	mkdir -p $(VIEW_SDC_DIR)
	cp $(sort $(SDC_FILES)) $(VIEW_SDC_DIR)
	sed -i '/set_driving_cell/d' $(VIEW_SDC_DIR)/common.sdc

$(HANDOFF)/$(DESIGN_TOP).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).v: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF)/sdc: $(SDC_FILES)
	mkdir -p $@
	cp $(sort $(SDC_FILES)) $@
	touch $@

# The parasitics are the sign-off's own extraction of the final DEF, one
# file a corner: from a run of that check alone in a folder of its own,
# or from the whole sign-off run's folder when HANDOFF_RC_FROM names it
HANDOFF_RC    = $(or $(HANDOFF_RC_FROM),$(PROJECT_DIR)/build/signoff/handoff)
HANDOFF_SPEFS = $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/spef/$(DESIGN_TOP)_$(VIEW_$(c)_CORNER).spef)

$(HANDOFF_SPEFS) &: $(FLOW_RESULTS)/6_final.odb
	$(if $(HANDOFF_RC_FROM),,cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(FLOW_THREADS) \
	  --out build/signoff/handoff > $(FLOW_BUILD)/handoff_parasitics.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/handoff_parasitics.log; exit 1; })
	mkdir -p $(HANDOFF)/spef
	$(foreach c,$(VIEW_CORNERS),cp $(HANDOFF_RC)/parasitics/$(VIEW_$(c)_CORNER).spef \
	  $(HANDOFF)/spef/$(DESIGN_TOP)_$(VIEW_$(c)_CORNER).spef;)

# Slow and fast views each in a session of their own
# $(call timing_view,CORNER)
timing_view = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$(1) \
  VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_$(1)_LIBS)" VIEW_SDC=$(VIEW_SDC) \
  VIEW_SPEF=$(HANDOFF)/spef/$(DESIGN_TOP)_$(VIEW_$(1)_CORNER).spef \
  VIEW_LIB=$(HANDOFF)/$(DESIGN_TOP)_$(1).lib VIEW_LEF=$(HANDOFF)/$(DESIGN_TOP).lef

$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP)_slow.lib $(HANDOFF)/$(DESIGN_TOP)_fast.lib &: \
    $(FLOW_RESULTS)/6_final.odb $(VIEW_SDCS) $(HANDOFF_SPEFS) $(FLOW_DIR)/handoff_views.tcl
	$(call timing_view,slow)
	$(call timing_view,fast)

# ------------------------------------------------------------------
# Port timing of the views against flat timing
# ------------------------------------------------------------------

# Flat timing of the routed DEF in the open timer, one mode and corner a
# session, with the sign-off extraction and the view constraints
PORT_TIMING = $(HANDOFF)/port_timing
PORT_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PORT_TABLES = $(foreach m,$(VIEW_MODES),$(foreach c,slow fast,$(PORT_TIMING)/$(m)_$(c).tsv))

# $(call port_timing_rule,MODE,CORNER)
define port_timing_rule
$(PORT_TIMING)/$(1)_$(2).tsv: $(FLOW_RESULTS)/6_final.odb $(VIEW_SDCS) \
    $(HANDOFF)/spef/$(DESIGN_TOP)_$(VIEW_$(2)_CORNER).spef $(FLOW_DIR)/port_timing.tcl
	mkdir -p $(PORT_TIMING)
	PORT_LEFS="$(PORT_LEFS)" PORT_LIBS="$(VIEW_$(2)_LIBS)" PORT_DEF=$(FLOW_RESULTS)/6_final.def \
	  PORT_SDC=$(VIEW_SDC_DIR)/$(1).sdc PORT_SPEF=$(HANDOFF)/spef/$(DESIGN_TOP)_$(VIEW_$(2)_CORNER).spef \
	  PORT_MODE=$(1) PORT_CORNER=$(VIEW_$(2)_CORNER) PORT_TIMING=$$@.new \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/port_timing.tcl > $(PORT_TIMING)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(PORT_TIMING)/$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach m,$(VIEW_MODES),$(foreach c,slow fast,$(eval $(call port_timing_rule,$(m),$(c)))))

# Each view's setup, hold and clock-to-output at every port, against
# the flat timing of the mode that it was written from. The table is kept
# only when every port matches. The two delay calculators differ by up to
# 52 ps on the test port's inputs, whose paths run from the pads through
# long wires, hold delays and the scan muxes, so those inputs take 0.06 ns
# whatever the size of the figure (a hold of 2.0 ns differed by 38 ps in
# run r22).
PORT_TOLERANCE_NS   = 0.02
PORT_TOLERANCE_REL  = 0.015
PORT_TEST_INPUTS    = wrstn select_wir shift_wr capture_wr update_wr wsi
PORT_TOLERANCE_TEST = 0.06

$(PORT_TIMING)/compare_%.txt: $(HANDOFF)/$(DESIGN_TOP)_%.lib $(PORT_TIMING)/$(basename $(notdir $(FLOW_SDC)))_%.tsv \
    $(FLOW_DIR)/port_compare.py
	python3 $(FLOW_DIR)/port_compare.py --liberty $< --flat $(word 2,$^) --constraints $(VIEW_SDC_DIR)/common.sdc \
	  --tolerance $(PORT_TOLERANCE_NS) --relative $(PORT_TOLERANCE_REL) --test-ports "$(PORT_TEST_INPUTS)" \
	  --test-tolerance $(PORT_TOLERANCE_TEST) --out $@.new
	mv $@.new $@

# Port timing by mode for the integration notes
$(PORT_TIMING)/by_mode.rst: $(PORT_TABLES) $(FLOW_DIR)/port_modes.py
	python3 $(FLOW_DIR)/port_modes.py --out $@ $(PORT_TABLES)

handoff_timing: $(PORT_TIMING)/compare_slow.txt $(PORT_TIMING)/compare_fast.txt $(PORT_TIMING)/by_mode.rst

# The chain file is traced in the final layout's own netlist, and the
# pad order is read from its pad and bond pad cells. The pad table of
# the integration notes must agree with the pad order, or no file is
# written.
$(HANDOFF)/$(DESIGN_TOP).chains: $(FLOW_RESULTS)/6_final.odb \
    $(addprefix $(PROJECT_DIR)/scripts/,scan_order.tcl scan_trace.tcl)
	rm -f $@
	mkdir -p $(HANDOFF)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_order.tcl RUN_LOG_NAME_STEM=handoff_chains \
	  SCAN_DEF=$(FLOW_RESULTS)/6_final.def SCAN_CHAINS=$@

# The spare list gives each spare cell where the final layout holds it
$(HANDOFF)/$(DESIGN_TOP).spares: $(FLOW_RESULTS)/6_final.odb $(PROJECT_DIR)/scripts/spare_list.tcl
	rm -f $@
	mkdir -p $(HANDOFF)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/spare_list.tcl RUN_LOG_NAME_STEM=handoff_spares \
	  SPARE_DEF=$(FLOW_RESULTS)/6_final.def SPARE_LIST=$@

$(HANDOFF)/$(DESIGN_TOP).pads: $(FLOW_RESULTS)/6_final.odb $(PROJECT_DIR)/scripts/pad_order.tcl \
    $(PROJECT_DIR)/scripts/pad_table_check.py $(PROJECT_DIR)/doc/integration.rst
	rm -f $@
	mkdir -p $(HANDOFF)
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/pad_order.tcl RUN_LOG_NAME_STEM=handoff_pads \
	  PAD_DEF=$(FLOW_RESULTS)/6_final.def PAD_FILE=$@.part
	python3 $(PROJECT_DIR)/scripts/pad_table_check.py $@.part $(PROJECT_DIR)/doc/integration.rst
	mv $@.part $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Release 1.3, the base layers: the flow from a clean build to the GDS,
# then an extraction with the workload's activity by the sign-off
# command alone, which every own
# check and the hand-off views read. The views that several checks share
# are made next, once. The whole sign-off then runs beside two
# lanes of own checks, the patterns with their simulations and the rest,
# and the BIST check of the netlist, which reads the whole run's report,
# comes last. Every step runs whatever the others gave, each verdict goes
# into one summary, and the target fails if any step failed. The scan
# checks read the final layout, so that the shift simulation proves the
# hand-off chain file.
SIGNOFF_CONFIG ?= signoff/wantage_pex.toml
SIGNOFF_SUMMARY = $(FLOW_BUILD)/signoff_summary.txt
SIGNOFF_RC      = rc

SIGNOFF_PATTERN_CHECKS = handoff_patterns capture_sim fault_inject capture_sim_timed
SIGNOFF_LAYOUT_CHECKS  = check_floorplan equiv scan_check scan_shift obs_trees_routed atpg_check \
                         handoff_layout timing_margin tester_timing
SIGNOFF_NETLIST_CHECKS = xstate xstate_netlist bist_netlist_sim ir_drop clock_tree board_pads signal_layers tm2_space \
                         xstate_netlist_timed bist_netlist_timed scan_shift_timed
SIGNOFF_REPORT_CHECKS  = bist_netlist

# Threads: 6 for the sign-off, 6 for the pattern lane, 2 to 4 for the rest
SIGNOFF_THREADS = 6

# Extra options of the whole sign-off run, such as --record when a new
# layout's figures are recorded
SIGNOFF_OPTIONS ?=
SIGNOFF_OWN     = SCAN_LAYOUT=$(FLOW_RESULTS)/6_final.odb CHECKS_SIGNOFF_RUN=$(SIGNOFF_RC) \
                  HANDOFF_RC_FROM=$(PROJECT_DIR)/build/signoff/$(SIGNOFF_RC) ATPG_THREADS=6

signoff:
	@cd $(PROJECT_DIR); mkdir -p $(FLOW_BUILD); rm -f $(SIGNOFF_SUMMARY); \
	step() { name=$$1; shift; log=$(FLOW_BUILD)/signoff_$$name.log; \
	  if "$$@" > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf "%-16s %-5s %s\n" $$name $$verdict "$$(grep -h '^SIGNOFF ' $$log | tail -1)" >> $(SIGNOFF_SUMMARY); }; \
	own() { for name in "$$@"; do step $$name $(MAKE) --no-print-directory -k $$name $(SIGNOFF_OWN); done; }; \
	step clean $(MAKE) --no-print-directory clean_flow; \
	step flow $(MAKE) --no-print-directory gds; \
	step extraction signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only parasitics,power \
	  --out build/signoff/$(SIGNOFF_RC); \
	step views $(MAKE) --no-print-directory atpg_build $(LAYOUT_NETLIST) $(HANDOFF)/$(DESIGN_TOP).chains \
	  sdf $(SIGNOFF_OWN); \
	step signoff signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out build/signoff/full & \
	own $(SIGNOFF_PATTERN_CHECKS) & \
	own $(SIGNOFF_LAYOUT_CHECKS); \
	step checks $(MAKE) --no-print-directory -k $(SIGNOFF_NETLIST_CHECKS) $(SIGNOFF_OWN); \
	wait; \
	own $(SIGNOFF_REPORT_CHECKS); \
	echo "sign-off summary (logs: $(FLOW_BUILD)/signoff_STEP.log)"; cat $(SIGNOFF_SUMMARY) \
	  && ! grep -q " FAIL " $(SIGNOFF_SUMMARY)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: synth cells floorplan place cts global_route route final gds route_estimate \
        handoff handoff_layout handoff_gds handoff_lef handoff_lib handoff_netlist handoff_spef handoff_sdc \
        handoff_chains handoff_pads handoff_spares handoff_timing signoff check_floorplan place_image \
        route_image \
        clean_flow

synth: $(FLOW_NETLIST)

cells: $(FLOW_NETLIST)
	$(ORFS_OPEN) run RUN_SCRIPT=$(FLOW_DIR)/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

cts: $(FLOW_RESULTS)/4_cts.odb

global_route: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_RESULTS)/6_final.odb

gds: $(FLOW_RESULTS)/6_final.gds

handoff_gds: $(HANDOFF)/$(DESIGN_TOP).gds
handoff_lef: $(HANDOFF)/$(DESIGN_TOP).lef
handoff_lib: $(HANDOFF)/$(DESIGN_TOP)_slow.lib $(HANDOFF)/$(DESIGN_TOP)_fast.lib
handoff_netlist: $(HANDOFF)/$(DESIGN_TOP).v
handoff_spef: $(HANDOFF_SPEFS)
handoff_sdc: $(HANDOFF)/sdc
handoff_chains: $(HANDOFF)/$(DESIGN_TOP).chains
handoff_pads: $(HANDOFF)/$(DESIGN_TOP).pads
handoff_spares: $(HANDOFF)/$(DESIGN_TOP).spares

handoff_layout: handoff_gds handoff_lef handoff_lib handoff_netlist handoff_spef handoff_sdc \
                handoff_chains handoff_pads handoff_spares handoff_timing

handoff: handoff_layout handoff_patterns

route_estimate: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS_OPEN) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

place_image: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(ORFS_OPEN) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=place_image PICTURE_DEF=$(FLOW_RESULTS)/3_place.def \
	  PICTURE=$(FLOW_BUILD)/place.png

route_image: $(FLOW_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(ORFS_OPEN) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=route_image PICTURE_DEF=$(FLOW_RESULTS)/6_final.def \
	  PICTURE=$(FLOW_BUILD)/routed_full.png
	convert $(FLOW_BUILD)/routed_full.png -resize 480x480 -colors 64 PNG8:$(FLOW_BUILD)/routed.png

clean_flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(STAMPS) $(GDS_DIR) $(HANDOFF) $(EQ_WORK)
