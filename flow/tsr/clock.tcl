# CORNERS
# From the clock tree on, both corners are loaded: setup repair reads the slow one, hold repair
# the fast one.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# CLOCK TREE
# The library's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_fanout 8
# The tree builder puts clock gates and macro clock pins on a tree of their own, whose stock
# clusters reach across the die (1.5 mm). Local clusters of gates cut insertion and skew.
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 150
# Trunk buffers every 250 um rather than 100 take about 1 ns out of the insertion. The builder's
# own split of sinks between branches is held to 60:40 by default, which hangs leaf buffers of the
# dense centre on taps over the macro wings, so it may go to 90:10.
set cts_buffer_distance 250
set cts_unbalance_ratio 0.9
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4}
# Wires after the tree
set cts_wire_length 350            ;# um of clock wire, through channel mouths, between repeaters
set cts_gate_wire_length 60        ;# um that a clock gate drives before a buffer beside it
set cts_repeater sg13g2_buf_8
set cts_driver_slew 0.150          ;# ns at the slow corner on estimated wires, above which a driver gets cts_root_buffer
set cts_late_branch 0.22          ;# ns at the slow corner on estimated wires, by which a flop may trail its clock's median
set cts_hoist_length 400           ;# um of wire at most from a net to a late branch hung on it, as a trunk leg (up to 380 um)
set cts_leaf_skew 0.45             ;# ns at the slow corner on estimated wires, by which a flop may lead its clock's 99th percentile
set cts_delay_buffer sg13g2_buf_4

# CLOCK BUDGET
# Per corner: mean insertion at the flops, skew among the flops and between flops and macro clock
# pins, and clock-pin slew (ns). Derived in the plan; the layout check holds the trees to it.
set clock_budget {
  slow {3.5 0.75 {}}
  typ  {3.5 0.75 0.150}
  fast {3.5 0.75 {}}
}

# REPAIR AFTER THE TREE
set setup_margin 0.05              ;# ns, for the spread between estimated and extracted wires
set hold_margin 0.03               ;# ns
set scan_enable_port scan_en
set shift_sdc constraints/tsr_shift.sdc
set rebuffer_chain_length 4      ;# shortest chain of rebuffer cells that is taken out again

# ROUTING
# Plain fill only: the decap cells break Metal1 spacing next to some cells.
set antenna_diode sg13g2_antennanp
set antenna_diode_pin A
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set congestion_iterations 30
