EQUIV_TOOL ?= eqcheck

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real revision folder with its inputs one below.
ECO_EQUIV_RUN = $(realpath $(ECO_DIR))
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib \
        $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)))

eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)
ECO_LIBERTY_LIST = $(subst $(eco_space),$(eco_comma)$(eco_space),$(strip $(foreach lib,$(ECO_LIBERTY),'$(lib)')))

.PHONY: eco-equiv

eco-equiv: $(ECO_DIR)/equiv/passed

# reference from the patched RTL, and the routed netlist without the scan
# outputs, which the RTL ties low. The job holds scan_en and test_mode at 0,
# the functional mode; an x of the reference stays an x (no golden_x).
$(ECO_DIR)/equiv/passed: $(ECO_DIR)/ssw_engine_eco.v $(ECO_SRC)/.patched tools/eco_equiv.yaml
	rm -rf $(ECO_DIR)/equiv
	mkdir -p $(ECO_DIR)/equiv
	cd $(ECO_SRC) && $(SYNTH_TOOL) ref --top ssw_engine $(foreach lib,$(ECO_LIBERTY),--lib $(lib)) \
	    --remove-port scan_out -o $(ECO_EQUIV_RUN)/equiv/ref.v --findings $(ECO_EQUIV_RUN)/equiv/findings.txt \
	    $(abspath $(sort $(addprefix $(ECO_SRC)/,$(RTL_FILES)))) > $(ECO_EQUIV_RUN)/equiv/ref.log 2>&1
	sed -e '/^module ssw_engine (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(ECO_DIR)/ssw_engine_eco.v > $(ECO_DIR)/equiv/net.v
	sed -e "s|@LIBERTY@|$(ECO_LIBERTY_LIST)|" tools/eco_equiv.yaml \
	    > $(ECO_DIR)/equiv/job.yaml
	cd $(ECO_EQUIV_RUN) && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1 \
	    || { tail -20 equiv/equiv.log; exit 1; }
	touch $@
