# ====================================================================
# mask_compare.mk  Mask comparison of a metal-only change
# ====================================================================

MASK_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MASK_ROOT    := $(abspath $(MASK_SCRIPTS)/..)

MASK_REF_GDS ?= $(MASK_ROOT)/build/flow/orfs/results/ihp-sg13g2/wantage_pex/base/6_final.gds
MASK_ECO_GDS ?= $(MASK_ROOT)/build/flow/orfs/results/ihp-sg13g2/wantage_pex/eco/6_final.gds
MASK_FROZEN  ?= Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
MASK_DIR     ?= $(MASK_ROOT)/build/masks
MASK_TOP     ?= wantage_pex
MASK_THREADS ?= 4
MASK_PYTHON  ?= $(or $(PYTHON_EXE),python3)

MASK_SCRIPT  = $(MASK_PYTHON) $(MASK_SCRIPTS)/mask_compare.py
MASK_TIMEOUT = timeout --kill-after=30 1200

# $(call mask_run,GDS,FOLDER) compares GDS with the reference and writes
# report.txt and changed_masks.txt into FOLDER
mask_run = $(MASK_TIMEOUT) $(MASK_SCRIPT) compare --ref $(MASK_REF_GDS) --eco $(1) --top $(MASK_TOP) \
           --frozen $(MASK_FROZEN) --threads $(MASK_THREADS) \
           --report $(2)/report.txt --changed $(2)/changed_masks.txt

# ------------------------------------------------------------------
# Comparison with release 1.3
# ------------------------------------------------------------------

# Neither GDS is a prerequisite. The reference is the flow's own output,
# and make must never rebuild release 1.3's layout to compare with it.
.PHONY: mask_compare mask_compare_control

mask_compare:
	mkdir -p $(MASK_DIR)
	$(call mask_run,$(MASK_ECO_GDS),$(MASK_DIR))

# ------------------------------------------------------------------
# Controls
# ------------------------------------------------------------------

# Each case moves the first shape of the top cell on one layer by
# 0.1 um in a copy of the changed layout. A moved front-end or frozen
# shape must fail the check, and a moved Metal2 shape must pass, so a
# check that fails on everything fails the control too. Every case must
# name the moved layer's mask among the changed masks.
MASK_CONTROL        = $(MASK_DIR)/control
MASK_CONTROL_FRONT  ?= Activ.filler
MASK_CONTROL_FROZEN ?= TopMetal2.filler
MASK_CONTROL_OPEN   ?= Metal2.drawing

# $(call mask_case,NAME,LAYER,STATUS)
define mask_case
	mkdir -p $(MASK_CONTROL)/$(1)
	$(MASK_TIMEOUT) $(MASK_SCRIPT) shift --top $(MASK_TOP) --layer $(2) $(MASK_ECO_GDS) $(MASK_CONTROL)/$(1).gds
	$(call mask_run,$(MASK_CONTROL)/$(1).gds,$(MASK_CONTROL)/$(1)); \
	  status=$$?; rm -f $(MASK_CONTROL)/$(1).gds; \
	  test $$status -eq $(3) || { echo "MASK_CONTROL FAIL  $(1): exit status $$status, not $(3)"; exit 1; }; \
	  grep -qx '$(firstword $(subst ., ,$(2)))' $(MASK_CONTROL)/$(1)/changed_masks.txt \
	  || { echo "MASK_CONTROL FAIL  $(1): $(firstword $(subst ., ,$(2))) is not listed as changed"; exit 1; }
endef

mask_compare_control:
	$(call mask_case,front_end,$(MASK_CONTROL_FRONT),1)
	$(call mask_case,frozen,$(MASK_CONTROL_FROZEN),1)
	$(call mask_case,open,$(MASK_CONTROL_OPEN),0)
	@echo "MASK_CONTROL PASS  $(MASK_CONTROL_FRONT) and $(MASK_CONTROL_FROZEN) failed, $(MASK_CONTROL_OPEN) passed"
