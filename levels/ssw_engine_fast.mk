# release 1.3: the 133 MHz speed grade ssw_engine_fast, release 1.0's outline,
# pins and function at clk_core 7.5 ns, from its own sources and constraints
LEVEL_DIR := $(BUILD)/fast
DESIGN := fast/design.json
LEVEL_SDC := constraints/ssw_engine_fast.sdc constraints/ssw_engine.sdc
LEVEL_SYNTH_DIR := $(LEVEL_DIR)/synth
FLOW_SETTINGS := flow/settings_fast.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_fast_targets.tcl
ECO_LEVEL := ssw_engine_fast_eco
LAYOUT_PICTURE := doc/layout_fast.png

# the head-skew revision's patched sources and their synthesis
ECO_SRC := $(LEVEL_DIR)/eco/src
ECO_SYNTH_DIR := $(LEVEL_DIR)/eco/synth
ECO_COPIED := rtl fast tb model doc constraints

# negative floorplans as for release 1.0, and one pin one track off its place
FLOORPLAN_TURNED_GAIN := s/ E ;/ N ;/
FLOORPLAN_MOVED_PIN := pes_valid - 700.0
FLOORPLAN_OTHER_UTILISATION := 67.8
FLOORPLAN_PIN_REFERENCE := $(BUILD)/flow/1_floorplan.def

# areas where global routing is judged: the whole die only
CONGESTION_REGIONS :=
CONGESTION_PICTURE := $(LEVEL_DIR)/pictures/placed_congestion_map.png

# every pin at its place in release 1.0's floorplan, which release 1.0's
# level builds
$(FLOORPLAN_PIN_REFERENCE):
	$(MAKE) --no-print-directory LEVEL=ssw_engine $@
$(LEVEL_DIR)/flow/reference_pins.tcl: $(FLOORPLAN_PIN_REFERENCE) scripts/reference_pins.py
	@mkdir -p $(dir $@)
	python3 scripts/reference_pins.py $< $@
$(LEVEL_DIR)/flow/1_floorplan.odb $(LEVEL_DIR)/flow/1_floorplan.def: $(LEVEL_DIR)/flow/reference_pins.tcl

# the stages read release 1.0's settings through the grade's
$(LEVEL_DIR)/flow/1_floorplan.odb $(LEVEL_DIR)/flow/1_floorplan.def: flow/settings.tcl
$(LEVEL_DIR)/flow/4_global_place.odb $(LEVEL_DIR)/flow/4_global_place.def: flow/settings.tcl
$(LEVEL_DIR)/flow/7_cts.odb $(LEVEL_DIR)/flow/7_cts.def: flow/macro_clock.tcl

# the level's own checks: the SRAM clock advance and its negative case, the
# pin places against release 1.0's floorplan with a pin one track off, and
# the fast phase accumulator proved equal to release 1.0's, with a wrong copy
# refused
include levels/fast_checks.mk
LEVEL_CHECKS := macro-clock macro-clock-bad check-floorplan-pin-place-bad fast-rtl-equiv fast-rtl-equiv-bad \
    census census-release-1-0
