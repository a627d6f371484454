# Hand-off views of the tile and the top

# Top level
# nlm_top is the routed top that make builds. nlm_top_eco1 is release 1.3's
# functional ECO, which only that release's commit builds. The views have the
# same names for either level, so each level gets a folder of its own.
HANDOFF_TOP_LEVEL ?= nlm_top
HANDOFF_TOP_STAGE_nlm_top      := eco
HANDOFF_TOP_STAGE_nlm_top_eco1 := functional_eco
HANDOFF_OUT_nlm_top      := handoff
HANDOFF_OUT_nlm_top_eco1 := handoff_nlm_top_eco1
ifndef HANDOFF_TOP_STAGE_$(HANDOFF_TOP_LEVEL)
$(error handoff: HANDOFF_TOP_LEVEL is nlm_top or nlm_top_eco1, not $(HANDOFF_TOP_LEVEL))
endif

HANDOFF_OUT    := $(BUILD_DIR)/$(HANDOFF_OUT_$(HANDOFF_TOP_LEVEL))
HANDOFF_TILE   := $(HANDOFF_OUT)/nlm_tile
HANDOFF_TOP    := $(HANDOFF_OUT)/nlm_top
HANDOFF_CHECKS := $(HANDOFF_OUT)/checks
HANDOFF_LOGS   := $(HANDOFF_OUT)/logs

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func bypass
HANDOFF_EXTRACTIONS := SS TT FF
handoff_extraction = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# Finished layouts
# The views name them by absolute path, which no stage rule names, so make
# handoff never starts the flow. A view is still remade whenever the file it
# comes from is newer than it.
HANDOFF_FROM    := $(abspath $(BUILD_DIR))
HANDOFF_TILE_DB := $(HANDOFF_FROM)/nlm_tile/eco/nlm_tile.odb
HANDOFF_TILE_ABSTRACT := $(HANDOFF_FROM)/nlm_tile/abstract
HANDOFF_SIGNOFF := $(HANDOFF_FROM)/signoff

# The top's last stage, GDS, sign-off report and configuration
HANDOFF_TOP_STAGE   := $(HANDOFF_FROM)/$(HANDOFF_TOP_LEVEL)/$(HANDOFF_TOP_STAGE_$(HANDOFF_TOP_LEVEL))
HANDOFF_TOP_DB      := $(HANDOFF_TOP_STAGE)/nlm_top.odb
HANDOFF_TOP_DEF     := $(HANDOFF_TOP_STAGE)/nlm_top.def
HANDOFF_TOP_GDS     := $(HANDOFF_FROM)/$(HANDOFF_TOP_LEVEL)/final/nlm_top.gds
HANDOFF_TOP_SIGNOFF := $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_LEVEL)
HANDOFF_TOP_CONFIG  := signoff/$(HANDOFF_TOP_LEVEL).toml

# Views of each level
HANDOFF_TILE_SDCS := func capture shift views
HANDOFF_TOP_SDCS  := func bypass capture shift nlm_top views
HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/,nlm_tile.gds nlm_tile.lef \
	$(foreach c,$(HANDOFF_CORNERS),nlm_tile_$(c).lib) nlm_tile.v nlm_tile.pg.v \
	$(foreach e,$(HANDOFF_EXTRACTIONS),nlm_tile_$(e).spef) $(foreach s,$(HANDOFF_TILE_SDCS),sdc/$(s).sdc))
HANDOFF_TOP_LIBS  := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/nlm_top_$(m)_$(c).lib))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,nlm_top.gds nlm_top.lef nlm_top.v nlm_top.pg.v \
	$(foreach e,$(HANDOFF_EXTRACTIONS),nlm_top_$(e).spef) $(foreach s,$(HANDOFF_TOP_SDCS),sdc/$(s).sdc) \
	nlm_top.upf nlm_top_bumps.csv) $(HANDOFF_TOP_LIBS)

