# ====================================================================
# sim.mk  Scan pattern simulation on the routed netlist
# ====================================================================

DFT_SIM_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/sim
DFT_SIM_OUT    ?= $(PROJECT_DIR)/build/dft/sim
DFT_ATPG_OUT   ?= $(PROJECT_DIR)/build/dft/atpg
DFT_PATTERNS   ?= $(DFT_ATPG_OUT)/$(DESIGN_TOP).patterns
DFT_FAULTS     ?= $(DFT_ATPG_OUT)/$(DESIGN_TOP).faults
DFT_CHAINS     ?= $(HANDOFF)/$(DESIGN_TOP).chains

# Three runs of two threads each side by side
DFT_SIM_JOBS    ?= 3
DFT_SIM_TIMEOUT ?= 3600
DFT_SIM_SEED    ?= 2026

DFT_SIM_TB    = $(DFT_SIM_SOURCE)/fault_control.sv $(DFT_SIM_SOURCE)/capture_tb.sv
DFT_SIM_ARGS  = +patterns=$(DFT_PATTERNS) +chains=$(DFT_CHAINS)

# $(call dft_files,NETLIST,LIST[,BENCH FILES]) writes the file list of
# the bench
dft_files = printf '%s\n' $(CHECKS_MODELS) $(DFT_SIM_SOURCE)/fault_control.sv $(1) $(3) \
              $(DFT_SIM_SOURCE)/capture_tb.sv > $(2)

# $(call dft_runs,FOLDER,COMMAND,RUNS) runs side by side
dft_runs = python3 $(DFT_SIM_SOURCE)/run_parallel.py --jobs $(DFT_SIM_JOBS) --timeout $(DFT_SIM_TIMEOUT) \
             --dir $(1) --command '$(2)' $(3)

dft_pattern_count = $$(awk '$$1 == "patterns" { print $$2; exit }' $(1))

# ------------------------------------------------------------------
# Zero-delay runs of every pattern
# ------------------------------------------------------------------

# DFT_SIM_SAMPLE set to a count runs that many patterns drawn at random
DFT_ZERO        = $(DFT_SIM_OUT)/zero
DFT_SIM_CHUNKS ?= 3
DFT_SIM_SAMPLE ?= 0

# The control run takes a copy of the file with one expected bit of
# pattern 1 flipped, and must fail at that bit alone. A file with
# load_value records gets a second control, which flips pattern 1's load
# of the first load_value register, and the bench must stop on it.
DFT_CONTROL_PATTERN ?= 1
DFT_CONTROL_CHAIN   ?= 0

DFT_ZERO_SIM    = $(call GATE_SIM,$(DFT_ZERO)/files.f,capture_tb,$(DFT_SIM_ARGS))
DFT_CONTROL_SIM = $(call GATE_SIM,$(DFT_ZERO)/files.f,capture_tb,+chains=$(DFT_CHAINS))

.PHONY: capture_sim capture_sim_timed fault_inject capture_sim_chain_test

