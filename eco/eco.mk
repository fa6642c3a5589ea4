# the revision's layout folder is the level's; the patched sources and their
# synthesis stand in release 1.0's folder for the levels of its sources, and
# in the level's own folder for a grade with sources of its own
ECO_DIR ?= $(BUILD)/eco
ECO_SRC ?= $(BUILD)/eco/src
ECO_SYNTH_DIR ?= $(BUILD)/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/ssw_engine.v
ECO_PATCH ?= eco/head_skew.patch
# scan chains of the layout that the revision is made on
ECO_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
ECO_COPIED ?= rtl tb model doc constraints

# base revision's routed and filled database
ECO_START ?= $(FLOW_OUT)/11_finish.odb
ECO_START_DEF ?= $(FLOW_OUT)/final.def

# registers whose fan-in cones the revision changes
ECO_REGISTERS ?= u_map_even.macro_addr* u_map_odd.macro_addr* u_scheduler.swap_select* u_scheduler.skew*
# start of the new cells' names; a revision made on an earlier revision's
# database takes one of its own
ECO_CELL_PREFIX ?= eco_
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lef/$(macro).lef)))
ECO_CELL_LIBRARY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-src eco-synth eco-layout eco-signoff

# patched copy of the sources; the layout picture is generated from the base
# layout and is no source of the revision, so it is left out of the prerequisites
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f ! -name '*.png')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCH); do patch --fuzz=0 -p1 -d $(ECO_SRC) < $$patch > $(ECO_SRC)/.patch.log || exit 1; \
	    ! grep -i fuzz $(ECO_SRC)/.patch.log || exit 1; done
	touch $@

# synthesis of the patched RTL, by the base revision's script
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/.patched tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) \
	    $(SYNTH_TOOL) $(abspath tools/synth.tcl) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1

# layout change on the base database
eco-layout: $(ECO_DIR)/final.def $(ECO_DIR)/ssw_engine_eco.gds

$(ECO_DIR)/cones.tcl: $(ECO_NETLIST) $(ECO_START_DEF) flow/eco_cones.py
	@mkdir -p $(ECO_DIR)
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --def $(ECO_START_DEF) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(ECO_CELL_LIBRARY) \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)') --prefix $(ECO_CELL_PREFIX) \
	    --out $@ > $(ECO_DIR)/cones.log

# a spare base takes the change in metal only, by its own stages
ifeq ($(ECO_METHOD),metal)
include eco/metal.mk
else
$(ECO_DIR)/final.def $(ECO_DIR)/ssw_engine_eco.v &: flow/eco_head_skew.tcl $(ECO_DIR)/cones.tcl $(ECO_START) $(FLOW_SETUP)
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_SCAN_CHAINS=$(ECO_CHAINS) \
	ECO_CELL_PREFIX=$(ECO_CELL_PREFIX) ECO_OUT=$(ECO_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_DIR)/eco_head_skew.log \
	    flow/eco_head_skew.tcl > /dev/null

# record of the change: cells added, removed, moved and resized against the
# parent, masks altered, the changed registers' slack at slow and fast, and
# the worst setup and hold paths
.PHONY: eco-change-record
eco-change-record: $(ECO_DIR)/change_record.txt

$(ECO_DIR)/masks_changed.txt: $(ECO_START_DEF) $(ECO_DIR)/final.def scripts/masks_changed.py
	python3 scripts/masks_changed.py $(ECO_START_DEF) $(ECO_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@ > /dev/null

$(ECO_DIR)/eco_worst_hold.rpt: $(ECO_DIR)/final.def flow/eco_change_timing.tcl $(FLOW_SETUP)
	ECO_REGISTERS='$(ECO_REGISTERS)' ECO_OUT=$(ECO_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -exit \
	    -log $(ECO_DIR)/eco_change_timing.log flow/eco_change_timing.tcl > /dev/null

$(ECO_DIR)/change_record.txt: $(ECO_DIR)/masks_changed.txt $(ECO_DIR)/eco_worst_hold.rpt scripts/eco_change_record.py \
    scripts/metal_change_record.py
	python3 scripts/eco_change_record.py --base $(ECO_START_DEF) --revision $(ECO_DIR)/final.def \
	    --masks $(ECO_DIR)/masks_changed.txt --registers '$(ECO_REGISTERS)' --timing $(ECO_DIR) --out $@
endif

$(ECO_DIR)/ssw_engine_eco.gds: $(ECO_DIR)/final.def flow/gds_merge.py
	$(GDS_TOOL) -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds_merge.py > $(ECO_DIR)/gds_merge.log 2>&1

# equivalence of the routed netlist with the patched RTL
include tools/eco_equiv.mk

# sign-off of the revision, and the netlist checks of the base on its layout
eco-signoff: eco-src eco-synth eco-layout eco-equiv
	signoff run signoff/$(ECO_LEVEL).toml -j 12 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_LEVEL)
	$(MAKE) xstate xstate-bad scan-flush scan-flush-bad FINAL_DEF=$(ECO_DIR)/final.def TESTS_OUT=$(ECO_DIR)/tests
	$(if $(ECO_CHECKS),$(MAKE) $(ECO_CHECKS))
