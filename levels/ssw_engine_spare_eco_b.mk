# ssw_engine_spare_eco_b: release 1.5's name for the spare line's head-skew
# revision with the run-restart fix, which every level's RTL now carries, so
# its layout is ssw_engine_spare_eco's; its sources are ssw_engine_eco_b's
include levels/ssw_engine_spare.mk

ECO_LEVEL := ssw_engine_spare_eco_b
override ECO_DIR := $(BUILD)/spare/eco_b
override NEGATIVE := $(BUILD)/spare/eco_b/negative
ECO_SRC := $(BUILD)/eco_b/src
ECO_PATCH := eco/head_skew.patch tests/restart_cases.patch
REVISION_PARENT := eco-layout
REVISION_PARENT_LEVEL := ssw_engine_spare
