# ====================================================================
# decap.mk  Decap cell figures and macro input hold
# ====================================================================

DECAP_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DECAP_BUILD ?= $(abspath $(DECAP_DIR)/../../build/decap)
DECAP_TABLE  = $(DECAP_BUILD)/decap_cap.txt

$(DECAP_TABLE): $(DECAP_DIR)/decap_cap.sp $(DECAP_DIR)/decap_cap.sh
	$(DECAP_DIR)/decap_cap.sh $(DECAP_BUILD)

.PHONY: decap_cap

decap_cap: $(DECAP_TABLE)

# Decap cells, their capacitance and the utilization of a layout
DECAP_DEF ?= $(FLOW_RESULTS)/6_final.def

.PHONY: decap_count

decap_count: $(DECAP_TABLE)
	set -o pipefail; DECAP_LEFS="$(LAYOUT_LEFS)" DECAP_DEF=$(DECAP_DEF) DECAP_TABLE=$(DECAP_TABLE) \
	  openroad -no_init -threads 1 -exit $(DECAP_DIR)/decap_count.tcl 2>&1 | grep "^DECAP"

# Hold at the macros' data inputs on a routed stage and the flow's own
# extraction of it
DIN_HOLD_STAGE ?= 6_final
DIN_HOLD_SDC   ?= $(DIN_HOLD_STAGE)
DIN_HOLD_NS    ?= 0.05

.PHONY: din_hold

din_hold:
	set -o pipefail; $(ORFS) run RUN_SCRIPT=$(DECAP_DIR)/din_hold.tcl RUN_LOG_NAME_STEM=$(DIN_HOLD_STAGE)_din_hold \
	  TIMING_STAGE=$(DIN_HOLD_STAGE) TIMING_SDC=$(DIN_HOLD_SDC) DIN_HOLD_NS=$(DIN_HOLD_NS) | grep "^DIN_HOLD"
