# TEST-MODE ENTRY
# Every load of the key clears is timed from the test controllers' entry flops in the functional
# mode. A synthesized netlist is timed at the slow corner with ideal clocks. A routed database
# (.odb) is timed at the slow and the fast corner with SPEF_SLOW and SPEF_FAST.
TEST_ENTRY_DESIGN ?= $(OUT)/synth.v
TEST_ENTRY_OUT ?= build/checks/test_entry
SPEF_SLOW ?=
SPEF_FAST ?=

.PHONY: check-test-entry test-check-test-entry

test_entry_env = ENTRY_DESIGN=$(1) ENTRY_SPEF_SLOW=$(SPEF_SLOW) ENTRY_SPEF_FAST=$(SPEF_FAST)

# A design in the flow's folder is made by its stage; any other is read as it is. A session that
# ends without its verdict line has not run, and fails too.
test_entry_made = $(filter $(OUT)/%,$(1))

check-test-entry: $(call test_entry_made,$(TEST_ENTRY_DESIGN))
	@mkdir -p $(TEST_ENTRY_OUT)
	@echo "check-test-entry: $(TEST_ENTRY_DESIGN)"
	@env $(call test_entry_env,$(TEST_ENTRY_DESIGN)) $(OPENROAD) scripts/check_test_entry.tcl \
	  > $(TEST_ENTRY_OUT)/check.log 2>&1; status=$$?; \
	grep -E "^[a-z_]+ +(PASS|FAIL|REPORT) |^TEST ENTRY |^Error" $(TEST_ENTRY_OUT)/check.log || tail -n 5 $(TEST_ENTRY_OUT)/check.log; \
	if ! grep -q "^TEST ENTRY PASS" $(TEST_ENTRY_OUT)/check.log; then \
	  grep -q "^TEST ENTRY FAIL" $(TEST_ENTRY_OUT)/check.log || echo "TEST ENTRY FAIL: the check did not finish (see $(TEST_ENTRY_OUT)/check.log)"; \
	  status=1; \
	fi; \
	exit $$status

# BAD CASE
# The synthesized netlist with the core clear's gate on the test_mode pin in place of the
# synchronizer's output. The check must fail the core clear's sources and pass the fabric
# clear's timing.
TEST_ENTRY_CASE_NETLIST ?= $(OUT)/synth.v
TEST_ENTRY_CASES_OUT ?= $(TEST_ENTRY_OUT)/cases

test-check-test-entry: $(call test_entry_made,$(TEST_ENTRY_CASE_NETLIST))
	@mkdir -p $(TEST_ENTRY_CASES_OUT)
	@env CASE_NETLIST=$(TEST_ENTRY_CASE_NETLIST) CASE_OUT=$(TEST_ENTRY_CASES_OUT)/port_clear.v \
	  $(OPENROAD) tests/cases/test_entry_port_clear.tcl > $(TEST_ENTRY_CASES_OUT)/port_clear.case.log 2>&1 \
	  || { tail -n 5 $(TEST_ENTRY_CASES_OUT)/port_clear.case.log; exit 1; }
	@log=$(TEST_ENTRY_CASES_OUT)/port_clear.log; \
	env $(call test_entry_env,$(TEST_ENTRY_CASES_OUT)/port_clear.v) $(OPENROAD) scripts/check_test_entry.tcl > $$log 2>&1; result=$$?; \
	if [ $$result -eq 0 ]; then echo "test-check-test-entry: the check passed the clear from the test_mode pin (see $$log)"; exit 1; fi; \
	grep -E "^key_clear_core +FAIL +sources: .*port test_mode" $$log \
	  && grep -E "^key_clear_fabric +PASS +slow setup: " $$log \
	  && grep -E "^TEST ENTRY FAIL: key_clear_core sources" $$log | grep -v key_clear_fabric \
	  || { tail -n 5 $$log; echo "test-check-test-entry: not the expected failure (see $$log)"; exit 1; }; \
	echo "test-check-test-entry: the check failed the clear from the test_mode pin, as it must"
