# ====================================================================
# eco.mk  Sources of the metal-only change of release 1.4
# ====================================================================

ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT    := $(abspath $(ECO_DIR)/..)
ECO_BUILD   ?= $(ECO_ROOT)/build/eco
ECO_RTL_PATCH   = $(ECO_DIR)/rtl.patch
ECO_BENCH_PATCH = $(ECO_DIR)/bench.patch

# Files of release 1.3 that the patches apply to
ECO_TREE = rtl tb model tests design.json

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------

# build/eco/src holds release 1.3 with both patches: the RTL, testbench,
# model and cases of release 1.4. build/eco/bench_base holds release
# 1.3's RTL with the patched testbench and model, for the control run
# that must fail on the faults of release 1.3. Cases are generated again
# by the patched model in each copy, and checked against it.
ECO_SRC        = $(ECO_BUILD)/src
ECO_BENCH_BASE = $(ECO_BUILD)/bench_base
ECO_SOURCES    = $(shell cd $(ECO_ROOT) && git ls-files $(ECO_TREE) 2>/dev/null)

# $(call eco_copy,folder,patches)
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cd $(ECO_ROOT) && tar cf - $(ECO_TREE) | tar xf - -C $(1)
	cd $(1) && for patch in $(2); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(1) && python3 model/scenarios.py > scenarios.log && python3 model/scenarios.py --check >> scenarios.log
endef

$(ECO_SRC)/design.json: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(addprefix $(ECO_ROOT)/,$(ECO_SOURCES))
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

$(ECO_BENCH_BASE)/design.json: $(ECO_BENCH_PATCH) $(addprefix $(ECO_ROOT)/,$(ECO_SOURCES))
	$(call eco_copy,$(ECO_BENCH_BASE),$(ECO_BENCH_PATCH))

# The sign-off configuration of the change reads its design from the
# project's root, so the file list points into the copy
ECO_DESIGN_JSON = $(ECO_BUILD)/design.json
ECO_PATHS       = .files |= map($$src + .) | .bench.files |= map($$src + .) | .bench.data |= map($$src + .) \
                  | .bench.plusargs |= map(. + " +cases=" + $$src + "tests/cases/") | .model = $$src + .model

$(ECO_DESIGN_JSON): $(ECO_SRC)/design.json
	jq --arg src build/eco/src/ '$(ECO_PATHS)' $< > $@

.PHONY: eco_source

eco_source: $(ECO_DESIGN_JSON) $(ECO_BENCH_BASE)/design.json

# ------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------

# The patched RTL is synthesised as the base flow's netlist is, in a
# build folder of its own. The sign-off proves the changed layout equal
# to it.
ECO_SYNTH_BUILD   = $(FLOW_BUILD)/eco_synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_BUILD)/synth/$(DESIGN_TOP).v
ECO_RTL_FILES     = $(addprefix $(ECO_SRC)/,$(shell jq -r '.files[]' $(ECO_ROOT)/design.json))

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  RTL_DIR=$(ECO_SRC)/rtl $@

.PHONY: eco_synth

eco_synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------
# Function checks of the change
# ------------------------------------------------------------------

# The sign-off command's lock, design and bench checks on the patched
# design, as continuous integration runs them
ECO_CONFIG = signoff/wantage_pex_eco.toml

.PHONY: eco_function

eco_function: $(ECO_DESIGN_JSON)
	cd $(ECO_ROOT) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/eco_function
