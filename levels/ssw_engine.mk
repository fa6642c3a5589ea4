# release 1.0: ssw_engine on its 1,922.88 x 1,281.42 um outline
LEVEL_DIR := $(BUILD)
FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_targets.tcl
ECO_LEVEL := ssw_engine_eco
LAYOUT_PICTURE := doc/layout.png

# negative floorplans: u_gain turned from R270, pes_valid beside u_gain, and
# the compact outline's utilisation
FLOORPLAN_TURNED_GAIN := s/ E ;/ N ;/
FLOORPLAN_MOVED_PIN := pes_valid - 700.0
FLOORPLAN_OTHER_UTILISATION := 67.8

# areas where global routing is judged, boxes in um: the whole die only
CONGESTION_REGIONS :=

# congestion map of the placed layout, not kept in the run records
CONGESTION_PICTURE := $(BUILD)/pictures/placed_congestion_map.png
