BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff

# files whose content is unchanged keep the date of their last build
CONTENT_DATES := $(shell python3 scripts/content_dates.py $(BUILD)/content_dates.json)

# the level that the targets build: release 1.0's ssw_engine, or the compact
# derivative ssw_engine_compact (make LEVEL=ssw_engine_compact ..., or a target
# with the prefix compact-); each level has its settings and its build folder
LEVEL ?= ssw_engine
include levels/$(LEVEL).mk
FLOW_OUT := $(LEVEL_DIR)/flow
ECO_DIR := $(LEVEL_DIR)/eco
VIEW_DIR := $(LEVEL_DIR)/views
NEGATIVE := $(LEVEL_DIR)/negative
LEVEL_CONFIG := signoff/$(LEVEL).toml

include tools/flow.mk
include tools/equiv.mk
include tests/tests.mk
include eco/eco.mk
include levels/spare_report.mk
include levels/pin_check.mk
include tools/fast_rtl_equiv.mk
include tests/fast_phase_acc.mk
include tests/hc_diff.mk
include tests/patches.mk
-include tests/restart.mk
-include tests/restart_diff.mk
-include levels/revision_b.mk
-include tests/faults.mk

.DEFAULT_GOAL := finish

.PHONY: ci ci-sources ci-early signoff signoff-level picture congestion congestion-picture hold-buffers release views eco-views bench mutants coverage early netlists check-floorplan check-floorplan-bad \
        check-floorplan-routed check-views-sdc-bad check-views-standalone power-sources clean

# routed netlists for the own checks
netlists: $(LEVEL_DIR)/netlist/6_detail_place.v $(LEVEL_DIR)/netlist/final.v

$(LEVEL_DIR)/netlist/%.v: $(FLOW_OUT)/%.def scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ openroad -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1

