FAST_PHASE_ACC_RTL := fast/rtl/ssw_phase_acc.v
FAST_PHASE_ACC_COMPARE_DIR := $(BUILD)/fast/phase_acc_compare
FAST_PHASE_ACC_COMPARE_BAD_DIR := $(BUILD)/fast/negative/phase_acc_compare
FAST_PHASE_ACC_SEEDS ?= 1 2 3

.PHONY: fast-phase-acc-compare fast-phase-acc-compare-bad

# $(call fast_phase_acc_bench,RTL,FOLDER): the testbench with the given fast
# module and release 1.0's module, renamed so that both can be instantiated
define fast_phase_acc_bench
rm -rf $(2)
mkdir -p $(2)
sed -e 's/^module ssw_phase_acc (/module ssw_phase_acc_release (/' rtl/ssw_phase_acc.v > $(2)/ssw_phase_acc_release.v
grep -q '^module ssw_phase_acc_release (' $(2)/ssw_phase_acc_release.v
verilator --binary --timing -j $(THREADS) --top-module fast_phase_acc_tb -Mdir $(2)/obj \
    tests/fast_phase_acc_tb.sv $(1) $(2)/ssw_phase_acc_release.v > $(2)/build.log 2>&1
endef

# both modules side by side on random stimuli, every output compared each cycle
fast-phase-acc-compare: $(FAST_PHASE_ACC_COMPARE_DIR)/passed

$(FAST_PHASE_ACC_COMPARE_DIR)/passed: $(FAST_PHASE_ACC_RTL) rtl/ssw_phase_acc.v tests/fast_phase_acc_tb.sv tests/fast_phase_acc.mk
	$(call fast_phase_acc_bench,$(FAST_PHASE_ACC_RTL),$(FAST_PHASE_ACC_COMPARE_DIR))
	for seed in $(FAST_PHASE_ACC_SEEDS); do \
	    $(FAST_PHASE_ACC_COMPARE_DIR)/obj/Vfast_phase_acc_tb +seed=$$seed > $(FAST_PHASE_ACC_COMPARE_DIR)/seed_$$seed.log 2>&1 \
	        || { tail -20 $(FAST_PHASE_ACC_COMPARE_DIR)/seed_$$seed.log; exit 1; }; \
	    grep -q "^FAST PHASE ACC PASS" $(FAST_PHASE_ACC_COMPARE_DIR)/seed_$$seed.log || exit 1; \
	    grep "^cycles\|^timer steps" $(FAST_PHASE_ACC_COMPARE_DIR)/seed_$$seed.log; \
	done
	touch $@

# a copy whose carry into bit 24 comes from bit 22 must differ
fast-phase-acc-compare-bad: $(FAST_PHASE_ACC_RTL) rtl/ssw_phase_acc.v tests/fast_phase_acc_tb.sv tests/fast_phase_acc.mk
	rm -rf $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/source
	mkdir -p $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/source
	sed -e 's/carry_24 = carry_prefix\[23\]/carry_24 = carry_prefix[22]/' $(FAST_PHASE_ACC_RTL) \
	    > $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/source/ssw_phase_acc.v
	grep -q 'carry_24 = carry_prefix\[22\]' $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/source/ssw_phase_acc.v
	$(call fast_phase_acc_bench,$(FAST_PHASE_ACC_COMPARE_BAD_DIR)/source/ssw_phase_acc.v,$(FAST_PHASE_ACC_COMPARE_BAD_DIR)/run)
	! $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/run/obj/Vfast_phase_acc_tb +seed=1 > $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/run/seed_1.log 2>&1
	grep "^FAST PHASE ACC FAIL: [0-9]* cycles differ" $(FAST_PHASE_ACC_COMPARE_BAD_DIR)/run/seed_1.log
	@echo "the comparison refuses the fast module with the carry from bit 22"