capture_sim: $(LAYOUT_NETLIST) $(DFT_PATTERNS) $(DFT_CHAINS) $(DFT_SIM_TB)
	$(if $(GATE_SIM),,$(error GATE_SIM, the netlist simulation command, is not set))
	rm -rf $(DFT_ZERO)
	mkdir -p $(DFT_ZERO)/control
	$(call dft_files,$(LAYOUT_NETLIST),$(DFT_ZERO)/files.f)
	count=$(call dft_pattern_count,$(DFT_PATTERNS)); \
	  python3 $(DFT_SIM_SOURCE)/chunks.py --count "$$count" --chunks $(DFT_SIM_CHUNKS) \
	    --sample $(DFT_SIM_SAMPLE) --seed $(DFT_SIM_SEED) --list $(DFT_ZERO)/patterns_run > $(DFT_ZERO)/runs
	SECONDS=0; $(call dft_runs,$(DFT_ZERO),$(DFT_ZERO_SIM),$(DFT_ZERO)/runs); wall=$$SECONDS; \
	  count=$(call dft_pattern_count,$(DFT_PATTERNS)); \
	  select=$$(test $(DFT_SIM_SAMPLE) -gt 0 && echo "--select $$(cat $(DFT_ZERO)/patterns_run)"); \
	  python3 $(DFT_SIM_SOURCE)/sim_summary.py patterns --dir $(DFT_ZERO) --runs $(DFT_ZERO)/runs \
	    --count $$count $$select --wall $$wall > $(DFT_ZERO)/summary.txt; status=$$?; \
	  grep -v "^chunk.* pass " $(DFT_ZERO)/summary.txt; exit $$status
	python3 $(DFT_SIM_SOURCE)/pattern_flip.py $(DFT_PATTERNS) $(DFT_ZERO)/control/flipped.patterns \
	  --pattern $(DFT_CONTROL_PATTERN) --chain $(DFT_CONTROL_CHAIN) > $(DFT_ZERO)/control/flipped.txt
	echo "control +patterns=$(DFT_ZERO)/control/flipped.patterns +first=$(DFT_CONTROL_PATTERN) +count=1" \
	  > $(DFT_ZERO)/control/runs
	$(call dft_runs,$(DFT_ZERO)/control,$(DFT_CONTROL_SIM),$(DFT_ZERO)/control/runs) > /dev/null
	read -r _ _ pattern _ chain _ position _ was _ now < $(DFT_ZERO)/control/flipped.txt; \
	  grep -q "^CAPTURE_SIM FAIL .* mismatches 1$$" $(DFT_ZERO)/control/control.log \
	  && grep -q "^FIRST_MISMATCH pattern $$pattern chain $$chain position $$position expected $$now seen $$was " \
	       $(DFT_ZERO)/control/control.log \
	  && echo "CAPTURE_SIM control: pattern $$pattern chain $$chain position $$position flipped to $$now, the run fails there alone" \
	  || { echo "CAPTURE_SIM FAIL control: a flipped bit of pattern $$pattern was not caught alone, see $(DFT_ZERO)/control/control.log"; exit 1; }
	if ! grep -q "^load_value " $(DFT_PATTERNS); then \
	  echo "CAPTURE_SIM control: no load_value record in the pattern file, so no load_value control was run"; \
	else \
	  python3 $(DFT_SIM_SOURCE)/pattern_flip.py $(DFT_PATTERNS) $(DFT_ZERO)/control/load_value.patterns \
	    --pattern $(DFT_CONTROL_PATTERN) --load-value $(DFT_CHAINS) > $(DFT_ZERO)/control/load_value.txt || exit 1; \
	  echo "load_value +patterns=$(DFT_ZERO)/control/load_value.patterns +first=$(DFT_CONTROL_PATTERN) +count=1" \
	    > $(DFT_ZERO)/control/load_value_runs; \
	  $(call dft_runs,$(DFT_ZERO)/control,$(DFT_CONTROL_SIM),$(DFT_ZERO)/control/load_value_runs) > /dev/null; \
	  read -r _ _ pattern _ name _ _ _ _ _ was _ now < $(DFT_ZERO)/control/load_value.txt; \
	  ! grep -q "^CAPTURE_SIM PASS" $(DFT_ZERO)/control/load_value.log \
	  && grep -qF "pattern $$pattern loads $$name with $$now, the procedure's load_value is $$was" \
	       $(DFT_ZERO)/control/load_value.log \
	  && echo "CAPTURE_SIM control: pattern $$pattern loads $$name with $$now against its load_value $$was, the bench stops" \
	  || { echo "CAPTURE_SIM FAIL control: a load against a load_value record was not caught, see $(DFT_ZERO)/control/load_value.log"; exit 1; }; \
	fi

# ------------------------------------------------------------------
# Timed runs at the slow and fast corners
# ------------------------------------------------------------------

# Patterns of every capture clock, those of smp_clk with a definite
# capture at its fall. Every load and unload passes the lockup latches.
# Checks from the load's last edge to the unload's first fail the run.
# The others may only be setup or hold of a flop's D or a clock gate's
# GATE, and every one is put to its pin by its limit in the SDF file.
DFT_TIMED       = $(DFT_SIM_OUT)/timed
DFT_TIMED_EACH ?= 11

