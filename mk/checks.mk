# LAYOUT CHECKS
LAYOUT_ODB ?= $(OUT)/final.odb
LAYOUT_GDS ?= $(OUT)/final.gds
LAYOUT_SDCS ?= $(MODE_SDCS)
SPEF_SLOW ?=
SPEF_FAST ?=
SPEF_TYP ?=
CHECKS_OUT ?= build/checks
PYTHON_EXE ?= python3

.PHONY: check-layout check-tm2 test-checks

layout_spef_slow = $(SPEF_SLOW)
layout_spef_fast = $(SPEF_FAST)
layout_spef_typ = $(SPEF_TYP)

# One session of scripts/check_layout.tcl: log name, then its settings. It prints the result
# lines and leaves status at 1 when the session fails or cannot run.
define layout_session
env $(2) $(OPENROAD) scripts/check_layout.tcl > $(CHECKS_OUT)/logs/$(1).log 2>&1 || status=1; \
grep -E "^[a-z0-9_]+ +(PASS|FAIL|REPORT) |^LAYOUT |^Error|FLOW FAIL" $(CHECKS_OUT)/logs/$(1).log || tail -n 5 $(CHECKS_OUT)/logs/$(1).log;
endef

# The geometry once, then the clocks of each mode at each corner, each corner in sessions of its
# own. Every session runs before the target fails.
check-layout:
	@mkdir -p $(CHECKS_OUT)/logs
	@status=0; \
	$(call layout_session,geometry,LAYOUT_ODB=$(LAYOUT_ODB)) \
	$(foreach corner,slow typ fast,$(foreach sdc,$(LAYOUT_SDCS),$(call layout_session,clocks_$(corner)_$(basename $(notdir $(sdc))),\
	  LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PART=clocks LAYOUT_CORNER=$(corner) LAYOUT_SDC=$(sdc) LAYOUT_SPEF=$(layout_spef_$(corner))))) \
	exit $$status

check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py --top $(DESIGN) $(LAYOUT_GDS)

# BAD CASES
# Each case spoils one rule on a copy of the layout, and the checks named here must fail on it.
# The layout cases start from LAYOUT_ODB.
case_layout_pin_edge = pins
case_layout_pin_order = pins
case_layout_macro_flip = macros
case_layout_halo_cell = keepout
case_layout_spare_gated = spare_flops
case_layout_tm2_wire = upper_layers topmetal2
case_layout_metal1_wire = metal1
case_layout_utilization = utilization mouth
case_layout_clock_cut = clock_arrival
case_layout_clock_slew = clock_slew
case_layout_clock_skew = clock_skew
case_tm2_wide_lines = tm2_spacing

layout_cases = $(basename $(notdir $(wildcard tests/cases/layout_*.tcl tests/cases/layout_*.sdc)))
tm2_cases = $(basename $(notdir $(wildcard tests/cases/tm2_*.py)))
layout_clocks = LAYOUT_PART=clocks LAYOUT_CORNER=slow

test-checks: $(layout_cases:%=$(CHECKS_OUT)/cases/%.failed) $(tm2_cases:%=$(CHECKS_OUT)/cases/%.failed)
	@echo "test-checks: every check failed on its bad input"

# The check must exit non-zero and print a FAIL line for every check that the case names.
define expect_failure
if [ $$result -eq 0 ]; then echo "$(1): the check passed the bad input (see $(2))"; exit 1; fi; \
for name in $(case_$(1)); do \
  grep -E "^$$name +FAIL " $(2) || { echo "$(1): no $$name failure (see $(2))"; exit 1; }; \
done; \
touch $@
endef

$(CHECKS_OUT)/cases/layout_clock_%.failed: tests/cases/layout_clock_%.tcl FORCE
	@mkdir -p $(CHECKS_OUT)/cases
	@env CASE_ODB=$(LAYOUT_ODB) CASE_OUT=$(CHECKS_OUT)/cases/layout_clock_$*.odb $(OPENROAD) $< > $(CHECKS_OUT)/cases/layout_clock_$*.case.log 2>&1 \
	  || { tail -n 5 $(CHECKS_OUT)/cases/layout_clock_$*.case.log; exit 1; }
	@env LAYOUT_ODB=$(CHECKS_OUT)/cases/layout_clock_$*.odb $(layout_clocks) LAYOUT_SDC=constraints/$(DESIGN)_func.sdc \
	  $(OPENROAD) scripts/check_layout.tcl > $(CHECKS_OUT)/cases/layout_clock_$*.log 2>&1; result=$$?; \
	$(call expect_failure,layout_clock_$*,$(CHECKS_OUT)/cases/layout_clock_$*.log)

$(CHECKS_OUT)/cases/layout_clock_%.failed: tests/cases/layout_clock_%.sdc FORCE
	@mkdir -p $(CHECKS_OUT)/cases
	@env LAYOUT_ODB=$(LAYOUT_ODB) $(layout_clocks) LAYOUT_SDC=$< \
	  $(OPENROAD) scripts/check_layout.tcl > $(CHECKS_OUT)/cases/layout_clock_$*.log 2>&1; result=$$?; \
	$(call expect_failure,layout_clock_$*,$(CHECKS_OUT)/cases/layout_clock_$*.log)

$(CHECKS_OUT)/cases/layout_%.failed: tests/cases/layout_%.tcl FORCE
	@mkdir -p $(CHECKS_OUT)/cases
	@env CASE_ODB=$(LAYOUT_ODB) CASE_OUT=$(CHECKS_OUT)/cases/layout_$*.odb $(OPENROAD) $< > $(CHECKS_OUT)/cases/layout_$*.case.log 2>&1 \
	  || { tail -n 5 $(CHECKS_OUT)/cases/layout_$*.case.log; exit 1; }
	@env LAYOUT_ODB=$(CHECKS_OUT)/cases/layout_$*.odb $(OPENROAD) scripts/check_layout.tcl > $(CHECKS_OUT)/cases/layout_$*.log 2>&1; result=$$?; \
	$(call expect_failure,layout_$*,$(CHECKS_OUT)/cases/layout_$*.log)

# The TopMetal2 case holds one breaking pair among near misses, so exactly one place must be found.
$(CHECKS_OUT)/cases/tm2_%.failed: tests/cases/tm2_%.py FORCE
	@mkdir -p $(CHECKS_OUT)/cases
	@$(PYTHON_EXE) $< $(CHECKS_OUT)/cases/tm2_$*.gds
	@$(PYTHON_EXE) scripts/check_tm2.py $(CHECKS_OUT)/cases/tm2_$*.gds > $(CHECKS_OUT)/cases/tm2_$*.log 2>&1; result=$$?; \
	grep -q " 1 place " $(CHECKS_OUT)/cases/tm2_$*.log || { echo "tm2_$*: not exactly one place found"; exit 1; }; \
	$(call expect_failure,tm2_$*,$(CHECKS_OUT)/cases/tm2_$*.log)
