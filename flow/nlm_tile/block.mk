# nlm_tile stages

BLOCKS += nlm_tile

NLM_TILE_OUT  := $(BUILD_DIR)/nlm_tile
NLM_TILE_RTL  ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv)
NLM_TILE_SDC  := constraints/nlm_tile/func.sdc
NLM_TILE_VIEWS_SDC := constraints/nlm_tile/views.sdc
NLM_TILE_SETUP := flow/nlm_tile/settings.tcl flow/common/libraries.tcl flow/common/timing.tcl
NLM_TILE_CORNERS := flow/nlm_tile/settings.tcl flow/common/corners.tcl flow/common/timing.tcl \
                    flow/common/shift_hold.tcl flow/common/report_timing.tcl

# Cells of the kit with no layout of their own in the GDS
NLM_TILE_GDS   := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
NLM_TILE_EMPTY := $(MACROS)

.PHONY: nlm_tile-synth nlm_tile-floorplan nlm_tile-place nlm_tile-picture nlm_tile-route-picture nlm_tile-check-floorplan \
        nlm_tile-cts nlm_tile-route nlm_tile-gds nlm_tile-abstract nlm_tile-eco nlm_tile-all \
        nlm_tile-scan-shift nlm_tile-scan-shift-case nlm_tile-equiv nlm_tile-equiv-synth nlm_tile-equiv-scan \
        nlm_tile-equiv-case nlm_tile-line-ends-case

nlm_tile-synth: $(NLM_TILE_OUT)/synth/nlm_tile.v
nlm_tile-floorplan: $(NLM_TILE_OUT)/floorplan/nlm_tile.odb
nlm_tile-place: $(NLM_TILE_OUT)/place/nlm_tile.odb
nlm_tile-picture: $(NLM_TILE_OUT)/place/nlm_tile.png
nlm_tile-route-picture: $(NLM_TILE_OUT)/eco/nlm_tile.png
nlm_tile-cts: $(NLM_TILE_OUT)/cts/nlm_tile.odb
nlm_tile-route: $(NLM_TILE_OUT)/route/nlm_tile.odb
nlm_tile-gds: $(NLM_TILE_OUT)/gds/nlm_tile.gds
nlm_tile-abstract: $(NLM_TILE_OUT)/abstract/nlm_tile.lef $(foreach c,slow typical fast,$(NLM_TILE_OUT)/abstract/nlm_tile_$(c).lib)
nlm_tile-eco: $(NLM_TILE_OUT)/eco/nlm_tile.odb
nlm_tile-all: nlm_tile-gds nlm_tile-abstract

# Synthesis at the slow corner
$(NLM_TILE_OUT)/synth/nlm_tile.v: $(NLM_TILE_RTL) $(NLM_TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=nlm_tile SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(NLM_TILE_RTL)" SYNTH_SDC=$(NLM_TILE_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(call run_synth,$(@D)/synth.log)

# Floorplan, power grid and scan flops
$(NLM_TILE_OUT)/floorplan/nlm_tile.odb: $(NLM_TILE_OUT)/synth/nlm_tile.v $(NLM_TILE_SDC) $(NLM_TILE_SETUP) \
		flow/common/read_netlist.tcl flow/common/scan_swap.tcl flow/common/pin_side.tcl flow/nlm_tile/floorplan.tcl flow/nlm_tile/pdn.tcl \
		flow/common/line_ends.tcl flow/common/bank_straps.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_SDC) $(call run_layout,flow/nlm_tile/floorplan.tcl,$(@D)/floorplan.log)

# Global placement, scan chains, repair and legalization
$(NLM_TILE_OUT)/place/nlm_tile.odb: $(NLM_TILE_OUT)/floorplan/nlm_tile.odb $(NLM_TILE_SETUP) \
		flow/common/report_timing.tcl flow/common/scan_stitch.tcl flow/nlm_tile/place.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_SDC) $(call run_layout,flow/nlm_tile/place.tcl,$(@D)/place.log)

# Pictures of the placed and the routed layout
$(NLM_TILE_OUT)/%/nlm_tile.png: $(NLM_TILE_OUT)/%/nlm_tile.odb flow/common/picture.tcl
	BLOCK=nlm_tile STAGE=$* QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# Floorplan and scan targets on the placed tile
