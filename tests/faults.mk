FAULTS_DIR := $(BUILD)/faults
FAULTS_CASES := prefetch_a prefetch_b flags_drop restart
FAULTS_SETS := release fast hc
FAULTS_TIMEOUT := 120

# the macros of release 1.0 and of the high-capacity derivative, whatever the
# level's own list
FAULTS_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FAULTS_SRAM_MODELS = $(SIM_SRAM_MODELS) \
    $(filter-out $(SIM_SRAM_MODELS),$(foreach macro,$(FAULTS_MACROS),$(SRAM_DIR)/verilog/$(macro).v))

# $(call faults_files,ROOT,SET): one set's sources under ROOT, where the
# derivative takes from rtl/ the modules that hc/rtl/ lacks
FAULTS_RTL := $(notdir $(wildcard rtl/*.v))
FAULTS_HC_RTL := $(notdir $(wildcard hc/rtl/*.v))
faults_files_release = $(addprefix $(1)/rtl/,$(FAULTS_RTL))
faults_files_fast = $(addprefix $(1)/rtl/,$(filter-out ssw_phase_acc.v,$(FAULTS_RTL))) $(1)/fast/rtl/ssw_phase_acc.v
faults_files_hc = $(addprefix $(1)/hc/rtl/,$(FAULTS_HC_RTL)) \
                  $(addprefix $(1)/rtl/,$(filter-out $(FAULTS_HC_RTL),$(FAULTS_RTL)))
faults_files = $(call faults_files_$(2),$(1))
faults_defines = $(if $(filter hc,$(1)),+define+HC)

# $(call faults_run,FOLDER,ROOT,SET,CASE): one log, its exit status last
faults_run = echo "faults: $(3) $(4)"; \
    timeout $(FAULTS_TIMEOUT) $(call sim_rtl,faults_tb,$(FAULTS_SRAM_MODELS) $(call faults_files,$(2),$(3)) \
        tests/faults_tb.sv,1,$(call faults_defines,$(3)) +test=$(4)) > $(1)/$(3)_$(4).log 2>&1; \
    echo "exit $$?" >> $(1)/$(3)_$(4).log;

.PHONY: faults-bench faults-bench-bad

# every case on the mended sources of each set
FAULTS_BENCH_RUNS := $(foreach set,$(FAULTS_SETS),$(addprefix $(set)_,$(FAULTS_CASES)))

faults-bench:
	rm -rf $(FAULTS_DIR)/bench
	mkdir -p $(FAULTS_DIR)/bench
	@$(foreach set,$(FAULTS_SETS),$(foreach case,$(FAULTS_CASES),$(call faults_run,$(FAULTS_DIR)/bench,.,$(set),$(case)))) true
	@failed=0; \
	for run in $(FAULTS_BENCH_RUNS); do \
	    log=$(FAULTS_DIR)/bench/$$run.log; \
	    case_name=$$(echo $$run | sed -e 's/^[a-z]*_//'); \
	    if grep -q '^exit 0$$' $$log && grep -q "^FAULTS PASS $$case_name$$" $$log && ! grep -q '^FAULTS FAIL' $$log; then \
	        echo "pass $$run"; \
	    else \
	        echo "FAIL $$run: $$(grep '^FAULTS FAIL' $$log || echo 'no verdict'), $$(tail -1 $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done > $(FAULTS_DIR)/bench/summary.log; \
	if [ $$failed -ne 0 ]; then \
	    echo "FAULTS BENCH FAIL: $$failed of $(words $(FAULTS_BENCH_RUNS)) runs failed"; \
	else \
	    echo "FAULTS BENCH PASS: $(words $(FAULTS_BENCH_RUNS)) of $(words $(FAULTS_BENCH_RUNS)) runs, $(words $(FAULTS_CASES)) cases on release 1.0's, the speed grade's and the high-capacity sources"; \
	fi >> $(FAULTS_DIR)/bench/summary.log; \
	cat $(FAULTS_DIR)/bench/summary.log; \
	test $$failed -eq 0

# each mend taken back in a copy of rtl/ and hc/: the cases of its fault must
# fail on release 1.0's and the high-capacity sources, each for the fault's
# own reason rather than its stimulus
FAULTS_BAD_SETS := release hc
FAULTS_PATCHES := prefetch flags restart
FAULTS_CASES_prefetch := prefetch_a prefetch_b
FAULTS_CASES_flags := flags_drop
FAULTS_CASES_restart := restart
FAULTS_REASON_prefetch_a := wr_gate 1 wr_nrz
FAULTS_REASON_prefetch_b := wr_gate 1 wr_nrz
FAULTS_REASON_flags_drop := second FLAGS word 50000002
FAULTS_REASON_restart := CROSSING word
FAULTS_BAD_RUNS := $(foreach patch,$(FAULTS_PATCHES),$(foreach set,$(FAULTS_BAD_SETS),$(FAULTS_CASES_$(patch))))

# $(call faults_bad_check,PATCH,SET,CASE): the run failed with the case's reason
faults_bad_check = log=$(FAULTS_DIR)/unmended/$(1)/$(2)_$(3).log; \
    if ! grep -q '^exit 0$$' $$log && grep -q '^FAULTS FAIL $(3): $(FAULTS_REASON_$(3))' $$log \
        && ! grep -q '^FAULTS PASS' $$log; then \
        echo "$(1).patch, $(2): $$(grep '^FAULTS FAIL' $$log)"; \
    else \
        echo "MISSED $(1).patch, $(2), $(3): $$(grep '^FAULTS' $$log || echo 'no verdict'), $$(tail -1 $$log)"; \
        missed=$$((missed + 1)); \
    fi;

faults-bench-bad:
	rm -rf $(FAULTS_DIR)/unmended
	@$(foreach patch,$(FAULTS_PATCHES), \
	    mkdir -p $(FAULTS_DIR)/unmended/$(patch)/src && cp -r rtl hc $(FAULTS_DIR)/unmended/$(patch)/src/ && \
	    patch -d $(FAULTS_DIR)/unmended/$(patch)/src -p1 --fuzz=0 --no-backup-if-mismatch \
	        < tests/unmended/$(patch).patch > $(FAULTS_DIR)/unmended/$(patch)/patch.log || \
	    { echo "FAULTS BENCH BAD FAIL: $(patch).patch does not apply without fuzz"; exit 1; };) true
	@$(foreach patch,$(FAULTS_PATCHES),$(foreach set,$(FAULTS_BAD_SETS),$(foreach case,$(FAULTS_CASES_$(patch)), \
	    $(call faults_run,$(FAULTS_DIR)/unmended/$(patch),$(FAULTS_DIR)/unmended/$(patch)/src,$(set),$(case))))) true
	@missed=0; \
	{ $(foreach patch,$(FAULTS_PATCHES),$(foreach set,$(FAULTS_BAD_SETS),$(foreach case,$(FAULTS_CASES_$(patch)), \
	    $(call faults_bad_check,$(patch),$(set),$(case))))) } > $(FAULTS_DIR)/unmended/summary.log; \
	if [ $$missed -ne 0 ]; then \
	    echo "FAULTS BENCH BAD FAIL: $$missed of $(words $(FAULTS_BAD_RUNS)) runs did not fail as expected"; \
	else \
	    echo "FAULTS BENCH BAD PASS: $(words $(FAULTS_BAD_RUNS)) of $(words $(FAULTS_BAD_RUNS)) runs fail on the sources with their fault's mend taken back"; \
	fi >> $(FAULTS_DIR)/unmended/summary.log; \
	cat $(FAULTS_DIR)/unmended/summary.log; \
	test $$missed -eq 0
