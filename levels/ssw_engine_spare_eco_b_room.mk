# a trial level: ssw_engine_spare_eco_b's metal-only change mapped onto the
# head-skew room alone, the grid's spares barred, and routed with every other
# wire held, into a folder of its own (make LEVEL=ssw_engine_spare_eco_b_room
# eco-layout eco-record); it is not signed off and has no limits of its own
include levels/ssw_engine_spare_eco_b.mk

override ECO_DIR := $(BUILD)/spare/eco_b_room
override NEGATIVE := $(BUILD)/spare/eco_b_room/negative
SPARE_MAP_ARGS := --local-inverse 300 --ignore 'spare_g[0-9]+_.*'
