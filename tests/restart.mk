RESTART_DIR := $(BUILD)/b_bench
RESTART_SRC := $(BUILD)/b/src
RESTART_RTL := $(patsubst rtl/%,$(RESTART_SRC)/rtl/%,$(filter-out rtl/ssw_scheduler.v,$(wildcard rtl/*.v)))
RESTART_SCHEDULER ?= $(RESTART_SRC)/rtl/ssw_scheduler.v
# the scheduler without the run term at the pair valid
RESTART_UNMENDED := $(RESTART_DIR)/unmended
RESTART_RELEASE_SCHEDULER ?= $(RESTART_UNMENDED)/rtl/ssw_scheduler.v

# the cases that a scheduler without the run term gets wrong under the rule
RESTART_RELEASE_WRONG := 'offset 1 stop 4 pair armed' 'offset 1 stop 5 pair armed' 'offset 2 stop 4 pair armed' \
    'offset 1 stop 4 pair skipped' 'offset 1 stop 5 pair skipped' 'offset 2 stop 4 pair skipped'

.PHONY: restart-src restart-locked-bench restart-bench-bad restart-assert restart-assert-bad

restart-src:
	$(MAKE) --no-print-directory LEVEL=ssw_engine_b eco-src
	rm -rf $(RESTART_UNMENDED) && mkdir -p $(RESTART_UNMENDED) && cp -r rtl hc $(RESTART_UNMENDED)/
	patch --fuzz=0 -p1 -d $(RESTART_UNMENDED) < tests/unmended/restart.patch > $(RESTART_UNMENDED)/patch.log
	! grep -i fuzz $(RESTART_UNMENDED)/patch.log

# the released testbench and model, unpatched, on revision B's RTL, every run
# of the level's bench
RESTART_LOCKED_DIR := $(RESTART_DIR)/locked

restart-locked-bench: restart-src
	rm -rf $(RESTART_LOCKED_DIR)
	mkdir -p $(RESTART_LOCKED_DIR)/runs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' eco/b_design.json \
	    > $(RESTART_LOCKED_DIR)/runs.txt
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    $(call sim_rtl,ssw_tb,$(SIM_SRAM_MODELS) $(RESTART_RTL) $(RESTART_SCHEDULER) model/ssw_model.sv tb/ssw_tb.sv,1,$$arguments) \
	        > $(RESTART_LOCKED_DIR)/runs/$$name.log 2>&1; \
	    echo "exit $$?" >> $(RESTART_LOCKED_DIR)/runs/$$name.log; \
	done < $(RESTART_LOCKED_DIR)/runs.txt
	@failed=0; runs=0; \
	for log in $(RESTART_LOCKED_DIR)/runs/*.log; do \
	    runs=$$((runs + 1)); \
	    if grep -q '^exit 0$$' $$log && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "pass $$(basename $$log .log)"; \
	    else \
	        echo "FAIL $$(basename $$log .log): $$(grep '^BENCH FAIL\|^exit' $$log | tr '\n' ' ')"; failed=$$((failed + 1)); \
	    fi; \
	done > $(RESTART_LOCKED_DIR)/summary.log; \
	cat $(RESTART_LOCKED_DIR)/summary.log; \
	test $$runs -eq $$(wc -l < $(RESTART_LOCKED_DIR)/runs.txt) || { echo "RESTART LOCKED BENCH FAIL: $$runs logs"; exit 1; }; \
	if [ $$failed -ne 0 ]; then echo "RESTART LOCKED BENCH FAIL: $$failed of $$runs runs failed"; exit 1; fi; \
	echo "RESTART LOCKED BENCH PASS: $$runs of $$runs runs of the released testbench pass on revision B's RTL"

# the restart cases on the scheduler without the run term must fail at
# exactly the cases that it gets wrong, and pass the others
RESTART_BAD_DIR := $(RESTART_DIR)/negative/bench
RESTART_BAD_LOG := $(RESTART_BAD_DIR)/map.log

restart-bench-bad: restart-src
	rm -rf $(RESTART_BAD_DIR)
	mkdir -p $(RESTART_BAD_DIR)
	$(call sim_rtl,ssw_tb,$(SIM_SRAM_MODELS) $(RESTART_RTL) $(RESTART_RELEASE_SCHEDULER) \
	    $(RESTART_SRC)/model/ssw_model.sv $(RESTART_SRC)/tb/ssw_tb.sv,1,+test=map) > $(RESTART_BAD_LOG) 2>&1 || true
	grep -q '^BENCH FAIL' $(RESTART_BAD_LOG)
	test "$$(grep -c '^RESTART offset [1-7] stop [4-6] pair \(armed\|skipped\): ' $(RESTART_BAD_LOG))" = 42
	grep -q '^FIGURE restart_offsets 6$$' $(RESTART_BAD_LOG)
	printf '%s\n' $(RESTART_RELEASE_WRONG) | sort > $(RESTART_BAD_DIR)/expected.txt
	sed -n 's/^RESTART \(.*\): MISMATCH .*/\1/p' $(RESTART_BAD_LOG) | sort > $(RESTART_BAD_DIR)/mismatched.txt
	diff $(RESTART_BAD_DIR)/expected.txt $(RESTART_BAD_DIR)/mismatched.txt
	grep '^RESTART .*: MISMATCH' $(RESTART_BAD_LOG)
	@echo "the restart cases fail the scheduler without the run term at exactly its $$(wc -l < $(RESTART_BAD_DIR)/expected.txt) wrong cases of 42"

# the scheduler's stop_length assertion: quiet on a stop of run of 3 cycles,
# firing on one of 2
RESTART_ASSERT_DIR := $(RESTART_DIR)/assert

restart-assert: restart-src
	mkdir -p $(RESTART_ASSERT_DIR)
	$(call sim_rtl,restart_stop_tb,$(RESTART_SCHEDULER) tests/restart_stop_tb.sv,1,+stop=3) > $(RESTART_ASSERT_DIR)/stop_3.log 2>&1
	grep -q '^STOP LENGTH END: run stopped for 3 cycles$$' $(RESTART_ASSERT_DIR)/stop_3.log
	! grep -q 'stop_length' $(RESTART_ASSERT_DIR)/stop_3.log
	@echo "the scheduler takes a stop of run of 3 cycles"

restart-assert-bad: restart-assert
	! $(call sim_rtl,restart_stop_tb,$(RESTART_SCHEDULER) tests/restart_stop_tb.sv,1,+stop=2) > $(RESTART_ASSERT_DIR)/stop_2.log 2>&1
	grep -q 'dut\.stop_length' $(RESTART_ASSERT_DIR)/stop_2.log
	@echo "stop_length flags a stop of run of 2 cycles"
