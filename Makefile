DESIGN ?= tsr
THREADS ?= 4
OUT ?= build/flow/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/$(DESIGN)_func.sdc
MODE_SDCS ?= constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SIGNOFF_OUT ?=
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>&1 | tail -n 1)

export DESIGN THREADS PDK_ROOT FLOW_HOME
export FLOW_OUT = $(OUT)
export RTL_FILES = $(RTL)
export SDC_FILES = $(FLOW_SDC)
export TMPDIR = /tmp

.DELETE_ON_ERROR:
.PHONY: ci bench synth scan floorplan global spares stitch place cts groute droute closure antenna hold final signoff handoff ci-flow check-sdc check-floorplan test-check-floorplan early image clean-flow FORCE

# CONTINUOUS INTEGRATION
ci: bench ci-flow test-check-floorplan check-test-entry test-check-test-entry
	$(MAKE) early SIGNOFF_OUT=build/signoff/ci_early

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# FLOW
synth: $(OUT)/synth.v
scan: $(OUT)/scan.odb
floorplan: $(OUT)/floorplan.odb
global: $(OUT)/place_global.odb
spares: $(OUT)/spares.odb
stitch: $(OUT)/stitch.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
droute: $(OUT)/droute.odb
closure: $(OUT)/closure.odb
antenna: $(OUT)/antenna.odb
hold: $(OUT)/hold.odb
final: $(OUT)/final.odb
ci-flow: global spares check-sdc check-floorplan

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the
# inputs and of the tool versions, and is rewritten only when that hash changes.
define stamp
@mkdir -p $(OUT)/reports $(OUT)/logs
@{ sha256sum $(1); echo '$(TOOLS)'; } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage and shows the end of its log when it fails.
define run
@echo "$(1): $(2)"
@$(2) > $(OUT)/logs/$(1).log 2>&1 || { grep -E "FLOW FAIL|ERROR|Error" $(OUT)/logs/$(1).log | tail -n 20; exit 1; }
endef

FLOW_LIB = flow/lib/flow.tcl flow/$(DESIGN)/setup.tcl

$(OUT)/synth.stamp: $(RTL) FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/lib/synth_report.tcl flow/lib/abc.script flow/$(DESIGN)/setup.tcl)
$(OUT)/synth.v: $(OUT)/synth.stamp
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

$(OUT)/scan.stamp: $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/synth.v flow/scan.tcl $(FLOW_LIB))
$(OUT)/scan.odb: $(OUT)/scan.stamp
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(OUT)/floorplan.stamp: $(OUT)/scan.odb FORCE
	$(call stamp,$(OUT)/scan.odb $(FLOW_SDC) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl $(FLOW_LIB))
$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(OUT)/place_global.stamp: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb $(FLOW_SDC) flow/place_global.tcl flow/$(DESIGN)/pins.tcl $(FLOW_LIB))
$(OUT)/place_global.odb: $(OUT)/place_global.stamp
	$(call run,place_global,$(OPENROAD) flow/place_global.tcl)

# Spare cells for the kiss-of-death revision, at their sites from global placement
SPARES_LIB = flow/spares.tcl flow/lib/netlist.tcl flow/$(DESIGN)/spares.tcl flow/$(DESIGN)/records.tcl flow/$(DESIGN)/clock.tcl rtl/$(DESIGN)_pkg.sv
$(OUT)/spares.stamp: $(OUT)/place_global.odb FORCE
	$(call stamp,$(OUT)/place_global.odb $(SPARES_LIB) $(FLOW_LIB))
$(OUT)/spares.odb: $(OUT)/spares.stamp
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(OUT)/stitch.stamp: $(OUT)/spares.odb FORCE
	$(call stamp,$(OUT)/spares.odb $(FLOW_SDC) flow/stitch.tcl $(FLOW_LIB))
$(OUT)/stitch.odb: $(OUT)/stitch.stamp
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)

$(OUT)/stitch.v: $(OUT)/stitch.odb

$(OUT)/place.stamp: $(OUT)/stitch.odb FORCE
	$(call stamp,$(OUT)/stitch.odb $(FLOW_SDC) flow/place.tcl $(FLOW_LIB))
$(OUT)/place.odb: $(OUT)/place.stamp
	$(call run,place,$(OPENROAD) flow/place.tcl)

CLOCK_LIB = $(FLOW_LIB) flow/$(DESIGN)/clock.tcl
MODE_REPAIR = flow/shift_hold.tcl flow/mode_check.tcl constraints/$(DESIGN)_shift.sdc

$(OUT)/cts.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$(OUT)/place.odb $(FLOW_SDC) flow/cts.tcl $(MODE_REPAIR) $(CLOCK_LIB))
$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	$(call run,cts_shift,env STAGE=cts $(OPENROAD) flow/shift_hold.tcl)
	$(call run,cts_check,env STAGE=cts $(OPENROAD) flow/mode_check.tcl)