# Where a limit fits D and a scan pin of one cell alike, that corner
# runs again with the scan pin events of those cells printed, and the
# event at the failure's time decides. Watching every scan cell would
# make each run about four times slower.
DFT_TIMED_WATCH ?= 2.0

# The control run moves the idle waveform's input time to 37 ns, so the
# scan enable falls at the flops within their setup limit of the
# capture edge, and must fail on checks in the window. A copy of the
# first corner's check list with one D failure moved to an SCD limit of
# its cell must fail the summary.
DFT_TIMED_CONTROL_INPUT   ?= 37.0
DFT_TIMED_CONTROL_PATTERN ?= 1

# The reset control plays the file's first reset pattern at the first
# corner twice, with the procedure's reset_pulse record and with rst_n
# rising at 37 ns, 3 ns before the first unload edge. The first must
# unload as expected with no recovery or removal failure, and the second
# must show either. A file without reset
# patterns gets two made by reset_pattern.py for this control.
DFT_TIMED_RESET_RISE ?= 37.0
DFT_TIMED_RESET      = $(DFT_TIMED)/control/reset
DFT_TIMED_RESET_SIM  = $(call GATE_SIM_TIMED_REPORTED,$(DFT_TIMED)/files.f,capture_tb,+chains=$(DFT_CHAINS),$(SDF_DIR)/{corner}.sdf,capture_tb.dut,{delays},$(DFT_TIMED_RESET)/{run}.violations)
DFT_TIMED_SDF   = $(SDF_DIR)/{run}.sdf
DFT_TIMED_LIST  = $(DFT_TIMED)/{run}.violations
DFT_TIMED_SIM   = $(call GATE_SIM_TIMED_REPORTED,{files},capture_tb,$(DFT_SIM_ARGS),$(DFT_TIMED_SDF),capture_tb.dut,{delays},$(DFT_TIMED_LIST))
DFT_TIMED_CONTROL_SIM = $(call GATE_SIM_TIMED_REPORTED,$(DFT_TIMED)/files.f,capture_tb,+chains=$(DFT_CHAINS),$(DFT_TIMED_SDF),capture_tb.dut,{delays},$(DFT_TIMED)/control/{run}.violations)

# $(call dft_timed_checks,FOLDER,CORNERS) lists each corner's failed
# checks and echoes the corners whose SDF was applied in full
dft_timed_checks = for corner in $(2); do \
    { $(call GATE_SIM_VIOLATIONS,$(1)/$$corner.violations,$(1)/$$corner.log,0); } > $(1)/$$corner.checks; \
    if $(call GATE_SIM_ANNOTATED,$(1)/$$corner.log); then echo $$corner; fi; \
  done

dft_timed_summary = python3 $(DFT_SIM_SOURCE)/sim_summary.py patterns --timed --title CAPTURE_SIM_TIMED \
  --sdf-dir $(SDF_DIR)

