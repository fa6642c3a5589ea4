# a trial level: the spare base without its head-skew room set, on which the
# metal-only change is mapped and timed after global route (make
# spare-grid-eco-trial); it is not signed off and has no limits of its own
LEVEL_DIR := $(BUILD)/spare_grid
FLOW_SETTINGS := flow/settings_spare_grid.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_spare_targets.tcl
ECO_LEVEL := ssw_engine_spare_eco
LAYOUT_PICTURE := $(LEVEL_DIR)/pictures/layout.png
SPARE_PICTURE := $(LEVEL_DIR)/pictures/spares.png
CONGESTION_REGIONS :=
CONGESTION_PICTURE := $(LEVEL_DIR)/pictures/placed_congestion_map.png

$(LEVEL_DIR)/flow/5_scan_stitch.odb $(LEVEL_DIR)/flow/5_scan_stitch.def: flow/spares.tcl
ECO_METHOD := metal
LEVEL_CHECKS :=
