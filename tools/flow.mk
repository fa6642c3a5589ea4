SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
VIEW_TOOL ?= openroad
GDS_TOOL ?= klayout
THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# a level with sources of its own names its synthesis folder; the others share
# release 1.0's, whatever a calling make exported
LEVEL_SYNTH_DIR ?= build/synth
SYNTH_DIR := $(LEVEL_SYNTH_DIR)
SYNTH_NETLIST := $(SYNTH_DIR)/ssw_engine.v
FLOW_OUT ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl

# the level's sources and defines from its design description, and its
# constraints in the order read
DESIGN ?= design.json
LEVEL_SDC ?= constraints/ssw_engine.sdc
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN) files)
RTL_DEFINES := $(shell python3 scripts/design_files.py $(DESIGN) defines)
SYNTH_FILES := $(RTL_FILES)
SYNTH_DEFINES := $(RTL_DEFINES)
FLOW_SDC := $(LEVEL_SDC)

export PLATFORM_DIR SRAM_DIR SRAM_MACROS THREADS SYNTH_DIR SYNTH_NETLIST FLOW_OUT FLOW_SETTINGS \
    SYNTH_FILES SYNTH_DEFINES FLOW_SDC

SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SETUP := $(FLOW_SETTINGS) flow/libraries.tcl flow/constraints.tcl tools/routed_repair.tcl $(SDC_FILES)

.PHONY: synth synth_by_module floorplan place cts route finish pictures

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(DESIGN)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

synth_by_module:
	@mkdir -p $(LEVEL_DIR)/synth_by_module
	SYNTH_BY_MODULE=1 SYNTH_DIR=$(LEVEL_DIR)/synth_by_module $(SYNTH_TOOL) tools/synth.tcl \
	    > $(LEVEL_DIR)/synth_by_module/synth.log 2>&1

# layout stages, each from the database of the one before
define layout_stage
$(FLOW_OUT)/$(1).odb $(FLOW_OUT)/$(1).def &: flow/$(1).tcl $(2) $(FLOW_SETUP)
	@mkdir -p $(FLOW_OUT)
	$(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(FLOW_OUT)/$(1).log flow/$(1).tcl > /dev/null
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_power,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,$(FLOW_OUT)/2_power.odb))
$(eval $(call layout_stage,4_global_place,$(FLOW_OUT)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,$(FLOW_OUT)/4_global_place.odb))
$(eval $(call layout_stage,6_detail_place,$(FLOW_OUT)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_cts,$(FLOW_OUT)/6_detail_place.odb))
$(eval $(call layout_stage,8_global_route,$(FLOW_OUT)/7_cts.odb))
$(eval $(call layout_stage,9_detail_route,$(FLOW_OUT)/8_global_route.odb))
$(eval $(call layout_stage,10_eco,$(FLOW_OUT)/9_detail_route.odb))
$(eval $(call layout_stage,11_finish,$(FLOW_OUT)/10_eco.odb))

floorplan: $(FLOW_OUT)/2_power.odb
place: $(FLOW_OUT)/6_detail_place.odb
cts: $(FLOW_OUT)/7_cts.odb
route: $(FLOW_OUT)/9_detail_route.odb
finish: $(FLOW_OUT)/final.def $(FLOW_OUT)/ssw_engine.gds

# final DEF, and the GDS with the cells' and macros' own layouts merged in
$(FLOW_OUT)/final.def: $(FLOW_OUT)/11_finish.odb
	@test -f $@

$(FLOW_OUT)/ssw_engine.gds: $(FLOW_OUT)/final.def flow/gds_merge.py
	$(GDS_TOOL) -zz -rd def_file=$(FLOW_OUT)/final.def -rd gds_file=$@ -r flow/gds_merge.py \
	    > $(FLOW_OUT)/gds_merge.log 2>&1

# pictures of the placed design
pictures: $(FLOW_OUT)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/6_detail_place.def \
	    PICTURE_PREFIX=$(FLOW_OUT)/6_detail_place \
	    $(VIEW_TOOL) -exit scripts/layout_pictures.tcl > $(FLOW_OUT)/pictures.log 2>&1
