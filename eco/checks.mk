# ====================================================================
# checks.mk  Own checks, patterns and hand-off of release 1.4
# ====================================================================

# Each target runs release 1.3's own make targets again in a sub-make,
# with the variables below moved to the change's layout and to build
# folders of its own. Of release 1.3 only the floorplan DEF and the chain
# and pad files, which the change must keep, are read.
ECO_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ECO_CHECKS       ?= $(PROJECT_DIR)/build/eco_checks
ECO_HANDOFF      ?= $(PROJECT_DIR)/build/flow/handoff_eco
ECO_LOGS          = $(ECO_CHECKS)/logs
ECO_CHECKS_CONFIG = signoff/wantage_pex_eco.toml
ECO_LAYOUT_DIR    = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/eco
ECO_NETLIST       = $(ECO_CHECKS)/checks/netlist/$(DESIGN_TOP).v
ECO_ATPG          = $(ECO_CHECKS)/dft/atpg
ECO_PATTERNS      = $(ECO_ATPG)/$(DESIGN_TOP).patterns
ECO_FAULT_FILE    = $(ECO_ATPG)/$(DESIGN_TOP).faults
ECO_SYNTH_DIR     = $(PROJECT_DIR)/build/flow/eco_synth/synth
ECO_REFERENCE     = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RTL_SOURCES   = $(PROJECT_DIR)/build/eco/src/rtl
ECO_DESIGN        = $(PROJECT_DIR)/build/eco/design.json
ECO_RTL_LIST      = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(ECO_DESIGN) 2>/dev/null))

# ------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------

# The extraction run feeds every check. The whole sign-off of the
# change runs apart into a folder of its own, which the BIST check reads.
# The margin, clock tree and other checks on the extraction read the run
# that ECO_REPORT_RUN names, so they can be given the whole run's.
ECO_SIGNOFF_RC   = eco_rc
ECO_SIGNOFF_FULL ?= eco_full
ECO_REPORT_RUN   ?= $(ECO_SIGNOFF_RC)
ECO_SIGNOFF_JOBS  = 6

# The own checks look for sign-off output by wildcard under one folder,
# and may fall back to any run there. They get a folder that holds links
# to the change's two runs alone, so no other run can be picked up.
ECO_SIGNOFF_VIEW = $(ECO_CHECKS)/signoff

# ------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------

# Six threads in all, with two lanes side by side: four for the pattern
# generator and the pattern simulations, two for the other checks
ECO_FLOW_THREADS = 2
ECO_ATPG_THREADS = 4
ECO_SIM_JOBS     = 2

# ------------------------------------------------------------------
# Variables moved to the change
# ------------------------------------------------------------------

# FLOW_VARIANT reaches the flow's own sessions, whose scripts read the
# final database from their results folder. FLOW_BUILD moves the
# stamps, scan, equivalence and summary folders, and ORFS_WORK keeps the
# flow's work folder, where the change is a variant. The layout and the
# reference netlist are marked old, so no sub-make rebuilds either, nor
# rewrites a stamp of release 1.3.
ECO_OWN = FLOW_VARIANT=eco FLOW_BUILD=$(ECO_CHECKS)/flow ORFS_WORK=$(ORFS_WORK) \
          FLOW_RESULTS=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
          DESIGN_JSON=$(ECO_DESIGN) RTL_DIR=$(ECO_RTL_SOURCES) CHECKS_RTL="$(ECO_RTL_LIST)" \
          SIGNOFF_CONFIG=$(ECO_CHECKS_CONFIG) CHECKS_CONFIG=$(PROJECT_DIR)/$(ECO_CHECKS_CONFIG) \
          CHECKS_BUILD=$(ECO_CHECKS)/checks LAYOUT_NETLIST=$(ECO_NETLIST) \
          CHECKS_SIGNOFF=$(ECO_SIGNOFF_VIEW) CHECKS_SIGNOFF_RUN=$(ECO_SIGNOFF_RC) \
          IR_WORK_ACTIVITY=$(ECO_SIGNOFF_VIEW)/$(ECO_SIGNOFF_RC)/activity/activity.tcl \
          HANDOFF=$(ECO_HANDOFF) HANDOFF_RC_FROM=$(PROJECT_DIR)/build/signoff/$(ECO_SIGNOFF_RC) \
          SCAN_LAYOUT=$(ECO_LAYOUT_DIR)/6_final.odb EQ_STAGE=6_final \
          ATPG_BUILD=$(ECO_ATPG) DFT_ATPG_OUT=$(ECO_ATPG) DFT_SIM_OUT=$(ECO_CHECKS)/dft/sim \
          TEST_POINTS_BUILD=$(ECO_CHECKS)/test_points DECAP_BUILD=$(ECO_CHECKS)/decap \
          FLOW_THREADS=$(ECO_FLOW_THREADS) CHECKS_THREADS=$(ECO_FLOW_THREADS) \
          TESTER_THREADS=$(ECO_FLOW_THREADS) ATPG_THREADS=$(ECO_ATPG_THREADS) DFT_SIM_JOBS=$(ECO_SIM_JOBS) \
          $(ECO_KEEP) MAKE='$(MAKE) $(ECO_KEEP)'

