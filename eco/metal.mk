# metal-only change on a spare base: the patch mapped onto spares, the
# connections changed, the changed nets routed with every other wire held,
# and their routes spliced into the base
SPARE_REACH ?= 600
# spares the mapping may not take, as --ignore PATTERN
SPARE_MAP_ARGS ?=
SPARE_MAP = python3 flow/spare_map.py --def $(2) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
    --liberty $(ECO_CELL_LIBRARY) --chains $(FLOW_OUT)/scan_chains.txt --cones $(1) $(3)

$(ECO_DIR)/edits.tcl $(ECO_DIR)/spare_map.json &: $(ECO_DIR)/cones.tcl $(ECO_START_DEF) flow/spare_map.py flow/eco_cones.py
	$(call SPARE_MAP,$(ECO_DIR)/cones.tcl,$(ECO_START_DEF),--reach $(SPARE_REACH) $(SPARE_MAP_ARGS) \
	    --edits $(ECO_DIR)/edits.tcl --report $(ECO_DIR)/spare_map.json) > $(ECO_DIR)/spare_map.log

$(ECO_DIR)/patched.def: flow/eco_metal_edit.tcl $(ECO_DIR)/edits.tcl $(ECO_START_DEF) $(FLOW_SETUP)
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_OUT=$(ECO_DIR) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(ECO_DIR)/eco_metal_edit.log flow/eco_metal_edit.tcl > /dev/null

# where the router is left with violations, the nets that they name and the
# signal nets whose wires pass within 1, 2 and 3 um of them are routed again
# with the change, up to three rounds; the clock nets stay held
$(ECO_DIR)/route/routed.def: $(ECO_DIR)/patched.def flow/eco_route_held.tcl flow/route_neighbours.py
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

$(ECO_DIR)/spliced.def: $(ECO_DIR)/route/routed.def flow/splice_routes.py
	python3 flow/splice_routes.py --patched $(ECO_DIR)/patched.def --routed $< \
	    --nets $(ECO_DIR)/route_nets.txt --out $@

$(ECO_DIR)/final.def $(ECO_DIR)/ssw_engine_eco.v &: $(ECO_DIR)/spliced.def flow/eco_metal_check.tcl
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

# the change timed after global route (a trial, not signed off): on the room
# mapping, and on a mapping that bars the room set, which shows whether the
# uniform grid alone carries the change
GRID_TRIAL := $(ECO_DIR)/grid_trial
ECO_TRIAL = ECO_OUT=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -exit -log $(1)/trial.log flow/eco_metal_trial.tcl > /dev/null
.PHONY: eco-trial eco-grid-trial

eco-trial: $(ECO_DIR)/trial.log
$(ECO_DIR)/trial.log: $(ECO_DIR)/patched.def flow/eco_metal_trial.tcl
	$(call ECO_TRIAL,$(ECO_DIR))
	grep "^worst slack" $@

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

# record of the change: masks altered (from the base and revision DEFs), nets
# rerouted, spares used and left, chain lengths, worst paths through the new logic
.PHONY: eco-record
eco-record: $(ECO_DIR)/change_record.txt
$(ECO_DIR)/masks_changed.txt: $(ECO_START_DEF) $(ECO_DIR)/final.def scripts/masks_changed.py
	python3 scripts/masks_changed.py $(ECO_START_DEF) $(ECO_DIR)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@ > /dev/null
$(ECO_DIR)/change_record.txt: $(ECO_DIR)/masks_changed.txt $(ECO_DIR)/spare_map.json $(ECO_DIR)/final.def \
    scripts/metal_change_record.py
	python3 scripts/metal_change_record.py --masks $(ECO_DIR)/masks_changed.txt --map $(ECO_DIR)/spare_map.json \
	    --setup $(ECO_DIR)/eco_new_setup.rpt --hold $(ECO_DIR)/eco_new_hold.rpt --out $@

# the record must fail for a room set short of 1.3 times the mapping's needs:
# the mapping's report with each room count cut to the kind's need
.PHONY: eco-record-bad
eco-record-bad: $(ECO_DIR)/masks_changed.txt $(ECO_DIR)/spare_map.json scripts/metal_change_record.py
	mkdir -p $(NEGATIVE)
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    [d['slots'].setdefault(k, {}).update(room=n) for k, n in d['needed'].items()]; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(ECO_DIR)/spare_map.json $(NEGATIVE)/short_room_map.json
	! python3 scripts/metal_change_record.py --masks $(ECO_DIR)/masks_changed.txt --map $(NEGATIVE)/short_room_map.json \
	    --setup $(ECO_DIR)/eco_new_setup.rpt --hold $(ECO_DIR)/eco_new_hold.rpt > $(NEGATIVE)/short_room_record.log 2>&1
	grep -q "FAIL (aoi21, .*flop, inv, nand2, nor2, oai21, xnor2)" $(NEGATIVE)/short_room_record.log
	@echo "the change record refuses a room set without 30% more of each kind than the mapping needs"
