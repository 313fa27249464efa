# ====================================================================
# decap.mk  Capacitance and leakage of the kit's decap cells
# ====================================================================

DECAP_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DECAP_BUILD ?= $(abspath $(DECAP_DIR)/../../build/decap)

.PHONY: decap_cap

decap_cap:
	$(DECAP_DIR)/decap_cap.sh $(DECAP_BUILD)
