source flow/$::env(DESIGN)/setup.tcl
source flow/lib/flow.tcl
load_kit
read_stage stitch.odb
read_constraints $::env(SDC_FILES)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every signal port meets one buffer at its pin, so that the port budgets see one known cell. The
# test controls are under case analysis in the functional SDC, which buffer_ports skips, so they
# are freed for it.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports {test_mode scan_en}]
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} { fail "signal ports without a buffer: $unbuffered" }

# MACRO PIN BUFFERS
# Each macro input is driven by a buffer of its own, and each macro output drives one buffer, both
# placed at the pin outside the halo. The long wires into and out of the channels are then driven
# by sized cells, and the macros' own slew and load limits hold at every corner.
puts "macro pin buffers: [buffer_macro_pins $macro_input_buffer $macro_output_buffer [expr {$macro_halo + $macro_buffer_offset}]]"

# RESET TREES
# Both synchronized resets get a tree of their own, built by place before the general repair, so
# that recovery is timed on a planned tree from here on.
lassign [build_reset_trees $reset_tree_min_pins $reset_tree_fanout $reset_leaf_buffer $reset_trunk_buffer] added trees
puts "reset tree buffers: $added ([join $trees {; }])"

# ELECTRICAL REPAIR
# The functional SDC holds test_mode and scan_en low, which makes the scan enable nets constant.
# They switch in the shift mode, so their slew and load are repaired with the two free. The key
# clear nets come from the test-entry flops and are timed in both modes.
# The load margin covers the slow corner's extracted wires.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros $macro_spacing
check_supplies {VDD VSS}
check_constrained place
check_exception_paths place

# REPORTS
estimate_parasitics -placement
report_clock_slack place
report_area place
report_design_area
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force [report_file place.congestion.rpt]
global_route -allow_congestion -verbose -congestion_report_file [report_file place.congestion.rpt]
write_db [stage_file place.odb]
