# RATE KISS-OF-DEATH REVISION
# The committed RTL, bench and model stay as frozen. The revision is a copy of them with
# eco/*.patch applied in name order.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_BASE = $(ECO_DIR)/base
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREE = rtl tb model design.json

.PHONY: eco-src eco-synth eco-base-synth

# A hunk that needs fuzz or is already applied fails the copy. Sign-off reads a design's files
# from the project's root, so the revision's JSON beside the copy names the copy's files.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive HEAD $(ECO_TREE) | tar -x -C $(ECO_SRC)
	@for file in $(ECO_PATCHES); do \
	  echo "patch: $$file"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep .; then echo "eco-src: rejected hunks"; exit 1; fi
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $(ECO_DIR)/design.json

# Synthesis of the committed RTL, the reference for the revision's added cells
eco-base-synth: $(ECO_BASE)/flow/reports/synth_stat.rpt

$(ECO_BASE)/flow/reports/synth_stat.rpt: $(RTL)
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/flow/reports $(ECO_BASE)/flow/logs
	git archive HEAD rtl | tar -x -C $(ECO_BASE)
	env FLOW_OUT=$(ECO_BASE)/flow RTL_FILES="$$(ls $(ECO_BASE)/rtl/*.sv | sort)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_BASE)/flow/logs/synth.log 2>&1 \
	  || { grep -E "ERROR|Error" $(ECO_BASE)/flow/logs/synth.log | tail -n 20; exit 1; }

eco-synth: eco-src $(ECO_BASE)/flow/reports/synth_stat.rpt
	mkdir -p $(ECO_DIR)/flow/reports $(ECO_DIR)/flow/logs
	env FLOW_OUT=$(ECO_DIR)/flow RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/flow/logs/synth.log 2>&1 \
	  || { grep -E "ERROR|Error" $(ECO_DIR)/flow/logs/synth.log | tail -n 20; exit 1; }
	@echo "cells and flops, base then revision:"
	@for report in $(ECO_BASE)/flow/reports/synth_stat.rpt $(ECO_DIR)/flow/reports/synth_stat.rpt; do \
	  awk '/ cells$$/ { cells = $$1 } /sg13g2_dfrbp_1$$/ { flops = $$1 } END { print cells, flops }' $$report; \
	done
	@echo "logic cells by unit:"
	@diff $(ECO_BASE)/flow/reports/synth_units.rpt $(ECO_DIR)/flow/reports/synth_units.rpt || true

# LAYOUT OF THE REVISION
# flow/eco.tcl applies the change list of flow/$(DESIGN)/eco.tcl to the base's routed database,
# and the base's last stage and GDS writer then make the revision's outputs in a folder of its
# own. ECO_BASE_FLOW names another base's flow folder for a trial, and ECO_BASE_RTL the RTL that
# it was built from, whose record layout names some of its registers.
ECO_BASE_FLOW ?= $(OUT)
ECO_BASE_RTL ?= rtl
# all: the change places new cells beside the base's, signed off by signoff/$(DESIGN)_eco.toml;
# metal: it rewires the base's spare cells and adds none, by signoff/$(DESIGN)_eco_metal.toml.
# Each mode has folders of its own, so that both can be made on one base.
ECO_MODE ?= all
ECO_SUFFIX = $(if $(filter metal,$(ECO_MODE)),_metal)
ECO_CONFIG = signoff/$(DESIGN)_eco$(ECO_SUFFIX).toml
ECO_OUT ?= build/flow/$(DESIGN)_eco$(ECO_SUFFIX)
ECO_NETLIST = $(ECO_DIR)/flow/synth.v
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco$(ECO_SUFFIX)
ECO_STAGE = flow/eco.tcl flow/lib/netlist.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/records.tcl $(ECO_BASE_RTL)/$(DESIGN)_pkg.sv

.PHONY: eco eco-signoff check-eco-grid test-eco-grid

eco: $(ECO_OUT)/final.odb

# The revision's netlist is made again when the RTL, a patch or the synthesis script changes.
$(ECO_NETLIST): $(RTL) $(ECO_PATCHES) design.json flow/synth.tcl flow/lib/synth_report.tcl flow/lib/abc.script flow/$(DESIGN)/setup.tcl
	$(MAKE) --no-print-directory eco-synth ECO_DIR=$(ECO_DIR)

