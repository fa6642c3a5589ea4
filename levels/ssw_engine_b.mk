# ssw_engine_b: release 1.5's name for release 1.0's base with the run-restart
# fix, which every level's RTL now carries, so its layout is ssw_engine's and
# only its testbench differs: the locked one with the restart cases
include levels/ssw_engine.mk

ECO_LEVEL := ssw_engine_b
override ECO_DIR := $(BUILD)/b
override NEGATIVE := $(BUILD)/b/negative
ECO_SRC := $(BUILD)/b/src
ECO_PATCH := tests/restart_cases.patch
REVISION_PARENT := finish netlists
REVISION_PARENT_LEVEL := ssw_engine
