# nlm_top stages

BLOCKS += nlm_top

NLM_TOP_OUT    := $(BUILD_DIR)/nlm_top
NLM_TOP_RTL    ?= $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)
NLM_TOP_SDC    := constraints/nlm_top/func.sdc
NLM_TOP_SDCS   := $(wildcard constraints/nlm_top/*.sdc)
NLM_TOP_COMMON := $(wildcard flow/common/*.tcl) flow/nlm_top/settings.tcl

# The tile enters as a black box with its abstract views
NLM_TOP_TILE_LEF      ?= $(BUILD_DIR)/nlm_tile/abstract/nlm_tile.lef
NLM_TOP_TILE_LIB      ?= $(BUILD_DIR)/nlm_tile/abstract/nlm_tile_slow.lib
NLM_TOP_TILE_FAST_LIB ?= $(BUILD_DIR)/nlm_tile/abstract/nlm_tile_fast.lib
NLM_TOP_TILE_GDS      ?= $(BUILD_DIR)/nlm_tile/gds/nlm_tile.gds
NLM_TOP_VIEWS    := MACRO_LEFS_LIST="$(NLM_TOP_TILE_LEF)" MACRO_LIBS_LIST="$(NLM_TOP_TILE_LIB)"

# Fast corner (FF) for hold, from the clock trees on
NLM_TOP_FAST_LIBS := $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst SS,FF,$(subst %,$(vt),$(LIB_GROUPS)))))
NLM_TOP_CORNERS   := FAST_LIBS_LIST="$(NLM_TOP_FAST_LIBS)" MACRO_FAST_LIBS_LIST="$(NLM_TOP_TILE_FAST_LIB)"

# From the clock trees on, the layout mode times shift paths beside the functional ones
NLM_TOP_LAYOUT_SDC := constraints/nlm_top/layout.sdc

# The reset synchronizers clear asynchronously, so the top needs the one such flop of the kit
NLM_TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

.PHONY: nlm_top-synth nlm_top-floorplan nlm_top-place nlm_top-cts nlm_top-grt nlm_top-route nlm_top-eco nlm_top-gds nlm_top-bumps \
	nlm_top-power-sources nlm_top-power-sources-check nlm_top-picture nlm_top-route-picture nlm_top-check-floorplan nlm_top-check-route-floorplan \
	nlm_top-check-floorplan-case nlm_top-scan-shift nlm_top-scan-shift-case

nlm_top-synth: $(NLM_TOP_OUT)/synth/nlm_top.v
nlm_top-floorplan: $(NLM_TOP_OUT)/floorplan/nlm_top.odb
nlm_top-place: $(NLM_TOP_OUT)/place/nlm_top.odb
nlm_top-cts: $(NLM_TOP_OUT)/cts/nlm_top.odb
nlm_top-grt: $(NLM_TOP_OUT)/grt/nlm_top.odb
nlm_top-route: $(NLM_TOP_OUT)/route/nlm_top.odb
nlm_top-eco: $(NLM_TOP_OUT)/eco/nlm_top.odb
nlm_top-gds: $(NLM_TOP_OUT)/final/nlm_top.gds
nlm_top-bumps: power/nlm_top_bumps.csv
nlm_top-power-sources: $(NLM_TOP_OUT)/eco/power_sources.toml
nlm_top-picture: $(NLM_TOP_OUT)/place/nlm_top.png
nlm_top-route-picture: $(NLM_TOP_OUT)/eco/nlm_top.png

# Synthesis at the slow corner, tiles as black boxes
$(NLM_TOP_OUT)/synth/nlm_top.v: $(NLM_TOP_RTL) $(NLM_TOP_SDCS) $(NLM_TOP_TILE_LIB) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=nlm_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(NLM_TOP_RTL)" SYNTH_SDC=$(NLM_TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(NLM_TOP_TILE_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(NLM_TOP_TILE_LEF)" \
	SYNTH_DONT_USE="$(NLM_TOP_DONT_USE)" SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	SYNTH_LEAK_PRICE=$(NLM_TOP_LEAK_PRICE) \
	$(call run_synth,$(@D)/synth.log)

# Tiles, channels, power grid and pins
$(NLM_TOP_OUT)/floorplan/nlm_top.odb: $(NLM_TOP_OUT)/synth/nlm_top.v $(NLM_TOP_SDCS) $(NLM_TOP_COMMON) \
		$(NLM_TOP_TILE_LEF) flow/nlm_top/floorplan.tcl flow/nlm_top/pdn.tcl flow/nlm_top/pins.tcl \
		flow/nlm_top/scan_swap.tcl flow/nlm_top/non_scan.tsv
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_SDC) $(NLM_TOP_VIEWS) \
	$(call run_layout,flow/nlm_top/floorplan.tcl,$(@D)/floorplan.log)

# Register groups in the spine, global placement, repair and legalization, timed in the layout
# mode so that the test paths of capture are repaired beside the functional ones
$(NLM_TOP_OUT)/place/nlm_top.odb: $(NLM_TOP_OUT)/floorplan/nlm_top.odb flow/nlm_top/place.tcl flow/nlm_top/scan_chains.tcl \
		$(TOP_ESTIMATE_HOOK) $(TOP_POWER_HOOK)
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) \
	$(call run_layout,flow/nlm_top/place.tcl,$(@D)/place.log)

# Clock trees, then setup and hold repair at the slow and fast corners
$(NLM_TOP_OUT)/cts/nlm_top.odb: $(NLM_TOP_OUT)/place/nlm_top.odb flow/nlm_top/cts.tcl flow/nlm_top/hold_cells.tcl flow/common/top_corners.tcl \
		$(TOP_ESTIMATE_HOOK) $(TOP_HOLD_HOOK) $(TOP_POWER_HOOK) \
		$(NLM_TOP_COMMON) $(NLM_TOP_TILE_FAST_LIB) $(dir $(NLM_TOP_TILE_LIB))nlm_tile_port_clock_slow.txt
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) $(NLM_TOP_CORNERS) \
	$(call run_layout,flow/nlm_top/cts.tcl,$(@D)/cts.log)

# Global routing and repair on its wires
$(NLM_TOP_OUT)/grt/nlm_top.odb: $(NLM_TOP_OUT)/cts/nlm_top.odb flow/nlm_top/grt.tcl flow/nlm_top/channel_logic.tcl \
		flow/nlm_top/hold_cells.tcl $(TOP_ESTIMATE_HOOK) $(TOP_HOLD_HOOK) $(TOP_POWER_HOOK)
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) $(NLM_TOP_CORNERS) \
	$(call run_layout,flow/nlm_top/grt.tcl,$(@D)/grt.log)

# Detailed routing, fill, and timing on extracted wires
$(NLM_TOP_OUT)/route/nlm_top.odb: $(NLM_TOP_OUT)/grt/nlm_top.odb flow/nlm_top/route.tcl flow/nlm_top/report_routed.tcl \
		flow/nlm_top/route_markers.tcl
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) $(NLM_TOP_CORNERS) \
	$(call run_layout,flow/nlm_top/route.tcl,$(@D)/route.log)

# Repair of the routed top on its extracted wires
$(NLM_TOP_OUT)/eco/nlm_top.odb: $(NLM_TOP_OUT)/route/nlm_top.odb flow/nlm_top/eco.tcl flow/nlm_top/hold_cells.tcl flow/nlm_top/report_routed.tcl \
		flow/nlm_top/channel_logic.tcl flow/nlm_top/route_markers.tcl $(TOP_HOLD_HOOK) $(TOP_POWER_HOOK)
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) $(NLM_TOP_CORNERS) \
	$(call run_layout,flow/nlm_top/eco.tcl,$(@D)/eco.log)

# Layout with the cells' and the tiles' own GDS
$(NLM_TOP_OUT)/final/nlm_top.gds: $(NLM_TOP_OUT)/eco/nlm_top.odb flow/nlm_top/gds.py $(wildcard $(NLM_TOP_TILE_GDS))
	@mkdir -p $(@D)
	klayout -zz -r flow/nlm_top/gds.py -rd def=$(NLM_TOP_OUT)/eco/nlm_top.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(NLM_TOP_TILE_LEF)" \
		-rd gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(wildcard $(NLM_TOP_TILE_GDS))" \
		> $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@tail -3 $(@D)/gds.log

# Bump map from the floorplan
power/nlm_top_bumps.csv: $(NLM_TOP_OUT)/floorplan/nlm_top.odb power/make_bumps.py
	python3 power/make_bumps.py --def $(NLM_TOP_OUT)/floorplan/nlm_top.def --lef $(NLM_TOP_TILE_LEF) --out $@

# Feed points of the IR check, one on each strap under each bump
$(NLM_TOP_OUT)/eco/power_sources.toml: $(NLM_TOP_OUT)/eco/nlm_top.odb power/nlm_top_bumps.csv power/bump_sources.tcl
	BLOCK=nlm_top BUMPS=power/nlm_top_bumps.csv SOURCES=$@ $(NLM_TOP_VIEWS) \
	$(call run_layout,power/bump_sources.tcl,$(@D)/power_sources.log)

# The committed feed points must be those of the layout just built
nlm_top-power-sources-check: $(NLM_TOP_OUT)/eco/power_sources.toml
	@cmp -s $< signoff/nlm_top_sources.toml || \
		(echo "power sources: signoff/nlm_top_sources.toml differs from $<, copy it after checking the grid"; exit 1)
	@echo "power sources: signoff/nlm_top_sources.toml matches the routed top"

# Pictures of the placed and the routed layout
$(NLM_TOP_OUT)/%/nlm_top.png: $(NLM_TOP_OUT)/%/nlm_top.odb flow/nlm_top/picture.tcl
	BLOCK=nlm_top STAGE=$* $(NLM_TOP_VIEWS) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/nlm_top/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	magick $(@D)/nlm_top_full.png -resize 1200x $@

# Floorplan targets on the placed top
nlm_top-check-floorplan: $(NLM_TOP_OUT)/place/nlm_top.odb
	BLOCK=nlm_top STAGE=place $(NLM_TOP_VIEWS) \
	$(call run_check,scripts/check_top_floorplan.tcl,$(NLM_TOP_OUT)/place/check_top_floorplan.log)

# The same check on the routed top, fillers and all
nlm_top-check-route-floorplan: $(NLM_TOP_OUT)/eco/nlm_top.odb
	BLOCK=nlm_top STAGE=eco $(NLM_TOP_VIEWS) \
	$(call run_check,scripts/check_top_floorplan.tcl,$(NLM_TOP_OUT)/eco/check_top_floorplan.log)

# The same check must refuse a known bad floorplan
NLM_TOP_BAD_CASE := tests/cases/nlm_top_floorplan_bad
nlm_top-check-floorplan-case:
	@mkdir -p $(NLM_TOP_OUT)
	@if CHECK_DEF=$(NLM_TOP_BAD_CASE)/nlm_top.def CHECK_LEFS="$(TECH_LEF) $(NLM_TOP_BAD_CASE)/nlm_tile.lef" \
		$(LAYOUT_TOOL) -exit scripts/check_top_floorplan.tcl > $(NLM_TOP_OUT)/check_case.log 2>&1; then \
		echo "check_top_floorplan passed the bad case"; exit 1; \
	else \
		grep -c MISS $(NLM_TOP_OUT)/check_case.log | sed 's/^/check_top_floorplan: bad case refused with /; s/$$/ misses/'; \
	fi

# Scan shift of the routed top, with the final tile netlist in all eight tiles
NLM_TOP_FINAL       := $(NLM_TOP_OUT)/eco
NLM_TOP_SCAN_TILE   := $(BUILD_DIR)/nlm_tile/eco/nlm_tile.v
NLM_TOP_SCAN_RECORD := $(NLM_TOP_OUT)/place/scan_chains.tsv
NLM_TOP_SCAN_CHAINS := --chains $(NLM_TOP_SCAN_RECORD) --chains $(BUILD_DIR)/nlm_tile/place/scan_chains.tsv
NLM_TOP_SCAN_DIR    := $(NLM_TOP_OUT)/scan_shift
NLM_TOP_SCAN_OUT    := $(NLM_TOP_SCAN_DIR)/$(notdir $(NLM_TOP_FINAL))
nlm_top-scan-shift: $(NLM_TOP_FINAL)/nlm_top.odb $(BUILD_DIR)/nlm_tile/eco/nlm_tile.odb
	@mkdir -p $(NLM_TOP_SCAN_OUT)
	python3 scripts/scan_shift_prepare.py --netlist $(NLM_TOP_FINAL)/nlm_top.v --netlist $(NLM_TOP_SCAN_TILE) \
		$(NLM_TOP_SCAN_CHAINS) --drop-pinless --bench scripts/top_scan_shift_tb.sv --out $(NLM_TOP_SCAN_OUT)
	$(call run_sim,$(NLM_TOP_SCAN_OUT)/files.f,top_scan_shift_tb,$(NLM_TOP_SCAN_OUT)/sim.log)

# The same shift must refuse a copy of the netlist with one fault, and for
# the right reason
# $(1): fault, $(2): pattern of the bench's FAIL line, with no comma
NLM_TOP_SCAN_CASE := tests/cases/top_scan_chain_broken
define nlm_top_scan_case
	@mkdir -p $(NLM_TOP_SCAN_DIR)/$(1)
	python3 $(NLM_TOP_SCAN_CASE)/break_netlist.py --fault $(1) --netlist $(NLM_TOP_FINAL)/nlm_top.v \
		--chains $(NLM_TOP_SCAN_RECORD) --out $(NLM_TOP_SCAN_DIR)/$(1)/input/nlm_top.v
	python3 scripts/scan_shift_prepare.py --netlist $(NLM_TOP_SCAN_DIR)/$(1)/input/nlm_top.v \
		--netlist $(NLM_TOP_SCAN_TILE) $(NLM_TOP_SCAN_CHAINS) --drop-pinless --bench scripts/top_scan_shift_tb.sv \
		--out $(NLM_TOP_SCAN_DIR)/$(1)
	@if $(call run_sim,$(NLM_TOP_SCAN_DIR)/$(1)/files.f,top_scan_shift_tb,$(NLM_TOP_SCAN_DIR)/$(1)/sim.log); then \
		echo "top scan shift passed the $(1) fault"; exit 1; \
	elif ! grep -Eq '$(2)' $(NLM_TOP_SCAN_DIR)/$(1)/sim.log; then \
		echo "top scan shift failed the $(1) fault for another reason"; exit 1; \
	else \
		echo "top scan shift: $(1) fault refused"; \
	fi
endef

# A flop of chain scan_in[9] bypassed, and pwr_req left to its register alone
nlm_top-scan-shift-case: $(NLM_TOP_FINAL)/nlm_top.odb $(BUILD_DIR)/nlm_tile/eco/nlm_tile.odb
	$(call nlm_top_scan_case,chain,FAIL. [1-9][0-9]* of [0-9]* scan bits wrong on 1 outputs)
	$(call nlm_top_scan_case,pwr_req,FAIL. 0 of [0-9]* scan bits wrong on 0 outputs. [1-9][0-9]* of [0-9]* pwr_req)

# BIST of all 48 SRAMs through the bench, on the routed top with the routed
# tile in all eight tiles and the project's SRAM models. The bench is the
# patched copy that make nlm_top-bench-src writes under NLM_TOP_BIST_SRC.
NLM_TOP_BIST_OUT    := $(NLM_TOP_OUT)/bist_netlist
NLM_TOP_BIST_SRC    := $(NLM_TOP_OUT)/src
NLM_TOP_BIST_BENCH  := model/nlm_model_pkg.sv tb/models/nlm_sram_fault_pkg.sv \
                       $(addprefix $(NLM_TOP_BIST_SRC)/,tb/nlm_tb_pkg.sv tb/nlm_tb.sv) scripts/bist_netlist_watch.sv
NLM_TOP_BIST_MODELS := $(wildcard tb/models/*.sv)
NLM_TOP_BIST_ARGS    = $(addprefix --bench ,$(NLM_TOP_BIST_BENCH)) $(addprefix --model ,$(NLM_TOP_BIST_MODELS)) \
	--plusarg +test=bist --plusarg +period_ns=1.0

# Run set-up and the bench in one folder. A run passes on exit 0 with
# BENCH PASS as the bench's last verdict, and no unknown register read.
# $(1): tile netlist, $(2): run folder
define nlm_top_bist_run
	@mkdir -p $(2)
	python3 scripts/bist_netlist_prepare.py --netlist $(NLM_TOP_FINAL)/nlm_top.v --netlist $(1) \
		$(NLM_TOP_BIST_ARGS) --out $(2)
	@echo "bist netlist: running +test=bist in $(2)"
	@start=$$(date +%s); \
	$(call run_sim,$(2)/files.f,nlm_tb,$(2)/sim.log) > /dev/null; status=$$?; \
	echo "bist netlist: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^\[[0-9]+\] bist:|^BENCH|ERROR|bist_netlist_watch' $(2)/sim.log | head -40; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/sim.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q 'bist_netlist_watch: [0-9]* register reads, 0 with' $(2)/sim.log; then \
		echo "bist netlist: PASS" | tee $(2)/result; \
	else \
		echo "bist netlist: FAIL" | tee $(2)/result; \
	fi
endef

.PHONY: nlm_top-bist-netlist nlm_top-bist-netlist-case

nlm_top-bist-netlist: $(NLM_TOP_FINAL)/nlm_top.v $(NLM_TOP_SCAN_TILE) nlm_top-bench-src
	$(call nlm_top_bist_run,$(NLM_TOP_SCAN_TILE),$(NLM_TOP_BIST_OUT))
	@grep -qx 'bist netlist: PASS' $(NLM_TOP_BIST_OUT)/result

# The same run must refuse a tile with one SRAM data bit cut, and for the
# right reason
# $(1): fault, $(2): cut options, $(3): pattern of the failure
NLM_TOP_BIST_CASE := tests/cases/bist_netlist_sram_data
define nlm_top_bist_case
	@mkdir -p $(NLM_TOP_BIST_OUT)/$(1)/input
	python3 $(NLM_TOP_BIST_CASE)/cut_sram_data.py --netlist $(NLM_TOP_SCAN_TILE) $(2) \
		--out $(NLM_TOP_BIST_OUT)/$(1)/input/nlm_tile.v
	$(call nlm_top_bist_run,$(NLM_TOP_BIST_OUT)/$(1)/input/nlm_tile.v,$(NLM_TOP_BIST_OUT)/$(1))
	@if grep -qx 'bist netlist: PASS' $(NLM_TOP_BIST_OUT)/$(1)/result; then \
		echo "bist netlist passed the $(1) fault"; exit 1; \
	elif ! grep -Eq '$(3)' $(NLM_TOP_BIST_OUT)/$(1)/sim.log; then \
		echo "bist netlist failed the $(1) fault for another reason"; exit 1; \
	else \
		echo "bist netlist: $(1) fault refused"; grep -Em 2 '$(3)' $(NLM_TOP_BIST_OUT)/$(1)/sim.log; \
	fi
endef

# A write bit of a histogram SRAM tied low in every tile, and a read bit of a
# signature SRAM, cut from the SRAM and tied low
nlm_top-bist-netlist-case: $(NLM_TOP_FINAL)/nlm_top.v $(NLM_TOP_SCAN_TILE) nlm_top-bench-src
	$(call nlm_top_bist_case,write,--instance g_hist[2].u_bank.u_mem --pin wd_in --bit 37,BIST_FAIL0 reads 04104104)
	$(call nlm_top_bist_case,read,--instance g_sig[1].u_bank.u_mem --pin rd_out --bit 5,BIST_FAIL0 reads 20820820)