# Make does not hand -o down to a sub-make, and obs_trees_routed and
# scan_shift_timed start their own. Each one gets it through MAKE, or it
# would rebuild the change's layout from a missing flow stage.
ECO_KEEP = -o $(ECO_LAYOUT_DIR)/6_final.odb -o $(ECO_LAYOUT_DIR)/6_final.gds -o $(ECO_REFERENCE)

# The sub-make reads this file too, from the Makefile once that includes
# it, or named here until then
ECO_MAKEFILES = -f Makefile $(if $(shell grep -sF 'eco/checks.mk' $(PROJECT_DIR)/Makefile),,-f $(ECO_CHECKS_DIR)/checks.mk)
ECO_MAKE      = cd $(PROJECT_DIR) && $(MAKE) --no-print-directory $(ECO_MAKEFILES)

# $(call eco_steps,LANE,TARGETS[,MORE]) runs each target in a sub-make
# of its own, whatever the others gave, logs it and adds its verdict to
# the lane's summary. The lane fails if any step failed.
define eco_steps
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_LOGS)/$(1).summary
	failed=0; for name in $(2); do \
	  SECONDS=0; \
	  if $(ECO_MAKE) -k $$name $(ECO_OWN) $(3) > $(ECO_LOGS)/$$name.log 2>&1; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf "%-20s %-5s %6d s  %s\n" $$name $$verdict $$SECONDS $(ECO_LOGS)/$$name.log | tee -a $(ECO_LOGS)/$(1).summary; \
	done; exit $$failed
endef

.PHONY: eco_extraction eco_signoff_view eco_views eco_patterns eco_pattern_checks eco_layout_checks \
        eco_netlist_checks eco_report_checks eco_handoff eco_handoff_layout eco_fault_cones eco_timed_cones \
        eco_check_floorplan eco_spares eco_keep_files eco_fresh eco_timed_cone_runs

# ------------------------------------------------------------------
# Extraction and power
# ------------------------------------------------------------------

