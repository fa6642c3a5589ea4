RESTART_DIFF_DIR := $(BUILD)/b_diff/ci
RESTART_DIFF_RECORD_DIR := $(BUILD)/b_diff/record
RESTART_DIFF_BAD_DIR := $(BUILD)/b_diff/negative
RESTART_DIFF_SEEDS ?= 1 2 3 4 5 6
RESTART_DIFF_RECORD_SEEDS ?= $(shell seq 1 100)
RESTART_DIFF_BAD_SEEDS := 1 2 3 4 5 6
RESTART_DIFF_BUDGET := 100
RESTART_DIFF_TIMEOUT := 600

.PHONY: restart-diff restart-diff-record restart-diff-bad

# $(call restart_diff_sources,FOLDER): release 1.0's sources and revision B's,
# patched in a full copy and renamed b_, listed in FOLDER/sources/files.list
restart_diff_sources = python3 scripts/restart_diff_sources.py --out $(1)/sources --sram-dir $(SRAM_DIR) > $(1)/sources.log

# $(call restart_diff_run,FOLDER,CLASS,SEEDS,JOBS[,PLUSARGS]): one log for
# each seed of the stop class (long or short), its exit status last
define restart_diff_run
printf '%s\n' $(3) | xargs -P $(4) -n 1 sh -c \
    'timeout $(RESTART_DIFF_TIMEOUT) $(call sim_rtl,restart_diff_tb,$$(cat $(1)/sources/files.list) tests/restart_diff_tb.sv,$$0,+seed=$$0 +stops=$(2) +budget=$(RESTART_DIFF_BUDGET) $(5)) \
     > $(1)/$(2)_$$0.log 2>&1; echo "exit $$?" >> $(1)/$(2)_$$0.log'
endef