$(ECO_OUT)/eco.stamp: $(ECO_BASE_FLOW)/final.odb $(ECO_NETLIST) FORCE
	@mkdir -p $(ECO_OUT)/reports $(ECO_OUT)/logs
	@{ sha256sum $(ECO_BASE_FLOW)/final.odb $(ECO_BASE_FLOW)/reports/scan_chains.rpt $(ECO_NETLIST) $(ECO_STAGE) \
	  $(FLOW_SDC) $(CLOCK_LIB); echo '$(TOOLS) $(ECO_MODE)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/antenna.odb: $(ECO_OUT)/eco.stamp
	@echo "eco: flow/eco.tcl"
	@env FLOW_OUT=$(ECO_OUT) ECO_MODE=$(ECO_MODE) ECO_BASE=$(ECO_BASE_FLOW) ECO_BASE_RTL=$(ECO_BASE_RTL) ECO_NETLIST=$(ECO_NETLIST) $(OPENROAD) flow/eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1 \
	  || { grep -E "FLOW FAIL|ERROR|Error" $(ECO_OUT)/logs/eco.log | tail -n 20; exit 1; }
	@grep -E "^eco: .*(mode|added|moved|taken|slack)" $(ECO_OUT)/logs/eco.log

$(ECO_OUT)/final.odb: $(ECO_OUT)/antenna.odb flow/final.tcl flow/gds.py
	@echo "eco_final: flow/final.tcl"
	@env FLOW_OUT=$(ECO_OUT) FINAL_IN=antenna.odb $(OPENROAD) flow/final.tcl > $(ECO_OUT)/logs/final.log 2>&1 \
	  || { grep -E "FLOW FAIL|ERROR|Error" $(ECO_OUT)/logs/final.log | tail -n 20; exit 1; }
	@echo "eco_gds: flow/gds.py"
	@env FLOW_OUT=$(ECO_OUT) MACRO_MASTERS="$(MACRO_MASTERS)" $(PYTHON_EXE) flow/gds.py > $(ECO_OUT)/logs/gds.log 2>&1 \
	  || { grep -E "GDS FAIL|Error" $(ECO_OUT)/logs/gds.log | tail -n 20; exit 1; }

# FROZEN GRID
# Sign-off's [frozen] layers hold TopMetal1, but Metal5 carries signals beside the grid's straps,
# so the revision's supply shapes are held to the base's by a check of our own. Its case moves
# one Metal5 strap of a copy, and the check must fail on it.
ECO_GRID_ODB ?= $(ECO_OUT)/final.odb
ECO_CASES_OUT ?= build/checks/cases

check-eco-grid:
	env ECO_GRID_BASE=$(ECO_BASE_FLOW)/final.odb ECO_GRID_ODB=$(ECO_GRID_ODB) $(OPENROAD) scripts/check_eco_grid.tcl

test-eco-grid:
	@mkdir -p $(ECO_CASES_OUT)
	@env CASE_ODB=$(ECO_GRID_ODB) CASE_OUT=$(ECO_CASES_OUT)/eco_grid_strap.odb $(OPENROAD) tests/cases/eco_grid_strap.tcl \
	  > $(ECO_CASES_OUT)/eco_grid_strap.case.log 2>&1 || { tail -n 5 $(ECO_CASES_OUT)/eco_grid_strap.case.log; exit 1; }
	@env ECO_GRID_BASE=$(ECO_BASE_FLOW)/final.odb ECO_GRID_ODB=$(ECO_CASES_OUT)/eco_grid_strap.odb $(OPENROAD) scripts/check_eco_grid.tcl \
	  > $(ECO_CASES_OUT)/eco_grid_strap.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "eco_grid_strap: the check passed the moved strap"; exit 1; fi; \
	grep -E "^grid FAIL " $(ECO_CASES_OUT)/eco_grid_strap.log || { echo "eco_grid_strap: no grid failure"; exit 1; }

# The revision's sign-off run, the frozen grid, then the scan shift through its chains with the
# new flops in them, the four-state simulation of its netlist, and the project's layout check on
# the revision with the parasitics that its sign-off run extracted
eco-signoff: $(ECO_OUT)/final.odb
	@status=0; \
	signoff run $(ECO_CONFIG) -D eco=$(ECO_DIR) -D flow=$(ECO_OUT) -D base=$(ECO_BASE_FLOW) --out $(ECO_SIGNOFF_OUT) \
	  $(if $(ECO_RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory check-eco-grid test-eco-grid || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_OUT)/final.v SCAN_CHAINS=$(ECO_OUT)/reports/scan_chains.rpt \
	  SCAN_SIM_OUT=build/scansim_eco$(ECO_SUFFIX) || status=1; \
	$(MAKE) --no-print-directory xsim XSIM_NETLIST=$(ECO_OUT)/final.v XSIM_OUT=build/xsim_eco$(ECO_SUFFIX) XSIM_BLOCK_ID=0x54535202 || status=1; \
	$(MAKE) --no-print-directory check-layout LAYOUT_ODB=$(ECO_OUT)/final.odb CHECKS_OUT=build/checks_eco$(ECO_SUFFIX) \
	  SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_TYP=$(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory check-test-entry TEST_ENTRY_DESIGN=$(ECO_OUT)/final.odb TEST_ENTRY_OUT=build/checks_eco$(ECO_SUFFIX)/test_entry \
	  SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status