eco_extraction:
	cd $(PROJECT_DIR) && signoff run $(ECO_CHECKS_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only parasitics,power \
	  --out build/signoff/$(ECO_SIGNOFF_RC)

eco_signoff_view:
	mkdir -p $(ECO_SIGNOFF_VIEW)
	ln -sfn $(PROJECT_DIR)/build/signoff/$(ECO_SIGNOFF_RC) $(ECO_SIGNOFF_VIEW)/$(ECO_SIGNOFF_RC)
	ln -sfn $(PROJECT_DIR)/build/signoff/$(ECO_SIGNOFF_FULL) $(ECO_SIGNOFF_VIEW)/$(ECO_SIGNOFF_FULL)

# The sub-makes take the change's layout as old, so no view of it is
# ever made again by date. A view older than the layout is removed here
# instead, and made again by its own rule.
ECO_VIEW_DIRS = $(ECO_HANDOFF) $(ECO_CHECKS)/flow/scan $(ECO_SPARES_DIR)

eco_fresh:
	mkdir -p $(ECO_VIEW_DIRS)
	find $(ECO_VIEW_DIRS) -type f ! -newer $(ECO_LAYOUT_DIR)/6_final.odb -print -delete
	test ! -f $(ECO_HANDOFF)/$(DESIGN_TOP).gds -o $(ECO_HANDOFF)/$(DESIGN_TOP).gds -nt $(ECO_LAYOUT_DIR)/6_final.gds \
	  || rm -v $(ECO_HANDOFF)/$(DESIGN_TOP).gds

# ------------------------------------------------------------------
# Shared views
# ------------------------------------------------------------------

eco_views: eco_signoff_view eco_fresh
	$(ECO_MAKE) atpg_build $(ECO_NETLIST) $(ECO_HANDOFF)/$(DESIGN_TOP).chains sdf $(ECO_OWN)

# ------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------

# Run r22's classes, uncollapsed, as the README of release 1.3 gives them
define ECO_R22_CLASSES
DT 260568
DC 89265
UD 13556
UD-SPARE 2204
AU 1164
ND-SRAM 13067
ND-SHIFT 2927
ND-ABORTED 23
All 380570
endef
export ECO_R22_CLASSES

ECO_COVERAGE_MIN = 95.0

# Cells that the change connects or rewires
ECO_USED_SPARES   = $(shell awk '!/^\#/ && $$1 ~ /^spare_/ { print $$1 }' $(PROJECT_DIR)/eco/change_list.txt | sort -u)
ECO_CHANGED_CELLS = $(ECO_USED_SPARES) _58669_ _58426_ _46406_ \
                    u_core.u_sample_fifo.overflow_evt$$_DFF_PP0_ u_core.u_sample_fifo.overflow_toggle$$_DFFE_PP0P_

# Classes are summed over the fault file, a class and its subclasses
# alike, so the table does not rest on the report's layout. The
# generator puts every pin of a cell named spare_* into UD-SPARE, outside
# the coverage, so the cells that the change uses are checked apart.
eco_patterns: eco_signoff_view eco_fresh
	$(ECO_MAKE) patterns $(ECO_OWN)
	awk -v r22="$$ECO_R22_CLASSES" 'BEGIN { split(r22, rows, "\n"); for (k in rows) { split(rows[k], w, " "); \
	    before[w[1]] = w[2]; order[k] = w[1] } } \
	  /^#/ || NF < 7 { next } \
	  { all++; count[$$3]++; split($$3, part, "-"); if (part[1] != $$3) count[part[1]]++ } \
	  END { count["All"] = all; \
	    printf "%-12s %10s %10s %10s\n", "Class", "r22", "1.4", "change"; \
	    for (k = 1; k <= length(rows); k++) { name = order[k]; \
	      printf "%-12s %10d %10d %+10d\n", name, before[name], count[name], count[name] - before[name] } \
	    for (name in count) if (!(name in before) && name !~ /^(DT|DC|UD|AU|ND)$$/ && name != "All") \
	      printf "%-12s %10s %10d\n", name, "-", count[name]; \
	    test = 100 * (count["DT"] + count["DC"]) / (all - count["UD"]); \
	    printf "test coverage r22 95.32%%, 1.4 %.2f%% uncollapsed\n", test }' \
	  $(ECO_FAULT_FILE) | tee $(ECO_ATPG)/classes_r22.txt
	grep -h "coverage" $(ECO_ATPG)/coverage.rst | grep -E "^(Fault|Test) coverage" || true
	awk '/^test coverage/ { sub("%", "", $$6); exit !($$6 >= $(ECO_COVERAGE_MIN)) }' $(ECO_ATPG)/classes_r22.txt \
	  || { echo "ECO_PATTERNS FAIL  test coverage under $(ECO_COVERAGE_MIN)%"; exit 1; }
	awk -v cells="$(ECO_USED_SPARES)" 'BEGIN { n = split(cells, list, " "); for (k = 1; k <= n; k++) used[list[k]] = 1 } \
	  /^#/ || NF < 7 { next } \
	  { instance = $$1; sub(/\/[^\/]*$$/, "", instance); sub(/^\\/, "", instance); \
	    if (instance in used) { faults[$$3]++; total++; cell[instance] = 1 } } \
	  END { for (name in faults) printf "ECO_PATTERNS used spares  %-10s %d faults\n", name, faults[name]; \
	    printf "ECO_PATTERNS used spares  %d faults on %d of %d cells\n", total, length(cell), n; \
	    if (faults["UD-SPARE"] > 0) { \
	      printf "ECO_PATTERNS FAIL  %d faults of the used spare cells are still UD-SPARE\n", faults["UD-SPARE"]; exit 1 } \
	    if (length(cell) != n) { print "ECO_PATTERNS FAIL  a used spare cell has no fault in the list"; exit 1 } }' \
	  $(ECO_FAULT_FILE) | tee $(ECO_ATPG)/used_spares.txt; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------
# Pattern checks
# ------------------------------------------------------------------

ECO_PATTERN_CHECKS = handoff_patterns capture_sim fault_inject capture_sim_timed

# Faults of the changed cells alone, drawn by the project's own pick
# from a fault file that holds nothing else
ECO_CONES        = $(ECO_CHECKS)/dft/cones
ECO_CONE_FAULTS  = $(ECO_CONES)/$(DESIGN_TOP).faults
ECO_CONE_PICK    = DFT_FAULTS=$(ECO_CONE_FAULTS) DFT_SIM_OUT=$(ECO_CONES)/sim \
                   DFT_FAULT_RANDOM=400 DFT_FAULT_SHARE=0 DFT_FAULT_UD=40 DFT_FAULT_DC=10 \
                   DFT_FAULT_SF=0 DFT_FAULT_SF_CROSS=0

$(ECO_CONE_FAULTS): $(ECO_FAULT_FILE) $(PROJECT_DIR)/eco/change_list.txt
	mkdir -p $(ECO_CONES)
	awk -v cells='$(ECO_CHANGED_CELLS)' 'BEGIN { n = split(cells, list, " "); for (k = 1; k <= n; k++) cone[list[k]] = 1 } \
	  /^#/ { print; next } \
	  { instance = $$1; sub(/\/[^\/]*$$/, "", instance); sub(/^\\/, "", instance); if (instance in cone) print }' \
	  $< > $@.part
	mv $@.part $@
	awk '!/^#/ { count[$$3]++ } END { for (name in count) printf "ECO_CONES %-10s %d faults\n", name, count[name] }' $@

# The cone faults hold no shift-frame record, so the strobe control at
# the end of fault_inject cannot pick one there, and the run is judged by
# its summary. The main fault_inject run makes that control.
eco_fault_cones: $(ECO_CONE_FAULTS)
	-$(ECO_MAKE) fault_inject $(ECO_OWN) $(ECO_CONE_PICK)
	grep -q "^FAULT_INJECT PASS" $(ECO_CONES)/sim/faults/summary.txt \
	  || { echo "ECO_FAULT_CONES FAIL  see $(ECO_CONES)/sim/faults/summary.txt"; exit 1; }
	grep "^FAULT_INJECT" $(ECO_CONES)/sim/faults/summary.txt

# The timed runs take the project's own choice of patterns, which need
# not capture through the change. The capture patterns that detect a
# fault of the changed cells run again with the full SDF at both
# corners, as the first part of capture_sim_timed runs its own, with the
# same bench, pin event runs and summary.
eco_timed_cones: $(ECO_CONE_FAULTS)
	chosen=$$(tr ',' ' ' < $(ECO_CHECKS)/dft/sim/timed/patterns_run); \
	  awk -v chosen="$$chosen" 'BEGIN { n = split(chosen, list, " "); for (k = 1; k <= n; k++) run[list[k]] = 1 } \
	    /^#/ || $$3 != "DT" { next } ($$5 in run) { hit[$$5] = hit[$$5] " " $$1 } \
	    END { for (p in hit) { count++; printf "ECO_TIMED_CONES pattern %s detects%s\n", p, hit[p] } \
	      printf "ECO_TIMED_CONES %d of the %d patterns of capture_sim_timed detect a fault of the changed cells\n", count, n }' \
	    $(ECO_CONE_FAULTS)
	$(ECO_MAKE) eco_timed_cone_runs $(ECO_OWN) DFT_SIM_OUT=$(ECO_CONES)/sim

eco_timed_cone_runs: $(LAYOUT_NETLIST) $(DFT_PATTERNS) $(DFT_CHAINS) $(DFT_SIM_TB) \
                     $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner).sdf)
	rm -rf $(DFT_TIMED)
	mkdir -p $(DFT_TIMED)
	$(call dft_files,$(LAYOUT_NETLIST),$(DFT_TIMED)/files.f)
	awk 'FNR == NR { if ($$1 == "pattern") clock[$$2] = $$3; next } \
	  !/^#/ && $$3 == "DT" && clock[$$5] != "none" && clock[$$5] != "reset" { print $$5 }' \
	  $(DFT_PATTERNS) $(ECO_CONE_FAULTS) | sort -n -u | paste -s -d, > $(DFT_TIMED)/patterns_run
	test -s $(DFT_TIMED)/patterns_run || { echo "ECO_TIMED_CONES FAIL  no capture pattern detects a fault of the changed cells"; exit 1; }
	echo "ECO_TIMED_CONES capture patterns $$(cat $(DFT_TIMED)/patterns_run)"
	chosen=$$(cat $(DFT_TIMED)/patterns_run); \
	  printf '%s\n' $(foreach corner,$(TIMED_CORNERS),"$(corner) delays=$(TIMED_$(corner)_DELAYS) files=$(DFT_TIMED)/files.f +select=$$chosen") \
	  > $(DFT_TIMED)/runs
	SECONDS=0; $(call dft_runs,$(DFT_TIMED),$(DFT_TIMED_SIM),$(DFT_TIMED)/runs); echo $$SECONDS > $(DFT_TIMED)/wall
	annotated=$$($(call dft_timed_checks,$(DFT_TIMED),$(TIMED_CORNERS))); \
	  $(dft_timed_summary) --dir $(DFT_TIMED) --runs $(DFT_TIMED)/runs --select $$(cat $(DFT_TIMED)/patterns_run) \
	    --annotated $$annotated --wall $$(cat $(DFT_TIMED)/wall) > $(DFT_TIMED)/first_summary.txt || true
	rm -f $(DFT_TIMED)/watch_runs
	for corner in $(TIMED_CORNERS); do \
	  test -f $(DFT_TIMED)/$$corner.unresolved || continue; \
	  mv $(DFT_TIMED)/$$corner.unresolved $(DFT_TIMED)/$$corner.watched; \
	  python3 $(DFT_SIM_SOURCE)/pin_watch.py --netlist $(LAYOUT_NETLIST) --cells $(DFT_TIMED)/$$corner.watched \
	    --window $(DFT_TIMED_WATCH) --out $(DFT_TIMED)/pin_watch_$$corner.sv || exit 1; \
	  $(call dft_files,$(LAYOUT_NETLIST),$(DFT_TIMED)/files_$$corner.f,$(DFT_TIMED)/pin_watch_$$corner.sv); \
	  mv $(DFT_TIMED)/$$corner.checks $(DFT_TIMED)/$$corner.first.checks; \
	  mv $(DFT_TIMED)/$$corner.log $(DFT_TIMED)/$$corner.first.log; \
	  grep "^$$corner " $(DFT_TIMED)/runs | sed "s#files=[^ ]*#files=$(DFT_TIMED)/files_$$corner.f#" \
	    >> $(DFT_TIMED)/watch_runs; \
	done
	if test -f $(DFT_TIMED)/watch_runs; then \
	  SECONDS=0; $(call dft_runs,$(DFT_TIMED),$(DFT_TIMED_SIM),$(DFT_TIMED)/watch_runs); \
	  echo $$(( $$(cat $(DFT_TIMED)/wall) + SECONDS )) > $(DFT_TIMED)/wall; \
	  for corner in $$(awk '{ print $$1 }' $(DFT_TIMED)/watch_runs); do \
	    $(call dft_timed_checks,$(DFT_TIMED),$$corner) > /dev/null; \
	    cmp -s $(DFT_TIMED)/$$corner.first.checks $(DFT_TIMED)/$$corner.checks \
	      || { echo "ECO_TIMED_CONES FAIL $$corner: the run with pin events failed other checks than the first"; exit 1; }; \
	  done; \
	fi
	annotated=$$($(call dft_timed_checks,$(DFT_TIMED),$(TIMED_CORNERS))); \
	  $(dft_timed_summary) --dir $(DFT_TIMED) --runs $(DFT_TIMED)/runs --select $$(cat $(DFT_TIMED)/patterns_run) \
	    --annotated $$annotated --wall $$(cat $(DFT_TIMED)/wall) | tee $(DFT_TIMED)/summary.txt; exit $${PIPESTATUS[0]}