$(OUT)/groute.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb $(FLOW_SDC) flow/groute.tcl $(CLOCK_LIB))
$(OUT)/groute.odb: $(OUT)/groute.stamp
	$(call run,groute,$(OPENROAD) flow/groute.tcl)

$(OUT)/droute.stamp: $(OUT)/groute.odb FORCE
	$(call stamp,$(OUT)/groute.odb flow/droute.tcl $(CLOCK_LIB))
$(OUT)/droute.odb: $(OUT)/droute.stamp
	$(call run,droute,$(OPENROAD) flow/droute.tcl)

# Last violations: an ECO on the routed database with its extracted wires
$(OUT)/closure.stamp: $(OUT)/droute.odb FORCE
	$(call stamp,$(OUT)/droute.odb $(FLOW_SDC) flow/extract.tcl flow/closure.tcl $(CLOCK_LIB))
# Two rounds: repair on one extraction leaves the changed nets unextracted, and their new
# wires can break a limit again, which the second round's extraction shows.
$(OUT)/closure.odb: $(OUT)/closure.stamp
	$(call run,extract,$(OPENROAD) flow/extract.tcl)
	$(call run,closure_1,env CLOSURE_OUT=closure_1 $(OPENROAD) flow/closure.tcl)
	$(call run,extract_2,env EXTRACT_STAGE=closure_1 $(OPENROAD) flow/extract.tcl)
	$(call run,closure,env CLOSURE_IN=closure_1 $(OPENROAD) flow/closure.tcl)

$(OUT)/antenna.stamp: $(OUT)/closure.odb FORCE
	$(call stamp,$(OUT)/closure.odb flow/antenna.tcl $(CLOCK_LIB))
$(OUT)/antenna.odb: $(OUT)/antenna.stamp
	$(call run,antenna,$(OPENROAD) flow/antenna.tcl)

# Hold and removal judged one corner and one mode at a time, as sign-off does: each session
# lists its endpoints below the margin and the drivers above the slew margin, the repair puts a
# buffer after each such driver and a delay cell in front of the endpoints, and the same sessions
# on the repaired database's extraction must find no endpoint below zero, no setup slack below
# zero and no driver above the slew margin.
HOLD_CORNERS = slow fast
define hold_sessions
@echo "$(1): one session for each corner and mode"
@pids=""; for corner in $(HOLD_CORNERS); do for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
  ( env THREADS=2 HOLD_PART=report HOLD_STAGE=$(2) HOLD_CORNER=$$corner HOLD_SDC=$$sdc $(3) \
    HOLD_LIST=$(OUT)/reports/$(1)_$${corner}_$$mode.list $(OPENROAD) flow/hold.tcl \
    > $(OUT)/logs/$(1)_$${corner}_$$mode.log 2>&1 ) & pids="$$pids $$!"; done; done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
for log in $(OUT)/logs/$(1)_*.log; do grep -E "^hold: |FLOW FAIL|ERROR" $$log || { tail -n 5 $$log; status=1; }; done; \
exit $$status
endef

$(OUT)/hold.stamp: $(OUT)/antenna.odb FORCE
	$(call stamp,$(OUT)/antenna.odb $(MODE_SDCS) flow/extract.tcl flow/hold.tcl $(CLOCK_LIB))
$(OUT)/hold.odb: $(OUT)/hold.stamp
	@rm -f $(OUT)/reports/hold_*.list $(OUT)/reports/hold_*.list.slew $(OUT)/logs/hold_*.log
	$(call run,hold_extract,env EXTRACT_STAGE=antenna $(OPENROAD) flow/extract.tcl)
	$(call hold_sessions,hold_report,antenna,)
	$(call run,hold,env HOLD_PART=repair HOLD_LISTS="$$(ls $(OUT)/reports/hold_report_*.list)" \
	  HOLD_SLEW_LISTS="$$(ls $(OUT)/reports/hold_report_*.list.slew)" $(OPENROAD) flow/hold.tcl)
	$(call run,hold_extract_check,env EXTRACT_STAGE=hold $(OPENROAD) flow/extract.tcl)
	$(call hold_sessions,hold_check,hold,HOLD_FAIL_BELOW=0)

