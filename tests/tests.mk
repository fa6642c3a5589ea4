include tools/sim.mk

TESTS_OUT ?= $(or $(LEVEL_DIR),build)/tests
FINAL_DEF ?= $(or $(FLOW_OUT),build/flow)/final.def
SCAN_CHAINS ?= $(dir $(FINAL_DEF))scan_chains.txt
FINAL_NETLIST := $(TESTS_OUT)/ssw_engine_final.v
BROKEN_CHAIN ?= 3

.PHONY: netlist xstate xstate-bad scan-flush scan-flush-bad

# routed netlist without fill cells
netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL_DEF) scripts/write_netlist.tcl
	@mkdir -p $(TESTS_OUT)
	DEF=$(FINAL_DEF) NETLIST=$@.part openroad -exit -no_init scripts/write_netlist.tcl > $(TESTS_OUT)/netlist.log 2>&1
	mv $@.part $@

$(SCAN_CHAINS): $(FINAL_DEF)
	@test -f $@

# four-state run from X: no control output unknown after reset
xstate: $(TESTS_OUT)/xstate.log

$(TESTS_OUT)/xstate.log: $(FINAL_NETLIST) tests/cases/xstate_tb.sv
	$(call sim_netlist,xstate_tb,$(FINAL_NETLIST) tests/cases/xstate_tb.sv,) > $@.run 2>&1
	grep -q "^XSTATE PASS" $@.run
	mv $@.run $@

# the same run without a reset must find unknown outputs
xstate-bad: $(FINAL_NETLIST) tests/cases/xstate_tb.sv
	! $(call sim_netlist,xstate_tb,$(FINAL_NETLIST) tests/cases/xstate_tb.sv,+no_reset) \
	    > $(TESTS_OUT)/xstate_bad.log 2>&1
	grep -q "^XSTATE FAIL: cmd_ready unknown" $(TESTS_OUT)/xstate_bad.log

# shift through every chain, against the lengths that the layout stitched
scan-flush: $(TESTS_OUT)/scan_flush.log

chain_lengths = $$(awk '{count[$$1]++} END {for (chain in count) printf " +length%s=%d", chain, count[chain]}' $(SCAN_CHAINS))

$(TESTS_OUT)/scan_flush.log: $(FINAL_NETLIST) $(SCAN_CHAINS) tests/cases/scan_flush_tb.sv
	$(call sim_netlist,scan_flush_tb,$(FINAL_NETLIST) tests/cases/scan_flush_tb.sv,$(chain_lengths)) > $@.run 2>&1
	grep -q "^SCAN PASS" $@.run
	mv $@.run $@

# one chain in a copy of the netlist loses a flop, which the flush must find
scan-flush-bad: $(FINAL_NETLIST) $(SCAN_CHAINS) tests/cases/scan_flush_tb.sv scripts/skip_scan_flop.awk
	awk -v chain=$(BROKEN_CHAIN) -f scripts/skip_scan_flop.awk $(SCAN_CHAINS) $(FINAL_NETLIST) $(FINAL_NETLIST) \
	    > $(TESTS_OUT)/broken_chain.v
	! $(call sim_netlist,scan_flush_tb,$(TESTS_OUT)/broken_chain.v tests/cases/scan_flush_tb.sv,$(chain_lengths)) \
	    > $(TESTS_OUT)/scan_flush_bad.log 2>&1
	grep -q "^SCAN FAIL: chain $(BROKEN_CHAIN) has" $(TESTS_OUT)/scan_flush_bad.log
