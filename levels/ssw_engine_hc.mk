# release 1.4: the high-capacity derivative ssw_engine_hc, 2,048 spirals and
# 1,024 wedges on the 1,024-word macros, at release 1.0's clock, in its own
# outline, from its own sources
LEVEL_DIR := $(BUILD)/hc
DESIGN := hc/design.json
LEVEL_SDC := constraints/ssw_engine.sdc
LEVEL_SYNTH_DIR := $(LEVEL_DIR)/synth
FLOW_SETTINGS := flow/settings_hc.tcl
FLOORPLAN_TARGETS := levels/ssw_engine_hc_targets.tcl
ECO_LEVEL := ssw_engine_hc_eco
LAYOUT_PICTURE := doc/layout_hc.png

# the map, state and runout macros are the 1,024-word ones
SRAM_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# the head-skew revision's patched sources and their synthesis, by its own
# patch with the 11-bit index
ECO_SRC := $(LEVEL_DIR)/eco/src
ECO_SYNTH_DIR := $(LEVEL_DIR)/eco/synth
ECO_COPIED := rtl hc tb model doc constraints
ECO_PATCH := eco/hc_head_skew.patch

# negative floorplans: u_gain turned from R270, pes_valid beside u_gain, and
# the compact outline's utilisation
FLOORPLAN_TURNED_GAIN := s/ E ;/ N ;/
FLOORPLAN_MOVED_PIN := pes_valid - 700.0
FLOORPLAN_OTHER_UTILISATION := 67.8

# areas where global routing is judged, boxes in um: the west pin opening,
# the strip between u_map_even's pin edge and u_state, and the band mouths
# beside u_gain
CONGESTION_REGIONS := "west pin opening:0,456,560,1002" \
    "u_map_even pin edge:346,1002,510,1459" \
    "u_map_odd pin edge:346,0,560,457" \
    "u_gain pin edge:1820,500,2036,958"
CONGESTION_PICTURE := $(LEVEL_DIR)/pictures/placed_congestion_map.png

# the read registers of the deep macros are placed by the global placement
# stage, and the tree stage clocks the macros ahead of their registers
$(LEVEL_DIR)/flow/4_global_place.odb $(LEVEL_DIR)/flow/4_global_place.def: flow/deep_reads.tcl
$(LEVEL_DIR)/flow/7_cts.odb $(LEVEL_DIR)/flow/7_cts.def: flow/macro_clock.tcl

# the level's own checks: the deep reads at their pins and the clock advance
# of the deep macros, each with its negative case, and the path census
include levels/hc_checks.mk
LEVEL_CHECKS := deep-reads deep-reads-bad macro-clock macro-clock-bad census
