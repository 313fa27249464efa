# ====================================================================
# eco.mk  Metal-only change on the routed release 1.3 layout
# ====================================================================

# The change runs as its own flow variant, from release 1.3's final
# database, which the base flow rebuilds from this checkout.
ECO_VARIANT     = eco
ECO_RESULTS     = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_REPORTS     = $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_LOGS        = $(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_CHANGE_LIST = $(PROJECT_DIR)/eco/change_list.txt
ECO_ORFS        = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------

$(ECO_RESULTS)/6_0_start.odb: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_0_eco_netlist.odb: $(ECO_RESULTS)/6_0_start.odb $(ECO_CHANGE_LIST) $(FLOW_DIR)/eco_netlist.tcl
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_netlist.tcl RUN_LOG_NAME_STEM=6_0_eco_netlist \
	  ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) | grep -E "ECO-NETLIST|ERROR"

# ------------------------------------------------------------------
# Routing of the change nets
# ------------------------------------------------------------------

$(ECO_RESULTS)/6_0_eco_routed.def: $(ECO_RESULTS)/6_0_eco_netlist.odb $(FLOW_DIR)/eco_route.tcl
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  | grep -E "ECO-ROUTE|DRT-|GRT-0|ERROR"

.PHONY: eco_netlist eco_route

eco_netlist: $(ECO_RESULTS)/6_0_eco_netlist.odb
eco_route: $(ECO_RESULTS)/6_0_eco_routed.def

# ------------------------------------------------------------------
# Splice and fill
# ------------------------------------------------------------------

# The change may route on Metal1 to Metal4 alone. Those layers get their
# metal fill drawn again, and every layer above keeps release 1.3's.
ECO_LAYERS   = Metal1 Metal2 Metal3 Metal4
ECO_FROZEN   = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_GDS_DIR  = $(FLOW_BUILD)/gds_eco
ECO_BARE     = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)_bare

$(ECO_RESULTS)/6_0_eco_spliced.def: $(ECO_RESULTS)/6_0_eco_routed.def $(FLOW_DIR)/eco_splice.py
	python3 $(FLOW_DIR)/eco_splice.py --layout $(ECO_RESULTS)/6_0_eco_netlist.def \
	  --routed $(ECO_RESULTS)/6_0_eco_routed.def --nets $(ECO_RESULTS)/6_0_eco_nets.txt \
	  --start $(FLOW_RESULTS)/6_final.def --layers "$(ECO_LAYERS)" --frozen "$(ECO_FROZEN)" --out $@

$(ECO_RESULTS)/6_0_eco_kept.odb: $(ECO_RESULTS)/6_0_eco_spliced.def $(FLOW_DIR)/eco_fill_strip.tcl
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_fill_strip.tcl RUN_LOG_NAME_STEM=6_0_eco_strip \
	  ECO_FILL_LAYERS="$(ECO_LAYERS)" ECO_BARE_DIR=$(ECO_BARE) | grep -E "ECO-FILL|ERROR"

# The fill of the changed layers is drawn on a GDS of the layout with no
# fill, as the base flow draws it
$(ECO_GDS_DIR)/metal_fill.txt: $(ECO_RESULTS)/6_0_eco_kept.odb $(SEAL_GDS)
	mkdir -p $(ECO_GDS_DIR) $(subst /results/,/logs/,$(ECO_BARE))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_bare do-klayout_tech do-klayout do-klayout_wrap do-gds-merged \
	  > $(ECO_GDS_DIR)/bare_merge.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/bare_merge.log; exit 1; }
	klayout -zz -r $(FLOW_DIR)/gds_seal.py -rd in_gds=$(ECO_BARE)/6_1_merged.gds \
	  -rd seal_gds=$(SEAL_GDS) -rd top_name=$(DESIGN_TOP) -rd out_gds=$(ECO_GDS_DIR)/bare.gds
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds_fill.py -rd layers=metal -rd in_gds=$(ECO_GDS_DIR)/bare.gds \
	  -rd out_boxes=$@ -rd top_name=$(DESIGN_TOP) -rd threads=$(FLOW_THREADS) \
	  > $(ECO_GDS_DIR)/metal_fill.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/metal_fill.log; exit 1; }

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_GDS_DIR)/metal_fill.txt $(FLOW_DIR)/eco_fill_add.tcl
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_fill_add.tcl RUN_LOG_NAME_STEM=6_1_eco_fill \
	  ECO_FILL_LAYERS="$(ECO_LAYERS)" ECO_FILL_SHAPES=$< | grep -E "ECO-FILL|ERROR"
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

# ------------------------------------------------------------------
# Final stage and GDS of the change
# ------------------------------------------------------------------

ECO_TIMING_REPORT = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/timing_report.tcl

# The specification's slew limit holds on every wire of the change, and
# the new register's clock lies inside the tree's spread
ECO_SLEW_LIMIT = 1.0
ECO_CLOCK_SINK = spare_c14_flop0/CLK

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report
	set -o pipefail; $(ECO_TIMING_REPORT) RUN_LOG_NAME_STEM=6_final_timing TIMING_STAGE=6_final TIMING_SDC=6_final \
	  | grep "FLW-0560"
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=6_final_clocks \
	  CLOCK_REPORT_STAGE=6_final | grep -E "^(clk_core|smp_clk|ring_clk) "
	set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_CLOCK_SINK=$(ECO_CLOCK_SINK) | grep -E "ECO-REPORT|ERROR"
	cat $(ECO_REPORTS)/6_eco_change.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(SEAL_GDS)
	$(ECO_ORFS) do-gds
	klayout -zz -r $(FLOW_DIR)/gds_seal.py -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds \
	  -rd seal_gds=$(SEAL_GDS) -rd top_name=$(DESIGN_TOP) -rd out_gds=$(ECO_GDS_DIR)/sealed.gds
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds_fill.py -rd layers=front -rd in_gds=$(ECO_GDS_DIR)/sealed.gds \
	  -rd out_gds=$(ECO_GDS_DIR)/filled.gds -rd top_name=$(DESIGN_TOP) -rd threads=$(FLOW_THREADS) \
	  > $(ECO_GDS_DIR)/fill.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/fill.log; exit 1; }
	cp $(ECO_GDS_DIR)/filled.gds $@

.PHONY: eco_final eco_gds eco_image

eco_final: $(ECO_RESULTS)/6_final.odb
eco_gds: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The change nets over the cells between clusters c13 and c14 and the
# sample FIFO, in microns
ECO_PICTURE_AREA = 440 1320 900 1530

eco_image: $(ECO_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(ORFS_OPEN) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/eco_picture.tcl \
	  RUN_LOG_NAME_STEM=eco_image PICTURE_DEF=$(ECO_RESULTS)/6_final.def ECO_NETS=$(ECO_RESULTS)/6_0_eco_nets.txt \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE=$(FLOW_BUILD)/eco_full.png
	convert $(FLOW_BUILD)/eco_full.png -resize 480x480 -colors 64 PNG8:$(FLOW_BUILD)/eco.png