# The check sessions must fail on each of their three limits: on the antenna stage's database,
# which the repair has not seen, for its hold misses, and with hold allowed down to -1 ns for its
# drivers above the slew margin; on the hold stage's database, at the slow corner with 1 ns more
# setup uncertainty (tests/cases/hold_setup_uncertainty.sdc), for its setup slack.
.PHONY: test-hold-check hold-case-sessions
test-hold-check:
	@if $(MAKE) --no-print-directory hold-case-sessions HOLD_CASE=hold_case HOLD_CASE_BELOW=0 > $(OUT)/logs/hold_case.log 2>&1; then \
	  echo "hold_case: the check sessions passed the antenna stage's hold misses"; exit 1; fi; \
	grep -E "FLOW FAIL: hold: antenna .* below 0$$" $(OUT)/logs/hold_case_*.log \
	  || { echo "hold_case: no hold failure"; exit 1; }
	@if $(MAKE) --no-print-directory hold-case-sessions HOLD_CASE=slew_case HOLD_CASE_BELOW=-1 > $(OUT)/logs/slew_case.log 2>&1; then \
	  echo "slew_case: the check sessions passed the antenna stage's drivers above the slew margin"; exit 1; fi; \
	grep -E "FLOW FAIL: hold: antenna .* drivers above the slew margin" $(OUT)/logs/slew_case_*.log \
	  || { echo "slew_case: no slew failure"; exit 1; }
	@if env THREADS=2 HOLD_PART=report HOLD_STAGE=hold HOLD_CORNER=slow HOLD_SDC=tests/cases/hold_setup_uncertainty.sdc \
	  HOLD_FAIL_BELOW=0 HOLD_LIST=$(OUT)/reports/setup_case.list $(OPENROAD) flow/hold.tcl > $(OUT)/logs/setup_case.log 2>&1; then \
	  echo "setup_case: the check session passed a negative setup slack"; exit 1; fi; \
	grep -E "FLOW FAIL: hold: hold slow .* worst setup slack -" $(OUT)/logs/setup_case.log \
	  || { echo "setup_case: no setup failure"; tail -n 5 $(OUT)/logs/setup_case.log; exit 1; }
hold-case-sessions:
	$(call hold_sessions,$(HOLD_CASE),antenna,HOLD_FAIL_BELOW=$(HOLD_CASE_BELOW))

$(OUT)/final.stamp: $(OUT)/hold.odb FORCE
	$(call stamp,$(OUT)/hold.odb flow/final.tcl flow/gds.py $(CLOCK_LIB))
$(OUT)/final.odb: $(OUT)/final.stamp
	$(call run,final,$(OPENROAD) flow/final.tcl)
	$(call run,gds,env MACRO_MASTERS="$(MACRO_MASTERS)" $(PYTHON_EXE) flow/gds.py)

# SIGN-OFF
# The whole sign-off run, then every check of the project's own, then the same for the ECO
# revision on this base, the pin order of both, and both revisions' hand-off views with their
# check. Each runs even when an earlier one fails, and
# the target fails if any did. The checks that need no sign-off output run one
# after another beside the sign-off run, each into a log of its own that is shown when both end;
# the clock checks read the sign-off run's extracted parasitics of each corner, so they come last.
SIGNOFF_PARASITICS = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff/$(DESIGN))/parasitics
OWN_CHECKS_BESIDE ?= check-floorplan check-tm2 scan-sim xsim test-checks test-scan-sim test-xsim test-check-test-entry test-hold-check
OWN_CHECKS_AFTER ?= check-layout check-test-entry
OWN_CHECK_ARGS = CHECK_ODB=$(OUT)/final.odb LAYOUT_ODB=$(OUT)/final.odb \
  SPEF_SLOW=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef SPEF_TYP=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
  SPEF_FAST=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
  SCAN_NETLIST=$(OUT)/final.v XSIM_NETLIST=$(OUT)/final.v TEST_ENTRY_DESIGN=$(OUT)/final.odb
OWN_LOGS = $(OUT)/logs/own_checks
signoff: $(OUT)/final.odb
	@status=0; rm -rf $(OWN_LOGS); mkdir -p $(OWN_LOGS); \
	( for check in $(OWN_CHECKS_BESIDE); do \
	    $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS) > $(OWN_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(OWN_LOGS)/$$check.status; \
	  done ) & beside=$$!; \
	signoff run signoff/$(DESIGN).toml -D flow=$(OUT) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(if $(RECORD),--record) || status=1; \
	wait $$beside; \
	for check in $(OWN_CHECKS_BESIDE); do \
	  echo "== $$check"; cat $(OWN_LOGS)/$$check.log; \
	  if [ "$$(cat $(OWN_LOGS)/$$check.status 2>/dev/null)" != 0 ]; then echo "== $$check FAILED"; status=1; fi; \
	done; \
	for check in $(OWN_CHECKS_AFTER); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS) || { echo "== $$check FAILED"; status=1; }; \
	done; \
	echo "== revision: RATE kiss-of-death ECO on this base"; \
	$(MAKE) --no-print-directory eco-signoff $(if $(RECORD),ECO_RECORD=1) || { echo "== eco-signoff FAILED"; status=1; }; \
	echo "== pin order of both revisions"; \
	$(MAKE) --no-print-directory check-pin-order test-pin-order || { echo "== check-pin-order FAILED"; status=1; }; \
	echo "== hand-off views of both revisions from their sign-off parasitics, and their check"; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF_BASE=$(SIGNOFF_PARASITICS) \
	  HANDOFF_SIGNOFF_ECO=$(ECO_SIGNOFF_OUT)/parasitics || { echo "== handoff FAILED"; status=1; }; \
	$(MAKE) --no-print-directory check-handoff test-check-handoff || { echo "== check-handoff base FAILED"; status=1; }; \
	$(MAKE) --no-print-directory check-handoff HANDOFF_VIEWS=$(HANDOFF)/eco HANDOFF_ODB=$(ECO_OUT)/final.odb \
	  HANDOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics || { echo "== check-handoff eco FAILED"; status=1; }; \
	exit $$status

