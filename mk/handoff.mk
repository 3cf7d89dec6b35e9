# HAND-OFF VIEWS AGAINST THE LAYOUT
# One revision's views against its final database and its sign-off parasitics: each Liberty
# corner against the flat timing of that corner, then the LEF. A corner's flat session writes
# what its view's session reads, so each corner runs as a pair. The corners run side by side
# on one thread each, and the LEF's session after them.
HANDOFF_VIEWS ?= $(HANDOFF)/base
HANDOFF_ODB ?= $(OUT)/final.odb
HANDOFF_PARASITICS ?= $(SIGNOFF_PARASITICS)
HANDOFF_CHECK_OUT ?= build/checks/handoff/$(notdir $(HANDOFF_VIEWS))
HANDOFF_CORNERS ?= slow typ fast
STA ?= sta -no_init -no_splash -exit

.PHONY: check-handoff test-check-handoff

handoff_env = DESIGN=$(DESIGN) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/$(1)

# One corner: the flat session, then the view's, each with a log of its own
define handoff_corner
mkdir -p $(HANDOFF_CHECK_OUT)/$(1); \
env $(call handoff_env,$(1)) HANDOFF_PART=flat HANDOFF_CORNER=$(1) $(OPENROAD) -threads 1 scripts/check_handoff.tcl \
  > $(HANDOFF_CHECK_OUT)/$(1)/flat.log 2>&1 \
  && env $(call handoff_env,$(1)) HANDOFF_PART=view HANDOFF_CORNER=$(1) $(STA) scripts/check_handoff.tcl \
  > $(HANDOFF_CHECK_OUT)/$(1)/view.log 2>&1
endef

# Every session runs before the target fails. A session that ends without its verdict line
# has not run, and fails too.
check-handoff:
	@mkdir -p $(HANDOFF_CHECK_OUT)/lef
	@echo "check-handoff: $(HANDOFF_VIEWS) against $(HANDOFF_ODB) and $(HANDOFF_PARASITICS)"
	@status=0; \
	rm -f $(HANDOFF_CHECK_OUT)/lef/lef.log $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_OUT)/$(corner)/*.log); \
	$(foreach corner,$(HANDOFF_CORNERS),( $(call handoff_corner,$(corner)) ) & ) \
	wait; \
	env $(call handoff_env,lef) HANDOFF_PART=lef $(OPENROAD) -threads 1 scripts/check_handoff.tcl \
	  > $(HANDOFF_CHECK_OUT)/lef/lef.log 2>&1 || status=1; \
	for log in $(HANDOFF_CHECK_OUT)/lef/lef.log $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_OUT)/$(corner)/flat.log \
	  $(HANDOFF_CHECK_OUT)/$(corner)/view.log); do \
	  if [ ! -f $$log ]; then echo "check-handoff: $$log missing, its session did not run"; status=1; continue; fi; \
	  grep -E "^[a-z_0-9]+ +(PASS|FAIL|REPORT) |^HANDOFF |^Error|FLOW FAIL" $$log || { tail -n 5 $$log; status=1; }; \
	  grep -q "^HANDOFF PASS" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-handoff: PASS"; else echo "check-handoff: FAIL"; fi; \
	exit $$status

# BAD CASES
# A Liberty view with one setup value moved by 50 ps and a LEF with one pin moved by 0.48 um,
# each made from the real view. The check must fail each with the expected line. The Liberty
# case is timed at the slow corner against the flat session of the last check-handoff, or of
# its own when there was none.
HANDOFF_CASES_OUT ?= $(HANDOFF_CHECK_OUT)/cases

$(HANDOFF_CHECK_OUT)/slow/flat_slow.tsv:
	@mkdir -p $(HANDOFF_CHECK_OUT)/slow
	env $(call handoff_env,slow) HANDOFF_PART=flat HANDOFF_CORNER=slow $(OPENROAD) -threads 1 scripts/check_handoff.tcl \
	  > $(HANDOFF_CHECK_OUT)/slow/flat.log 2>&1 || { tail -n 5 $(HANDOFF_CHECK_OUT)/slow/flat.log; exit 1; }

test-check-handoff: $(HANDOFF_CHECK_OUT)/slow/flat_slow.tsv
	@rm -rf $(HANDOFF_CASES_OUT); mkdir -p $(HANDOFF_CASES_OUT)/arc $(HANDOFF_CASES_OUT)/pin
	@cp $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CASES_OUT)/arc/
	@cp $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_CASES_OUT)/pin/
	@tclsh tests/cases/handoff_arc_moved.tcl $(HANDOFF_VIEWS)/$(DESIGN)_slow.lib $(HANDOFF_CASES_OUT)/arc/$(DESIGN)_slow.lib
	@tclsh tests/cases/handoff_pin_moved.tcl $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CASES_OUT)/pin/$(DESIGN).lef
	@status=0; \
	env $(call handoff_env,slow) HANDOFF_VIEWS=$(HANDOFF_CASES_OUT)/arc HANDOFF_PART=view HANDOFF_CORNER=slow \
	  $(STA) scripts/check_handoff.tcl > $(HANDOFF_CASES_OUT)/arc/view.log 2>&1; result=$$?; \
	if [ $$result -eq 0 ]; then echo "test-check-handoff: the check passed the moved arc"; status=1; \
	elif grep -E "^timing +FAIL .*mac0_rx_sof rise setup" $(HANDOFF_CASES_OUT)/arc/view.log; then \
	  echo "test-check-handoff: the check failed the moved arc, as it must"; \
	else tail -n 5 $(HANDOFF_CASES_OUT)/arc/view.log; echo "test-check-handoff: no timing failure at mac0_rx_sof"; status=1; fi; \
	env $(call handoff_env,lef) HANDOFF_VIEWS=$(HANDOFF_CASES_OUT)/pin HANDOFF_PART=lef \
	  $(OPENROAD) -threads 1 scripts/check_handoff.tcl > $(HANDOFF_CASES_OUT)/pin/lef.log 2>&1; result=$$?; \
	if [ $$result -eq 0 ]; then echo "test-check-handoff: the check passed the moved pin"; status=1; \
	elif grep -E "^pins +FAIL .*mac0_rx_tdata\[0\]" $(HANDOFF_CASES_OUT)/pin/lef.log; then \
	  echo "test-check-handoff: the check failed the moved pin, as it must"; \
	else tail -n 5 $(HANDOFF_CASES_OUT)/pin/lef.log; echo "test-check-handoff: no pin failure at mac0_rx_tdata[0]"; status=1; fi; \
	exit $$status