capture_sim_timed: $(LAYOUT_NETLIST) $(DFT_PATTERNS) $(DFT_CHAINS) $(DFT_SIM_TB) \
                   $(foreach corner,$(TIMED_CORNERS),$(SDF_DIR)/$(corner).sdf)
	$(if $(GATE_SIM_TIMED_REPORTED),,$(error GATE_SIM_TIMED_REPORTED, the timed netlist simulation command, is not set))
	rm -rf $(DFT_TIMED)
	mkdir -p $(DFT_TIMED)
	$(call dft_files,$(LAYOUT_NETLIST),$(DFT_TIMED)/files.f)
	python3 $(DFT_SIM_SOURCE)/timed_pick.py --patterns $(DFT_PATTERNS) --chains $(DFT_CHAINS) \
	  --each $(DFT_TIMED_EACH) --seed $(DFT_SIM_SEED) > $(DFT_TIMED)/patterns_run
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
	      || { echo "CAPTURE_SIM_TIMED FAIL $$corner: the run with pin events failed other checks than the first"; exit 1; }; \
	  done; \
	fi
	annotated=$$($(call dft_timed_checks,$(DFT_TIMED),$(TIMED_CORNERS))); \
	  $(dft_timed_summary) --dir $(DFT_TIMED) --runs $(DFT_TIMED)/runs --select $$(cat $(DFT_TIMED)/patterns_run) \
	    --annotated $$annotated --wall $$(cat $(DFT_TIMED)/wall) | tee $(DFT_TIMED)/summary.txt; exit $${PIPESTATUS[0]}
	mkdir -p $(DFT_TIMED)/control/split
	corner=$(firstword $(TIMED_CORNERS)); \
	  python3 $(DFT_SIM_SOURCE)/check_flip.py $(DFT_TIMED)/$$corner.checks $(DFT_TIMED)/control/split/$$corner.checks \
	    --sdf $(SDF_DIR)/$$corner.sdf --delays $(TIMED_$(firstword $(TIMED_CORNERS))_DELAYS) \
	    > $(DFT_TIMED)/control/split/flip.txt || exit 1; \
	  cp $(DFT_TIMED)/$$corner.log $(DFT_TIMED)/$$corner.status $(DFT_TIMED)/control/split/; \
	  grep "^$$corner " $(DFT_TIMED)/runs > $(DFT_TIMED)/control/split/runs; \
	  $(dft_timed_summary) --dir $(DFT_TIMED)/control/split --runs $(DFT_TIMED)/control/split/runs \
	    --select $$(cat $(DFT_TIMED)/patterns_run) --annotated $$corner > $(DFT_TIMED)/control/split/summary.txt; \
	  status=$$?; read -r _ at _ instance pin check _ _ _ _ < $(DFT_TIMED)/control/split/flip.txt; \
	  test $$status -ne 0 && grep -q "outside the windows: 1 $${check#\$$} failures on .* $$pin$$" \
	       $(DFT_TIMED)/control/split/summary.txt \
	  && echo "CAPTURE_SIM_TIMED control: a $$pin $${check#\$$} failure at $$at ns on $$instance outside the windows fails the summary" \
	  || { echo "CAPTURE_SIM_TIMED FAIL control: a $$pin failure outside the windows passed, see $(DFT_TIMED)/control/split"; exit 1; }
	mkdir -p $(DFT_TIMED)/control
	awk '$$1 == "waveform" && $$2 == "idle" { $$6 = "$(DFT_TIMED_CONTROL_INPUT)" } 1' $(DFT_PATTERNS) \
	  > $(DFT_TIMED)/control/late_enable.patterns
	echo "$(firstword $(TIMED_CORNERS)) delays=$(TIMED_$(firstword $(TIMED_CORNERS))_DELAYS) \
	  +patterns=$(DFT_TIMED)/control/late_enable.patterns +select=$(DFT_TIMED_CONTROL_PATTERN)" > $(DFT_TIMED)/control/runs
	$(call dft_runs,$(DFT_TIMED)/control,$(DFT_TIMED_CONTROL_SIM),$(DFT_TIMED)/control/runs) > /dev/null
	corner=$(firstword $(TIMED_CORNERS)); \
	  $(call dft_timed_checks,$(DFT_TIMED)/control,$$corner) > /dev/null; \
	  $(dft_timed_summary) --dir $(DFT_TIMED)/control \
	    --runs $(DFT_TIMED)/control/runs --select $(DFT_TIMED_CONTROL_PATTERN) --annotated $$corner \
	    > $(DFT_TIMED)/control/summary.txt; \
	  failed=$$(sed -n 's/.* \([0-9]*\) checks failed in them.*/\1/p' $(DFT_TIMED)/control/summary.txt); \
	  test "$${failed:-0}" -gt 0 \
	  && echo "CAPTURE_SIM_TIMED control: input time $(DFT_TIMED_CONTROL_INPUT) ns in idle cycles, $$failed checks failed in the window of pattern $(DFT_TIMED_CONTROL_PATTERN) at $$corner, the run fails" \
	  || { echo "CAPTURE_SIM_TIMED FAIL control: no check failed in the window, see $(DFT_TIMED)/control"; exit 1; }
	mkdir -p $(DFT_TIMED_RESET)
	reset=$$(awk '$$1 == "pattern" && $$3 == "reset" { print $$2; exit }' $(DFT_PATTERNS)); \
	  if test -n "$$reset"; then \
	    cp $(DFT_PATTERNS) $(DFT_TIMED_RESET)/nominal.patterns; \
	  else \
	    python3 $(DFT_SIM_SOURCE)/reset_pattern.py $(DFT_PATTERNS) $(DFT_TIMED_RESET)/nominal.patterns \
	      --chains $(DFT_CHAINS) --netlist $(LAYOUT_NETLIST) || exit 1; \
	    reset=$$(awk '$$1 == "pattern" && $$3 == "reset" { print $$2; exit }' $(DFT_TIMED_RESET)/nominal.patterns); \
	  fi; \
	  awk '$$1 == "reset_pulse" { $$4 = "$(DFT_TIMED_RESET_RISE)" } 1' $(DFT_TIMED_RESET)/nominal.patterns \
	    > $(DFT_TIMED_RESET)/late.patterns; \
	  corner=$(firstword $(TIMED_CORNERS)); \
	  for run in nominal late; do \
	    echo "$$run corner=$$corner delays=$(TIMED_$(firstword $(TIMED_CORNERS))_DELAYS) \
	      +patterns=$(DFT_TIMED_RESET)/$$run.patterns +select=$$reset"; \
	  done > $(DFT_TIMED_RESET)/runs; \
	  echo $$reset > $(DFT_TIMED_RESET)/pattern
	$(call dft_runs,$(DFT_TIMED_RESET),$(DFT_TIMED_RESET_SIM),$(DFT_TIMED_RESET)/runs) > /dev/null
	reset=$$(cat $(DFT_TIMED_RESET)/pattern); \
	  annotated=$$($(call dft_timed_checks,$(DFT_TIMED_RESET),nominal late)); \
	  test "$$(echo $$annotated)" = "nominal late" \
	    || { echo "CAPTURE_SIM_TIMED FAIL control: the SDF was not applied in full, see $(DFT_TIMED_RESET)"; exit 1; }; \
	  for run in nominal late; do \
	    grep -c '\$$recovery\|\$$removal' $(DFT_TIMED_RESET)/$$run.checks > $(DFT_TIMED_RESET)/$$run.reset_checks; \
	    sed -n 's/^CAPTURE_SIM \(PASS\|FAIL\) .* mismatches \([0-9]*\)$$/\2/p' $(DFT_TIMED_RESET)/$$run.log \
	      > $(DFT_TIMED_RESET)/$$run.mismatches; \
	  done; \
	  test "$$(cat $(DFT_TIMED_RESET)/nominal.reset_checks)" = 0 -a "$$(cat $(DFT_TIMED_RESET)/nominal.mismatches)" = 0 \
	    || { echo "CAPTURE_SIM_TIMED FAIL control: reset pattern $$reset fails with the procedure's reset pulse, see $(DFT_TIMED_RESET)/nominal.log"; exit 1; }; \
	  late=$$(cat $(DFT_TIMED_RESET)/late.reset_checks); wrong=$$(cat $(DFT_TIMED_RESET)/late.mismatches); \
	  test "$$late" -gt 0 -o "$${wrong:-0}" -gt 0 \
	  && echo "CAPTURE_SIM_TIMED control: reset pattern $$reset passes, and with rst_n rising at $(DFT_TIMED_RESET_RISE) ns fails with $$late recovery or removal failures and $${wrong:-0} mismatches" \
	  || { echo "CAPTURE_SIM_TIMED FAIL control: rst_n rising at $(DFT_TIMED_RESET_RISE) ns passed, see $(DFT_TIMED_RESET)"; exit 1; }

