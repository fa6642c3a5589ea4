EQUIV_TOOL ?= eqcheck

FAST_PHASE_ACC := fast/rtl/ssw_phase_acc.v
FAST_RTL_EQUIV_DIR := $(BUILD)/fast/rtl_equiv
FAST_RTL_EQUIV_BAD_DIR := $(BUILD)/fast/negative/rtl_equiv
FAST_RTL_EQUIV_RUN = $(realpath $(BUILD))/fast/rtl_equiv
FAST_RTL_EQUIV_BAD_RUN = $(realpath $(BUILD))/fast/negative/rtl_equiv/run
FAST_RTL_EQUIV_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: fast-rtl-equiv fast-rtl-equiv-bad

# $(call fast_rtl_equiv_job,RTL,FOLDER): the fast module synthesized alone with
# the block's register settings, release 1.0's module as the reference, and a
# job that pairs every register by name. An x of the reference stays an x
# (no golden_x).
define fast_rtl_equiv_job
rm -rf $(2)
mkdir -p $(2)/synth $(2)/equiv
$(SYNTH_TOOL) -e "set_thread_count $(THREADS)" "read_liberty $(FAST_RTL_EQUIV_LIBERTY)" \
    "read_lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef" "read_lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
    "set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
    "read_rtl -top ssw_phase_acc $(1)" "synthesize -stages $(2)/synth/stages" \
    "report_results" "write_netlist $(2)/equiv/net.v" > $(2)/synth/synth.log 2>&1
$(SYNTH_TOOL) ref --top ssw_phase_acc --lib $(FAST_RTL_EQUIV_LIBERTY) -o $(2)/equiv/ref.v \
    --findings $(2)/equiv/findings.txt rtl/ssw_phase_acc.v > $(2)/equiv/ref.log 2>&1
printf '%s\n' "input_paths:" \
    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
    "  - ['equiv/net.v', 'equiv/ref.v.boxes']" \
    "verilog_design1_top: 'ssw_phase_acc'" \
    "verilog_design2_top: 'ssw_phase_acc'" \
    "liberty_files: ['$(FAST_RTL_EQUIV_LIBERTY)']" \
    "registers: paired" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "hints: ['synth/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 600" \
    "report_json: 'equiv/report.json'" > $(2)/equiv/job.yaml
endef

# fast phase accumulator against release 1.0's, register by register.
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one below.
fast-rtl-equiv: $(FAST_RTL_EQUIV_DIR)/equiv/passed

$(FAST_RTL_EQUIV_DIR)/equiv/passed: $(FAST_PHASE_ACC) rtl/ssw_phase_acc.v tools/fast_rtl_equiv.mk
	$(call fast_rtl_equiv_job,$(FAST_PHASE_ACC),$(FAST_RTL_EQUIV_DIR))
	cd $(FAST_RTL_EQUIV_RUN) && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1 \
	    || { tail -20 equiv/equiv.log; exit 1; }
	grep "Verdict:" $(FAST_RTL_EQUIV_DIR)/equiv/equiv.log
	touch $@

# a copy whose carry into bit 24 comes from bit 22 must be refused as not
# equivalent (exit 1); no answer or a refused job fails this rule too
fast-rtl-equiv-bad: $(FAST_PHASE_ACC) rtl/ssw_phase_acc.v tools/fast_rtl_equiv.mk
	rm -rf $(FAST_RTL_EQUIV_BAD_DIR)
	mkdir -p $(FAST_RTL_EQUIV_BAD_DIR)/source
	sed -e 's/carry_24 = carry_prefix\[23\]/carry_24 = carry_prefix[22]/' $(FAST_PHASE_ACC) \
	    > $(FAST_RTL_EQUIV_BAD_DIR)/source/ssw_phase_acc.v
	grep -q 'carry_24 = carry_prefix\[22\]' $(FAST_RTL_EQUIV_BAD_DIR)/source/ssw_phase_acc.v
	$(call fast_rtl_equiv_job,$(FAST_RTL_EQUIV_BAD_DIR)/source/ssw_phase_acc.v,$(FAST_RTL_EQUIV_BAD_DIR)/run)
	cd $(FAST_RTL_EQUIV_BAD_RUN) && { $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1; \
	    status=$$?; test $$status -eq 1 || { tail -20 equiv/equiv.log; echo "checker exit $$status, not 1"; exit 1; }; }
	grep "Verdict: NOT-EQUIVALENT (exit 1)" $(FAST_RTL_EQUIV_BAD_DIR)/run/equiv/equiv.log
	@echo "the equivalence checker refuses the fast module with the carry from bit 22"
