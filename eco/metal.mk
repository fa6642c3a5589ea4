# metal-only change on a spare base: the patch mapped onto spares, the
# connections changed, the changed nets routed with every other wire held,
# their routes spliced into the base, and antenna faults mended with spare
# diodes
SPARE_REACH ?= 600
# spares the mapping may not take, as --ignore PATTERN
SPARE_MAP_ARGS ?=
SPARE_MAP = python3 flow/spare_map.py --def $(2) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
    --liberty $(ECO_CELL_LIBRARY) --chains $(ECO_CHAINS) --cones $(1) $(3)

$(ECO_DIR)/edits.tcl $(ECO_DIR)/spare_map.json &: $(ECO_DIR)/cones.tcl $(ECO_START_DEF) flow/spare_map.py flow/eco_cones.py
	$(call SPARE_MAP,$(ECO_DIR)/cones.tcl,$(ECO_START_DEF),--reach $(SPARE_REACH) $(SPARE_MAP_ARGS) \
	    --edits $(ECO_DIR)/edits.tcl --report $(ECO_DIR)/spare_map.json) > $(ECO_DIR)/spare_map.log

$(ECO_DIR)/patched.def: flow/eco_metal_edit.tcl $(ECO_DIR)/edits.tcl $(ECO_START_DEF) $(FLOW_SETUP)
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_OUT=$(ECO_DIR) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_DIR)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null

# where the router is left with violations, the nets that they name and the
# signal nets whose wires pass within 1, 2 and 3 um of them are routed again
# with the change, up to three rounds; the clock nets stay held
$(ECO_DIR)/route/routed.def: $(ECO_DIR)/patched.def flow/eco_route_held.tcl tools/route_held_detail.tcl \
    flow/route_neighbours.py
	cp $(ECO_DIR)/edits.tcl.nets $(ECO_DIR)/route_nets.txt
	rm -f $(ECO_DIR)/eco_route_held_*.log
	for round in 1 2 3 4; do \
	    ROUTE_DEF=$< ROUTE_NETS=$(ECO_DIR)/route_nets.txt ROUTE_OUT=$(ECO_DIR)/route \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_DIR)/eco_route_held_$$round.log \
	        flow/eco_route_held.tcl > /dev/null || exit 1; \
	    test $$round -lt 4 || break; \
	    python3 flow/route_neighbours.py $(ECO_DIR)/route/route_drc.rpt $(ECO_DIR)/route_nets.txt \
	        --def $< --window $$round || break; \
	done
	! grep -q "violation type" $(ECO_DIR)/route/route_drc.rpt

$(ECO_DIR)/route/spliced.def: $(ECO_DIR)/route/routed.def flow/splice_routes.py
	python3 flow/splice_routes.py --patched $(ECO_DIR)/patched.def --routed $< \
	    --nets $(ECO_DIR)/route_nets.txt --out $@

# antenna faults that the held route leaves on the changed nets: each failing
# net takes the free spare diode nearest its worst pin, by wiring only, and is
# routed again with every other wire held. The stage stops on a net without a
# free diode within ANTENNA_REACH um or still failing after its diode. With no
# fault the spliced DEF passes unchanged.
# arguments: spliced DEF, changed nets, work folder, result, reach
ANTENNA_REACH ?= 150
ANTENNA_CHECK = mkdir -p $(3) && ANTENNA_DEF=$(1) ANTENNA_NETS=$(2) ANTENNA_SHOW=$(4) ANTENNA_OUT=$(3) \
    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(3)/check.log flow/eco_antenna_check.tcl > /dev/null
