# ====================================================================
# handoff.mk  Scan patterns and coverage in the hand-off
# ====================================================================

# The pattern file carries the procedure, the tester timing, the loads,
# the expected unloads with their masks and the generator's name. The
# coverage report goes beside it.
$(HANDOFF)/$(DESIGN_TOP).patterns: $(ATPG_BUILD)/$(DESIGN_TOP).patterns
	mkdir -p $(HANDOFF)
	cp $(ATPG_BUILD)/$(DESIGN_TOP).patterns $(ATPG_BUILD)/coverage.rst $(HANDOFF)/
	mv $(HANDOFF)/coverage.rst $(HANDOFF)/$(DESIGN_TOP)_coverage.rst

.PHONY: handoff_patterns

handoff_patterns: $(HANDOFF)/$(DESIGN_TOP).patterns
