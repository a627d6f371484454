# nlm_top_eco1 own scripts

NLM_TOP_ECO1_FINAL := $(NLM_TOP_ECO1_OUT)/functional_eco
NLM_TOP_ECO1_OWN   := $(NLM_TOP_ECO1_OUT)/own
NLM_TOP_ECO1_TILE  := $(BUILD_DIR)/nlm_tile/eco

NLM_TOP_ECO1_LAYOUT := $(NLM_TOP_ECO1_FINAL)/summary.txt $(NLM_TOP_ECO1_FINAL)/nlm_top.v

# Stop unless every input is there. The ECO stage writes its summary last and
# leaves the previous run's files in place until it overwrites them, so a
# layout file newer than the summary means that the stage is still running.
# $(1): files
define nlm_top_eco1_need
	@for file in $(1); do \
		test -s $$file || { echo "eco1: $$file missing, build it first"; exit 1; }; \
	done
	@for file in $(addprefix $(NLM_TOP_ECO1_FINAL)/,nlm_top.odb nlm_top.def nlm_top.v nlm_top.spef scan_chains.tsv); do \
		if [ $$file -nt $(NLM_TOP_ECO1_FINAL)/summary.txt ]; then \
			echo "eco1: $$file is newer than the stage summary, wait for the ECO stage to finish"; exit 1; \
		fi; \
	done
endef

# Each target below runs the frozen top's own target on the ECO's files. The
# finished databases are passed with -o, so that the checkout's newer file
# dates never rebuild the ECO stage or the tile. -o also hides a missing
# database, which is why each target checks its inputs first.
NLM_TOP_ECO1_KEEP := $(addprefix -o ,$(NLM_TOP_ECO1_FINAL)/nlm_top.odb $(NLM_TOP_ECO1_TILE)/nlm_tile.odb)

.PHONY: nlm_top_eco1-flat-timing nlm_top_eco1-flat-timing-case nlm_top_eco1-check-targets nlm_top_eco1-check-targets-case \
	nlm_top_eco1-scan-shift nlm_top_eco1-scan-shift-case nlm_top_eco1-bist-netlist nlm_top_eco1-bist-netlist-case \
	nlm_top_eco1-fourstate nlm_top_eco1-fourstate-cases

# Flat timing with the final tiles, every mode at both corners. Release 1.3
# keeps release 1.2's margins, +15 ps setup at SS and +5 ps hold at FF.
NLM_TOP_ECO1_FLAT := OWN_OUT=$(NLM_TOP_ECO1_OWN) FLAT_TOP_NETLIST=$(NLM_TOP_ECO1_FINAL)/nlm_top.v \
	FLAT_TOP_SPEF=$(NLM_TOP_ECO1_FINAL)/nlm_top.spef FLAT_SETUP_MARGIN=15 FLAT_HOLD_MARGIN=5
NLM_TOP_ECO1_FLAT_INPUTS := $(NLM_TOP_ECO1_LAYOUT) $(NLM_TOP_ECO1_FINAL)/nlm_top.spef \
	$(NLM_TOP_ECO1_TILE)/nlm_tile.v $(NLM_TOP_ECO1_TILE)/nlm_tile.spef

nlm_top_eco1-flat-timing:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_FLAT_INPUTS))
	$(MAKE) --no-print-directory flat-timing $(NLM_TOP_ECO1_FLAT) $(NLM_TOP_ECO1_KEEP)

nlm_top_eco1-flat-timing-case:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_FLAT_INPUTS))
	$(MAKE) --no-print-directory flat-timing-case $(NLM_TOP_ECO1_FLAT) $(NLM_TOP_ECO1_KEEP)

# Target check on the ECO'd layout, its chains, its flat timing and the
# reports of its own sign-off configuration
NLM_TOP_ECO1_TARGETS := OWN_OUT=$(NLM_TOP_ECO1_OWN) CHECK_TARGETS_ARGS="--top-stage $(NLM_TOP_ECO1_FINAL) \
	--top-chains $(NLM_TOP_ECO1_FINAL)/scan_chains.tsv --flat $(NLM_TOP_ECO1_OWN)/flat --top-signoff nlm_top_eco1"