ANTENNA_DIODES = python3 flow/eco_antenna_diodes.py $(1) > $(2); status=$$?; cat $(2); test $$status -eq 0
ANTENNA_STEP = \
	rm -rf $(3) $(4) && mkdir -p $(3) && \
	$(call ANTENNA_CHECK,$(1),$(2),$(3)/before,/dev/null) && \
	{ $(call ANTENNA_DIODES,--report $(3)/before/antennas.rpt --def $(1) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --nets $(2) --reach $(5) --edits $(3)/edits.tcl,$(3)/diodes.log); } && \
	if test ! -e $(3)/edits.tcl; then cp $(1) $(4); else \
	    ECO_START_DEF=$(1) ECO_EDITS=$(3)/edits.tcl ECO_OUT=$(3) \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(3)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null && \
	    cp $(3)/edits.tcl.nets $(3)/route_nets.txt && \
	    ROUTE_DEF=$(3)/patched.def ROUTE_NETS=$(3)/route_nets.txt ROUTE_OUT=$(3)/route \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(3)/eco_route_held.log flow/eco_route_held.tcl > /dev/null && \
	    ! grep -q "violation type" $(3)/route/route_drc.rpt && \
	    python3 flow/splice_routes.py --patched $(3)/patched.def --routed $(3)/route/routed.def \
	        --nets $(3)/route_nets.txt --out $(3)/spliced.def && \
	    cat $(2) $(3)/route_nets.txt > $(3)/after_nets.txt && \
	    $(call ANTENNA_CHECK,$(3)/spliced.def,$(3)/after_nets.txt,$(3)/after,$(3)/route_nets.txt) && \
	    { $(call ANTENNA_DIODES,--report $(3)/after/antennas.rpt --before $(3)/before/antennas.rpt,$(3)/after.log); } && \
	    cp $(3)/spliced.def $(4); fi

$(ECO_DIR)/spliced.def: $(ECO_DIR)/route/spliced.def flow/eco_antenna_check.tcl flow/eco_antenna_diodes.py \
    flow/eco_metal_edit.tcl flow/eco_route_held.tcl tools/route_held_detail.tcl
	$(call ANTENNA_STEP,$<,$(ECO_DIR)/route_nets.txt,$(ECO_DIR)/antenna,$@,$(ANTENNA_REACH))

# paths of the change are those through every spare (spares), or on a base
# that an earlier change has already edited, through the cells that this
# change's edits connect (edits)
ECO_NEW_PATHS ?= spares

$(ECO_DIR)/final.def $(ECO_DIR)/ssw_engine_eco.v &: $(ECO_DIR)/spliced.def flow/eco_metal_check.tcl
	$(if $(filter edits,$(ECO_NEW_PATHS)),ECO_NEW_CELL_EDITS=$(ECO_DIR)/edits.tcl) \
	ECO_OUT=$(ECO_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_DIR)/eco_metal_check.log \
	    flow/eco_metal_check.tcl > /dev/null
	cp $(ECO_DIR)/edits.tcl.chains $(ECO_DIR)/scan_chains.txt

# the mapper must refuse a patch that needs more spares than are in reach,
# and write no edits; on the placed base with a reach of 40 um
.PHONY: eco-map-bad
eco-map-bad: $(ECO_NETLIST) $(FLOW_OUT)/6_detail_place.def flow/spare_map.py
	mkdir -p $(NEGATIVE)
	rm -f $(NEGATIVE)/edits.tcl
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --def $(FLOW_OUT)/6_detail_place.def \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(ECO_CELL_LIBRARY) \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $(NEGATIVE)/cones_placed.tcl > /dev/null
	! $(call SPARE_MAP,$(NEGATIVE)/cones_placed.tcl,$(FLOW_OUT)/6_detail_place.def,--reach 40 \
	    --edits $(NEGATIVE)/edits.tcl --report $(NEGATIVE)/spare_map.json) > $(NEGATIVE)/spare_map.log 2>&1
	grep -q "^refused: .* needs .* spares, .* within 40 um" $(NEGATIVE)/spare_map.log
	test ! -e $(NEGATIVE)/edits.tcl
	@echo "the spare mapper refuses a patch with too few spares in reach: $$(grep -c '^refused' $(NEGATIVE)/spare_map.log) kinds short"

