# ====================================================================
# atpg.mk  Stuck-at pattern generator, its run and known answer
# ====================================================================

ATPG_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ATPG_ROOT     := $(abspath $(ATPG_DIR)/..)
ATPG_BUILD    ?= $(ATPG_ROOT)/build/dft/atpg
ATPG_THREADS  ?= 8
ATPG_SEED     ?= 1
# Beside the whole sign-off run, the generator and its grading of the
# shift faults took just over an hour on a 15-core host
ATPG_TIMEOUT  ?= 10800
ATPG_CXX      ?= g++
ATPG_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

ATPG_SOURCES  := $(wildcard $(ATPG_DIR)/atpg/*.cpp)
ATPG_HEADERS  := $(wildcard $(ATPG_DIR)/atpg/*.h)
ATPG_OBJECTS   = $(patsubst $(ATPG_DIR)/atpg/%.cpp,$(ATPG_BUILD)/obj/%.o,$(ATPG_SOURCES))
ATPG_BIN       = $(ATPG_BUILD)/atpg

# ------------------------------------------------------------------
# Program
# ------------------------------------------------------------------

$(ATPG_BUILD)/obj/%.o: $(ATPG_DIR)/atpg/%.cpp $(ATPG_HEADERS)
	mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_BIN): $(ATPG_OBJECTS)
	$(ATPG_CXX) -o $@ $^ -lz3 -lpthread

# ------------------------------------------------------------------
# Kit views, read in place
# ------------------------------------------------------------------

ATPG_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_SRAMS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
ATPG_LIBERTY = --liberty $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               --liberty $(ATPG_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(foreach m,$(ATPG_SRAMS),--macro-liberty $(ATPG_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# $(call atpg_run,OUT,ARGUMENTS) runs the program with a time-out and
# passes only when its log ends with ATPG PASS
define atpg_run
	mkdir -p $(1)
	rm -f $(1)/atpg.log
	timeout --kill-after=30 $(ATPG_TIMEOUT) $(ATPG_BIN) $(2) --out $(1) > $(1)/atpg.out 2>&1 || true
	grep '^ATPG ' $(1)/atpg.log | tail -12
	test "$$(tail -1 $(1)/atpg.log)" = "ATPG PASS" || { rm -f $(1)/*.patterns $(1)/*.faults; exit 1; }
endef

# ------------------------------------------------------------------
# Patterns of the final layout
# ------------------------------------------------------------------

ATPG_NETLIST   ?= $(LAYOUT_NETLIST)
ATPG_CHAINS    ?= $(HANDOFF)/$(DESIGN_TOP).chains
ATPG_PROCEDURE  = $(ATPG_DIR)/scan_procedure.txt
ATPG_BASELINE   = $(ATPG_DIR)/atpg/baseline_r18.txt
ATPG_WINDOW    ?= 1

$(ATPG_BUILD)/$(DESIGN_TOP).patterns: $(ATPG_BIN) $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_PROCEDURE) \
    $(RTL_DIR)/$(DESIGN_TOP).sv
	$(call atpg_run,$(ATPG_BUILD),--netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
	  --procedure $(ATPG_PROCEDURE) $(ATPG_LIBERTY) --port-order $(RTL_DIR)/$(DESIGN_TOP).sv \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --shift-window $(ATPG_WINDOW) --baseline $(ATPG_BASELINE))

# ------------------------------------------------------------------
# Known answer
# ------------------------------------------------------------------

ATPG_CASE = $(ATPG_DIR)/tests

atpg_check: $(ATPG_BIN)
	$(call atpg_run,$(ATPG_BUILD)/check,--netlist $(ATPG_CASE)/case.v --chains $(ATPG_CASE)/case.chains \
	  --procedure $(ATPG_CASE)/case_procedure.txt $(ATPG_LIBERTY) --threads 2 --seed 1 --reset-port rstn \
	  --expect $(ATPG_CASE)/case_expected.txt)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: atpg_build atpg_check patterns

atpg_build: $(ATPG_BIN)

patterns: $(ATPG_BUILD)/$(DESIGN_TOP).patterns
