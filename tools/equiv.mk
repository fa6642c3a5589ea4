EQUIV_TOOL ?= eqcheck

# base revision: the placed netlist (scan swapped and stitched) against the RTL.
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
EQUIV_RUN = $(realpath $(LEVEL_DIR))/equiv_run
EQUIV_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib \
        $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)))

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

.PHONY: equivalence

equivalence: $(LEVEL_DIR)/equiv_run/equiv/passed

# the job holds scan_en and test_mode at 0, the functional mode, and takes the
# scan outputs off both sides; an x of the reference stays an x (no golden_x)
$(LEVEL_DIR)/equiv_run/equiv/passed: $(LEVEL_DIR)/netlist/6_detail_place.v $(RTL_FILES) tools/eco_equiv.yaml
	rm -rf $(LEVEL_DIR)/equiv_run
	mkdir -p $(LEVEL_DIR)/equiv_run/equiv
	cp -r $(SYNTH_DIR) $(EQUIV_RUN)/synth
	$(SYNTH_TOOL) ref --top ssw_engine $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIV_RUN)/equiv/ref.v --findings $(EQUIV_RUN)/equiv/findings.txt \
	    $(sort $(RTL_FILES)) > $(EQUIV_RUN)/equiv/ref.log 2>&1
	sed -e '/^module ssw_engine (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(LEVEL_DIR)/netlist/6_detail_place.v > $(EQUIV_RUN)/equiv/net.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/eco_equiv.yaml > $(EQUIV_RUN)/equiv/job.yaml
	cd $(EQUIV_RUN) && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1 \
	    || { tail -20 equiv/equiv.log; exit 1; }
	touch $@
