# own checks of the speed grade

# SRAM clock advance: every SRAM of the routed level clocked the target ahead
# of the registers at its pins at slow, reported at slow and fast; release
# 1.0's layout, with each SRAM clocked with its registers, must fail
MACRO_CLOCK_TARGET := 0.35
MACRO_CLOCK = MACRO_CLOCK_DB=$(1) MACRO_CLOCK_CORNER=$(2) MACRO_CLOCK_TARGET=$(MACRO_CLOCK_TARGET) \
    MACRO_CLOCK_OUT=$(3).rpt $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(3).log scripts/macro_clock_report.tcl > /dev/null

.PHONY: macro-clock macro-clock-bad census census-release-1-0

macro-clock: $(LEVEL_DIR)/flow/11_finish.odb scripts/macro_clock_report.tcl flow/macro_clock.tcl
	mkdir -p $(LEVEL_DIR)/reports
	$(call MACRO_CLOCK,$<,fast,$(LEVEL_DIR)/reports/macro_clock_fast)
	$(call MACRO_CLOCK,$<,slow,$(LEVEL_DIR)/reports/macro_clock_slow) || { grep FAIL $(LEVEL_DIR)/reports/macro_clock_slow.log; exit 1; }
	grep "^PASS macro_clock" $(LEVEL_DIR)/reports/macro_clock_slow.log

macro-clock-bad: $(BUILD)/flow/11_finish.odb scripts/macro_clock_report.tcl flow/macro_clock.tcl
	mkdir -p $(NEGATIVE)
	! $(call MACRO_CLOCK,$<,slow,$(NEGATIVE)/macro_clock_release_1_0)
	grep -q "^FAIL macro_clock" $(NEGATIVE)/macro_clock_release_1_0.log
	@echo "the clock advance check refuses release 1.0's layout, whose SRAMs are clocked with their registers"

# path census at 7.5 ns by class, of release 1.0's routed layout and of the
# level's, in every mode at slow and fast, and in the flow's own mode, which
# times scan_en and test_mode
CENSUS_PERIOD := 7.5
CENSUS_MODES := func shift capture layout
CENSUS = for mode in $(CENSUS_MODES); do for corner in slow fast; do \
    CENSUS_DB=$(1) CENSUS_CORNER=$$corner CENSUS_MODE=$$mode CENSUS_PERIOD=$(CENSUS_PERIOD) CENSUS_MARGIN=1.0 \
    CENSUS_OUT=$(2)/$${mode}_$$corner.tsv $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(2)/$${mode}_$$corner.log \
        scripts/path_census.tcl > /dev/null || exit 1; done; done; \
    python3 scripts/path_census.py $(foreach mode,$(CENSUS_MODES),$(2)/$(mode)_slow.tsv $(2)/$(mode)_fast.tsv) > $(2)/census.txt

census-release-1-0: $(LEVEL_DIR)/census/release_1_0/census.txt
$(LEVEL_DIR)/census/release_1_0/census.txt: $(BUILD)/flow/11_finish.odb scripts/path_census.tcl scripts/path_census.py
	mkdir -p $(dir $@)
	$(call CENSUS,$<,$(dir $@))
	tail -1 $@

census: $(LEVEL_DIR)/census/level/census.txt
$(LEVEL_DIR)/census/level/census.txt: $(LEVEL_DIR)/flow/11_finish.odb scripts/path_census.tcl scripts/path_census.py
	mkdir -p $(dir $@)
	$(call CENSUS,$<,$(dir $@))
	tail -1 $@
