# release 1.5: ssw_engine_eco_b, release 1.0's head-skew revision with the
# run-restart fix, a functional change on the routed ssw_engine_eco database
include levels/ssw_engine.mk

ECO_LEVEL := ssw_engine_eco_b
# the Makefile would put the revision in its parent level's eco folder,
# which holds a released revision
override ECO_DIR := $(BUILD)/eco_b
override NEGATIVE := $(BUILD)/eco_b/negative
ECO_SRC := $(BUILD)/eco_b/src
ECO_SYNTH_DIR := $(BUILD)/eco_b/synth
ECO_PATCH := eco/head_skew.patch eco/run_restart.patch
ECO_REGISTERS := u_scheduler.pair_valid*
ECO_CELL_PREFIX := eco_restart_

ECO_START := $(BUILD)/eco/eco_final.odb
ECO_START_DEF := $(BUILD)/eco/final.def
ECO_CHAINS := $(BUILD)/eco/scan_chains.txt

$(ECO_START) $(ECO_START_DEF) $(ECO_CHAINS):
	$(MAKE) --no-print-directory LEVEL=ssw_engine eco-layout

# the revision's own check after its sign-off: the change record
ECO_CHECKS := eco-change-record
