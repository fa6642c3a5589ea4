HC_DIFF_DIR := $(BUILD)/hc/diff
HC_DIFF_BAD_DIR := $(BUILD)/hc/negative/diff
HC_DIFF_SEEDS ?= 1 2 3 4 5 6 7 8
HC_DIFF_BAD_SEEDS := 1 2
HC_DIFF_PHASES := 14
HC_DIFF_JOBS := 2

.PHONY: hc-diff hc-diff-bad

# $(call hc_diff_sources,FOLDER): release 1.0's sources and the derivative's
# copies with every module renamed hc_, listed in FOLDER/sources/files.list
hc_diff_sources = python3 scripts/hc_diff_sources.py --out $(1)/sources --sram-dir $(SRAM_DIR) > $(1)/sources.log

# $(call hc_diff_run,FOLDER,SEEDS): one log for each seed, its exit status last
define hc_diff_run
printf '%s\n' $(2) | xargs -P $(HC_DIFF_JOBS) -n 1 sh -c \
    '$(call sim_rtl,hc_diff_tb,$$(cat $(1)/sources/files.list) tests/hc_diff_tb.sv,$$0,+seed=$$0 +phases=$(HC_DIFF_PHASES)) \
     > $(1)/seed_$$0.log 2>&1; echo "exit $$?" >> $(1)/seed_$$0.log'
endef

# $(call hc_diff_check,FOLDER,SEEDS): every run ended with its pass line, and
# the held second SKIPPED word and a run falling before the decision were
# both reached
define hc_diff_check
failed=0; \
for seed in $(2); do \
    log=$(1)/seed_$$seed.log; \
    if ! grep -q "^exit 0$$" $$log || ! grep -q "^HC DIFF PASS seed $$seed " $$log; then \
        echo "HC DIFF FAIL seed $$seed ($$log)"; \
        grep "^MISMATCH\|^RANGE LEFT\|^UNKNOWN\|^FATAL\|^exit" $$log | head -12; \
        failed=1; \
    fi; \
done; \
awk -v failed=$$failed -v expected=$(words $(2)) ' \
    /^COUNT / { count[$$2] += $$3 } \
    /^HC DIFF PASS / { seeds++; cycles += $$7 } \
    END { \
        printf "HC DIFF REACHED skipped_hold %d\n", count["skipped_hold"]; \
        printf "HC DIFF REACHED run_fall_before_decision %d\n", count["run_fall_before_decision"]; \
        printf "HC DIFF OBSERVED run_fall_and_rise_armed %d\n", count["run_fall_and_rise_armed"]; \
        if (count["skipped_hold"] == 0 || count["run_fall_before_decision"] == 0) { \
            print "HC DIFF FAIL: a case was not reached"; failed = 1 } \
        if (failed) { printf "HC DIFF FAIL: %d of %d seeds passed\n", seeds, expected; exit 1 } \
        printf "HC DIFF PASS: %d seeds, %d cycles compared, no mismatch\n", seeds, cycles }' \
    $(foreach seed,$(2),$(1)/seed_$(seed).log)
endef

# release 1.0 and the derivative side by side, every output compared each cycle
hc-diff:
	rm -rf $(HC_DIFF_DIR)
	mkdir -p $(HC_DIFF_DIR)
	$(call hc_diff_sources,$(HC_DIFF_DIR))
	$(call hc_diff_run,$(HC_DIFF_DIR),$(HC_DIFF_SEEDS))
	( $(call hc_diff_check,$(HC_DIFF_DIR),$(HC_DIFF_SEEDS)) ) > $(HC_DIFF_DIR)/summary.log; \
	    status=$$?; cat $(HC_DIFF_DIR)/summary.log; exit $$status

# a derivative whose scheduler drops the second SKIPPED word of a pair (the
# tail keeps the head's word) must differ
HC_DIFF_BAD_SCHEDULER := $(HC_DIFF_BAD_DIR)/sources/derivative/ssw_scheduler.v

hc-diff-bad:
	rm -rf $(HC_DIFF_BAD_DIR)
	mkdir -p $(HC_DIFF_BAD_DIR)
	$(call hc_diff_sources,$(HC_DIFF_BAD_DIR))
	sed -e '/2.b10: begin/,/2.b01: begin/s/skip_tail <= skip_entry;/skip_tail <= skip_head;/' \
	    $(HC_DIFF_BAD_SCHEDULER) > $(HC_DIFF_BAD_SCHEDULER).mutant
	test "$$(diff $(HC_DIFF_BAD_SCHEDULER) $(HC_DIFF_BAD_SCHEDULER).mutant | grep -c '^[<>]')" = 2
	grep -B1 'skip_tail <= skip_head;' $(HC_DIFF_BAD_SCHEDULER).mutant | grep -q 'if (skip_count == 2.d1)'
	mv $(HC_DIFF_BAD_SCHEDULER).mutant $(HC_DIFF_BAD_SCHEDULER)
	$(call hc_diff_run,$(HC_DIFF_BAD_DIR),$(HC_DIFF_BAD_SEEDS))
	! ( $(call hc_diff_check,$(HC_DIFF_BAD_DIR),$(HC_DIFF_BAD_SEEDS)) ) > $(HC_DIFF_BAD_DIR)/summary.log
	cat $(HC_DIFF_BAD_DIR)/summary.log
	grep "^MISMATCH .* sts_data " $(HC_DIFF_BAD_DIR)/seed_*.log
	@echo "the comparison refuses the derivative that does not hold a second SKIPPED word"