nlm_top_eco1-check-targets:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_LAYOUT) $(NLM_TOP_ECO1_FINAL)/nlm_top.def $(NLM_TOP_ECO1_FINAL)/scan_chains.tsv)
	$(MAKE) --no-print-directory check-targets $(NLM_TOP_ECO1_TARGETS) $(NLM_TOP_ECO1_KEEP)

nlm_top_eco1-check-targets-case:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_LAYOUT))
	$(MAKE) --no-print-directory check-targets-case $(NLM_TOP_ECO1_TARGETS) $(NLM_TOP_ECO1_KEEP)

# Scan shift of every chain, in the ECO's chain order
NLM_TOP_ECO1_SCAN := NLM_TOP_FINAL=$(NLM_TOP_ECO1_FINAL) NLM_TOP_SCAN_RECORD=$(NLM_TOP_ECO1_FINAL)/scan_chains.tsv \
	NLM_TOP_SCAN_DIR=$(NLM_TOP_ECO1_OUT)/scan_shift
NLM_TOP_ECO1_SCAN_INPUTS := $(NLM_TOP_ECO1_LAYOUT) $(NLM_TOP_ECO1_FINAL)/scan_chains.tsv $(NLM_TOP_ECO1_TILE)/nlm_tile.v \
	$(BUILD_DIR)/nlm_tile/place/scan_chains.tsv

nlm_top_eco1-scan-shift:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_SCAN_INPUTS))
	$(MAKE) --no-print-directory nlm_top-scan-shift $(NLM_TOP_ECO1_SCAN) $(NLM_TOP_ECO1_KEEP)

nlm_top_eco1-scan-shift-case:
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_SCAN_INPUTS))
	$(MAKE) --no-print-directory nlm_top-scan-shift-case $(NLM_TOP_ECO1_SCAN) $(NLM_TOP_ECO1_KEEP)

# BIST on the ECO'd netlist with the patched bench, which expects its ID
NLM_TOP_ECO1_BIST := NLM_TOP_FINAL=$(NLM_TOP_ECO1_FINAL) NLM_TOP_BIST_SRC=$(NLM_TOP_ECO1_SRC) \
	NLM_TOP_BIST_OUT=$(NLM_TOP_ECO1_OUT)/bist_netlist

nlm_top_eco1-bist-netlist: nlm_top_eco1-src
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_LAYOUT) $(NLM_TOP_ECO1_TILE)/nlm_tile.v)
	$(MAKE) --no-print-directory nlm_top-bist-netlist $(NLM_TOP_ECO1_BIST) $(NLM_TOP_ECO1_KEEP)

nlm_top_eco1-bist-netlist-case: nlm_top_eco1-src
	$(call nlm_top_eco1_need,$(NLM_TOP_ECO1_LAYOUT) $(NLM_TOP_ECO1_TILE)/nlm_tile.v)
	$(MAKE) --no-print-directory nlm_top-bist-netlist-case $(NLM_TOP_ECO1_BIST) $(NLM_TOP_ECO1_KEEP)

# Four-state benches and their bad cases on the patched RTL
NLM_TOP_ECO1_FOURSTATE := FOURSTATE_DIR=$(NLM_TOP_ECO1_OUT)/fourstate FOURSTATE_SRC=$(NLM_TOP_ECO1_SRC)

nlm_top_eco1-fourstate: nlm_top_eco1-src
	$(MAKE) --no-print-directory fourstate $(NLM_TOP_ECO1_FOURSTATE) $(NLM_TOP_ECO1_KEEP)

nlm_top_eco1-fourstate-cases: nlm_top_eco1-src
	$(MAKE) --no-print-directory fourstate-cases $(NLM_TOP_ECO1_FOURSTATE) $(NLM_TOP_ECO1_KEEP)