# ------------------------------------------------------------------
# Fault injection
# ------------------------------------------------------------------

# Each fault runs alone in a copy of the netlist with a site on its
# pin, in its recorded pattern. A DC fault, of the chain test or of a
# later shift frame, acts from power-up through every pattern up to the
# one after its recorded one, and must fail at its recorded strobe and
# cycle. Definite mismatches at earlier strobes are counted and pass,
# because the generator takes data of another clock, of a macro or of
# an unreset register as X there, where the simulator can resolve it.
DFT_FAULT          = $(DFT_SIM_OUT)/faults
DFT_FAULT_RANDOM   ?= 200
DFT_FAULT_SHARE    ?= 30
DFT_FAULT_UD       ?= 40
DFT_FAULT_DC       ?= 40
DFT_FAULT_SF       ?= 36
DFT_FAULT_SF_CROSS ?= 12
DFT_FAULT_NETLIST   = $(DFT_FAULT)/$(DESIGN_TOP)_sites.v
DFT_FAULT_SIM       = $(call GATE_SIM,$(DFT_FAULT)/files.f,capture_tb,$(DFT_SIM_ARGS) +report_limit=20)

# The control reruns the first shift frame that fails at its recorded
# chain bit with every mismatch listed, moves that bit to the nearest
# one of the same unload that matched, and must fail there
DFT_FAULT_CONTROL     = $(DFT_FAULT)/control
DFT_FAULT_CONTROL_SIM = $(call GATE_SIM,$(DFT_FAULT)/files.f,capture_tb,$(DFT_SIM_ARGS))