# Read-back reports
HANDOFF_REPORTS := $(addprefix $(HANDOFF_CHECKS)/, \
	$(foreach c,$(HANDOFF_CORNERS),view_nlm_tile_$(c).rpt) \
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),view_nlm_top_$(m)_$(c).rpt)) \
	$(foreach l,nlm_tile nlm_top,$(foreach e,$(HANDOFF_EXTRACTIONS),spef_$(l)_$(e).rpt) sdc_$(l).rpt lvs_netlist_$(l).rpt \
	sim_$(l).log gds_$(l).rpt))

.PHONY: handoff handoff-views handoff-checks handoff-case handoff-state handoff-top-sources \
	nlm_top_eco1-handoff nlm_top_eco1-handoff-case

# Name of the layout run, for the manifest
HANDOFF_RUN ?=

handoff: $(HANDOFF_OUT)/MANIFEST
	@echo "handoff: views in $(HANDOFF_TILE) and $(HANDOFF_TOP) ($(HANDOFF_TOP_LEVEL)), manifest $<"

# Release 1.3's views, the same as make handoff HANDOFF_TOP_LEVEL=nlm_top_eco1
nlm_top_eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_LEVEL=nlm_top_eco1

nlm_top_eco1-handoff-case:
	$(MAKE) --no-print-directory handoff-case HANDOFF_TOP_LEVEL=nlm_top_eco1

handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

handoff-checks: $(HANDOFF_REPORTS)

# Manifest, written anew on every call, since it records the commit and the
# state of the tree
$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_REPORTS) flow/handoff/manifest.py handoff-state
	python3 flow/handoff/manifest.py --build $(BUILD_DIR) --run "$(HANDOFF_RUN)" --handoff $(HANDOFF_OUT) \
		--top-level $(HANDOFF_TOP_LEVEL) --top-db $(HANDOFF_TOP_DB) --top-def $(HANDOFF_TOP_DEF) \
		--top-gds $(HANDOFF_TOP_GDS) --top-signoff $(HANDOFF_TOP_SIGNOFF) --top-config $(HANDOFF_TOP_CONFIG) --out $@

# Top sources
# Stop while the stage or sign-off is still writing. The stage writes its
# summary last, and sign-off empties its folder when it starts and writes the
# verdict last. A folder holds the views of one top level only, because make
# would keep newer ECO views when asked for release 1.2's older sources. Its
# top_level file names the ECO, and a folder without one holds nlm_top.
handoff-top-sources:
	@for file in $(addprefix $(HANDOFF_TOP_STAGE)/,nlm_top.odb nlm_top.def nlm_top.v nlm_top.spef); do \
		test -s $$file || { echo "handoff: $$file missing, build $(HANDOFF_TOP_LEVEL) first"; exit 1; }; \
		if [ $$file -nt $(HANDOFF_TOP_STAGE)/summary.txt ]; then \
			echo "handoff: $$file is newer than the stage summary, wait for the stage to finish"; exit 1; \
		fi; \
	done
	@python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1])).get("verdict"); sys.exit(0 if verdict else 1)' \
		$(HANDOFF_TOP_SIGNOFF)/report.json 2> /dev/null || \
		{ echo "handoff: $(HANDOFF_TOP_SIGNOFF)/report.json has no verdict, wait for sign-off of $(HANDOFF_TOP_LEVEL)"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)
	@held=$$(cat $(HANDOFF_OUT)/top_level 2> /dev/null || echo nlm_top); \
	if [ -d $(HANDOFF_TOP) ] && [ $$held != $(HANDOFF_TOP_LEVEL) ]; then \
		echo "handoff: $(HANDOFF_TOP) holds views of $$held, give another HANDOFF_OUT for $(HANDOFF_TOP_LEVEL)"; exit 1; \
	fi
	@$(if $(filter nlm_top,$(HANDOFF_TOP_LEVEL)),rm -f $(HANDOFF_OUT)/top_level,echo $(HANDOFF_TOP_LEVEL) > $(HANDOFF_OUT)/top_level)
	@echo "handoff: top views from $(HANDOFF_TOP_STAGE), sign-off report $(HANDOFF_TOP_SIGNOFF)/report.json"

