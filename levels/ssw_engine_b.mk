# release 1.5: ssw_engine_b, release 1.0's base with the run-restart fix, a
# functional change on the routed ssw_engine database
include levels/ssw_engine.mk

ECO_LEVEL := ssw_engine_b
# the Makefile would put the revision in its parent level's eco folder,
# which holds a released revision
override ECO_DIR := $(BUILD)/b
override NEGATIVE := $(BUILD)/b/negative
ECO_SRC := $(BUILD)/b/src
ECO_SYNTH_DIR := $(BUILD)/b/synth
ECO_PATCH := eco/run_restart.patch
ECO_REGISTERS := u_scheduler.pair_valid*
ECO_CELL_PREFIX := eco_restart_

# the revision's own check after its sign-off: the change record
ECO_CHECKS := eco-change-record
