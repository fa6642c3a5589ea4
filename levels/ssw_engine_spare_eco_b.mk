# release 1.5: ssw_engine_spare_eco_b, the spare line's head-skew revision
# with the run-restart fix in metal only, on the routed ssw_engine_spare_eco
# database; its sources and synthesis are ssw_engine_eco_b's
include levels/ssw_engine_spare.mk

ECO_LEVEL := ssw_engine_spare_eco_b
# the Makefile would put the revision in its parent level's eco folder,
# which holds a released revision
override ECO_DIR := $(BUILD)/spare/eco_b
override NEGATIVE := $(BUILD)/spare/eco_b/negative
ECO_SRC := $(BUILD)/eco_b/src
ECO_SYNTH_DIR := $(BUILD)/eco_b/synth
ECO_PATCH := eco/head_skew.patch eco/run_restart.patch
ECO_REGISTERS := u_scheduler.pair_valid*
ECO_CELL_PREFIX := eco_restart_

ECO_START_DEF := $(BUILD)/spare/eco/final.def
ECO_CHAINS := $(BUILD)/spare/eco/scan_chains.txt

$(ECO_START_DEF) $(ECO_CHAINS):
	$(MAKE) --no-print-directory LEVEL=ssw_engine_spare eco-layout

# the head-skew change's spares are already wired in the parent, so the
# change's own paths are those through the cells that its edits connect, and
# its record lists each changed net with its antenna result
ECO_NEW_PATHS := edits
ECO_RECORD_NETS := yes

# The new NOR2 takes run inverted, whose only driver stands beside the
# configuration register 900 um away and also starts the phase accumulator's
# worst path, which the long wire slowed by 0.14 ns. A spare inverter makes it
# again from the copy of run that reaches the scheduler, so the mapping needs
# a NOR2 and an inverter, the kinds that a short room set fails.
SPARE_MAP_ARGS := --local-inverse 300
ECO_RECORD_SHORT_KINDS := inv, nor2
