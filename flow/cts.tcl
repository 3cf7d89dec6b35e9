source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/lib/flow.tcl
load_kit_corners
read_stage place.odb
read_constraints $::env(SDC_FILES)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]

# CLOCK TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -clustering_unbalance_ratio $cts_unbalance_ratio \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
# The builder places its buffers at the tree's branch points, some inside macros. Legal places
# first, so that the wire steps below route from where each driver will stand.
detailed_placement
# The steps below measure the tree's own slews and arrivals, so the clocks are propagated from
# here on. Read before the tree, the constraints leave them ideal, and the arrivals that a
# session then reports at the clock pins are not the tree's (a gated clock's flops read 0.66 ns
# against 2.8 ns propagated, on the placement of the run of 66842f2).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)

# Long wires and wide nets
puts "clock nets split: [split_wide_clock_nets $cts_max_fanout $cts_repeater] buffers"
puts "clock leaf buffers moved to nearer taps: [reattach_far_clock_sinks $cts_wire_length $cts_max_fanout]"
puts "clock repeaters: [repeat_long_clock_wires $cts_wire_length $cts_gate_wire_length $cts_repeater]"
puts "late clock branches hoisted: [hoist_late_clock_branches $cts_late_branch $cts_max_fanout $cts_hoist_length 3]"
puts "clock drivers upsized: [upsize_slow_clock_drivers $cts_driver_slew $cts_root_buffer]"
puts "clock leaves delayed: [pad_early_clock_leaves $cts_leaf_skew $cts_delay_buffer 3]"
global_connect

# Port budgets count from the mean arrival of the finished tree, so the constraints are read again.
read_constraints $::env(SDC_FILES)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired with scan_en low, as in functional operation, where the scan enable tree
# carries a constant. Hold is repaired with scan_en free, so that the shift paths into SCD are
# repaired too.
set_case_analysis 0 [get_ports $scan_enable_port]
report_clock_slack cts_tree
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "rebuffer chain cells removed: [remove_rebuffer_chains $rebuffer_chain_length]"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros $macro_spacing
check_supplies {VDD VSS}
check_constrained cts

# REPORTS
estimate_parasitics -placement
report_clock_slack cts
report_area cts
report_clock_skew -setup -digits 3 > [report_file cts.skew.rpt]
report_clock_skew -hold -digits 3 >> [report_file cts.skew.rpt]
# Functional figures, against which the shift-mode repair is checked
set channel [open [report_file cts.figures] w]
puts $channel [step_figures]
close $channel
write_db [stage_file cts.odb]