eco_pattern_checks: eco_signoff_view eco_fresh
	$(call eco_steps,patterns,$(ECO_PATTERN_CHECKS) eco_fault_cones eco_timed_cones)

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

# The floorplan check reads 2_1_floorplan.def and 3_place.def from the
# flow's results folder. The change keeps release 1.3's floorplan, and
# its placed layout is its final DEF, so both are linked into a results
# folder of the change's own. On a routed DEF the script stops in its
# signal layer loop and skips the clock ports, which are CLOCK nets
# there, so this step fails until the script reads routed layouts.
ECO_FLOORPLAN_WORK = $(ECO_CHECKS)/orfs
ECO_FLOORPLAN_DIR  = $(ECO_FLOORPLAN_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base

eco_check_floorplan:
	mkdir -p $(ECO_FLOORPLAN_DIR)
	ln -sfn $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base/2_1_floorplan.def $(ECO_FLOORPLAN_DIR)/2_1_floorplan.def
	ln -sfn $(ECO_LAYOUT_DIR)/6_final.def $(ECO_FLOORPLAN_DIR)/3_place.def
	$(ECO_MAKE) check_floorplan $(ECO_OWN) FLOW_VARIANT=base ORFS_WORK=$(ECO_FLOORPLAN_WORK) \
	  FLOW_RESULTS=$(ECO_FLOORPLAN_DIR) -o $(ECO_FLOORPLAN_DIR)/3_place.odb

ECO_LAYOUT_CHECKS = eco_check_floorplan equiv scan_check scan_shift obs_trees_routed atpg_check \
                    eco_handoff_layout timing_margin tester_timing

eco_layout_checks: eco_signoff_view eco_fresh
	$(call eco_steps,layout,$(ECO_LAYOUT_CHECKS),CHECKS_SIGNOFF_RUN=$(ECO_REPORT_RUN))

# ------------------------------------------------------------------
# Netlist and report checks
# ------------------------------------------------------------------

ECO_NETLIST_CHECKS = xstate xstate_netlist bist_netlist_sim ir_drop clock_tree board_pads signal_layers \
                     xstate_netlist_timed bist_netlist_timed scan_shift_timed

eco_netlist_checks: eco_signoff_view eco_fresh
	$(call eco_steps,netlist,$(ECO_NETLIST_CHECKS),CHECKS_SIGNOFF_RUN=$(ECO_REPORT_RUN))

# The March C- result is the whole sign-off run's gate simulation
eco_report_checks: eco_signoff_view
	$(call eco_steps,report,bist_netlist,CHECKS_SIGNOFF_RUN=$(ECO_SIGNOFF_FULL))

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Release 1.3's views of the layout but the spare list, whose rule lists
# every spare cell as free
ECO_HANDOFF_VIEWS = handoff_gds handoff_lef handoff_lib handoff_netlist handoff_spef handoff_sdc \
                    handoff_chains handoff_pads handoff_timing

eco_handoff_layout: eco_signoff_view eco_fresh eco_spares
	$(ECO_MAKE) $(ECO_HANDOFF_VIEWS) $(ECO_OWN)

# The spare list after the change leaves out the cells that the change
# uses. Those must be exactly the spare cells whose outputs drive a net
# in the changed layout.
ECO_SPARES_DIR = $(ECO_CHECKS)/spares
ECO_SPARES_RAW = $(ECO_SPARES_DIR)/$(DESIGN_TOP).spares

eco_spares:
	$(ECO_MAKE) $(ECO_SPARES_RAW) $(ECO_OWN) HANDOFF=$(ECO_SPARES_DIR)
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets { line = $$0; while (match(line, /\( spare_[A-Za-z0-9_]+ (Y|X|Q|Q_N) \)/)) { \
	    split(substr(line, RSTART, RLENGTH), word, " "); print word[2]; line = substr(line, RSTART + RLENGTH) } }' \
	  $(ECO_LAYOUT_DIR)/6_final.def | sort -u > $(ECO_SPARES_DIR)/driving.txt
	printf '%s\n' $(ECO_USED_SPARES) | sort -u > $(ECO_SPARES_DIR)/used.txt
	cmp -s $(ECO_SPARES_DIR)/driving.txt $(ECO_SPARES_DIR)/used.txt \
	  || { echo "ECO_SPARES FAIL  spare cells driving a net differ from the change list:"; \
	       diff $(ECO_SPARES_DIR)/used.txt $(ECO_SPARES_DIR)/driving.txt; exit 1; }
	mkdir -p $(ECO_HANDOFF)
	awk -v used="$(ECO_USED_SPARES)" 'BEGIN { n = split(used, list, " "); for (k = 1; k <= n; k++) skip[list[k]] = 1 } \
	  /^# [0-9]+ cells in [0-9]+ clusters/ { total = $$2 } \
	  /^#/ || NF == 0 { header[++lines] = $$0; next } \
	  !($$1 in skip) { rows[++kept] = $$0 } \
	  END { for (k = 1; k <= lines; k++) { line = header[k]; \
	      if (line ~ /^# [0-9]+ cells in/) sub(/^# [0-9]+ cells/, "# " kept " free cells", line); \
	      if (line ~ /^# clock\.$$/) { print "# clock. Release 1.4 uses " n " of the " total " cells, which are left"; \
	        print "# out: " used "."; continue } \
	      print line } \
	    for (k = 1; k <= kept; k++) print rows[k] }' $(ECO_SPARES_RAW) > $(ECO_HANDOFF)/$(DESIGN_TOP).spares.part
	mv $(ECO_HANDOFF)/$(DESIGN_TOP).spares.part $(ECO_HANDOFF)/$(DESIGN_TOP).spares
	grep -E "^# [0-9]+ free cells|^# out:" $(ECO_HANDOFF)/$(DESIGN_TOP).spares

# The chain and pad files of the change must equal release 1.3's byte
# for byte. Release 1.3's are made by its own rules where they are
# missing, with its final database marked old so nothing is rebuilt.
ECO_BASE_HANDOFF = $(PROJECT_DIR)/build/flow/handoff

eco_keep_files: eco_handoff_layout
	test -f $(ECO_BASE_HANDOFF)/$(DESIGN_TOP).chains -a -f $(ECO_BASE_HANDOFF)/$(DESIGN_TOP).pads \
	  || $(ECO_MAKE) handoff_chains handoff_pads FLOW_THREADS=$(ECO_FLOW_THREADS) -o $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base/6_final.odb
	failed=0; for kind in chains pads; do \
	  if cmp $(ECO_HANDOFF)/$(DESIGN_TOP).$$kind $(ECO_BASE_HANDOFF)/$(DESIGN_TOP).$$kind; then \
	    echo "ECO_KEEP $$kind PASS  equal to release 1.3's byte for byte"; \
	  else echo "ECO_KEEP $$kind FAIL  differs from $(ECO_BASE_HANDOFF)/$(DESIGN_TOP).$$kind"; failed=1; fi; \
	done; exit $$failed

ECO_MASKS = $(PROJECT_DIR)/build/masks/changed_masks.txt

eco_handoff: eco_handoff_layout eco_keep_files
	$(ECO_MAKE) handoff_patterns $(ECO_OWN)
	cp $(PROJECT_DIR)/eco/change_list.txt $(ECO_HANDOFF)/$(DESIGN_TOP).changes
	test -f $(ECO_MASKS) || { echo "ECO_HANDOFF FAIL  no $(ECO_MASKS), which make mask_compare writes"; exit 1; }
	cp $(ECO_MASKS) $(ECO_HANDOFF)/$(DESIGN_TOP).masks