# $(call restart_diff_check,FOLDER,LONG_SEEDS,SHORT_SEEDS): every run ended
# with its pass line; long stops reached every offset from 1 to 6 after a map
# read of a pair with a spiral, and short stops made at least one classified
# difference
define restart_diff_check
failed=0; \
for run in $(addprefix long_,$(2)) $(addprefix short_,$(3)); do \
    log=$(1)/$$run.log; \
    class=$${run%_*}; seed=$${run#*_}; \
    if ! grep -q "^exit 0$$" $$log || ! grep -q "^RESTART DIFF PASS seed $$seed class $$class " $$log; then \
        echo "RESTART DIFF FAIL $$class seed $$seed ($$log)"; \
        grep "^MISMATCH\|^UNCLASSIFIED\|^MISSED\|^STIMULUS\|^BENCH\|^TIMEOUT\|^UNKNOWN\|^FATAL\|^exit" $$log | head -8; \
        failed=1; \
    fi; \
done; \
awk -v failed=$$failed -v long_expected=$(words $(2)) -v short_expected=$(words $(3)) ' \
    FILENAME ~ /\/long_[0-9]+\.log$$/ && /^COUNT offset_[1-6]_with_spiral / { reached[$$2] += $$3 } \
    FILENAME ~ /\/long_[0-9]+\.log$$/ && /^COUNT stops / { long_stops += $$3 } \
    FILENAME ~ /\/long_[0-9]+\.log$$/ && /^COUNT stops_inside / { long_inside += $$3 } \
    FILENAME ~ /\/short_[0-9]+\.log$$/ && /^COUNT stops / { short_stops += $$3 } \
    FNR == 1 { case_kind = ""; case_stop = ""; pass_class = "" } \
    /^DIFFERENCE_CASE / { case_kind = $$2; case_stop = $$4 "/" $$6 } \
    /^RESTART DIFF PASS / { pass_class = $$7; pass_cycles = $$9; pass_difference = $$11 } \
    /^exit 0$$/ && pass_class == "long" { long_seeds++; long_cycles += pass_cycles } \
    /^exit 0$$/ && pass_class == "short" { \
        short_seeds++; short_cycles += pass_cycles; \
        if (pass_difference != "none") { differences++; kind[case_kind]++; stop_case[case_stop]++ } } \
    END { \
        line = ""; \
        for (k = 1; k <= 6; k++) { \
            line = line sprintf(" %d", reached["offset_" k "_with_spiral"]); \
            if (long_expected > 0 && reached["offset_" k "_with_spiral"] == 0) { \
                printf "RESTART DIFF FAIL: no long stop at offset %d\n", k; failed = 1 } \
        } \
        printf "RESTART DIFF long: %d of %d seeds passed, %d cycles compared, %d seeds failed, %d stops, %d inside the interval\n", \
            long_seeds, long_expected, long_cycles, long_expected - long_seeds, long_stops, long_inside; \
        printf "RESTART DIFF long: stops at offsets 1 to 6 after a read of a pair with a spiral:%s\n", line; \
        printf "RESTART DIFF short: %d of %d seeds passed, %d cycles compared, %d seeds failed, %d stops, %d seeds with a classified difference\n", \
            short_seeds, short_expected, short_cycles, short_expected - short_seeds, short_stops, differences; \
        printf "RESTART DIFF short: armed_first %d, armed_second %d, skipped_first %d, skipped_second %d\n", \
            kind["armed_first"], kind["armed_second"], kind["skipped_first"], kind["skipped_second"]; \
        printf "RESTART DIFF short: stop offset/length 1/4 %d, 1/5 %d, 2/4 %d, other %d\n", stop_case["1/4"], \
            stop_case["1/5"], stop_case["2/4"], differences - stop_case["1/4"] - stop_case["1/5"] - stop_case["2/4"]; \
        if ($(words $(3)) > 0 && differences == 0) { print "RESTART DIFF FAIL: no short stop made a difference"; failed = 1 } \
        if (failed) { print "RESTART DIFF FAIL"; exit 1 } \
        print "RESTART DIFF PASS" }' \
    $(foreach seed,$(2),$(1)/long_$(seed).log) $(foreach seed,$(3),$(1)/short_$(seed).log)
endef

# release 1.0 and revision B side by side, a few seeds of each stop class
restart-diff:
	rm -rf $(RESTART_DIFF_DIR)
	mkdir -p $(RESTART_DIFF_DIR)
	$(call restart_diff_sources,$(RESTART_DIFF_DIR))
	$(call restart_diff_run,$(RESTART_DIFF_DIR),long,$(RESTART_DIFF_SEEDS),2)
	$(call restart_diff_run,$(RESTART_DIFF_DIR),short,$(RESTART_DIFF_SEEDS),2)
	@( $(call restart_diff_check,$(RESTART_DIFF_DIR),$(RESTART_DIFF_SEEDS),$(RESTART_DIFF_SEEDS)) ) \
	    > $(RESTART_DIFF_DIR)/summary.log; status=$$?; cat $(RESTART_DIFF_DIR)/summary.log; exit $$status

restart-diff-record:
	rm -rf $(RESTART_DIFF_RECORD_DIR)
	mkdir -p $(RESTART_DIFF_RECORD_DIR)
	$(call restart_diff_sources,$(RESTART_DIFF_RECORD_DIR))
	$(call restart_diff_run,$(RESTART_DIFF_RECORD_DIR),long,$(RESTART_DIFF_RECORD_SEEDS),4)
	$(call restart_diff_run,$(RESTART_DIFF_RECORD_DIR),short,$(RESTART_DIFF_RECORD_SEEDS),4)
	@( $(call restart_diff_check,$(RESTART_DIFF_RECORD_DIR),$(RESTART_DIFF_RECORD_SEEDS),$(RESTART_DIFF_RECORD_SEEDS)) ) \
	    > $(RESTART_DIFF_RECORD_DIR)/summary.log; status=$$?; cat $(RESTART_DIFF_RECORD_DIR)/summary.log; exit $$status

# two wrong fixes in revision B's scheduler, each in its own copy:
# arm_bus keeps the pair valid's term and also gates the arm bus with run, so
# a stop at offset 6 drops a first spiral that was already decided, which
# long stops must show as a difference and short stops as a wrongly
# classified one; early_sample samples run in R+1 instead of R+3, so a stop
# at offset 2 of 4 cycles still arms the second spiral, which short stops, all
# aimed at offset 2 here, must report as a missed drop
RESTART_DIFF_ARM_BUS := $(RESTART_DIFF_BAD_DIR)/arm_bus
RESTART_DIFF_EARLY := $(RESTART_DIFF_BAD_DIR)/early_sample

restart-diff-bad:
	rm -rf $(RESTART_DIFF_BAD_DIR)
	mkdir -p $(RESTART_DIFF_ARM_BUS) $(RESTART_DIFF_EARLY)
	$(call restart_diff_sources,$(RESTART_DIFF_ARM_BUS))
	$(call restart_diff_sources,$(RESTART_DIFF_EARLY))
	scheduler=$(RESTART_DIFF_ARM_BUS)/sources/revision_b/ssw_scheduler.v; \
	sed -e 's/^    output reg  \[NUM_CHANNELS-1:0\] arm,$$/    output wire [NUM_CHANNELS-1:0] arm,/' \
	    -e 's/^\/\/ arming bus$$/reg [NUM_CHANNELS-1:0] arm_q;\nassign arm = arm_q \& {NUM_CHANNELS{cfg_run}};\n\n&/' \
	    -e 's/^        arm <= /        arm_q <= /' $$scheduler > $$scheduler.mutant; \
	test "$$(diff $$scheduler $$scheduler.mutant | grep -c '^[<>]')" = 9 && \
	grep -q 'pair_valid <= read_step\[2\] & cfg_run;' $$scheduler.mutant && \
	mv $$scheduler.mutant $$scheduler
	scheduler=$(RESTART_DIFF_EARLY)/sources/revision_b/ssw_scheduler.v; \
	sed -e 's/read_step <= {read_step\[1:0\], read_start};/read_step <= {read_step[1], read_step[0] \& cfg_run, read_start};/' \
	    -e 's/pair_valid <= read_step\[2\] & cfg_run;/pair_valid <= read_step[2];/' $$scheduler > $$scheduler.mutant; \
	test "$$(diff $$scheduler $$scheduler.mutant | grep -c '^[<>]')" = 4 && \
	mv $$scheduler.mutant $$scheduler
	$(call restart_diff_run,$(RESTART_DIFF_ARM_BUS),long,$(RESTART_DIFF_BAD_SEEDS),2)
	$(call restart_diff_run,$(RESTART_DIFF_ARM_BUS),short,$(RESTART_DIFF_BAD_SEEDS),2)
	$(call restart_diff_run,$(RESTART_DIFF_EARLY),short,$(RESTART_DIFF_BAD_SEEDS),2,+offset=2)
	@! ( $(call restart_diff_check,$(RESTART_DIFF_ARM_BUS),$(RESTART_DIFF_BAD_SEEDS),) ) > $(RESTART_DIFF_ARM_BUS)/long.summary
	@! ( $(call restart_diff_check,$(RESTART_DIFF_ARM_BUS),,$(RESTART_DIFF_BAD_SEEDS)) ) > $(RESTART_DIFF_ARM_BUS)/short.summary
	@! ( $(call restart_diff_check,$(RESTART_DIFF_EARLY),,$(RESTART_DIFF_BAD_SEEDS)) ) > $(RESTART_DIFF_EARLY)/short.summary
	cat $(RESTART_DIFF_ARM_BUS)/long.summary $(RESTART_DIFF_ARM_BUS)/short.summary $(RESTART_DIFF_EARLY)/short.summary
	grep -m1 "^MISMATCH .* scheduler ports " $(RESTART_DIFF_ARM_BUS)/long_*.log
	grep -m1 "^UNCLASSIFIED .* scheduler ports " $(RESTART_DIFF_ARM_BUS)/short_*.log
	grep -m1 "^MISSED .* second spiral .* offset 2 for 4 cycles" $(RESTART_DIFF_EARLY)/short_*.log
	! grep -h "^TIMEOUT\|^BENCH\|^STIMULUS\|^UNKNOWN" $(RESTART_DIFF_BAD_DIR)/*/*_*.log
	@echo "the comparison refuses both wrong fixes"
