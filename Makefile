# Ranomafana-NLM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK     ?= nlm_tile
BUILD_DIR ?= build
THREADS   ?= 8

# ASAP7 kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Slow corner (SS, 0.63 V, 100 C) in three thresholds
VT_TAGS    := LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
              OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
              SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS  := $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))

# Fast (FF) and typical (TT) corners, for hold repair and the timing views
FAST_LIBS    := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))

# SRAM macros, typical views only
MACROS     := fakeram_256x128 fakeram7_256x32
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach t,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(t)_1x_220121a.lef)
RC_FILE    := $(PLATFORM_DIR)/setRC.tcl

# Cells barred from synthesis and repair: the fractional drives, DFFHQx4
# (no scan twin), asynchronous and falling-edge flops and latches. Scan
# flops come only from the swap after the floorplan.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFLQ* DHLx* DLLx*
SYNTH_DONT_USE := $(DONT_USE) SDF*

SLVT_MAX_PCT := 32
SIGNOFF_SDC_DIR := /opt/signoff

# Settings that every stage script reads
export BUILD_DIR THREADS PLATFORM_DIR TECH_LEF RC_FILE
export CELL_LEFS_LIST  = $(CELL_LEFS)
export MACRO_LEFS_LIST = $(MACRO_LEFS)
export SLOW_LIBS_LIST  = $(SLOW_LIBS)
export FAST_LIBS_LIST  = $(FAST_LIBS)
export TYPICAL_LIBS_LIST = $(TYPICAL_LIBS)
export MACRO_LIBS_LIST = $(MACRO_LIBS)
export DONT_USE_LIST   = $(DONT_USE)

.PHONY: synth floorplan place picture check-floorplan ci-flow ci-equiv clean

synth: $(BLOCK)-synth
floorplan: $(BLOCK)-floorplan
place: $(BLOCK)-place
picture: $(BLOCK)-picture
check-floorplan: $(BLOCK)-check-floorplan

BLOCKS :=

include tools/tools.mk
include flow/nlm_tile/block.mk flow/nlm_top/block.mk

# Tile through global placement, with the floorplan check
ci-flow:
	$(MAKE) BLOCK=nlm_tile nlm_tile-place nlm_tile-check-floorplan nlm_tile-check-floorplan-case

# Placed tile with its scan chains against the RTL, and the chains shifted,
# each with the bad case that it must refuse
ci-equiv:
	$(MAKE) BLOCK=nlm_tile nlm_tile-equiv nlm_tile-equiv-case nlm_tile-scan-shift nlm_tile-scan-shift-case

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(BLOCKS))

# Four-state benches
include tests/fourstate/Makefile.inc

# Unit benches
include tests/unit/Makefile.inc

# Flat timing and the targets that sign-off does not measure
include scripts/Makefile.inc

# Hand-off views
include flow/handoff.mk

# Top testbench with its patches
include eco/bench_1_4.mk

# The tile's floorplan check must refuse a settings file with a wrong target
.PHONY: nlm_tile-check-floorplan-case
nlm_tile-check-floorplan-case: $(BUILD_DIR)/nlm_tile/place/nlm_tile.odb
	@if $(MAKE) --no-print-directory BLOCK=nlm_tile nlm_tile-check-floorplan \
		SETTINGS=tests/cases/check_floorplan_utilization/settings.tcl > $(BUILD_DIR)/nlm_tile/place/check_case.log 2>&1; then \
		echo "check_floorplan passed the bad case"; exit 1; \
	else \
		grep '^FAIL' $(BUILD_DIR)/nlm_tile/place/check_case.log | sed 's/^/check_floorplan: bad case refused: /'; \
	fi

# The project's own tests, which CI runs first
.PHONY: test
test: unit fourstate fourstate-cases nlm_top-check-floorplan-case nlm_top-bench-cases
	@echo "test: unit benches, four-state benches, the top bench's cases and their bad cases, top floorplan check case passed"

# Every level from a clean checkout to GDS, sign-off of the tile and the
# top, and the own scripts on the final layouts. Every part runs, and the
# summary lands in build/signoff_all/summary.txt.
.PHONY: signoff
signoff:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/signoff_all.sh