nlm_tile-check-floorplan: $(NLM_TILE_OUT)/place/nlm_tile.odb
	BLOCK=nlm_tile STAGE=place SETTINGS=$(or $(SETTINGS),flow/nlm_tile/settings.tcl) \
	$(call run_check,scripts/check_floorplan.tcl,$(NLM_TILE_OUT)/place/check_floorplan.log)

# Clock tree, repair at both corners and legalization
$(NLM_TILE_OUT)/cts/nlm_tile.odb: $(NLM_TILE_OUT)/place/nlm_tile.odb $(NLM_TILE_SDC) $(NLM_TILE_CORNERS) flow/nlm_tile/cts.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_SDC) $(call run_layout,flow/nlm_tile/cts.tcl,$(@D)/cts.log)

# Global route, repair, detailed route and filler
$(NLM_TILE_OUT)/route/nlm_tile.odb: $(NLM_TILE_OUT)/cts/nlm_tile.odb $(NLM_TILE_SDC) $(NLM_TILE_CORNERS) flow/nlm_tile/route.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_SDC) $(call run_layout,flow/nlm_tile/route.tcl,$(@D)/route.log)

# Repair of what the routed layout still misses
$(NLM_TILE_OUT)/eco/nlm_tile.odb: $(NLM_TILE_OUT)/route/nlm_tile.odb $(NLM_TILE_SDC) $(NLM_TILE_CORNERS) flow/nlm_tile/eco.tcl \
		flow/common/line_ends.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_SDC) $(call run_layout,flow/nlm_tile/eco.tcl,$(@D)/eco.log)

# GDS of the final layout, cells kept as instances and the SRAMs as black boxes
$(NLM_TILE_OUT)/gds/nlm_tile.gds: $(NLM_TILE_OUT)/eco/nlm_tile.odb flow/common/gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/gds.py -rd def=$(NLM_TILE_OUT)/eco/nlm_tile.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd gds="$(NLM_TILE_GDS)" -rd empty="$(NLM_TILE_EMPTY)" > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep '^gds: wrote' $(@D)/gds.log

# Abstract and timing views for the top, one session a corner
$(NLM_TILE_OUT)/abstract/nlm_tile_%.lib: $(NLM_TILE_OUT)/eco/nlm_tile.odb $(NLM_TILE_VIEWS_SDC) $(NLM_TILE_SDC) \
		flow/common/timing.tcl flow/nlm_tile/abstract.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_tile SDC_FILE=$(NLM_TILE_VIEWS_SDC) VIEW_CORNER=$* $(call run_layout,flow/nlm_tile/abstract.tcl,$(@D)/abstract_$*.log)

$(NLM_TILE_OUT)/abstract/nlm_tile.lef: $(NLM_TILE_OUT)/abstract/nlm_tile_slow.lib
	@test -f $@

# Scan shift through the chains of a netlist, by default the placed one
NLM_TILE_SCAN_STAGE ?= place
NLM_TILE_SCAN_OUT   := $(NLM_TILE_OUT)/scan_shift/$(NLM_TILE_SCAN_STAGE)
nlm_tile-scan-shift: $(NLM_TILE_OUT)/$(NLM_TILE_SCAN_STAGE)/nlm_tile.odb
	@mkdir -p $(NLM_TILE_SCAN_OUT)
	python3 scripts/scan_shift_prepare.py --netlist $(NLM_TILE_OUT)/$(NLM_TILE_SCAN_STAGE)/nlm_tile.v \
		--chains $(NLM_TILE_OUT)/place/scan_chains.tsv --bench scripts/scan_shift_tb.sv --out $(NLM_TILE_SCAN_OUT)
	$(call run_sim,$(NLM_TILE_SCAN_OUT)/files.f,scan_shift_tb,$(NLM_TILE_SCAN_OUT)/sim.log)

