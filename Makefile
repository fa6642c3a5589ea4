BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff

# files whose content is unchanged keep the date of their last build
CONTENT_DATES := $(shell python3 scripts/content_dates.py $(BUILD)/content_dates.json)

include tools/flow.mk
include tools/equiv.mk
include tests/tests.mk
include eco/eco.mk

.DEFAULT_GOAL := finish

.PHONY: ci signoff views eco-views bench mutants coverage early netlists check-floorplan check-floorplan-bad \
        check-floorplan-routed power-sources clean

# routed netlists for the own checks
netlists: $(BUILD)/netlist/6_detail_place.v $(BUILD)/netlist/final.v

$(BUILD)/netlist/%.v: $(FLOW_OUT)/%.def scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ openroad -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1

# sign-off groups while working, each in a folder of its own
bench:
	signoff run signoff/ssw_engine.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/ssw_engine.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/ssw_engine.toml --only coverage --out $(SIGNOFF_OUT)/coverage

early: $(FLOW_OUT)/6_detail_place.def
	signoff run signoff/ssw_engine.toml --early $< --out $(SIGNOFF_OUT)/early

# floorplan and scan targets, and a bad floorplan that the check must refuse
check-floorplan: $(FLOW_OUT)/6_detail_place.def
	DEF=$< STAGE=placed openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-routed: $(FLOW_OUT)/final.def
	DEF=$< STAGE=routed openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_OUT)/6_detail_place.def
	mkdir -p $(BUILD)/negative
	sed -e '/u_gain\.g_macro\.u_macro/s/ E ;/ N ;/' $< > $(BUILD)/negative/rotated_gain.def
	! DEF=$(BUILD)/negative/rotated_gain.def STAGE=placed \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/negative/check_floorplan.log 2>&1
	grep -q "FAIL orient_u_gain" $(BUILD)/negative/check_floorplan.log
	@echo "check_floorplan refuses a turned u_gain"

# supply feed points for the drop analysis
power-sources: $(FLOW_OUT)/final.def
	python3 scripts/power_sources.py $< signoff/ssw_engine.power.toml

# continuous integration: sources, bench and mutants, the flow through
# placement with its equivalence, early sign-off and the floorplan check
ci:
	signoff run signoff/ssw_engine.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/ci
	$(MAKE) place
	$(MAKE) equivalence
	signoff run signoff/ssw_engine.toml --early $(FLOW_OUT)/6_detail_place.def --out $(SIGNOFF_OUT)/early
	$(MAKE) check-floorplan check-floorplan-bad
	@echo "5 passed, 0 failed"

# every level from the sources to GDS, the sign-off command and the own checks
SIGNOFF_FLAGS ?=
signoff: finish netlists views
	signoff run signoff/ssw_engine.toml -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ssw_engine
	$(MAKE) check-floorplan-routed xstate xstate-bad scan-flush scan-flush-bad
	$(MAKE) eco-signoff
	$(MAKE) eco-views

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/netlist $(BUILD)/signoff $(BUILD)/negative \
	    $(BUILD)/equiv_run $(BUILD)/tests $(BUILD)/eco

# picture of the routed block for the README
doc/layout.png: $(FLOW_OUT)/final.def scripts/routed_picture.tcl
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(BUILD)/pictures/final PICTURE_WIDTH=560 \
	    openroad -exit -no_init scripts/routed_picture.tcl > $(BUILD)/pictures/final.log 2>&1
	cp $(BUILD)/pictures/final_routed.png $@

# hand-off views of the base revision: GDS, LEF, Liberty, netlist, SPEF and SDC
VIEW_DIR ?= $(BUILD)/views
views: $(VIEW_DIR)/ssw_engine_slow_1p08V_125C.lib $(VIEW_DIR)/ssw_engine_fast_1p32V_m40C.lib
	cp $(FLOW_OUT)/ssw_engine.gds constraints/ssw_engine.sdc $(VIEW_DIR)/

$(VIEW_DIR)/ssw_engine_%.lib: $(FLOW_OUT)/11_finish.odb flow/12_views.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DB=$< VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(firstword $(subst _, ,$*)) $(LAYOUT_TOOL) -threads $(THREADS) -exit \
	    -log $(VIEW_DIR)/views_$*.log flow/12_views.tcl > /dev/null

# the same views of the head-skew revision
ECO_VIEW_DIR := $(ECO_DIR)/views
eco-views: $(ECO_VIEW_DIR)/ssw_engine_slow_1p08V_125C.lib $(ECO_VIEW_DIR)/ssw_engine_fast_1p32V_m40C.lib \
           $(ECO_DIR)/ssw_engine_eco.gds
	cp $(ECO_DIR)/ssw_engine_eco.gds constraints/ssw_engine.sdc $(ECO_VIEW_DIR)/

$(ECO_VIEW_DIR)/ssw_engine_%.lib: $(ECO_DIR)/final.def flow/12_views.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	VIEW_DB=$(ECO_DIR)/eco_final.odb VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CORNER=$(firstword $(subst _, ,$*)) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_VIEW_DIR)/views_$*.log flow/12_views.tcl > /dev/null