# the diode step on faults of its own (a trial, not signed off), two long
# nets on the routed base: a new net from a spare inverter in the south row of
# groups to a spare NAND input about 800 um north of it, and the net of the
# input smp_data[0] given a spare NAND input about 850 um from its pin, where
# the port brings no diffusion. They are routed once with the router's own
# antenna cure left out, as OpenROAD's detailed router has none, so that the
# faults stand, and then taken through the step. The stage's own held route
# (ANTENNA_TRIAL_ROUTE=flow/eco_route_held.tcl) mends both with metal bridges,
# and the trial then stops on finding no fault.
ANTENNA_TRIAL := $(ECO_DIR)/antenna_trial
ANTENNA_TRIAL_ROUTE ?= tools/route_held_uncured.tcl
ANTENNA_TRIAL_EDITS := 'eco_net_create {antenna_trial}' 'eco_connect {spare_g001_inv_0} Y {antenna_trial}' \
    'eco_disconnect {spare_g042_nand2_0} A' 'eco_connect {spare_g042_nand2_0} A {antenna_trial}' \
    'eco_disconnect {spare_g023_nand2_0} A' 'eco_connect {spare_g023_nand2_0} A {smp_data[0]}'
.PHONY: eco-antenna-trial eco-antenna-bad

eco-antenna-trial: $(ANTENNA_TRIAL)/trial.log
$(ANTENNA_TRIAL)/edits.tcl: $(ECO_START_DEF)
	mkdir -p $(ANTENNA_TRIAL)
	printf '%s\n' $(ANTENNA_TRIAL_EDITS) > $@
	python3 -c "import sys; sys.path.insert(0, 'flow'); from eco_cones import read_def; \
	    nets = read_def(sys.argv[1])[1]; print('antenna_trial'); print('smp_data[0]'); \
	    [print(net) for net, pins in nets.items() if {(load, 'A') for load in sys.argv[2:]} & set(pins)]" \
	    $(ECO_START_DEF) spare_g042_nand2_0 spare_g023_nand2_0 > $@.nets
	test $$(wc -l < $@.nets) -eq 4
$(ANTENNA_TRIAL)/patched.def: $(ANTENNA_TRIAL)/edits.tcl flow/eco_metal_edit.tcl $(ECO_START_DEF) $(FLOW_SETUP)
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$< ECO_OUT=$(ANTENNA_TRIAL) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ANTENNA_TRIAL)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null
$(ANTENNA_TRIAL)/route/spliced.def: $(ANTENNA_TRIAL)/patched.def $(ANTENNA_TRIAL_ROUTE) flow/eco_route_held.tcl \
    tools/route_held_detail.tcl flow/splice_routes.py
	cp $(ANTENNA_TRIAL)/edits.tcl.nets $(ANTENNA_TRIAL)/route_nets.txt
	ROUTE_DEF=$< ROUTE_NETS=$(ANTENNA_TRIAL)/route_nets.txt ROUTE_OUT=$(ANTENNA_TRIAL)/route \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ANTENNA_TRIAL)/eco_route_held.log $(ANTENNA_TRIAL_ROUTE) > /dev/null
	! grep -q "violation type" $(ANTENNA_TRIAL)/route/route_drc.rpt
	python3 flow/splice_routes.py --patched $< --routed $(ANTENNA_TRIAL)/route/routed.def \
	    --nets $(ANTENNA_TRIAL)/route_nets.txt --out $@
$(ANTENNA_TRIAL)/trial.log: $(ANTENNA_TRIAL)/route/spliced.def flow/eco_antenna_check.tcl flow/eco_antenna_diodes.py \
    flow/eco_metal_edit.tcl flow/eco_route_held.tcl tools/route_held_detail.tcl
	$(call ANTENNA_STEP,$<,$(ANTENNA_TRIAL)/route_nets.txt,$(ANTENNA_TRIAL)/antenna,$(ANTENNA_TRIAL)/spliced.def,$(ANTENNA_REACH))
	grep -q "^antenna: [1-9][0-9]* nets failing, [1-9][0-9]* diodes connected" $(ANTENNA_TRIAL)/antenna/diodes.log
	grep -q "^antenna: 0 faults after" $(ANTENNA_TRIAL)/antenna/after.log
	cat $(ANTENNA_TRIAL)/antenna/diodes.log $(ANTENNA_TRIAL)/antenna/after.log > $@

