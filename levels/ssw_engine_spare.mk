# release 1.2: the spare-cell base ssw_engine_spare, release 1.0's outline and
# sources with spare cells, from the same stage scripts
LEVEL_DIR := $(BUILD)/spare
FLOW_SETTINGS := flow/settings_spare.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_spare_targets.tcl
ECO_LEVEL := ssw_engine_spare_eco
LAYOUT_PICTURE := doc/layout_spare.png
SPARE_PICTURE := doc/layout_spare_cells.png

# negative floorplans as for release 1.0
FLOORPLAN_TURNED_GAIN := s/ E ;/ N ;/
FLOORPLAN_MOVED_PIN := pes_valid - 700.0
FLOORPLAN_OTHER_UTILISATION := 67.8

# areas where global routing is judged: the whole die only
CONGESTION_REGIONS :=
CONGESTION_PICTURE := $(LEVEL_DIR)/pictures/placed_congestion_map.png

# the spares are put in by the scan stage
$(LEVEL_DIR)/flow/5_scan_stitch.odb $(LEVEL_DIR)/flow/5_scan_stitch.def: flow/spares.tcl
ECO_METHOD := metal

# the level's own checks: the spare report and its negative case, the
# mapper's refusal of a patch with too few spares in reach, and the antenna
# diode step on a trial fault and its refusal without a diode in reach
LEVEL_CHECKS := spare-report spare-report-bad eco-map-bad eco-antenna-trial eco-antenna-bad

# the revision's own checks after its sign-off: the change record (masks,
# nets, spares, chains, worst paths, room set against the mapping's needs)
# and its negative case
ECO_CHECKS := eco-record eco-record-bad