# The same shift must fail on a chain with one flop bypassed
NLM_TILE_SCAN_CASE := tests/cases/scan_chain_broken
NLM_TILE_SCAN_CASE_OUT := $(NLM_TILE_OUT)/scan_shift/broken
nlm_tile-scan-shift-case: $(NLM_TILE_OUT)/place/nlm_tile.odb
	@mkdir -p $(NLM_TILE_SCAN_CASE_OUT)
	BLOCK=nlm_tile CASE_OUT=$(NLM_TILE_SCAN_CASE_OUT) \
	$(call run_layout,$(NLM_TILE_SCAN_CASE)/break_chain.tcl,$(NLM_TILE_SCAN_CASE_OUT)/break_chain.log)
	python3 scripts/scan_shift_prepare.py --netlist $(NLM_TILE_SCAN_CASE_OUT)/nlm_tile.v \
		--chains $(NLM_TILE_OUT)/place/scan_chains.tsv --bench scripts/scan_shift_tb.sv --out $(NLM_TILE_SCAN_CASE_OUT)
	@if $(call run_sim,$(NLM_TILE_SCAN_CASE_OUT)/files.f,scan_shift_tb,$(NLM_TILE_SCAN_CASE_OUT)/sim.log); then \
		echo "scan shift passed the broken chain"; exit 1; \
	else \
		echo "scan shift: broken chain refused"; \
	fi

# The line-end check of the repair stage must refuse a supply pad planted
# 33 nm from a bank pin's wire end
NLM_TILE_LINE_END_CASE_OUT := $(NLM_TILE_OUT)/eco/line_end_case
nlm_tile-line-ends-case: $(NLM_TILE_OUT)/eco/nlm_tile.odb
	@mkdir -p $(NLM_TILE_LINE_END_CASE_OUT)
	@if (export BLOCK=nlm_tile; \
		$(call run_timing,tests/cases/line_end_pad/plant_pad.tcl,$(NLM_TILE_LINE_END_CASE_OUT)/plant_pad.log,case:|M4 line end)); then \
		echo "line-end check passed the planted pad"; exit 1; \
	else \
		echo "line-end check: planted pad refused"; \
	fi

# Equivalence with the RTL: the synthesized netlist, and the placed one with
# its scan chains under scan_en = 0
NLM_TILE_EQUIV_STAGE ?= place
nlm_tile-equiv: nlm_tile-equiv-synth nlm_tile-equiv-scan

nlm_tile-equiv-synth: $(NLM_TILE_OUT)/synth/nlm_tile.v
	$(call run_equiv,nlm_tile,$(NLM_TILE_OUT)/synth/nlm_tile.v,$(NLM_TILE_OUT)/equiv/synth,$(NLM_TILE_RTL),)

nlm_tile-equiv-scan: $(NLM_TILE_OUT)/$(NLM_TILE_EQUIV_STAGE)/nlm_tile.odb
	$(call run_equiv,nlm_tile,$(NLM_TILE_OUT)/$(NLM_TILE_EQUIV_STAGE)/nlm_tile.v,$(NLM_TILE_OUT)/equiv/$(NLM_TILE_EQUIV_STAGE),$(NLM_TILE_RTL),scan)

# The same check must refuse a netlist with one gate changed
NLM_TILE_EQUIV_CASE := tests/cases/equiv_gate_changed
NLM_TILE_EQUIV_CASE_OUT := $(NLM_TILE_OUT)/equiv/gate_changed
nlm_tile-equiv-case: $(NLM_TILE_OUT)/place/nlm_tile.odb
	@mkdir -p $(NLM_TILE_EQUIV_CASE_OUT)
	BLOCK=nlm_tile CASE_OUT=$(NLM_TILE_EQUIV_CASE_OUT) \
	$(call run_layout,$(NLM_TILE_EQUIV_CASE)/change_gate.tcl,$(NLM_TILE_EQUIV_CASE_OUT)/change_gate.log)
	@if $(call run_equiv,nlm_tile,$(NLM_TILE_EQUIV_CASE_OUT)/nlm_tile.v,$(NLM_TILE_EQUIV_CASE_OUT)/check,$(NLM_TILE_RTL),scan); then \
		echo "equivalence passed the changed gate"; exit 1; \
	else \
		echo "equivalence: changed gate refused"; \
	fi
