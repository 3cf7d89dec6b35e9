# FOUR-STATE NETLIST SIMULATION
XSIM_NETLIST ?= $(OUT)/final.v
XSIM_OUT ?= build/xsim

.PHONY: xsim test-xsim

# The final stage writes its netlist together with its database.
$(OUT)/final.v: $(OUT)/final.odb

# The ID register's value in the netlist's revision
XSIM_BLOCK_ID ?= 0x54535201

xsim: $(XSIM_NETLIST)
	tclsh scripts/xsim.tcl $(XSIM_NETLIST) $(XSIM_OUT)/run $(XSIM_BLOCK_ID)

# The check must fail on a netlist whose mac0_tx_tvalid flop has no reset and never loads.
test-xsim: $(XSIM_NETLIST)
	tclsh tests/cases/xsim_unreset_valid.tcl $(XSIM_NETLIST) $(XSIM_OUT)/unreset_valid.v
	@if tclsh scripts/xsim.tcl $(XSIM_OUT)/unreset_valid.v $(XSIM_OUT)/unreset_valid > $(XSIM_OUT)/unreset_valid.log 2>&1; then \
	  echo "xsim passed a netlist whose mac0_tx_tvalid is unknown"; exit 1; \
	elif grep -q "XSIM unknown control output mac0_tx_tvalid " $(XSIM_OUT)/unreset_valid.log; then \
	  grep "XSIM unknown control output mac0_tx_tvalid \|XSIM FAIL" $(XSIM_OUT)/unreset_valid.log; \
	  echo "xsim failed the broken netlist, as it must"; \
	else \
	  tail -n 5 $(XSIM_OUT)/unreset_valid.log; echo "xsim failed the broken netlist for another reason"; exit 1; \
	fi
