# Top testbench from release 1.4 on

# tb/ stays as locked. The bench that the top is signed off with is a copy
# under build/ with the patches below applied in order.
NLM_TOP_BENCH_PATCHES := eco/tb.patch $(wildcard eco/tb_1_4.patch)
NLM_TOP_SRC           := $(BUILD_DIR)/nlm_top/src
NLM_TOP_BENCH_RUN     := $(BUILD_DIR)/nlm_top/bench_run

# Kit cells, SRAM models, the RTL, the model and the patched bench, as in
# designs/nlm_top.json
NLM_TOP_DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/nlm_top.json'))['files']))")
NLM_TOP_BENCH_FILES   = tb/nlm_tb_kit_cells.sv tb/models/nlm_sram_fault_pkg.sv tb/models/fakeram_256x128.sv \
	tb/models/fakeram7_256x32.sv $(NLM_TOP_DESIGN_FILES) \
	model/nlm_model_pkg.sv $(NLM_TOP_SRC)/tb/nlm_tb_pkg.sv $(NLM_TOP_SRC)/tb/nlm_tb.sv

.PHONY: nlm_top-bench-src nlm_top-bench

nlm_top-bench-src: $(NLM_TOP_SRC)/bench.txt

# Copy the bench, and apply the patches to the copy
$(NLM_TOP_SRC)/bench.txt: $(NLM_TOP_BENCH_PATCHES) $(shell find tb -type f)
	rm -rf $(@D)/tb
	mkdir -p $(@D)
	cp -r tb $(@D)/
	rm -f $@.tmp
	for patch in $(NLM_TOP_BENCH_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.tmp; \
	done
	mv $@.tmp $@

# Run one test of the patched bench on a list of design files. The run passes
# on exit 0 with BENCH PASS as the bench's last verdict.
# $(1): design files, $(2): run folder, $(3): plusargs
define nlm_top_bench_run
	@mkdir -p $(2)
	@printf '%s\n' $(abspath $(1)) $(3) > $(2)/files.f
	@echo "bench: running $(3) in $(2)"
	@start=$$(date +%s); \
	$(call run_sim,$(2)/files.f,nlm_tb,$(2)/sim.log) > $(2)/tail.txt; status=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/sim.log | tail -1); \
	echo "bench: exit $$status, $${last:-no verdict}, after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo PASS > $(2)/result; else echo FAIL > $(2)/result; fi
endef

# One test of the patched bench on rtl/, for example
# make nlm_top-bench BENCH_ARGS="+test=power"
BENCH_ARGS ?= +test=registers
BENCH_NAME ?= $(shell echo '$(BENCH_ARGS)' | tr -c 'a-zA-Z0-9_\n' '_' | sed 's/^_*//')

nlm_top-bench: nlm_top-bench-src
	$(call nlm_top_bench_run,$(NLM_TOP_BENCH_FILES),$(NLM_TOP_BENCH_RUN)/$(BENCH_NAME),$(BENCH_ARGS))
	@grep -qx PASS $(NLM_TOP_BENCH_RUN)/$(BENCH_NAME)/result

# Cases that the patched bench must refuse
# Each case is the RTL with a patch from tests/cases applied to a copy, and
# one test of the bench, which must fail with a line for every pattern given.
# A case that is not refused is noted in the missed file, and the next one
# still runs.
NLM_TOP_BENCH_CASES := $(BUILD_DIR)/nlm_top/bench_cases

# $(1): case, $(2): patch, $(3): plusargs, $(4): patterns
define nlm_top_bench_case
	@rm -rf $(NLM_TOP_BENCH_CASES)/$(1)
	@mkdir -p $(NLM_TOP_BENCH_CASES)/$(1)
	@cp -r rtl $(NLM_TOP_BENCH_CASES)/$(1)/
	patch -p1 --no-backup-if-mismatch -d $(NLM_TOP_BENCH_CASES)/$(1) < $(2)
	$(call nlm_top_bench_run,$(patsubst rtl/%,$(NLM_TOP_BENCH_CASES)/$(1)/rtl/%,$(NLM_TOP_BENCH_FILES)),$(NLM_TOP_BENCH_CASES)/$(1)/run,$(3))
	@log=$(NLM_TOP_BENCH_CASES)/$(1)/run/sim.log; \
	if grep -qx PASS $(NLM_TOP_BENCH_CASES)/$(1)/run/result; then \
		echo "bench case $(1): PASSED, the bench missed it"; echo $(1) >> $(NLM_TOP_BENCH_CASES)/missed; \
	else \
		for pattern in $(4); do \
			if line=$$(grep -Em 1 "$$pattern" $$log); then \
				echo "bench case $(1): refused: $$line"; \
			else \
				echo "bench case $(1): failed, but no line matches '$$pattern'"; echo $(1) >> $(NLM_TOP_BENCH_CASES)/missed; \
			fi; \
		done; \
	fi
