# Hand-off views of the tile and the top

HANDOFF_OUT    := $(BUILD_DIR)/handoff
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
HANDOFF_TOP_DB  := $(HANDOFF_FROM)/nlm_top/eco/nlm_top.odb
HANDOFF_TILE_ABSTRACT := $(HANDOFF_FROM)/nlm_tile/abstract
HANDOFF_SIGNOFF := $(HANDOFF_FROM)/signoff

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

.PHONY: handoff handoff-views handoff-checks handoff-case

handoff: $(HANDOFF_OUT)/MANIFEST
	@echo "handoff: views in $(HANDOFF_TILE) and $(HANDOFF_TOP), manifest $<"

handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

handoff-checks: $(HANDOFF_REPORTS)

# Copies
# A file that the flow makes from a database must not be older than it.
# $(1): copy, $(2): original, $(3): database it was made from, or nothing
define handoff_copy
$(1): $(2) $(3)
	@mkdir -p $$(@D)
	$(if $(3),@if [ $(3) -nt $(2) ]; then echo "handoff: $(2) is older than $(3) and must be remade first"; exit 1; fi)
	cp -p $(2) $$@
endef

# GDS as sign-off read it, the top's with the tile's merged in
$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile.gds,$(HANDOFF_FROM)/nlm_tile/gds/nlm_tile.gds,$(HANDOFF_TILE_DB)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/nlm_top.gds,$(HANDOFF_FROM)/nlm_top/final/nlm_top.gds,$(HANDOFF_TOP_DB)))

# The tile's abstract and timing views, made by nlm_tile-abstract
$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile.lef,$(HANDOFF_TILE_ABSTRACT)/nlm_tile.lef,$(HANDOFF_TILE_DB)))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TILE)/nlm_tile_$(c).lib,$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(c).lib,$(HANDOFF_TILE_DB))))

# Sign-off's parasitics, extracted from the DEF that it read
$(foreach l,nlm_tile nlm_top,$(foreach e,$(HANDOFF_EXTRACTIONS),$(eval $(call handoff_copy,$(HANDOFF_OUT)/$(l)/$(l)_$(e).spef,$(HANDOFF_SIGNOFF)/$(l)/parasitics/$(e).spef,$(HANDOFF_FROM)/$(l)/eco/$(l).def))))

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
	BLOCK=nlm_tile VIEW_OUT=$(HANDOFF_TILE) VIEW_LOGS=$(HANDOFF_LOGS) \
	$(call run_layout,flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_nlm_tile.log)

$(HANDOFF_TOP)/nlm_top.v $(HANDOFF_TOP)/nlm_top.pg.v &: $(HANDOFF_TOP_DB) flow/handoff/netlists.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	BLOCK=nlm_top VIEW_OUT=$(HANDOFF_TOP) VIEW_LOGS=$(HANDOFF_LOGS) MACRO_LIBS_LIST=$(HANDOFF_TILE_ABSTRACT)/nlm_tile_slow.lib \
	$(call run_layout,flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_nlm_top.log)

# Top timing views, one session for each mode and corner, on sign-off's parasitics
$(HANDOFF_TOP)/nlm_top_%.lib: $(HANDOFF_TOP_DB) $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(c).lib) \
		$(wildcard $(HANDOFF_SIGNOFF)/nlm_top/parasitics/*.spef) constraints/nlm_top/views.sdc constraints/nlm_top/nlm_top.sdc \
		flow/handoff/top_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	BLOCK=nlm_top VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_OUT=$(@D) \
	VIEW_TILE_LIB=$(HANDOFF_TILE_ABSTRACT)/nlm_tile_$(word 2,$(subst _, ,$*)).lib SDC_FILE=constraints/nlm_top/views.sdc \
	VIEW_SPEF=$(HANDOFF_SIGNOFF)/nlm_top/parasitics/$(call handoff_extraction,$(word 2,$(subst _, ,$*))).spef \
	$(call run_layout,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/views_nlm_top_$*.log)

# The top's abstract comes with the functional slow view
$(HANDOFF_TOP)/nlm_top.lef: $(HANDOFF_TOP)/nlm_top_func_slow.lib
	@test -f $@