fault_inject: $(LAYOUT_NETLIST) $(DFT_PATTERNS) $(DFT_FAULTS) $(DFT_CHAINS) $(DFT_SIM_TB)
	$(if $(GATE_SIM),,$(error GATE_SIM, the netlist simulation command, is not set))
	rm -rf $(DFT_FAULT)
	mkdir -p $(DFT_FAULT)
	python3 $(DFT_SIM_SOURCE)/fault_pick.py --faults $(DFT_FAULTS) --patterns $(DFT_PATTERNS) --netlist $(LAYOUT_NETLIST) \
	  --chains $(DFT_CHAINS) --liberty $(CORNER_typ_LIBS) --rtl $(RTL_FILES) --seed $(DFT_SIM_SEED) \
	  --random $(DFT_FAULT_RANDOM) --share $(DFT_FAULT_SHARE) --undetectable $(DFT_FAULT_UD) \
	  --chain-test $(DFT_FAULT_DC) --shift-frame $(DFT_FAULT_SF) --shift-crossing $(DFT_FAULT_SF_CROSS) \
	  --out $(DFT_FAULT)/chosen
	python3 $(DFT_SIM_SOURCE)/fault_netlist.py --netlist $(LAYOUT_NETLIST) --runs $(DFT_FAULT)/chosen \
	  --liberty $(CORNER_typ_LIBS) --out $(DFT_FAULT_NETLIST)
	$(call dft_files,$(DFT_FAULT_NETLIST),$(DFT_FAULT)/files.f)
	awk '!/^#/ { printf "fault_%s +select=%s +fault_site=%s +fault_value=%s +fault_from=%s", $$1, $$6, $$2, $$3, $$7; \
	  if ($$7 == "powerup") printf " +fault_pattern=%s +fault_point=%s", $$8, $$9; print "" }' \
	  $(DFT_FAULT)/chosen > $(DFT_FAULT)/runs
	SECONDS=0; $(call dft_runs,$(DFT_FAULT),$(DFT_FAULT_SIM),$(DFT_FAULT)/runs); wall=$$SECONDS; \
	  python3 $(DFT_SIM_SOURCE)/sim_summary.py faults --dir $(DFT_FAULT) --runs $(DFT_FAULT)/chosen \
	    --wall $$wall > $(DFT_FAULT)/summary.txt; status=$$?; \
	  grep -v "^ok " $(DFT_FAULT)/summary.txt; exit $$status
	mkdir -p $(DFT_FAULT_CONTROL)
	python3 $(DFT_SIM_SOURCE)/strobe_move.py pick --chosen $(DFT_FAULT)/chosen --dir $(DFT_FAULT) \
	  --out $(DFT_FAULT_CONTROL)/chosen --runs $(DFT_FAULT_CONTROL)/listed_runs
	$(call dft_runs,$(DFT_FAULT_CONTROL),$(DFT_FAULT_CONTROL_SIM),$(DFT_FAULT_CONTROL)/listed_runs) > /dev/null
	python3 $(DFT_SIM_SOURCE)/strobe_move.py move --log $(DFT_FAULT_CONTROL)/listed.log --patterns $(DFT_PATTERNS) \
	  --out $(DFT_FAULT_CONTROL)/chosen --runs $(DFT_FAULT_CONTROL)/runs > $(DFT_FAULT_CONTROL)/moved.txt
	$(call dft_runs,$(DFT_FAULT_CONTROL),$(DFT_FAULT_CONTROL_SIM),$(DFT_FAULT_CONTROL)/runs) > /dev/null
	python3 $(DFT_SIM_SOURCE)/sim_summary.py faults --dir $(DFT_FAULT_CONTROL) --runs $(DFT_FAULT_CONTROL)/chosen \
	  > $(DFT_FAULT_CONTROL)/summary.txt; status=$$?; \
	  matched=$$(awk '$$1 == "RECORDED_STROBE" && $$9 == $$11' $(DFT_FAULT_CONTROL)/fault_*.log); \
	  test $$status -ne 0 -a -n "$$matched" && grep -q "no mismatch there" $(DFT_FAULT_CONTROL)/summary.txt \
	  && echo "FAULT_INJECT control: $$(cat $(DFT_FAULT_CONTROL)/moved.txt), matches there and fails" \
	  || { echo "FAULT_INJECT FAIL control: a recorded strobe moved to a matching bit did not fail, see $(DFT_FAULT_CONTROL)"; exit 1; }