endef

# BAD_ADDR never set, and set by the listed address 7
NLM_TOP_CASE_NO_SET         := tests/cases/eco1_bad_addr_no_set/rtl.patch
NLM_TOP_CASE_LISTED_SET     := tests/cases/eco1_bad_addr_listed_set/rtl.patch
NLM_TOP_CASE_NO_SET_LINE     = 'ERROR STATUS.BAD_ADDR reads 0 after the (read|write) of address [0-9]+. expected 1'
NLM_TOP_CASE_LISTED_SET_LINE = 'ERROR STATUS.BAD_ADDR reads 1 after the (read|write) of address 7. expected 0'

# The RTL as it stood before each of release 1.4's three mends
NLM_TOP_CASE_POWER_RETRY      := tests/cases/top_power_retry/rtl.patch
NLM_TOP_CASE_STATUS_RESET     := tests/cases/top_status_reset/rtl.patch
NLM_TOP_CASE_FRAME_END        := tests/cases/top_frame_end/rtl.patch
NLM_TOP_CASE_POWER_RETRY_LINE  = 'ERROR pwr_req rose at [0-9]+ ns with pwr_ack still 1'
NLM_TOP_CASE_STATUS_RESET_LINE = 'ERROR STATUS.DISCARD reads 0' 'ERROR STATUS.OUT_ABORT reads 0'
NLM_TOP_CASE_FRAME_END_LINE    = 'ERROR frame [0-9]+ .*ended by the next frame.s hist_sof beat alone' 'ERROR pwr_req still 1'
NLM_TOP_CASES := no_set listed_set power_retry status_reset frame_end

.PHONY: nlm_top-bench-cases
nlm_top-bench-cases: nlm_top-bench-src $(NLM_TOP_CASE_NO_SET) $(NLM_TOP_CASE_LISTED_SET) $(NLM_TOP_CASE_POWER_RETRY) \
		$(NLM_TOP_CASE_STATUS_RESET) $(NLM_TOP_CASE_FRAME_END)
	@mkdir -p $(NLM_TOP_BENCH_CASES)
	@rm -f $(NLM_TOP_BENCH_CASES)/missed
	$(call nlm_top_bench_case,no_set,$(NLM_TOP_CASE_NO_SET),+test=registers,$(NLM_TOP_CASE_NO_SET_LINE))
	$(call nlm_top_bench_case,listed_set,$(NLM_TOP_CASE_LISTED_SET),+test=registers,$(NLM_TOP_CASE_LISTED_SET_LINE))
	$(call nlm_top_bench_case,power_retry,$(NLM_TOP_CASE_POWER_RETRY),+test=power_retry,$(NLM_TOP_CASE_POWER_RETRY_LINE))
	$(call nlm_top_bench_case,status_reset,$(NLM_TOP_CASE_STATUS_RESET),+test=status_reset,$(NLM_TOP_CASE_STATUS_RESET_LINE))
	$(call nlm_top_bench_case,frame_end,$(NLM_TOP_CASE_FRAME_END),+test=frame_end,$(NLM_TOP_CASE_FRAME_END_LINE))
	@if [ -f $(NLM_TOP_BENCH_CASES)/missed ]; then \
		echo "bench cases: FAIL, not refused for their reason: $$(sort -u $(NLM_TOP_BENCH_CASES)/missed | xargs)"; exit 1; \
	fi
	@echo "bench cases: all $(words $(NLM_TOP_CASES)) refused"
