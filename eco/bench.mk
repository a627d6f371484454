# Release 1.3 testbench runs

NLM_TOP_ECO1_BENCH_SRC   := $(NLM_TOP_ECO1_SRC)
NLM_TOP_ECO1_BENCH_RUN   := $(NLM_TOP_ECO1_OUT)/bench_run
NLM_TOP_ECO1_BENCH_CASES := $(NLM_TOP_ECO1_OUT)/bench_cases

# Kit cells, SRAM models, the full RTL with the tile, the model and the bench,
# relative to a source copy
NLM_TOP_ECO1_BENCH_FILES := tb/nlm_tb_kit_cells.sv tb/models/nlm_sram_fault_pkg.sv tb/models/fakeram_256x128.sv \
	tb/models/fakeram7_256x32.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/nlm_top.json'))['files']))") \
	model/nlm_model_pkg.sv tb/nlm_tb_pkg.sv tb/nlm_tb.sv

# Run one test of nlm_tb on a source copy. The run passes on exit 0 with
# BENCH PASS as the bench's last verdict, and its result lands in the
# folder's result file.
# $(1): source copy, $(2): run folder, $(3): plusargs
define nlm_top_eco1_bench_run
	@mkdir -p $(2)
	@printf '%s\n' $(abspath $(addprefix $(1)/,$(NLM_TOP_ECO1_BENCH_FILES))) $(3) > $(2)/files.f
	@echo "eco1 bench: running $(3) on $(1)"
	@start=$$(date +%s); \
	$(call run_sim,$(2)/files.f,nlm_tb,$(2)/sim.log) > $(2)/tail.txt; status=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/sim.log | tail -1); \
	echo "eco1 bench: exit $$status, $${last:-no verdict}, after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo PASS > $(2)/result; else echo FAIL > $(2)/result; fi
endef

.PHONY: nlm_top_eco1-bench-registers nlm_top_eco1-bench-cases

# Register test of the patched bench on the patched RTL
nlm_top_eco1-bench-registers: nlm_top_eco1-src
	$(call nlm_top_eco1_bench_run,$(NLM_TOP_ECO1_BENCH_SRC),$(NLM_TOP_ECO1_BENCH_RUN)/registers,+test=registers)
	@grep -E '^\[[0-9]+\] registers:|ERROR' $(NLM_TOP_ECO1_BENCH_RUN)/registers/sim.log | head -30
	@grep -qx PASS $(NLM_TOP_ECO1_BENCH_RUN)/registers/result

# Run the register test on a variant of the patched copy, which the bench
# must refuse with a line for every pattern given. A variant that is not
# refused is noted in the missed file, and the next one still runs.
# $(1): variant, $(2): command that changes the copy, $(3): patterns
define nlm_top_eco1_bench_case
	@rm -rf $(NLM_TOP_ECO1_BENCH_CASES)/$(1)
	@mkdir -p $(NLM_TOP_ECO1_BENCH_CASES)/$(1)/src
	@cp -r $(addprefix $(NLM_TOP_ECO1_BENCH_SRC)/,rtl model tb) $(NLM_TOP_ECO1_BENCH_CASES)/$(1)/src/
	$(2)
	$(call nlm_top_eco1_bench_run,$(NLM_TOP_ECO1_BENCH_CASES)/$(1)/src,$(NLM_TOP_ECO1_BENCH_CASES)/$(1),+test=registers)
	@log=$(NLM_TOP_ECO1_BENCH_CASES)/$(1)/sim.log; \
	if grep -qx PASS $(NLM_TOP_ECO1_BENCH_CASES)/$(1)/result; then \
		echo "eco1 bench case $(1): PASSED, the bench missed it"; echo $(1) >> $(NLM_TOP_ECO1_BENCH_CASES)/missed; \
	else \
		for pattern in $(3); do \
			if line=$$(grep -Em 1 "$$pattern" $$log); then \
				echo "eco1 bench case $(1): refused: $$line"; \
			else \
				echo "eco1 bench case $(1): failed, but no line matches '$$pattern'"; echo $(1) >> $(NLM_TOP_ECO1_BENCH_CASES)/missed; \
			fi; \
		done; \
	fi
endef

# Apply a bad case's patch to its copy
# $(1): variant, $(2): patch
nlm_top_eco1_patch_case = patch -p1 --no-backup-if-mismatch -d $(NLM_TOP_ECO1_BENCH_CASES)/$(1)/src < $(2)

NLM_TOP_ECO1_NO_SET     := tests/cases/eco1_bad_addr_no_set/rtl.patch
NLM_TOP_ECO1_LISTED_SET := tests/cases/eco1_bad_addr_listed_set/rtl.patch

# What each variant must be refused for
NLM_TOP_ECO1_MISSED_ID  := 'ERROR register 0 reads 4e4c4d01. expected 4e4c4d02'
NLM_TOP_ECO1_MISSED_SET := 'ERROR STATUS.BAD_ADDR reads 0 after the (read|write) of address [0-9]+. expected 1'
NLM_TOP_ECO1_LISTED_7   := 'ERROR STATUS.BAD_ADDR reads 1 after the (read|write) of address 7. expected 0'

# BAD_ADDR never set, BAD_ADDR also set by address 7, and release 1.2's RTL
nlm_top_eco1-bench-cases: nlm_top_eco1-src $(NLM_TOP_ECO1_NO_SET) $(NLM_TOP_ECO1_LISTED_SET)
	@mkdir -p $(NLM_TOP_ECO1_BENCH_CASES)
	@rm -f $(NLM_TOP_ECO1_BENCH_CASES)/missed
	$(call nlm_top_eco1_bench_case,no_set,$(call nlm_top_eco1_patch_case,no_set,$(NLM_TOP_ECO1_NO_SET)),$(NLM_TOP_ECO1_MISSED_SET))
	$(call nlm_top_eco1_bench_case,listed_set,$(call nlm_top_eco1_patch_case,listed_set,$(NLM_TOP_ECO1_LISTED_SET)),$(NLM_TOP_ECO1_LISTED_7))
	$(call nlm_top_eco1_bench_case,frozen_rtl,rm -rf $(NLM_TOP_ECO1_BENCH_CASES)/frozen_rtl/src/rtl && cp -r rtl $(NLM_TOP_ECO1_BENCH_CASES)/frozen_rtl/src/,$(NLM_TOP_ECO1_MISSED_ID) $(NLM_TOP_ECO1_MISSED_SET))
	@if [ -f $(NLM_TOP_ECO1_BENCH_CASES)/missed ]; then \
		echo "eco1 bench cases: FAIL, not refused for their reason: $$(sort -u $(NLM_TOP_ECO1_BENCH_CASES)/missed | xargs)"; exit 1; \
	fi
	@echo "eco1 bench cases: all 3 variants refused"