# sign-off groups while working, each in a folder of its own
bench:
	signoff run $(LEVEL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_$(LEVEL)

mutants:
	signoff run $(LEVEL_CONFIG) --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants_$(LEVEL)

coverage:
	signoff run $(LEVEL_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage_$(LEVEL)

early: $(FLOW_OUT)/6_detail_place.def
	signoff run $(LEVEL_CONFIG) --early $< --out $(SIGNOFF_OUT)/early_$(LEVEL)

# floorplan and scan targets, and bad floorplans that the check must refuse
FLOORPLAN_CHECK = TARGETS=$(FLOORPLAN_TARGETS) SETTINGS=$(FLOW_SETTINGS) openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(FLOW_OUT)/6_detail_place.def
	DEF=$< STAGE=placed $(FLOORPLAN_CHECK)

check-floorplan-routed: $(FLOW_OUT)/final.def
	DEF=$< STAGE=routed $(FLOORPLAN_CHECK)

check-floorplan-bad: $(FLOW_OUT)/6_detail_place.def
	mkdir -p $(NEGATIVE)
	sed -e '/u_gain\.g_macro\.u_macro/$(FLOORPLAN_TURNED_GAIN)' $< > $(NEGATIVE)/turned_gain.def
	! DEF=$(NEGATIVE)/turned_gain.def STAGE=placed $(FLOORPLAN_CHECK) > $(NEGATIVE)/check_floorplan.log 2>&1
	grep -q "FAIL orient_u_gain" $(NEGATIVE)/check_floorplan.log
	@echo "check_floorplan refuses a turned u_gain"

check-floorplan-pin-bad: $(FLOW_OUT)/6_detail_place.def scripts/move_pin.py
	mkdir -p $(NEGATIVE)
	python3 scripts/move_pin.py $< $(FLOORPLAN_MOVED_PIN) $(NEGATIVE)/moved_pin.def
	! DEF=$(NEGATIVE)/moved_pin.def STAGE=placed $(FLOORPLAN_CHECK) > $(NEGATIVE)/check_floorplan_pin.log 2>&1
	grep -q "FAIL pin_sides" $(NEGATIVE)/check_floorplan_pin.log
	grep -q "FAIL pin_openings" $(NEGATIVE)/check_floorplan_pin.log
	@echo "check_floorplan refuses $(word 1,$(FLOORPLAN_MOVED_PIN)) beside a macro"

# the routed level held to the other outline's utilisation must fail
check-floorplan-utilisation-bad: $(FLOW_OUT)/final.def
	mkdir -p $(NEGATIVE)
	sed -e 's/^set utilisation .*/set utilisation $(FLOORPLAN_OTHER_UTILISATION)/' $(FLOORPLAN_TARGETS) \
	    > $(NEGATIVE)/other_utilisation_targets.tcl
	! DEF=$< STAGE=routed TARGETS=$(NEGATIVE)/other_utilisation_targets.tcl SETTINGS=$(FLOW_SETTINGS) \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(NEGATIVE)/check_floorplan_utilisation.log 2>&1
	grep -q "FAIL utilisation" $(NEGATIVE)/check_floorplan_utilisation.log
	@echo "check_floorplan refuses the routed design held to $(FLOORPLAN_OTHER_UTILISATION)%"

# global-route congestion over the die and the level's judged areas
congestion: $(FLOW_OUT)/8_global_route.odb scripts/congestion_summary.py
	python3 scripts/congestion_summary.py $(FLOW_OUT)/8_congestion_repaired.rpt $(CONGESTION_REGIONS)

# the global router's congestion map of the placed layout, for the run records
congestion-picture: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(FLOW_OUT)/6_detail_place.def scripts/layout_pictures.tcl
	mkdir -p $(LEVEL_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(LEVEL_DIR)/pictures/placed PICTURE_WIDTH=800 \
	    openroad -exit -no_init scripts/layout_pictures.tcl > $(LEVEL_DIR)/pictures/placed.log 2>&1
	cp $(LEVEL_DIR)/pictures/placed_congestion.png $@

# hold buffers of the routed level, and those at the SRAM inputs
hold-buffers: $(FLOW_OUT)/final.def scripts/hold_buffers.py
	python3 scripts/hold_buffers.py $<

# supply feed points for the drop analysis, from the routed DEF unless
# POWER_SOURCES_DEF names an earlier stage's, which has the same grid
POWER_SOURCES_DEF ?= $(FLOW_OUT)/final.def
power-sources: $(POWER_SOURCES_DEF)
	python3 scripts/power_sources.py $< signoff/$(LEVEL).power.toml

# continuous integration: sources, bench and mutants, then for each outline
# the flow through placement with its equivalence, early sign-off and the
# floorplan check with its negative cases; for the spare base also the spare
# report and the mapper's refusal; for the speed grade its own sources,
# bench, mutants and coverage, its phase accumulator against release 1.0's,
# and the pin places against release 1.0's floorplan; for the high-capacity
# derivative its own sources, bench, mutants and coverage, and the deep reads
# at their pins; for the run-restart fix every patch applied with no fuzz,
# revision B's sources, bench, mutants and coverage, the head-skew level's
# bench, the negative cases of the bench and the stop assertion, the locked
# testbench on revision B's RTL and the differential run. Every step runs;
# the count printed at the end is of the steps that ran.
CI_STEPS := ci-sources place equivalence ci-early check-floorplan check-floorplan-bad check-floorplan-pin-bad \
    compact-place compact-equivalence compact-ci-early compact-check-floorplan compact-check-floorplan-bad \
    compact-check-floorplan-pin-bad spare-place spare-equivalence spare-ci-early spare-check-floorplan \
    spare-report-placed spare-report-bad spare-eco-map-bad \
    fast-ci-sources fast-rtl-equiv fast-rtl-equiv-bad fast-phase-acc-compare fast-phase-acc-compare-bad \
    fast-place fast-equivalence fast-ci-early fast-check-floorplan fast-check-floorplan-pin-place-bad \
    hc-ci-sources hc-place hc-equivalence hc-ci-early hc-check-floorplan hc-check-floorplan-bad \
    hc-deep-reads-placed hc-deep-reads-bad hc-diff hc-diff-bad \
    check-patches check-patches-bad b-eco-src b-ci-sources eco-b-eco-src eco-b-bench \
    restart-bench-bad restart-assert-bad faults-bench faults-bench-bad

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	    echo "== ci step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed, $$failed failed$${missed:+ ($$missed )}"; \
	test $$failed -eq 0

ci-sources:
	signoff run $(LEVEL_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/ci_$(LEVEL)

ci-early: early

# every level from the sources to GDS, the sign-off command and the own
# checks: release 1.0's two revisions, the compact derivative's two, the
# spare-cell base and its metal-only revision, the speed grade's two, then
# the high-capacity derivative's two, then release 1.5's three names, each
# on its parent's layout
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) LEVEL=ssw_engine signoff-level
	$(MAKE) LEVEL=ssw_engine_compact signoff-level
	$(MAKE) LEVEL=ssw_engine_spare signoff-level
	$(MAKE) LEVEL=ssw_engine_fast signoff-level
	$(MAKE) LEVEL=ssw_engine_hc signoff-level
	$(MAKE) LEVEL=ssw_engine_b revision-signoff
	$(MAKE) LEVEL=ssw_engine_eco_b revision-signoff
	$(MAKE) LEVEL=ssw_engine_spare_eco_b revision-signoff

# one level's base and head-skew revisions
signoff-level: finish netlists
	signoff run $(LEVEL_CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL)
	$(MAKE) check-floorplan-routed check-floorplan-bad check-floorplan-pin-bad check-floorplan-utilisation-bad xstate xstate-bad scan-flush scan-flush-bad $(LEVEL_CHECKS)
	$(MAKE) views check-views-sdc-bad check-views-standalone
	$(MAKE) eco-signoff
	$(MAKE) eco-views
	$(MAKE) check-views-sdc-bad SDC_BAD_VIEWS=$(ECO_VIEW_DIR) SDC_BAD_DB=$(ECO_DIR)/eco_final.odb
	$(MAKE) check-views-standalone STANDALONE_VIEWS=$(ECO_VIEW_DIR)

# any target for the compact derivative: make compact-place, compact-signoff-level, ...
compact-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_compact $*

# the spare base without its room set, a trial of the grid's reach: make spare-grid-eco-trial
spare-grid-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare_grid $*

# any target for the spare-cell base: make spare-place, spare-signoff-level, ...
spare-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare $*

# any target for the 133 MHz speed grade: make fast-place, fast-signoff-level, ...
fast-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_fast $*

# any target for the high-capacity derivative: make hc-place, hc-signoff-level, ...
hc-%:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_hc $*

# the release run: both revisions with sign-off's release bars, which compare
# the figures with runs/signoff.csv; sign-off refuses to record in a release
# run, so the figures are recorded first by make signoff SIGNOFF_FLAGS=--record
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD)/synth $(BUILD)/faults $(BUILD)/flow $(BUILD)/netlist $(BUILD)/signoff $(BUILD)/negative \
	    $(BUILD)/equiv_run $(BUILD)/tests $(BUILD)/eco $(BUILD)/views $(BUILD)/compact $(BUILD)/spare \
	    $(BUILD)/fast $(BUILD)/hc $(BUILD)/b $(BUILD)/eco_b $(BUILD)/b_bench $(BUILD)/b_diff $(BUILD)/patches

# picture of the routed block for the README and the integration notes
picture: $(LAYOUT_PICTURE) $(SPARE_PICTURE)

# the spares of a spare base beside the macros, drawn from a copy of the
# routed DEF that holds only those cells
$(SPARE_PICTURE): $(FLOW_OUT)/final.def scripts/spare_def.py scripts/routed_picture.tcl
	mkdir -p $(LEVEL_DIR)/pictures
	python3 scripts/spare_def.py $< $(LEVEL_DIR)/pictures/spares.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LEVEL_DIR)/pictures/spares.def PICTURE_PREFIX=$(LEVEL_DIR)/pictures/spares \
	    PICTURE_WIDTH=560 openroad -exit -no_init scripts/routed_picture.tcl > $(LEVEL_DIR)/pictures/spares.log 2>&1
	cp $(LEVEL_DIR)/pictures/spares_routed.png $@

$(LAYOUT_PICTURE): $(FLOW_OUT)/final.def scripts/routed_picture.tcl
	mkdir -p $(LEVEL_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(LEVEL_DIR)/pictures/final PICTURE_WIDTH=560 \
	    openroad -exit -no_init scripts/routed_picture.tcl > $(LEVEL_DIR)/pictures/final.log 2>&1
	cp $(LEVEL_DIR)/pictures/final_routed.png $@

# hand-off views of each revision: the routed database and its DEF, GDS,
# abstract, netlist, timing views and parasitics of the slow and fast
# corners, a resolved SDC for each mode and corner, timing reports, and the
# static drop on each rail from the revision's sign-off run
VIEW_CORNERS := slow fast
VIEW_MODES := func shift capture

# $(1) views folder, $(2) routed database, $(3) final DEF, $(4) GDS, $(5) GDS name
define write_views
	rm -rf $(1)
	mkdir -p $(1)/work $(1)/reports
	for corner in $(VIEW_CORNERS); do for kind in model $(VIEW_MODES); do \
	    VIEW_DB=$(2) VIEW_DIR=$(1) VIEW_CORNER=$$corner VIEW_KIND=$$kind $(LAYOUT_TOOL) -threads $(THREADS) \
	        -exit -log $(1)/work/views_$${kind}_$$corner.log flow/12_views.tcl > /dev/null || exit 1; \
	done; done
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    VIEW_DB=$(2) VIEW_DIR=$(1) VIEW_SDC_DIR=$(1) VIEW_CORNER=$$corner VIEW_KIND=check VIEW_MODE=$$mode \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(1)/work/check_$${mode}_$$corner.log \
	        flow/12_views.tcl > /dev/null || { grep -v "^read" $(1)/work/check_$${mode}_$$corner.log | tail; exit 1; }; \
	    grep -E "^(ok|FAIL) " $(1)/work/check_$${mode}_$$corner.log >> $(1)/reports/resolved_sdc_check.txt; \
	done; done
	cp $(2) $(1)/ssw_engine.odb
	cp $(3) $(1)/ssw_engine.def
	cp $(4) $(1)/$(5)
endef

views: $(VIEW_DIR)/.written $(VIEW_DIR)/reports/ir_drop.rpt

$(VIEW_DIR)/.written: $(FLOW_OUT)/11_finish.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/ssw_engine.gds \
                      flow/12_views.tcl $(SDC_FILES)
	$(call write_views,$(VIEW_DIR),$(FLOW_OUT)/11_finish.odb,$(FLOW_OUT)/final.def,$(FLOW_OUT)/ssw_engine.gds,ssw_engine.gds)
	touch $@

$(VIEW_DIR)/reports/ir_drop.rpt: $(VIEW_DIR)/.written scripts/ir_excerpt.py FORCE
	python3 scripts/ir_excerpt.py $(SIGNOFF_OUT)/$(LEVEL) $@

ECO_VIEW_DIR := $(ECO_DIR)/views
eco-views: $(ECO_VIEW_DIR)/.written $(ECO_VIEW_DIR)/reports/ir_drop.rpt

$(ECO_VIEW_DIR)/.written: $(ECO_DIR)/final.def $(ECO_DIR)/ssw_engine_eco.gds flow/12_views.tcl $(SDC_FILES)
	$(call write_views,$(ECO_VIEW_DIR),$(ECO_DIR)/eco_final.odb,$(ECO_DIR)/final.def,$(ECO_DIR)/ssw_engine_eco.gds,ssw_engine_eco.gds)
	touch $@

$(ECO_VIEW_DIR)/reports/ir_drop.rpt: $(ECO_VIEW_DIR)/.written scripts/ir_excerpt.py FORCE
	python3 scripts/ir_excerpt.py $(SIGNOFF_OUT)/$(ECO_LEVEL) $@

# a resolved SDC without the clock arrival must fail its check, in a
# revision's views (the base revision's unless SDC_BAD_VIEWS names another
# folder, with SDC_BAD_DB its routed database)
SDC_BAD_VIEWS ?= $(VIEW_DIR)
SDC_BAD_DB ?= $(FLOW_OUT)/11_finish.odb
check-views-sdc-bad:
	@test -f $(SDC_BAD_VIEWS)/.written || { echo "no views in $(SDC_BAD_VIEWS): make them first"; exit 1; }
	rm -rf $(NEGATIVE)/views_sdc
	mkdir -p $(NEGATIVE)/views_sdc
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(SDC_BAD_VIEWS)/work/func_slow.sdc \
	    > $(NEGATIVE)/views_sdc/ssw_engine_func_slow.sdc
	! VIEW_DB=$(SDC_BAD_DB) VIEW_DIR=$(SDC_BAD_VIEWS) VIEW_SDC_DIR=$(NEGATIVE)/views_sdc \
	    VIEW_CORNER=slow VIEW_KIND=check VIEW_MODE=func $(LAYOUT_TOOL) -threads $(THREADS) -exit \
	    -log $(NEGATIVE)/views_sdc/check.log flow/12_views.tcl > /dev/null
	grep -q "^FAIL func    slow  in_setup" $(NEGATIVE)/views_sdc/check.log
	grep -q "^FAIL func    slow  in_hold" $(NEGATIVE)/views_sdc/check.log
	@echo "the check of the resolved SDC in $(SDC_BAD_VIEWS) refuses one without the clock arrival"

# a revision's views (the base revision's unless STANDALONE_VIEWS names
# another folder) read in the static timer alone, with no warning, for each
# mode and corner; and an SDC that names a pin the netlist lacks must fail
# that read
STANDALONE_VIEWS ?= $(VIEW_DIR)
check-views-standalone:
	@test -f $(STANDALONE_VIEWS)/.written || { echo "no views in $(STANDALONE_VIEWS): make them first"; exit 1; }
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    VIEWS=$(STANDALONE_VIEWS) CORNER=$$corner MODE=$$mode sta -no_init -exit scripts/views_standalone.tcl \
	        > $(STANDALONE_VIEWS)/work/standalone_$${mode}_$$corner.log 2>&1 || exit 1; \
	    if grep -E "^(Warning|Error)" $(STANDALONE_VIEWS)/work/standalone_$${mode}_$$corner.log; then exit 1; fi; \
	    grep "^views " $(STANDALONE_VIEWS)/work/standalone_$${mode}_$$corner.log || exit 1; \
	done; done
	mkdir -p $(NEGATIVE)
	sed -e 's|get_pins {u_gain.g_macro.u_macro/A_DOUT\[0\]}|get_pins {u_gain.g_macro.u_macro/A_NOPIN[0]}|' \
	    $(STANDALONE_VIEWS)/ssw_engine_func_slow.sdc > $(NEGATIVE)/views_unknown_pin.sdc
	! grep -q A_NOPIN $(STANDALONE_VIEWS)/ssw_engine_func_slow.sdc
	grep -q A_NOPIN $(NEGATIVE)/views_unknown_pin.sdc
	VIEWS=$(STANDALONE_VIEWS) CORNER=slow MODE=func SDC=$(NEGATIVE)/views_unknown_pin.sdc sta -no_init -exit \
	    scripts/views_standalone.tcl > $(NEGATIVE)/views_unknown_pin.log 2>&1 || true
	grep -qE "^(Warning|Error)" $(NEGATIVE)/views_unknown_pin.log
	@echo "a resolved SDC naming a pin the netlist lacks fails the standalone read"

FORCE:
