# nlm_top_eco1: release 1.3's functional ECO of the routed top

BLOCKS += nlm_top_eco1

NLM_TOP_ECO1_OUT := $(BUILD_DIR)/nlm_top_eco1
NLM_TOP_ECO1_SRC := $(NLM_TOP_ECO1_OUT)/src
NLM_TOP_ECO1_BENCH_PATCHES := $(wildcard eco/model.patch eco/tb.patch)

.PHONY: nlm_top_eco1-src

nlm_top_eco1-src: $(NLM_TOP_ECO1_SRC)/rtl.txt $(NLM_TOP_ECO1_SRC)/bench.txt

# Copy the frozen RTL, and apply the ECO's patch to the copy
$(NLM_TOP_ECO1_SRC)/rtl.txt: eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < eco/rtl.patch
	echo "eco/rtl.patch $$(sha256sum < eco/rtl.patch | cut -c1-16)" > $@

# The same for the model and the bench
$(NLM_TOP_ECO1_SRC)/bench.txt: $(NLM_TOP_ECO1_BENCH_PATCHES) $(shell find model tb -type f)
	rm -rf $(@D)/model $(@D)/tb
	mkdir -p $(@D)
	cp -r model tb $(@D)/
	for patch in $(NLM_TOP_ECO1_BENCH_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.tmp; \
	done
	touch $@.tmp
	mv $@.tmp $@

# Synthesis of the patched RTL with the frozen top's settings
NLM_TOP_ECO1_RTL := $(addprefix $(NLM_TOP_ECO1_SRC)/,$(NLM_TOP_RTL))

.PHONY: nlm_top_eco1-synth
nlm_top_eco1-synth: $(NLM_TOP_ECO1_OUT)/synth/nlm_top.v

# The frozen top's results are no prerequisites here or below: the ECO starts
# from what the frozen scripts built (make nlm_top-gds first), and a fresh
# checkout's file dates must not rebuild them.
$(NLM_TOP_ECO1_OUT)/synth/nlm_top.v: $(NLM_TOP_ECO1_SRC)/rtl.txt $(NLM_TOP_SDCS) tools/synth.tcl
	@test -f $(NLM_TOP_TILE_LIB) || (echo "eco1: $(NLM_TOP_TILE_LIB) missing, build the tile first"; exit 1)
	@mkdir -p $(@D)
	SYNTH_TOP=nlm_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(NLM_TOP_ECO1_RTL)" SYNTH_SDC=$(NLM_TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(NLM_TOP_TILE_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(NLM_TOP_TILE_LEF)" \
	SYNTH_DONT_USE="$(NLM_TOP_DONT_USE)" SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	SYNTH_LEAK_PRICE=$(NLM_TOP_LEAK_PRICE) \
	$(call run_synth,$(@D)/synth.log)

# Registers whose next state the patch changed, and their cones
NLM_TOP_ECO1_LIBS := $(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(SLOW_LIBS))

.PHONY: nlm_top_eco1-cone nlm_top_eco1-functional-eco nlm_top_eco1-gds
nlm_top_eco1-cone: $(NLM_TOP_ECO1_OUT)/cone/cone.tcl
nlm_top_eco1-functional-eco: $(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.odb
nlm_top_eco1-gds: $(NLM_TOP_ECO1_OUT)/final/nlm_top.gds

$(NLM_TOP_ECO1_OUT)/cone/cone.tcl: $(NLM_TOP_ECO1_OUT)/synth/nlm_top.v flow/nlm_top_eco1/cone.py
	@mkdir -p $(@D)
	python3 flow/nlm_top_eco1/cone.py --frozen $(NLM_TOP_OUT)/synth/nlm_top.v --patched $< \
		--routed $(NLM_TOP_OUT)/eco/nlm_top.v --lef $(CELL_LEFS) $(NLM_TOP_TILE_LEF) \
		--liberty $(NLM_TOP_ECO1_LIBS) --tcl $@ --report $(@D)/cone.txt

# The ECO on release 1.2's routed top
$(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.odb: $(NLM_TOP_ECO1_OUT)/cone/cone.tcl flow/nlm_top_eco1/functional_eco.tcl \
		flow/nlm_top_eco1/settings.tcl
	@test -f $(NLM_TOP_OUT)/eco/nlm_top.odb || (echo "eco1: $(NLM_TOP_OUT)/eco/nlm_top.odb missing, build the top first"; exit 1)
	@mkdir -p $(@D)
	BLOCK=nlm_top SDC_FILE=$(NLM_TOP_LAYOUT_SDC) $(NLM_TOP_VIEWS) $(NLM_TOP_CORNERS) \
	$(call run_layout,flow/nlm_top_eco1/functional_eco.tcl,$(@D)/functional_eco.log)

# Layout with the cells' and the tiles' own GDS
$(NLM_TOP_ECO1_OUT)/final/nlm_top.gds: $(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.odb flow/nlm_top/gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/nlm_top/gds.py -rd def=$(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(NLM_TOP_TILE_LEF)" \
		-rd gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(wildcard $(NLM_TOP_TILE_GDS))" \
		> $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@tail -3 $(@D)/gds.log
include $(wildcard eco/bench.mk)
include flow/nlm_top_eco1/own.mk

# Picture of the ECO'd top
.PHONY: nlm_top_eco1-picture
nlm_top_eco1-picture: $(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.png

$(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.png: $(NLM_TOP_ECO1_OUT)/functional_eco/nlm_top.odb flow/nlm_top/picture.tcl
	BLOCK=nlm_top STAGE=functional_eco PICTURE_DIR=$(@D) \
	$(NLM_TOP_VIEWS) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/nlm_top/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	magick $(@D)/nlm_top_full.png -resize 1200x $@