$(HANDOFF_TOP_FILES): | handoff-top-sources

# Copies
# A file that the flow makes from a database must not be older than it.
# $(1): copy, $(2): original, $(3): files it was made from, or nothing
define handoff_copy
$(1): $(2) $(3)
	@mkdir -p $$(@D)
	$(if $(3),@for source in $(3); do if [ $$$$source -nt $(2) ]; then \
		echo "handoff: $(2) is older than $$$$source and must be remade first"; exit 1; fi; done)
	cp -p $(2) $$@
endef

# GDS as sign-off read it, the top's with the tile's merged in
$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile.gds,$(HANDOFF_FROM)/nlm_tile/gds/nlm_tile.gds,$(HANDOFF_TILE_DB)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/nlm_top.gds,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_DB) \
	$(HANDOFF_FROM)/nlm_tile/gds/nlm_tile.gds))

# The tile's abstract and timing views, made by nlm_tile-abstract
$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile.lef,$(HANDOFF_TILE_ABSTRACT)/nlm_tile.lef,$(HANDOFF_TILE_DB)))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile_$(c).lib,$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(c).lib,$(HANDOFF_TILE_DB))))

# Sign-off's parasitics, extracted from the DEF that it read
$(foreach e,$(HANDOFF_EXTRACTIONS),$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile_$(e).spef,$(HANDOFF_SIGNOFF)/nlm_tile/parasitics/$(e).spef,$(HANDOFF_FROM)/nlm_tile/eco/nlm_tile.def)))
$(foreach e,$(HANDOFF_EXTRACTIONS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/nlm_top_$(e).spef,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(e).spef,$(HANDOFF_TOP_DEF))))

# Constraints as sign-off read them, with those of the timing views
$(foreach s,$(HANDOFF_TILE_SDCS),$(eval $(call handoff_copy,$(HANDOFF_TILE)/sdc/$(s).sdc,constraints/nlm_tile/$(s).sdc,)))
$(foreach s,$(HANDOFF_TOP_SDCS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/sdc/$(s).sdc,constraints/nlm_top/$(s).sdc,)))

# Power intent and bumps
# The bump map has a rule of its own from the floorplan: the copy names it by
# absolute path too, so that it never starts the flow.
$(eval $(call handoff_copy,$(HANDOFF_TOP)/nlm_top.upf,power/nlm_top.upf,))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/nlm_top_bumps.csv,$(abspath power/nlm_top_bumps.csv),))

# Netlists of each level: the logical one, and one with every cell and the supplies for LVS
$(HANDOFF_TILE)/nlm_tile.v $(HANDOFF_TILE)/nlm_tile.pg.v &: $(HANDOFF_TILE_DB) flow/handoff/netlists.tcl
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_LOGS)
	BLOCK=nlm_tile VIEW_DB=$(HANDOFF_TILE_DB) VIEW_OUT=$(HANDOFF_TILE) VIEW_LOGS=$(HANDOFF_LOGS) \
	$(call run_layout,flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_nlm_tile.log)

$(HANDOFF_TOP)/nlm_top.v $(HANDOFF_TOP)/nlm_top.pg.v &: $(HANDOFF_TOP_DB) flow/handoff/netlists.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	BLOCK=nlm_top VIEW_DB=$(HANDOFF_TOP_DB) VIEW_OUT=$(HANDOFF_TOP) VIEW_LOGS=$(HANDOFF_LOGS) \
	MACRO_LIBS_LIST=$(HANDOFF_TILE_ABSTRACT)/nlm_tile_slow.lib \
	$(call run_layout,flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_nlm_top.log)

