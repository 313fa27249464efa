# ====================================================================
# config.mk  Wantage-PEX layout settings for the flow
# ====================================================================

export DESIGN_NAME = wantage_pex
export PLATFORM    = ihp-sg13g2

# Netlist and constraints, named by flow.mk
export VERILOG_FILES = $(FLOW_NETLIST)
export SDC_FILE      = $(FLOW_SDC)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Timing views are the kit's own, as in sign-off. The pad ring's LEF
# and GDS come from the flow's platform, whose LEF holds the corner site.
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_REF)/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                         $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export TYP_LIB_FILES  = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The macros have no -40 C view, so the fast corner takes the -55 C one
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# Pads are never used as buffers, and scan flops come only by the swap
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdf*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core of 4245 sites by 539 rows (2037.60 x 2037.42 um), square within
# a site, for 54% utilization, with at least 60 um to the pad ring and
# 320 um of pad cell, bond pad and seal ring offset outside it
export CORE_AREA = 380.16 381.78 2417.76 2419.20
export DIE_AREA  = 0 0 2799.36 2799.36

export FOOTPRINT_TCL      = $(DESIGN_DIR)/pad_ring.tcl
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/keep_unread.tcl
export PAD_ORDER_FILE     = $(DESIGN_DIR)/wantage_pex.pads
export MAKE_TRACKS        = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(DESIGN_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan_def.tcl

# The SRAM observation registers are read only by the scan chains
export KEEP_UNREAD = *.obs*

# Synthesis buffers go before placement, which builds its own trees
export REMOVE_ABC_BUFFERS = 1

# Macros go into their bands by script, and the halo is their keep-out.
# The centre gap was widened from 160 um to 300 um after the first
# global route, which overflowed there at the bank pair crossings.
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export MACRO_CENTRE_GAP    = 300
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(DESIGN_DIR)/keepout.tcl

# Cell density in percent in the channels beside the macro rows, and
# at the mouths of the centre gap above and below each macro row
export CHANNEL_DENSITY = 20
export MOUTH_DEPTH     = 60
export MOUTH_WING      = 100
export MOUTH_DENSITY   = 40

# Scan flops go in before the grid, because the swap fails on a
# database that already holds the grid. The test port's registers stay
# out of the chains, so that it still works while the chains shift.
# Spare cells carry a prefix that the swap excludes too, so that no
# spare flop can ever join a chain with its clock tied off. The other
# 8,616 registers fill eight chains of equal length, which the pattern
# generator and the tester procedure need.
export SPARE_PREFIX = spare_
export PRE_PDN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = *u_test_port.instruction* *u_test_port.scan_mode* \
                      *u_test_port.bist_run* *u_test_port.bist_fault* \
                      *u_test_port.bist_start* *u_test_port.bypass* \
                      *u_test_port.status* *u_test_port.result_stale* \
                      *u_test_port.wso* *u_test_port.u_done_sync.* \
                      *$(SPARE_PREFIX)*
export PDN_TCL      = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pad_straps.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Scan chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL ?= $(wildcard $(DESIGN_DIR)/scan_stitch.tcl)

# Spare cell clusters follow the stitch, so they stay off the chains.
# Reach in um is the longest wire that a spare gate may drive in a
# change, and the dense bands between macro rows take columns at most
# the dense pitch in um apart.
export SPARE_CELLS_TCL   = $(DESIGN_DIR)/spare_cells.tcl
export SPARE_REACH       = 320
export SPARE_DENSE_PITCH = 260
export SPARE_MACRO_HALO  = $(MACRO_PLACE_HALO)

export PLACE_DENSITY         = 0.50
export DONT_BUFFER_PORTS     = 1
export TNS_END_PERCENT       = 100
export SKIP_PIN_SWAP         = 1
export POST_RESIZE_TCL       = $(DESIGN_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_report.tcl

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# clk_core and the east branch of smp_clk run on trunks of buffers
# every 700 um, which end at a root buffer at the core centre and at the
# report registers. The tree builder keeps the trunks, which are
# dont_touch, and builds the rest from their ends, macro clock pins
# included. An H-tree of fixed halves under the root left the builder
# to balance each half alone, and the skew reached 0.70 ns. It runs
# without -clk_nets, because with taps and gated nets listed it built
# each net alone and left the registers behind clock gates up to 1.5 ns
# late.
export PRE_CTS_TCL      = $(DESIGN_DIR)/clock_tree.tcl
export CLOCK_TRUNK_STEP = 700
export CLOCK_MACRO_HALO = $(MACRO_PLACE_HALO)

# Liberty's fanout limit of 8 binds the clock nets too. The tool
# settings add the tree builder's own options.
export CTS_CLUSTER_SIZE = 8

# The repair hook evens out clk_core after the builder, on the placement
# estimate with the constraints' 5% derates, down to this skew in ns or
# for this many steps. A skew of 0.30 ns there read about 0.27 ns without
# derates, and the routed tree on the sign-off extraction adds some
# 0.03 ns to the placement estimate.
export CLOCK_BALANCE_SKEW  = 0.30
export CLOCK_BALANCE_STEPS = 80

# Repair runs in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl

# Hold into the SRAMs needed a margin; without it hold missed at
# sign-off where the flow saw it met
export HOLD_SLACK_MARGIN = 0.1

# Setup margin for the repairs at placement and after the tree. The
# sign-off extraction leaves out the metal fill, which took up to 0.28 ns
# from a path within 2 ns of zero at slow when extracted as grounded
# metal (run r13).
export SETUP_SLACK_MARGIN = 0.3

# Setup margin on the placement estimate for the capture paths into the
# SRAM observation registers, which obs_taps.tcl lengthens
export OBS_SETUP_MARGIN = 0.3

# Slew bound in ns at an SRAM input pin that carries a tree input: the
# macros' inputs allow 0.595 ns at slow, and the sign-off extraction
# reads slew up to 18% above the placement estimate
export OBS_PIN_SLEW = 0.5

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/drt_repair.tcl

# Slew and capacitance margin in percent for the repairs after the hold
# repair at global route and on the extracted detailed routes, where the
# flow's extraction reads up to 18% below the sign-off's
export GRT_SLEW_MARGIN = 20
export DRT_SLEW_MARGIN = 20

# Hold margin in ns for the repair on the detailed routes. The flow's
# nominal extraction read a macro input's hold 0.019 ns better than the
# sign-off's fast corner, and with 0.05 a bank's A_DIN ended at 0.049 ns
# in the sign-off (run r21).
export DRT_HOLD_MARGIN = 0.08

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

# Decap fills every gap of four sites or more once the repairs after
# routing have placed their cells, and plain fill takes the rest. The
# wider plain fill cells are left out, because the fill step takes the
# widest cell that fits. Decap placed after routing was clean of M1.b
# over the whole die (run r19).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# The flow's density fill stays off. Metal fill goes into the database
# from the tiles drawn on the routed GDS, and active and poly fill and
# the seal ring go into the GDS alone.
export USE_FILL = 0