# the diode step must stop the stage on the trial's faults with a reach of
# 5 um, and write no edits; and its second check must refuse a net that
# still fails
eco-antenna-bad: $(ANTENNA_TRIAL)/route/spliced.def flow/eco_antenna_check.tcl flow/eco_antenna_diodes.py
	mkdir -p $(NEGATIVE)
	! ( $(call ANTENNA_STEP,$<,$(ANTENNA_TRIAL)/route_nets.txt,$(NEGATIVE)/antenna,$(NEGATIVE)/antenna_spliced.def,5) ) \
	    > $(NEGATIVE)/antenna.log 2>&1
	grep -q "^antenna: [1-9][0-9]* nets failing, [1-9][0-9]* without a free diode within 5 um" $(NEGATIVE)/antenna/diodes.log
	test ! -e $(NEGATIVE)/antenna/edits.tcl -a ! -e $(NEGATIVE)/antenna_spliced.def
	! python3 flow/eco_antenna_diodes.py --report $(NEGATIVE)/antenna/before/antennas.rpt \
	    --before $(NEGATIVE)/antenna/before/antennas.rpt > $(NEGATIVE)/antenna_after.log 2>&1
	grep -q "^antenna: [1-9][0-9]* nets still failing after their diodes" $(NEGATIVE)/antenna_after.log
	@echo "the diode step refuses a fault without a free diode within 5 um ($$(grep -c '^refused' $(NEGATIVE)/antenna/diodes.log) nets), and a net still failing after its diode"

# the change timed after global route (a trial, not signed off): on the room
# mapping, and on a mapping that bars the room set, which shows whether the
# uniform grid alone carries the change
GRID_TRIAL := $(ECO_DIR)/grid_trial
ECO_TRIAL = ECO_OUT=$(1) ECO_TRIAL_REGISTERS='$(ECO_REGISTERS)' $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(1)/trial.log flow/eco_metal_trial.tcl > /dev/null
.PHONY: eco-trial eco-grid-trial

eco-trial: $(ECO_DIR)/trial.log
$(ECO_DIR)/trial.log: $(ECO_DIR)/patched.def flow/eco_metal_trial.tcl
	$(call ECO_TRIAL,$(ECO_DIR))
	grep "^worst slack" $@
	grep -H "slack (" $(ECO_DIR)/trial_changed_setup.rpt $(ECO_DIR)/trial_changed_hold.rpt

eco-grid-trial: $(GRID_TRIAL)/trial.log
$(GRID_TRIAL)/edits.tcl: $(ECO_DIR)/cones.tcl $(ECO_START_DEF) flow/spare_map.py flow/eco_cones.py
	mkdir -p $(GRID_TRIAL)
	$(call SPARE_MAP,$(ECO_DIR)/cones.tcl,$(ECO_START_DEF),--reach $(SPARE_REACH) --ignore 'spare_room_.*' \
	    --edits $@ --report $(GRID_TRIAL)/spare_map.json) > $(GRID_TRIAL)/spare_map.log
$(GRID_TRIAL)/patched.def: flow/eco_metal_edit.tcl $(GRID_TRIAL)/edits.tcl $(ECO_START_DEF) $(FLOW_SETUP)
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(GRID_TRIAL)/edits.tcl ECO_OUT=$(GRID_TRIAL) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(GRID_TRIAL)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null
$(GRID_TRIAL)/trial.log: $(GRID_TRIAL)/patched.def flow/eco_metal_trial.tcl
	$(call ECO_TRIAL,$(GRID_TRIAL))
	grep "^worst slack" $@
	grep -H "slack (" $(GRID_TRIAL)/trial_changed_setup.rpt $(GRID_TRIAL)/trial_changed_hold.rpt