# Top timing views, one session for each mode and corner, on sign-off's
# parasitics, or on the session's own extraction where sign-off left none
$(HANDOFF_TOP)/nlm_top_%.lib: $(HANDOFF_TOP_DB) $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(c).lib) \
		$(wildcard $(HANDOFF_TOP_SIGNOFF)/parasitics/*.spef) constraints/nlm_top/views.sdc constraints/nlm_top/nlm_top.sdc \
		flow/handoff/top_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	BLOCK=nlm_top VIEW_DB=$(HANDOFF_TOP_DB) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	VIEW_OUT=$(@D) VIEW_LOGS=$(HANDOFF_LOGS) \
	VIEW_TILE_LIB=$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(word 2,$(subst _, ,$*)).lib SDC_FILE=constraints/nlm_top/views.sdc \
	VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_extraction,$(word 2,$(subst _, ,$*))).spef \
	$(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/views_nlm_top_$*.log)

# The top's abstract comes with the functional slow view
$(HANDOFF_TOP)/nlm_top.lef: $(HANDOFF_TOP)/nlm_top_func_slow.lib
	@test -f $@

# Read-back checks
# Each view is read once by the tool that takes it, and a view that cannot
# be read fails its check.
HANDOFF_TILE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
HANDOFF_TOP_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_TILE)/nlm_tile.lef
HANDOFF_TILE_TIMING_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
HANDOFF_TOP_TIMING_LIBS  := $(SLOW_LIBS) $(HANDOFF_TILE)/nlm_tile_slow.lib
HANDOFF_SRAM_MODELS := tb/models/nlm_sram_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

# Ports that carry no arc in a timing view: test_mode and scan_en are held by
# case analysis in every mode, cfg_wdata[31:16] is never read, scan_in[7:0]
# reaches the tiles only through clamps that test_mode = 0 holds closed, and
# in bypass the closed tile clamps hold scan_out[63:0].
HANDOFF_TILE_ARCLESS := scan_en test_mode
HANDOFF_TOP_ARCLESS_func := scan_en test_mode $(foreach b,$(shell seq 16 31),cfg_wdata[$(b)]) \
	$(foreach b,$(shell seq 0 7),scan_in[$(b)])
HANDOFF_TOP_ARCLESS_bypass := $(HANDOFF_TOP_ARCLESS_func) $(foreach b,$(shell seq 0 63),scan_out[$(b)])

# Abstract and one timing view, in an empty design
$(HANDOFF_CHECKS)/view_nlm_tile_%.rpt: $(HANDOFF_TILE)/nlm_tile_%.lib $(HANDOFF_TILE)/nlm_tile.lef flow/handoff/check_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_tile CHECK_LEFS="$(HANDOFF_TILE_LEFS)" CHECK_LEF=$(HANDOFF_TILE)/nlm_tile.lef CHECK_LIB=$< \
	CHECK_SUPPLIES="VDD_NLM:M6 VSS:M6" CHECK_ARCLESS="$(HANDOFF_TILE_ARCLESS)" CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_abstract.tcl,$(HANDOFF_LOGS)/check_view_nlm_tile_$*.log,handoff)

$(HANDOFF_CHECKS)/view_nlm_top_%.rpt: $(HANDOFF_TOP)/nlm_top_%.lib $(HANDOFF_TOP)/nlm_top.lef $(HANDOFF_TILE)/nlm_tile.lef \
		flow/handoff/check_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_top CHECK_LEFS="$(HANDOFF_TOP_LEFS)" CHECK_LEF=$(HANDOFF_TOP)/nlm_top.lef CHECK_LIB=$< \
	CHECK_SUPPLIES="VDD:M7 VDD_NLM:M7 VSS:M7" CHECK_ARCLESS="$(HANDOFF_TOP_ARCLESS_$(word 1,$(subst _, ,$*)))" CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_abstract.tcl,$(HANDOFF_LOGS)/check_view_nlm_top_$*.log,handoff)

# SPEF on the logical netlist, with no loaded net left without parasitics
$(HANDOFF_CHECKS)/spef_nlm_tile_%.rpt: $(HANDOFF_TILE)/nlm_tile_%.spef $(HANDOFF_TILE)/nlm_tile.v flow/handoff/check_parasitics.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_tile CHECK_LEFS="$(HANDOFF_TILE_LEFS)" CHECK_LIBS="$(HANDOFF_TILE_TIMING_LIBS)" \
	CHECK_NETLIST=$(HANDOFF_TILE)/nlm_tile.v CHECK_SPEF=$< CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_parasitics.tcl,$(HANDOFF_LOGS)/check_spef_nlm_tile_$*.log,handoff)

$(HANDOFF_CHECKS)/spef_nlm_top_%.rpt: $(HANDOFF_TOP)/nlm_top_%.spef $(HANDOFF_TOP)/nlm_top.v $(HANDOFF_TILE)/nlm_tile.lef \
		$(HANDOFF_TILE)/nlm_tile_slow.lib flow/handoff/check_parasitics.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_top CHECK_LEFS="$(HANDOFF_TOP_LEFS)" CHECK_LIBS="$(HANDOFF_TOP_TIMING_LIBS)" \
	CHECK_NETLIST=$(HANDOFF_TOP)/nlm_top.v CHECK_SPEF=$< CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_parasitics.tcl,$(HANDOFF_LOGS)/check_spef_nlm_top_$*.log,handoff)

# Mode constraints on the logical netlist, and the top's power intent
$(HANDOFF_CHECKS)/sdc_nlm_tile.rpt: $(HANDOFF_TILE)/nlm_tile.v $(foreach s,$(HANDOFF_TILE_SDCS),$(HANDOFF_TILE)/sdc/$(s).sdc) \
		flow/handoff/check_constraints.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_tile CHECK_LEFS="$(HANDOFF_TILE_LEFS)" CHECK_LIBS="$(HANDOFF_TILE_TIMING_LIBS)" \
	CHECK_NETLIST=$(HANDOFF_TILE)/nlm_tile.v CHECK_SDCS="$(foreach s,func capture shift,$(HANDOFF_TILE)/sdc/$(s).sdc)" \
	CHECK_UPF= CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_constraints.tcl,$(HANDOFF_LOGS)/check_sdc_nlm_tile.log,handoff)

$(HANDOFF_CHECKS)/sdc_nlm_top.rpt: $(HANDOFF_TOP)/nlm_top.v $(foreach s,$(HANDOFF_TOP_SDCS),$(HANDOFF_TOP)/sdc/$(s).sdc) \
		$(HANDOFF_TOP)/nlm_top.upf $(HANDOFF_TILE)/nlm_tile.lef $(HANDOFF_TILE)/nlm_tile_slow.lib flow/handoff/check_constraints.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_top CHECK_LEFS="$(HANDOFF_TOP_LEFS)" CHECK_LIBS="$(HANDOFF_TOP_TIMING_LIBS)" \
	CHECK_NETLIST=$(HANDOFF_TOP)/nlm_top.v CHECK_SDCS="$(foreach m,func bypass capture shift,$(HANDOFF_TOP)/sdc/$(m).sdc)" \
	CHECK_UPF=$(HANDOFF_TOP)/nlm_top.upf CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_constraints.tcl,$(HANDOFF_LOGS)/check_sdc_nlm_top.log,handoff)

# LVS netlist against the layout's components and supplies
$(HANDOFF_CHECKS)/lvs_netlist_nlm_tile.rpt: $(HANDOFF_TILE)/nlm_tile.pg.v $(HANDOFF_FROM)/nlm_tile/eco/nlm_tile.def \
		flow/handoff/check_lvs_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_tile CHECK_LEFS="$(HANDOFF_TILE_LEFS)" CHECK_LIBS="$(HANDOFF_TILE_TIMING_LIBS)" \
	CHECK_NETLIST=$< CHECK_DEF=$(HANDOFF_FROM)/nlm_tile/eco/nlm_tile.def CHECK_SUPPLIES="VDD_NLM VSS" CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_lvs_netlist.tcl,$(HANDOFF_LOGS)/check_lvs_netlist_nlm_tile.log,handoff)

$(HANDOFF_CHECKS)/lvs_netlist_nlm_top.rpt: $(HANDOFF_TOP)/nlm_top.pg.v $(HANDOFF_TOP_DEF) \
		$(HANDOFF_TILE)/nlm_tile.lef $(HANDOFF_TILE)/nlm_tile_slow.lib flow/handoff/check_lvs_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CHECK_CELL=nlm_top CHECK_LEFS="$(HANDOFF_TOP_LEFS)" CHECK_LIBS="$(HANDOFF_TOP_TIMING_LIBS)" \
	CHECK_NETLIST=$< CHECK_DEF=$(HANDOFF_TOP_DEF) CHECK_SUPPLIES="VDD VDD_NLM VSS" CHECK_REPORT=$@ \
	$(call run_timing,flow/handoff/check_lvs_netlist.tcl,$(HANDOFF_LOGS)/check_lvs_netlist_nlm_top.log,handoff)

# Logical netlists compiled with the cell models, the tile netlist and the SRAM models
$(HANDOFF_CHECKS)/sim_nlm_tile.log: $(HANDOFF_TILE)/nlm_tile.v $(HANDOFF_SRAM_MODELS) flow/handoff/sim_files.py
	@mkdir -p $(@D)
	python3 flow/handoff/sim_files.py --netlist $< $(addprefix --model ,$(HANDOFF_SRAM_MODELS)) --out $(HANDOFF_CHECKS)/sim_nlm_tile
	$(call run_sim_compile,$(HANDOFF_CHECKS)/sim_nlm_tile/files.f,nlm_tile,$@)
	@echo "handoff: nlm_tile netlist compiled with the SRAM models"

$(HANDOFF_CHECKS)/sim_nlm_top.log: $(HANDOFF_TOP)/nlm_top.v $(HANDOFF_TILE)/nlm_tile.v $(HANDOFF_SRAM_MODELS) flow/handoff/sim_files.py
	@mkdir -p $(@D)
	python3 flow/handoff/sim_files.py --netlist $< --netlist $(HANDOFF_TILE)/nlm_tile.v $(addprefix --model ,$(HANDOFF_SRAM_MODELS)) \
		--out $(HANDOFF_CHECKS)/sim_nlm_top
	$(call run_sim_compile,$(HANDOFF_CHECKS)/sim_nlm_top/files.f,nlm_top,$@)
	@echo "handoff: nlm_top netlist compiled with the tile netlist and the SRAM models"

# GDS, with the SRAMs as black boxes in both levels
# Outline of a level, from its abstract
handoff_outline = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(1))

$(HANDOFF_CHECKS)/gds_nlm_tile.rpt: $(HANDOFF_TILE)/nlm_tile.gds $(HANDOFF_TILE)/nlm_tile.lef flow/handoff/check_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@klayout -zz -r flow/handoff/check_gds.py -rd gds=$< -rd top=nlm_tile -rd black_boxes="$(MACROS)" -rd report=$@ \
		-rd outline="$(call handoff_outline,$(HANDOFF_TILE)/nlm_tile.lef)" \
		> $(HANDOFF_LOGS)/check_gds_nlm_tile.log 2>&1; status=$$?; grep '^handoff' $(HANDOFF_LOGS)/check_gds_nlm_tile.log; exit $$status

$(HANDOFF_CHECKS)/gds_nlm_top.rpt: $(HANDOFF_TOP)/nlm_top.gds $(HANDOFF_TOP)/nlm_top.lef flow/handoff/check_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@klayout -zz -r flow/handoff/check_gds.py -rd gds=$< -rd top=nlm_top -rd blocks=nlm_tile:8 -rd black_boxes="$(MACROS)" -rd report=$@ \
		-rd outline="$(call handoff_outline,$(HANDOFF_TOP)/nlm_top.lef)" \
		> $(HANDOFF_LOGS)/check_gds_nlm_top.log 2>&1; status=$$?; grep '^handoff' $(HANDOFF_LOGS)/check_gds_nlm_top.log; exit $$status

# The checks must refuse a top abstract cut off before its supply pins, the
# same abstract closed without them, one with an obstruction past its
# outline, and a tile SPEF with one loaded net taken out, each for that reason
HANDOFF_CASES := $(HANDOFF_OUT)/cases

# $(1): abstract, $(2): name of the case, $(3): pattern of the expected fault
define handoff_abstract_case
	@if (export CHECK_CELL=nlm_top CHECK_LEFS="$(HANDOFF_TOP_LEFS)" CHECK_LEF=$(1) \
		CHECK_LIB=$(HANDOFF_TOP)/nlm_top_func_slow.lib CHECK_SUPPLIES="VDD:M7 VDD_NLM:M7 VSS:M7" \
		CHECK_ARCLESS="$(HANDOFF_TOP_ARCLESS_func)" CHECK_REPORT=$(HANDOFF_CASES)/$(2).rpt; \
		$(call run_timing,flow/handoff/check_abstract.tcl,$(HANDOFF_CASES)/$(2).log,handoff: FAIL)); then \
		echo "handoff: the abstract check passed the $(2) LEF"; exit 1; \
	elif ! grep -Eq '$(3)' $(HANDOFF_CASES)/$(2).log; then \
		echo "handoff: the abstract check failed the $(2) LEF for another reason"; exit 1; \
	else \
		echo "handoff: $(2) LEF refused"; \
	fi
endef

handoff-case: $(HANDOFF_TOP)/nlm_top.lef $(HANDOFF_TOP)/nlm_top_func_slow.lib $(HANDOFF_TILE)/nlm_tile.lef \
		$(HANDOFF_TILE)/nlm_tile.v $(HANDOFF_TILE)/nlm_tile_SS.spef
	@mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff_truncated_lef/truncate_lef.py $(HANDOFF_TOP)/nlm_top.lef \
		$(HANDOFF_CASES)/truncated.lef $(HANDOFF_CASES)/unpowered.lef
	$(call handoff_abstract_case,$(HANDOFF_CASES)/truncated.lef,truncated,FAIL nlm_top LEF .* not read)
	$(call handoff_abstract_case,$(HANDOFF_CASES)/unpowered.lef,unpowered,FAIL nlm_top supply pin VDD missing)
	python3 tests/cases/handoff_outside_outline/grow_obstruction.py $(HANDOFF_TOP)/nlm_top.lef $(HANDOFF_CASES)/outside.lef
	$(call handoff_abstract_case,$(HANDOFF_CASES)/outside.lef,outside,FAIL nlm_top obstruction on .* reaches past the outline)
	python3 tests/cases/handoff_spef_missing_net/drop_net.py $(HANDOFF_TILE)/nlm_tile_SS.spef $(HANDOFF_CASES)/nlm_tile_SS.spef
	@if (export CHECK_CELL=nlm_tile CHECK_LEFS="$(HANDOFF_TILE_LEFS)" CHECK_LIBS="$(HANDOFF_TILE_TIMING_LIBS)" \
		CHECK_NETLIST=$(HANDOFF_TILE)/nlm_tile.v CHECK_SPEF=$(HANDOFF_CASES)/nlm_tile_SS.spef \
		CHECK_REPORT=$(HANDOFF_CASES)/spef_missing.rpt; \
		$(call run_timing,flow/handoff/check_parasitics.tcl,$(HANDOFF_CASES)/spef_missing.log,handoff: FAIL)); then \
		echo "handoff: the parasitics check passed the SPEF with a net missing"; exit 1; \
	elif ! grep -q 'loaded nets without parasitics' $(HANDOFF_CASES)/spef_missing.log; then \
		echo "handoff: the parasitics check failed the SPEF with a net missing for another reason"; exit 1; \
	else \
		echo "handoff: SPEF with a net missing refused"; \
	fi
