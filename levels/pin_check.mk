# pin places against a reference floorplan
# a level that keeps another level's pins sets FLOORPLAN_PIN_REFERENCE to that
# level's floorplan DEF and FLOORPLAN_TRACK_MOVE to the pin of its negative case
.PHONY: check-floorplan-pin-place-bad

# the check reads PIN_REFERENCE; it is kept from every other level, so that a
# value left in the shell never changes a release level's check
ifneq ($(origin FLOORPLAN_PIN_REFERENCE),undefined)
export PIN_REFERENCE := $(FLOORPLAN_PIN_REFERENCE)
else
unexport PIN_REFERENCE
endif

FLOORPLAN_TRACK_MOVE ?= pes_valid

# one track along the edge stays inside the pin's span and clear of macros,
# so the place item must be the only one to refuse it
check-floorplan-pin-place-bad: $(FLOW_OUT)/6_detail_place.def scripts/move_pin.py
	@test -n "$(FLOORPLAN_PIN_REFERENCE)" || { echo "level $(LEVEL) sets no FLOORPLAN_PIN_REFERENCE"; exit 1; }
	mkdir -p $(NEGATIVE)
	python3 scripts/move_pin.py --tracks 1 $< $(FLOORPLAN_TRACK_MOVE) $(NEGATIVE)/track_pin.def
	! DEF=$(NEGATIVE)/track_pin.def STAGE=placed $(FLOORPLAN_CHECK) > $(NEGATIVE)/check_floorplan_place.log 2>&1
	grep "^FAIL" $(NEGATIVE)/check_floorplan_place.log
	grep "^FAIL pin_places: 1 of " $(NEGATIVE)/check_floorplan_place.log | grep -qF ": $(FLOORPLAN_TRACK_MOVE) (box "
	test "$$(grep -c '^FAIL' $(NEGATIVE)/check_floorplan_place.log)" = 1
	@echo "check_floorplan refuses $(FLOORPLAN_TRACK_MOVE) one track from its reference place, by pin_places alone"