# HAND-OFF VIEWS
# The views of each revision from its final database, in a folder of its own: base/ and eco/.
# Each Liberty corner is written in a session of its own.
HANDOFF ?= build/handoff
HANDOFF_ECO_OUT ?= build/flow/$(DESIGN)_eco
define handoff_views
	@mkdir -p $(2) $(1)/logs
	cp $(1)/final.gds $(2)/$(DESIGN).gds
	cp $(1)/final.v $(2)/$(DESIGN).v
	@for sdc in $(MODE_SDCS); do \
	  env FLOW_OUT=$(1) HANDOFF_DIR=$(2) HANDOFF_VIEW=sdc SDC_FILES=$$sdc $(OPENROAD) flow/handoff.tcl > $(1)/logs/handoff_sdc.log 2>&1 \
	    || { tail -n 20 $(1)/logs/handoff_sdc.log; exit 1; }; \
	done
	@for view in spef lef slow typ fast; do \
	  echo "handoff: $(2) $$view"; \
	  env FLOW_OUT=$(1) HANDOFF_DIR=$(2) HANDOFF_VIEW=$$view HANDOFF_PARASITICS=$(3) $(OPENROAD) flow/handoff.tcl > $(1)/logs/handoff_$$view.log 2>&1 \
	    || { grep -E "FLOW FAIL|ERROR|Error" $(1)/logs/handoff_$$view.log | tail -n 20; exit 1; }; \
	done
	ls -l $(2)
endef
# After a sign-off run the Liberty views are written from its parasitics, one folder for each
# revision; without one the flow extracts.
HANDOFF_SIGNOFF_BASE ?=
HANDOFF_SIGNOFF_ECO ?=
handoff: $(OUT)/final.odb
	$(call handoff_views,$(OUT),$(HANDOFF)/base,$(HANDOFF_SIGNOFF_BASE))
	$(MAKE) --no-print-directory eco
	$(call handoff_views,$(HANDOFF_ECO_OUT),$(HANDOFF)/eco,$(HANDOFF_SIGNOFF_ECO))

# CHECKS
# Each mode's constraints on the placed design: every name matches, every exception covers a
# path, every endpoint is constrained.
$(OUT)/check_sdc.stamp: $(OUT)/place_global.odb FORCE
	$(call stamp,$(OUT)/place_global.odb $(MODE_SDCS) flow/check_sdc.tcl $(FLOW_LIB))
$(OUT)/check_sdc.ok: $(OUT)/check_sdc.stamp
	@for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); echo "check_sdc: $$mode"; \
	  env CHECK_ODB=$(OUT)/place_global.odb SDC_FILES=$$sdc $(OPENROAD) flow/check_sdc.tcl > $(OUT)/logs/check_sdc_$$mode.log 2>&1 \
	    || { grep -E "FLOW FAIL|ERROR|Error" $(OUT)/logs/check_sdc_$$mode.log | tail -n 20; exit 1; }; \
	done
	@touch $@
check-sdc: $(OUT)/check_sdc.ok

CHECK_ODB ?= $(OUT)/place_global.odb
check-floorplan: $(CHECK_ODB)
	env CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a design whose macro was moved.
test-check-floorplan: $(OUT)/place_global.odb
	$(OPENROAD) tests/cases/move_macro.tcl > $(OUT)/logs/move_macro.log 2>&1
	@if env CHECK_ODB=$(OUT)/moved_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_moved_macro.log 2>&1; then \
	  echo "check_floorplan passed a moved macro"; exit 1; \
	else \
	  grep "FLOORPLAN FAIL" $(OUT)/logs/check_moved_macro.log; echo "check_floorplan failed the moved macro, as it must"; \
	fi

early: $(OUT)/place_global.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/place_global.odb $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

image: $(OUT)/final.odb
	env QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(OUT)/final.odb $(OPENROAD) flow/image.tcl > $(OUT)/logs/image.log 2>&1
	convert $(OUT)/final.png -resize 1400x -colors 32 PNG8:runs/layout.png

clean-flow:
	rm -rf $(OUT)

-include $(sort $(wildcard mk/*.mk))