# the change mapped onto the head-skew room alone, the grid's spares barred,
# and timed after global route (a trial, not signed off): whether the room set
# beside the scheduler carries the change as well as the nearest spares do
ROOM_TRIAL := $(ECO_DIR)/room_trial
.PHONY: eco-room-trial
eco-room-trial: $(ROOM_TRIAL)/trial.log
$(ROOM_TRIAL)/edits.tcl: $(ECO_DIR)/cones.tcl $(ECO_START_DEF) flow/spare_map.py flow/eco_cones.py
	mkdir -p $(ROOM_TRIAL)
	$(call SPARE_MAP,$(ECO_DIR)/cones.tcl,$(ECO_START_DEF),--reach $(SPARE_REACH) $(SPARE_MAP_ARGS) \
	    --ignore 'spare_g[0-9]+_.*' --edits $@ --report $(ROOM_TRIAL)/spare_map.json) > $(ROOM_TRIAL)/spare_map.log
$(ROOM_TRIAL)/patched.def: flow/eco_metal_edit.tcl $(ROOM_TRIAL)/edits.tcl $(ECO_START_DEF) $(FLOW_SETUP)
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ROOM_TRIAL)/edits.tcl ECO_OUT=$(ROOM_TRIAL) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ROOM_TRIAL)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null
$(ROOM_TRIAL)/trial.log: $(ROOM_TRIAL)/patched.def flow/eco_metal_trial.tcl
	$(call ECO_TRIAL,$(ROOM_TRIAL))
	grep "^worst slack" $@
	grep -H "slack (" $(ROOM_TRIAL)/trial_changed_setup.rpt $(ROOM_TRIAL)/trial_changed_hold.rpt

# record of the change: masks altered (from the base and revision DEFs), nets
# rerouted, spares used and left, chain lengths, worst paths through the new logic
.PHONY: eco-record
eco-record: $(ECO_DIR)/change_record.txt
$(ECO_DIR)/masks_changed.txt: $(ECO_START_DEF) $(ECO_DIR)/final.def scripts/masks_changed.py
	python3 scripts/masks_changed.py $(ECO_START_DEF) $(ECO_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@ > /dev/null
# a small change's record also lists each changed net with its antenna result
ECO_RECORD_NETS ?=
RECORD_NET_ARGS = $(if $(ECO_RECORD_NETS),--nets $(ECO_DIR)/route_nets.txt \
    --antenna $(ECO_DIR)/antenna/before/antennas.rpt --diodes $(ECO_DIR)/antenna/diodes.log)

$(ECO_DIR)/change_record.txt: $(ECO_DIR)/masks_changed.txt $(ECO_DIR)/spare_map.json $(ECO_DIR)/final.def \
    scripts/metal_change_record.py
	python3 scripts/metal_change_record.py --masks $(ECO_DIR)/masks_changed.txt --map $(ECO_DIR)/spare_map.json \
	    --setup $(ECO_DIR)/eco_new_setup.rpt --hold $(ECO_DIR)/eco_new_hold.rpt $(RECORD_NET_ARGS) --out $@

# the record must fail for a room set short of 1.3 times the mapping's needs:
# the mapping's report with each room count cut to the kind's need, which
# fails every kind that the mapping needs
ECO_RECORD_SHORT_KINDS ?= aoi21, .*flop, inv, nand2, nor2, oai21, xnor2
.PHONY: eco-record-bad
eco-record-bad: $(ECO_DIR)/masks_changed.txt $(ECO_DIR)/spare_map.json scripts/metal_change_record.py
	mkdir -p $(NEGATIVE)
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    [d['slots'].setdefault(k, {}).update(room=n) for k, n in d['needed'].items()]; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(ECO_DIR)/spare_map.json $(NEGATIVE)/short_room_map.json
	! python3 scripts/metal_change_record.py --masks $(ECO_DIR)/masks_changed.txt --map $(NEGATIVE)/short_room_map.json \
	    --setup $(ECO_DIR)/eco_new_setup.rpt --hold $(ECO_DIR)/eco_new_hold.rpt > $(NEGATIVE)/short_room_record.log 2>&1
	grep -q "FAIL ($(ECO_RECORD_SHORT_KINDS))" $(NEGATIVE)/short_room_record.log
	@echo "the change record refuses a room set without 30% more of each kind than the mapping needs"
