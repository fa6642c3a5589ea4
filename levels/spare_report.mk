# spare cells of the spare-cell base
.PHONY: spare-report spare-report-placed spare-report-bad

ifeq ($(LEVEL),ssw_engine_spare)

SPARE_REPORT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lef/$(macro).lef)))
SPARE_REPORT = python3 scripts/spare_report.py $(addprefix --lef ,$(SPARE_REPORT_LEFS)) --settings $(FLOW_SETTINGS)

spare-report: $(FLOW_OUT)/final.def scripts/spare_report.py
	$(SPARE_REPORT) --stage routed $<

spare-report-placed: $(FLOW_OUT)/6_detail_place.def scripts/spare_report.py
	$(SPARE_REPORT) --stage placed $<

# a grid of every second group is too coarse for the reach
spare-report-bad: $(FLOW_OUT)/6_detail_place.def scripts/spare_report.py scripts/thin_spares.py
	mkdir -p $(LEVEL_DIR)/negative
	python3 scripts/thin_spares.py $< $(LEVEL_DIR)/negative/thin_spares.def
	! $(SPARE_REPORT) --stage placed $(LEVEL_DIR)/negative/thin_spares.def > $(LEVEL_DIR)/negative/spare_report.log 2>&1
	grep -q "^reach: .*: FAIL$$" $(LEVEL_DIR)/negative/spare_report.log
	grep -q "^SPARES FAIL: .*reach" $(LEVEL_DIR)/negative/spare_report.log
	@echo "spare_report refuses a spare grid of every second group"

else

spare-report spare-report-placed spare-report-bad:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare $@

endif
