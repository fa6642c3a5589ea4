# release 1.1: the compact derivative ssw_engine_compact on its
# 1,686.72 x 1,126.44 um outline, from the same sources and stage scripts
LEVEL_DIR := $(BUILD)/compact
FLOW_SETTINGS := flow/settings_compact.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_compact_targets.tcl
ECO_LEVEL := ssw_engine_compact_eco
LAYOUT_PICTURE := doc/layout_compact.png

# negative floorplans: u_gain turned from R0, pes_valid beside u_rro, and
# release 1.0's utilisation
FLOORPLAN_TURNED_GAIN := s/ N ;/ S ;/
FLOORPLAN_MOVED_PIN := pes_valid - 700.0
FLOORPLAN_OTHER_UTILISATION := 52.0

# areas where global routing is judged: the two channel mouths, the map
# banks' pin edges and the east end of the stack, boxes in um
CONGESTION_REGIONS := "state channel west mouth:852,804,952,924" \
    "pattern channel west mouth:852,130,952,454" \
    "u_map_even pin edge:201,698,261,1115" \
    "u_map_odd pin edge:201,11,261,428" \
    "east stack east end:1660,130,1687,924"

# congestion map of the placed layout for the run records
CONGESTION_PICTURE := runs/05_compact_congestion.png
