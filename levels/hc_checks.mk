# own checks of the high-capacity derivative

.PHONY: deep-reads deep-reads-placed deep-reads-bad macro-clock macro-clock-bad census census-placed

# every read data bit of a deep macro straight into its register, at most
# DEEP_READ_LIMIT um from its pin, on the routed and the placed layout; a
# layout with one register moved away from its pin must fail
DEEP_READ_LIMIT := 40
DEEP_READ = DEF=$(1) DEEP_READ_LIMIT=$(DEEP_READ_LIMIT) DEEP_READ_OUT=$(2).rpt \
    openroad -exit -no_init scripts/deep_read_report.tcl > $(2).log 2>&1

deep-reads: $(LEVEL_DIR)/flow/final.def scripts/deep_read_report.tcl
	mkdir -p $(LEVEL_DIR)/reports
	$(call DEEP_READ,$<,$(LEVEL_DIR)/reports/deep_reads_routed) || { tail -3 $(LEVEL_DIR)/reports/deep_reads_routed.log; exit 1; }
	grep "^PASS deep_reads" $(LEVEL_DIR)/reports/deep_reads_routed.log

deep-reads-placed: $(LEVEL_DIR)/flow/6_detail_place.def scripts/deep_read_report.tcl
	mkdir -p $(LEVEL_DIR)/reports
	$(call DEEP_READ,$<,$(LEVEL_DIR)/reports/deep_reads_placed) || { tail -3 $(LEVEL_DIR)/reports/deep_reads_placed.log; exit 1; }
	grep "^PASS deep_reads" $(LEVEL_DIR)/reports/deep_reads_placed.log

# the moved register must be the one new fault, whatever the layout's own
DEEP_READ_MOVED := u_state.rdata\\\[0\\\]
DEEP_READ_FAULT := u_state.rdata\[0\].* fault$$
deep-reads-bad: $(LEVEL_DIR)/flow/6_detail_place.def scripts/deep_read_report.tcl
	mkdir -p $(NEGATIVE)
	$(call DEEP_READ,$<,$(NEGATIVE)/deep_reads_unmoved) || true
	grep -q "deep read bits" $(NEGATIVE)/deep_reads_unmoved.log
	! grep -q "$(DEEP_READ_FAULT)" $(NEGATIVE)/deep_reads_unmoved.rpt
	sed -e '/^ *- $(DEEP_READ_MOVED)/s/( [0-9]* [0-9]* )/( 1100160 702240 )/' $< > $(NEGATIVE)/moved_read_register.def
	! cmp -s $< $(NEGATIVE)/moved_read_register.def
	! $(call DEEP_READ,$(NEGATIVE)/moved_read_register.def,$(NEGATIVE)/deep_reads_moved)
	grep -q "^FAIL deep_reads" $(NEGATIVE)/deep_reads_moved.log
	grep -q "$(DEEP_READ_FAULT)" $(NEGATIVE)/deep_reads_moved.rpt
	test $$(grep -c ' fault$$' $(NEGATIVE)/deep_reads_moved.rpt) -eq $$(($$(grep -c ' fault$$' $(NEGATIVE)/deep_reads_unmoved.rpt) + 1))
	@echo "the deep read report refuses u_state's read register 0 moved away from its pin"

# every macro's clock against the registers at its pins, at slow and fast;
# at slow each must lead by the target; release 1.0's layout, whose macros
# are clocked with their registers, must fail (read with its own macros)
MACRO_CLOCK_TARGET := 0.45
MACRO_CLOCK = MACRO_CLOCK_DB=$(1) MACRO_CLOCK_CORNER=$(2) MACRO_CLOCK_TARGET=$(MACRO_CLOCK_TARGET) \
    MACRO_CLOCK_OUT=$(3).rpt $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(3).log scripts/macro_clock_report.tcl > /dev/null
RELEASE_1_0_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

macro-clock: $(LEVEL_DIR)/flow/11_finish.odb scripts/macro_clock_report.tcl flow/macro_clock.tcl
	mkdir -p $(LEVEL_DIR)/reports
	$(call MACRO_CLOCK,$<,fast,$(LEVEL_DIR)/reports/macro_clock_fast)
	$(call MACRO_CLOCK,$<,slow,$(LEVEL_DIR)/reports/macro_clock_slow) || { grep FAIL $(LEVEL_DIR)/reports/macro_clock_slow.log; exit 1; }
	grep "^PASS macro_clock" $(LEVEL_DIR)/reports/macro_clock_slow.log

# release 1.0's routed database, which release 1.0's level builds; its macro
# list is given, since this level exports its own to the flow's scripts
$(BUILD)/flow/11_finish.odb:
	$(MAKE) --no-print-directory LEVEL=ssw_engine SRAM_MACROS="$(RELEASE_1_0_MACROS)" $@

macro-clock-bad: $(BUILD)/flow/11_finish.odb scripts/macro_clock_report.tcl flow/macro_clock.tcl
	mkdir -p $(NEGATIVE)
	! SRAM_MACROS="$(RELEASE_1_0_MACROS)" $(call MACRO_CLOCK,$<,slow,$(NEGATIVE)/macro_clock_release_1_0)
	grep -q "^FAIL macro_clock" $(NEGATIVE)/macro_clock_release_1_0.log
	@echo "the clock advance check refuses release 1.0's layout, whose SRAMs are clocked with their registers"

# path census at 8.51 ns by class, in every mode at slow and fast and in the
# flow's own mode; on the placed layout with ideal clocks in func and the
# flow's mode, which shows what the clock advance must give the deep reads
CENSUS_PERIOD := 8.51
CENSUS = for mode in $(3); do for corner in slow fast; do \
    CENSUS_DB=$(1) CENSUS_CORNER=$$corner CENSUS_MODE=$$mode CENSUS_PERIOD=$(CENSUS_PERIOD) CENSUS_MARGIN=1.0 \
    CENSUS_STAGE=$(4) CENSUS_OUT=$(2)/$${mode}_$$corner.tsv $(LAYOUT_TOOL) -threads $(THREADS) -exit \
        -log $(2)/$${mode}_$$corner.log scripts/path_census.tcl > /dev/null || exit 1; done; done; \
    python3 scripts/path_census.py $(foreach mode,$(3),$(2)/$(mode)_slow.tsv $(2)/$(mode)_fast.tsv) > $(2)/census.txt

census: $(LEVEL_DIR)/census/routed/census.txt
$(LEVEL_DIR)/census/routed/census.txt: $(LEVEL_DIR)/flow/11_finish.odb scripts/path_census.tcl scripts/path_census.py
	mkdir -p $(dir $@)
	$(call CENSUS,$<,$(dir $@),func shift capture layout,routed)
	tail -1 $@

census-placed: $(LEVEL_DIR)/census/placed/census.txt
$(LEVEL_DIR)/census/placed/census.txt: $(LEVEL_DIR)/flow/6_detail_place.odb scripts/path_census.tcl scripts/path_census.py
	mkdir -p $(dir $@)
	$(call CENSUS,$<,$(dir $@),func layout,placed)
	tail -1 $@
