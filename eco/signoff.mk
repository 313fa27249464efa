# ====================================================================
# signoff.mk  Release run of release 1.3 and its change
# ====================================================================

# make signoff builds release 1.3 and signs it off, then makes the
# metal-only change on that layout and signs the change off. Both run
# whatever the other gave, and the target fails if either failed.
ECO_SIGNOFF_SUMMARY = $(FLOW_BUILD)/signoff_eco_summary.txt

# Extra options of the change's whole sign-off run, such as --record
# when its figures are recorded
ECO_SIGNOFF_OPTIONS ?=

.PHONY: signoff signoff_eco

signoff:
	@$(MAKE) --no-print-directory signoff_base; base=$$?; \
	$(MAKE) --no-print-directory signoff_eco; change=$$?; \
	echo "release 1.3: $$( test $$base -eq 0 && echo pass || echo FAIL ), change of release 1.4: $$( test $$change -eq 0 && echo pass || echo FAIL )"; \
	test $$base -eq 0 -a $$change -eq 0

# The change's flow, sources and testbench runs come first, then the
# extraction and the views that the own checks share. The whole sign-off
# of the change runs beside a lane of patterns and their simulations
# and a lane of layout and netlist checks with the mask comparison. The
# checks that read the whole run's reports and the hand-off come last.
signoff_eco:
	@cd $(PROJECT_DIR); mkdir -p $(FLOW_BUILD); rm -f $(ECO_SIGNOFF_SUMMARY); \
	step() { name=$$1; shift; log=$(FLOW_BUILD)/signoff_$$name.log; \
	  if "$$@" > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf "%-18s %-5s %s\n" $$name $$verdict "$$(grep -h '^SIGNOFF \|^MASKS \|^control:' $$log | tail -1)" \
	    >> $(ECO_SIGNOFF_SUMMARY); }; \
	step eco_clean rm -rf build/eco build/eco_checks build/masks $(FLOW_BUILD)/gds_eco \
	  $(FLOW_BUILD)/eco_synth $(FLOW_BUILD)/handoff_eco build/signoff/eco_rc build/signoff/eco_full; \
	step eco_flow $(MAKE) --no-print-directory eco_gds eco_image; \
	step eco_sources $(MAKE) --no-print-directory eco_source eco_synth; \
	step eco_bench $(MAKE) --no-print-directory eco_bench; \
	step eco_bench_control $(MAKE) --no-print-directory eco_bench_control; \
	step eco_extraction $(MAKE) --no-print-directory eco_extraction; \
	step eco_views $(MAKE) --no-print-directory eco_views; \
	step eco_signoff signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_OPTIONS) \
	  --out build/signoff/eco_full & \
	{ step eco_patterns $(MAKE) --no-print-directory eco_patterns; \
	  step eco_pattern_checks $(MAKE) --no-print-directory eco_pattern_checks; } & \
	{ step eco_layout_checks $(MAKE) --no-print-directory eco_layout_checks; \
	  step eco_netlist_checks $(MAKE) --no-print-directory eco_netlist_checks; \
	  step mask_compare $(MAKE) --no-print-directory mask_compare; \
	  step mask_control $(MAKE) --no-print-directory mask_compare_control; }; \
	wait; \
	step eco_report_checks $(MAKE) --no-print-directory eco_report_checks; \
	step eco_handoff $(MAKE) --no-print-directory eco_handoff; \
	echo "sign-off summary of the change (logs: $(FLOW_BUILD)/signoff_STEP.log)"; cat $(ECO_SIGNOFF_SUMMARY) \
	  && ! grep -q " FAIL " $(ECO_SIGNOFF_SUMMARY)
