# ssw_engine_eco_b: release 1.5's name for release 1.0's head-skew revision
# with the run-restart fix, which every level's RTL now carries, so its layout
# is ssw_engine_eco's and only its testbench differs: the head-skew one with
# the restart cases
include levels/ssw_engine.mk

ECO_LEVEL := ssw_engine_eco_b
override ECO_DIR := $(BUILD)/eco_b
override NEGATIVE := $(BUILD)/eco_b/negative
ECO_SRC := $(BUILD)/eco_b/src
ECO_PATCH := eco/head_skew.patch tests/restart_cases.patch
REVISION_PARENT := eco-layout
REVISION_PARENT_LEVEL := ssw_engine
