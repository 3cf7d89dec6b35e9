# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(OUT)/stitch.v
SCAN_CHAINS ?= $(OUT)/reports/scan_chains.rpt
SCAN_SIM_OUT ?= build/scansim
# The bad cases start from the stitched netlist, where the key capture gates' enable is still
# one cell; buffering in the layout splits it, and the capture_gate case then finds no cell.
SCAN_CASE_NETLIST ?= $(OUT)/stitch.v
SCAN_SEED ?= 1
SCAN_JOBS ?= 4

SCAN_SIM = python3 -B scripts/scan_sim.py --chains $(SCAN_CHAINS) --seed $(SCAN_SEED) --jobs $(SCAN_JOBS) \
  --pdk-root $(PDK_ROOT) --yosys $(YOSYS)

.PHONY: scan-sim test-scan-sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --out $(SCAN_SIM_OUT)/check

# Each faulty netlist must fail the check in the part that it breaks. The cases run one after
# another, because every one builds its own simulator.
test-scan-sim: $(SCAN_CASE_NETLIST) $(SCAN_CHAINS)
	@for case in skip_flop key_clear capture_gate commit_entry; do \
	  case $$case in \
	    skip_flop) expect="SCAN FAIL flush:" ;; \
	    key_clear) expect="SCAN FAIL leak: unload after the exchanges" ;; \
	    capture_gate) expect="SCAN FAIL leak: unload after a capture" ;; \
	    commit_entry) expect="SCAN FAIL leak: unload after the exchanges: .* (test_mode raised with a key commit in flight)" ;; \
	  esac; \
	  mkdir -p $(SCAN_SIM_OUT)/$$case; \
	  python3 -B tests/cases/scan_bad_netlist.py $$case $(SCAN_CASE_NETLIST) $(SCAN_CHAINS) \
	    $(SCAN_SIM_OUT)/$$case/netlist.v > $(SCAN_SIM_OUT)/$$case/case.log 2>&1 \
	    || { cat $(SCAN_SIM_OUT)/$$case/case.log; echo "test-scan-sim: no $$case netlist"; exit 1; }; \
	  $(SCAN_SIM) --netlist $(SCAN_SIM_OUT)/$$case/netlist.v --out $(SCAN_SIM_OUT)/$$case \
	    > $(SCAN_SIM_OUT)/$$case/check.log 2>&1; \
	  status=$$?; \
	  grep "SCAN FAIL" $(SCAN_SIM_OUT)/$$case/check.log | head -n 3; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $(SCAN_SIM_OUT)/$$case/check.log; then \
	    echo "test-scan-sim: the check fails the $$case netlist, as it must"; \
	  else \
	    echo "test-scan-sim: the check did not fail the $$case netlist with '$$expect' (exit $$status)"; \
	    exit 1; \
	  fi; \
	done