# ------------------------------------------------------------------
# Chain test of the bench itself
# ------------------------------------------------------------------

# Patterns written from the chain file alone: a flush, a random load,
# and a copy with one bit flipped that must fail
DFT_CHAIN_TEST     = $(DFT_SIM_OUT)/chain_test
DFT_CHAIN_TEST_SIM = $(call GATE_SIM,$(DFT_CHAIN_TEST)/files.f,capture_tb,+chains=$(DFT_CHAINS))

capture_sim_chain_test: $(LAYOUT_NETLIST) $(DFT_CHAINS) $(DFT_SIM_TB)
	$(if $(GATE_SIM),,$(error GATE_SIM, the netlist simulation command, is not set))
	rm -rf $(DFT_CHAIN_TEST)
	mkdir -p $(DFT_CHAIN_TEST)
	$(call dft_files,$(LAYOUT_NETLIST),$(DFT_CHAIN_TEST)/files.f)
	python3 $(DFT_SIM_SOURCE)/chain_patterns.py --chains $(DFT_CHAINS) --procedure $(PROJECT_DIR)/dft/scan_procedure.txt \
	  --netlist $(LAYOUT_NETLIST) --top $(DESIGN_TOP) --seed $(DFT_SIM_SEED) --out $(DFT_CHAIN_TEST)/chain.patterns
	python3 $(DFT_SIM_SOURCE)/pattern_flip.py $(DFT_CHAIN_TEST)/chain.patterns $(DFT_CHAIN_TEST)/flipped.patterns \
	  --pattern 0 --chain 3 --position 517
	printf '%s\n' "chain +patterns=$(DFT_CHAIN_TEST)/chain.patterns" \
	  "flipped +patterns=$(DFT_CHAIN_TEST)/flipped.patterns" > $(DFT_CHAIN_TEST)/runs
	$(call dft_runs,$(DFT_CHAIN_TEST),$(DFT_CHAIN_TEST_SIM),$(DFT_CHAIN_TEST)/runs)
	grep -h "^CAPTURE_SIM\|^FIRST_MISMATCH" $(DFT_CHAIN_TEST)/chain.log $(DFT_CHAIN_TEST)/flipped.log
	grep -q "^CAPTURE_SIM PASS" $(DFT_CHAIN_TEST)/chain.log
	grep -q "^FIRST_MISMATCH pattern 0 chain 3 position 517 expected 1 seen 0 " $(DFT_CHAIN_TEST)/flipped.log
	grep -q "^CAPTURE_SIM FAIL .* mismatches 1$$" $(DFT_CHAIN_TEST)/flipped.log
